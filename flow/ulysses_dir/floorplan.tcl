# ulysses_dir floorplan: strip, slices, data-buffer banks, pins, rows, taps and scan flops
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
open_stage 1_init

initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $design(width) $design(height)] \
    -core_area [list 0 0 $design(width) $design(height)]
source $flow(kit)/openRoad/make_tracks.tcl
set_routing_layers -signal $design(min_layer)-$design(max_layer)

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc instances_of {master} {
    lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
    }]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $unit}] [expr {double([$cell getHeight]) / $unit}]
}

# slices
set slices [instances_of $design(slice)]
if {[llength $slices] != 4} {
    error "expected 4 instances of $design(slice), found [llength $slices]"
}
lassign [master_size $design(slice)] width height
if {abs($width - $design(slice_width)) > 0.001 || abs($height - $design(slice_height)) > 0.001} {
    error "the slice view is $width x $height um, the strip is laid out for\
        $design(slice_width) x $design(slice_height) um"
}

set x $design(slice_x)
foreach name $slices {
    place_macro -macro_name $name -location [list $x 0] -orientation R0 -exact
    set x [expr {$x + $design(slice_pitch)}]
}

# data-buffer banks
# Both banks stand against the north edge with their pin edges facing each
# other, bank 0 mirrored. The fill register and the drain multiplexer sit
# in the gap between them, where each bit's two pins lie on one M4 track.
set banks [instances_of $design(sram)]
if {[llength $banks] != 2} {
    error "expected 2 data-buffer banks of $design(sram), found [llength $banks]"
}
lassign [master_size $design(sram)] bank_width bank_height
set m4_pitch 0.048
set y [expr {$m4_pitch * floor(($design(height) - $bank_height) / $m4_pitch)}]
set west $design(bank_west)
set east [expr {$west + $bank_width + $design(bank_gap)}]
place_macro -macro_name [lindex $banks 0] -location [list $west $y] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $east $y] -orientation R0 -exact

foreach name [concat $slices $banks] {
    [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs over the slices and around every macro
set halo [expr {round($design(macro_halo) * $unit)}]
foreach name [concat $slices $banks] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {max(0, [$box xMin] - $halo)}] [expr {max(0, [$box yMin] - $halo)}] \
        [expr {[$box xMax] + $halo}] [expr {min([[$block getDieArea] yMax], [$box yMax] + $halo)}]
}

# The channels between slices are kept for repeaters and clock buffers.
# Soft blockages keep global placement out of them, while the repairs and
# legalization may still place cells there.
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    set channel [odb::dbBlockage_create $block \
        [[[$block findInst $left] getBBox] xMax] 0 \
        [[[$block findInst $right] getBBox] xMin] [[$block getDieArea] yMax]]
    $channel setSoft
}

# pins
place_ordered_pins $design(pins) $design(pin_layers)

# rows and taps
# The channel rows are under 6 um long and get no tap of their own from the
# tap distance. The end caps are taps, so each channel row gets one at each end.
tapcell -distance $design(tap_distance) -tapcell_master $kit(tap) -endcap_master $kit(tap) \
    -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo)

set taps [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $kit(tap) ? [$inst getBBox] : [continue]}
}]
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach tap $taps {
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set found 1
            break
        }
    }
    if {!$found} {
        lappend untapped [$row getName]
    }
}
if {[llength $untapped]} {
    error "[llength $untapped] rows have no tap, such as [lrange $untapped 0 4]"
}

# scan flops
swap_scan_flops

# The reset synchronizers go back to plain flops, so they stay out of the
# chains and hold their state while scan_en is high.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $design(scan_exclude) $name]} continue
    if {![regexp {^SDFHx([123])_ASAP7_75t_([RLS]+)$} [[$inst getMaster] getName] -> drive flavor]} continue
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    incr restored
}
puts "scan: $restored reset synchronizer flops kept out of the chains"
set scanned [lmap inst [$block getInsts] {
    expr {[regexp $design(scan_exclude) [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] ?
        [$inst getName] : [continue]}
}]
if {$restored == 0 || [llength $scanned]} {
    error "the reset synchronizers keep [llength $scanned] scan flops, such as [lrange $scanned 0 2]"
}

save_stage 2_floorplan
