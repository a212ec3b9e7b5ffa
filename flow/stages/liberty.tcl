# Timing view of the routed block at one corner, in a session of its own
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl

# With several corners loaded the fast view would get the slow
# clock-to-output, so each corner has a session with its libraries alone.
read_kit
read_db $flow(results)/final/final.odb
read_mode $::env(VIEW_SDC)
read_spef $flow(results)/final/final.spef

write_timing_model -library_name ulysses_slice_$::env(VIEW_CORNER) -cell_name $design(top) $::env(VIEW_OUTPUT)
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
