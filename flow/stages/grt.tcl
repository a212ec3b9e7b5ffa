# Global route, with repair on its estimates
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 6_cts 1

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
foreach {layer share} $design(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $flow(results)/7_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 7_grt routed

# repair on the routes' estimates, both modes
repair_timing -setup -setup_margin $design(setup_margin)
repair_timing -hold -hold_margin $design(hold_margin)
read_mode $design(shift_sdc)
repair_timing -hold -hold_margin $design(hold_margin)
report_stage 7_grt shift
read_mode $design(sdc)
recover_area

# Some nets into the SRAMs' write data carry three SRAM pins and a hold
# buffer over a long wire, and their slew broke the slow corner's limit at
# sign-off (0.35 ns for 0.32) though timing was met. The electrical repair
# mends slew and load on the routes' estimates, after the hold buffers.
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_connect

# The routes are made again for the repaired netlist, so that every net has
# its guides and the overflow is judged on the routes that the router gets.
global_route -congestion_report_file $flow(results)/7_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_grt
report_paths 7_grt
save_stage 7_grt 1
