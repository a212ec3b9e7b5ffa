# Timing view of the slice after the ageing ECO at one corner, in a session
# of its own, as the released slice's views are written
source flow/lib.tcl
source flow/ulysses_slice/setup.tcl

read_kit
read_db $flow(results)/final/final.odb
read_mode $::env(VIEW_SDC)
read_spef $flow(results)/final/final.spef

write_timing_model -library_name ulysses_slice_$::env(VIEW_CORNER) -cell_name $design(top) $::env(VIEW_OUTPUT)
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
