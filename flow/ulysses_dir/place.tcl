# ulysses_dir placement: electrical repair, timing repair and legalization
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
open_stage 4_gpl

estimate_parasitics -placement
repair_design
detailed_placement

# The buses and the slices' chain ports cross up to 300 um of the strip in
# one cycle, so the top repairs setup already here, with ideal clocks.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
check_grid
check_macros
check_constraints

estimate_parasitics -placement
report_stage 5_place
report_paths 5_place
save_stage 5_place 1
