# ulysses_dir fill, detailed route and the router's own checks
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage 7_grt 1

# Fillers go in before the router, so that it sees their rails.
filler_placement $design(fillers)
global_connect
check_placement -verbose

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
detailed_route -output_drc $flow(results)/8_route.drc.rpt -verbose 1

# ASAP7 has no antenna rules, so this counts nothing there.
set antennas [check_antennas -report_file $flow(results)/8_route.antenna.rpt]
detailed_route -check_only -output_drc $flow(results)/8_route.drc.rpt
set channel [open $flow(results)/8_route.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
source tools/layout_hooks.tcl
set faults [wiring_faults]
puts "8_route: $markers router violations, $antennas antenna violations, $faults wiring faults"
check_grid

save_stage 8_route 1
