# ulysses_dir settings
set design(top) ulysses_dir
set design(sdc) constraints/ulysses_dir.sdc
set design(shift_sdc) constraints/ulysses_dir_shift.sdc

# slice outline, read from the slice's own settings
set design(slice) ulysses_slice
set slice_settings [interp create]
$slice_settings eval {source flow/ulysses_slice/setup.tcl}
set design(slice_width) [$slice_settings eval {set design(width)}]
set design(slice_height) [$slice_settings eval {set design(height)}]
interp delete $slice_settings

# Strip: the top region, then a channel and a slice, four times. Slice
# origins fall on 0.432 um, a common multiple of the site width and the M3
# and M5 pitches, so the slices' tracks line up with the top's. Each channel
# is the widest that keeps that step within 10 um.
# The top region holds 3,815 um2 of cells once placed and repaired. The
# clock tree, its delay cells and hold repair in both modes add about
# 350 um2 more, most of it hold buffers on the scan chains of the header
# table. At 54% those 4,200 um2 need 7,780 um2 beside the banks' 3,112 um2,
# which is 136.3 um at the strip's height.
# A layout may take grid steps from each channel and give the top region
# their sum, on the same outline (FLOW_CHANNEL_CUT, release 1.6.1).
set grid 0.432
set cut [expr {[info exists ::env(FLOW_CHANNEL_CUT)] ? $::env(FLOW_CHANNEL_CUT) : 0}]
set design(top_region) [expr {136.3 + 4 * $cut * $grid}]
set design(height) $design(slice_height)
set design(slice_pitch) [format %.3f [expr {$grid * (floor(($design(slice_width) + 10.0) / $grid) - $cut)}]]
set design(channel) [format %.3f [expr {$design(slice_pitch) - $design(slice_width)}]]
set design(slice_x) [format %.3f [expr {$grid * round(($design(top_region) + $design(channel)) / $grid)}]]
set design(top_width) [format %.3f [expr {$design(slice_x) - $design(channel)}]]
set design(width) [format %.3f [expr {$design(slice_x) + 3 * $design(slice_pitch) + $design(slice_width)}]]
set design(utilization) 54.0

# layers
set design(min_layer) M2
set design(max_layer) M7
set design(pin_layers) {west M4 north M5}
set design(pins) flow/pins/ulysses_dir.pins

# data-buffer banks
set design(sram) fakeram7_64x256
set design(bank_west) 14.0
set design(bank_gap) 14.0
set design(macro_halo) 2.0
set design(grid_halo) 1.0

# power grid
set design(grid_pins) M9

# placement
set design(tap_distance) 25
set design(density) 0.72

# scan
set design(scan_chains) {clk {0 1 2 3} cfg_clk {4}}
set design(scan_exclude) {^u_(main|cfg)_reset\.}
set design(sync_first_stage) {\.sync_meta\$}

# clock tree
# The register tree is balanced to within 30 ps, which is the port skew
# that sign-off allows on ASAP7. A bank may stand off its aim by 15 ps, and
# a slice's registers the top's by 15 ps at both corners. The trunk's wire,
# unlike its cells, is as slow at the fast corner as at the slow one, which
# leaves about 24 ps between the two corners' offsets.
set design(clock_root_buffer) BUFx16f_ASAP7_75t_R
set design(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set design(clock_trunk_buffer) BUFx16f_ASAP7_75t_R
set design(clock_root_delay) BUFx4_ASAP7_75t_R
set design(clock_delay_cells) {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set design(clock_max_skew) 30
set design(macro_clock_tolerance) 15
set design(slice_clock_tolerance) 15
set design(bank_clock_lead) 50
set design(bank_clock_buffer) BUFx4_ASAP7_75t_R
set design(bank_clock_reach) 120

# timing repair, against the slow corner for setup and the fast one for hold
# A hold margin just under 0 stops the repair padding every end that meets
# hold narrowly, which on global routes took 1,800 buffers for 2 ends and
# after the tree 2,500 to 3,800. What extraction then leaves below 0 is
# mended on the routed design. Setup came out 5 to 8 ps better after
# extraction than on global routes, so the routes are repaired with a small
# margin.
set design(setup_margin) 10
set design(hold_margin) -0.5
set design(route_setup_margin) 5
set design(route_hold_margin) -0.5

# repeaters of the slices' scan ports
set design(repeater) BUFx12f_ASAP7_75t_R

# routing
# Clock trunks run on M5 to M7, so the trunk to the far slices takes M6
# over them.
set design(clock_layers) M5-M7
set design(layer_adjustments) {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.15 M7 0.1}

# fill of both flavours, since each row takes that of its cells' wells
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
