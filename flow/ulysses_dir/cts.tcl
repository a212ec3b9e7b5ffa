# ulysses_dir clock trees, then timing repair over them in both modes
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage 5_place

source flow/ulysses_dir/clock.tcl

# functional mode
read_mode $design(sdc)
estimate_parasitics -placement
report_clock_skew > $flow(results)/6_cts.clock.txt
report_clock_latency -include_internal_latency >> $flow(results)/6_cts.clock.txt
report_stage 6_cts tree
repair_timing -setup -setup_margin $design(setup_margin)
repair_timing -hold -hold_margin $design(hold_margin)

# The shift mode's scan paths get a hold pass of their own, since the
# functional constraints hold scan_en low.
read_mode $design(shift_sdc)
estimate_parasitics -placement
repair_timing -hold -hold_margin $design(hold_margin)
report_stage 6_cts shift

read_mode $design(sdc)
detailed_placement
check_placement -verbose
global_connect
check_grid
check_macros
check_tree_constraints

estimate_parasitics -placement
report_stage 6_cts
report_paths 6_cts
report_utilization 6_cts
save_stage 6_cts 1
