# ulysses_slice settings
set design(top) ulysses_slice
set design(sdc) constraints/ulysses_slice.sdc
set design(shift_sdc) constraints/ulysses_slice_shift.sdc

# Outline, at BUSY_DEPTH 48. Synthesis gives 1,733 um2 of logic (3,195 um2
# less 1,462 of SRAM in Liberty). Swapping 3,527 flops to scan adds 257 um2,
# and we allow 15% for taps, the tree and repair: 2,289 um2, which is 54% of
# 4,238 um2. The SRAMs' footprint is 4 x 8.93 x 42.0 = 1,500 um2, so the core
# is 5,738 um2, and at the strip's 80 um height (296 rows) 71.8 um wide
# (1,330 sites).
set design(width)  71.820
set design(height) 79.920
set design(utilization) 54.0

# layers
set design(min_layer) M2
set design(max_layer) M5
set design(pin_layers) {west M4}
set design(pins) flow/pins/ulysses_slice.pins

# way SRAMs
set design(sram) fakeram7_256x34
set design(macro_halo) 2.0

# power grid
set design(grid_pins) M5
set design(straps) {
    M5 {width 0.12 spacing 0.072 pitch 2.976 offset 1.5}
}
set design(connects) {{M1 M2} {M2 M5}}
set design(macro_connects) {{M4 M5}}

# placement
set design(tap_distance) 25
set design(density) 0.62

# clock tree
set design(clock_root_buffer) BUFx12f_ASAP7_75t_R
set design(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set design(clock_max_skew) 30

# scan
set design(scan_chains) {clk {0 1 2 3}}
set design(sync_first_stage) {}

# timing repair, against the slow corner for setup and the fast one for hold
# A hold margin of 6 ps covers what paths inside a block lose in a flat run
# against the block alone (4 to 6 ps). At 10 ps the hold buffers took the
# slice to 54.4% utilization on the changed RTL.
set design(setup_margin) 20
set design(hold_margin) 6

# routing
set design(clock_layers) M4-M5
# The way SRAMs' pins are on M4, and their wires turn north at the macros'
# top corners. Any cut of M4 capacity, or of M2 beyond 0.3, overflowed the
# horizontal edges at those corners at global route, so M4 keeps all its
# tracks.
set design(layer_adjustments) {M2 0.3 M3 0.1 M4 0 M5 0.1}
# Fill of both flavours, since each row's implant follows its neighbours.
set design(fillers) {}
foreach flavor {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend design(fillers) ${cell}_ASAP7_75t_$flavor
    }
}

# A speed grade's settings are read over these: FLOW_GRADE names its folder
# under flow/, which holds one file for each level. Without it the released
# settings stand as they are.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source flow/$::env(FLOW_GRADE)/$design(top).tcl
}
