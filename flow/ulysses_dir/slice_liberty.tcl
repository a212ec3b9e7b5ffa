# Slice timing view for one corner, in a session of its own
source flow/lib.tcl

# Only this corner's libraries are loaded. With several corners in one
# session the fast view would get the slow clock-to-output.
read_kit
read_db $::env(VIEW_SOURCE)
read_constraints $::env(VIEW_SDC)
source $flow(kit)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ulysses_slice_$::env(VIEW_CORNER) -cell_name ulysses_slice \
    $::env(VIEW_OUTPUT)
report_checks -path_delay max -format end -group_path_count 5
