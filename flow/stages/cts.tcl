# Clock tree, then timing repair over the built tree in both modes
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 5_place

source flow/$flow(block)/clock.tcl
detailed_placement

# functional mode
read_mode $design(sdc)
estimate_parasitics -placement
report_clock_skew > $flow(results)/6_cts.clock.txt
report_clock_latency >> $flow(results)/6_cts.clock.txt
report_stage 6_cts tree
repair_timing -setup -setup_margin $design(setup_margin)
repair_timing -hold -hold_margin $design(hold_margin)

# The shift mode's scan paths and enables get their own hold pass.
read_mode $design(shift_sdc)
repair_timing -hold -hold_margin $design(hold_margin)
report_stage 6_cts shift

read_mode $design(sdc)
recover_area
detailed_placement
check_placement -verbose
global_connect
check_grid
check_constraints

estimate_parasitics -placement
report_stage 6_cts
report_paths 6_cts
save_stage 6_cts 1
