# ulysses_dir settings
set design(top) ulysses_dir
set design(sdc) constraints/ulysses_dir.sdc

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
# The top region holds 3,930 um2 of cells once placed and repaired, which is
# 52% of 7,560 um2, leaving two points for the clock tree and hold repair
# below the 54% target. With the banks' 3,112 um2 that is 10,670 um2, or
# 133.5 um at the strip's height.
set grid 0.432
set design(top_region) 133.5
set design(height) $design(slice_height)
set design(slice_pitch) [format %.3f [expr {$grid * floor(($design(slice_width) + 10.0) / $grid)}]]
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
set design(scan_exclude) {^u_(main|cfg)_reset\.u_sync\.}
set design(sync_first_stage) {\.sync_meta\$}
