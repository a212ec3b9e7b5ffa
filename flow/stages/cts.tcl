# Clock tree, with the port budgets counted from its mean arrival
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 5_place

source flow/$flow(block)/clock.tcl
detailed_placement
check_placement -verbose
global_connect
check_grid
save_stage 6_cts 1

# The constraints are read again over the built tree, so at_mean_arrival
# gives each port its reference pin.
set ::clock_tree_built 1
read_constraints $design(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $flow(results)/6_cts.clock.txt
report_clock_latency >> $flow(results)/6_cts.clock.txt
report_stage 6_cts
report_paths 6_cts
