# ulysses_dir power grid: rails, straps over the strip, mesh and the slices' supply pins
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
open_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 is the slices' own layer, so its straps stop at their keep-outs; M6
# and up run over the whole strip. The supply pins are the M9 straps.
# Each slice draws about 33 mA through the straps above it, so M7 takes its
# widest strap (0.544 um, the largest in its width table) at half the
# pitch of a plain grid. M8 and M9 carry no signals and stand 1.5 um wide
# every 5 um. An M7 strap then meets an M8 strap of its net within 2.5 um,
# and a bump's 16 um pad lands on three M9 straps of its net, where 2.0 um
# straps every 10 um gave one.
define_pdn_grid -name core -voltage_domains CORE -pins $design(grid_pins)
add_pdn_stripe -grid core -layer M1 -width $kit(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $kit(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 6.48 -offset 3.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 3.0

# Vias above M5 get a wider cut pitch than the default arrays, which break
# the V6 spacing rule and the spacing of the M8 to M9 cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macro grids' halo is half the rows' keep-out, so the core straps still
# reach the last rail beside each macro.

# slices: their M5 straps are their supply pins
# Over the slices M6 runs at twice the core's density, so that each slice
# M5 strap meets an M6 strap of its net every 2.7 um. At 5.4 um the slice
# straps, their vias and M6 took a third to almost half of the drop at a
# slice's centre. These straps replace the core's M6 over each slice and
# its halo.
define_pdn_grid -name slices -macro -cells $design(slice) -voltage_domains CORE \
    -halo $design(grid_halo)
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.35
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# data-buffer banks: M4 supply pins, crossed by M5 straps of their own
define_pdn_grid -name banks -macro -cells $design(sram) -voltage_domains CORE \
    -halo $design(grid_halo)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_grid 0

save_stage 3_pdn
