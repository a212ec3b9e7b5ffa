# Floorplan: outline, macros, pins, taps and scan flops
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 1_init

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $design(width) $design(height)] \
    -core_area [list 0 0 $design(width) $design(height)]
source $flow(kit)/openRoad/make_tracks.tcl
set_routing_layers -signal $design(min_layer)-$design(max_layer)

source flow/$flow(block)/floorplan.tcl
check_macros

# Endcaps are taps too, so the short rows beside the SRAMs get one at each end.
tapcell -distance $design(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
    -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)

# scan flops
swap_scan_flops

save_stage 2_floorplan
