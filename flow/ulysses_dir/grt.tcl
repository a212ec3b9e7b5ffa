# ulysses_dir global route, with repair on its estimates
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage 6_cts 1
source flow/ulysses_dir/repeaters.tcl

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
foreach {layer share} $design(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $flow(results)/7_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 7_grt routed

# Repair on the routes' estimates. Slew and load were clean here, so no
# electrical repair runs: it would buffer every net over the slices for
# sharper edges, which no limit asks for (2,839 buffers, 4 points of
# utilization).
global_route -start_incremental
repair_timing -setup -setup_margin $design(route_setup_margin)
repair_timing -hold -hold_margin $design(route_hold_margin)
read_mode $design(shift_sdc)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $design(route_hold_margin)
report_stage 7_grt shift
read_mode $design(sdc)
detailed_placement
global_route -end_incremental -congestion_report_file $flow(results)/7_grt.congestion.rpt
check_placement -verbose
global_connect
check_grid
check_tree_constraints

estimate_parasitics -global_routing
report_stage 7_grt
report_paths 7_grt
report_utilization 7_grt
save_stage 7_grt
