# Power grid: rails, straps that are the block's supply pins, and macro connections
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $design(grid_pins)
add_pdn_stripe -grid core -layer M1 -width $kit(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $kit(rail_width) -followpins
dict for {layer strap} $design(straps) {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
foreach pair $design(connects) {
    add_pdn_connect -grid core -layers [lrange $pair 0 1] {*}[lrange $pair 2 end]
}

define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $design(macro_halo) $design(macro_halo)]
foreach pair $design(macro_connects) {
    add_pdn_connect -grid macros -layers [lrange $pair 0 1] {*}[lrange $pair 2 end]
}

pdngen
check_grid

save_stage 3_pdn
