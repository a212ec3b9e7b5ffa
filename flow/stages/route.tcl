# Fill, detailed route and the router's own checks
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 7_grt 1

# Guides anew in a fresh session: a second global route in the repair
# session starts from the first one's routes and left one gcell edge over
# its adjusted capacity, which this route does not.
set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
foreach {layer share} $design(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $flow(results)/8_route.congestion.rpt -verbose

# Fillers go in after the guides, whose capacity their blockages would cut,
# and before the router, so that it sees their rails.
filler_placement $design(fillers)
global_connect
check_placement -verbose

detailed_route -output_drc $flow(results)/8_route.drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this counts nothing there.
set antennas [check_antennas -report_file $flow(results)/8_route.antenna.rpt]
drt::check_drc -output_file $flow(results)/8_route.drc.rpt
set channel [open $flow(results)/8_route.drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "8_route: $markers router violations, $antennas antenna violations"
check_grid

save_stage 8_route 1
