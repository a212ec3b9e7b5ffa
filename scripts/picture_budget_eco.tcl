# Picture of the budget ECO: the east end of the top region, channels 0 and
# 1 and the west edges of the first two slices, with the ECO's delay cells,
# its resized repeaters and the bus station's registers
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
    global unit
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $unit} }
}

# The DEF escapes the brackets of register names.
proc plain {name} {
    string map {\\ {}} $name
}

# The resized repeaters are those on the far slice's scan inputs; the DEF
# does not say which were resized, so every repeater of those wires is
# marked, and the run record lists the eleven.
set counts {}
set slices {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match budget_hold* $name]} {
        gui::highlight_inst [$inst getName] 0
        dict incr counts hold
    } elseif {[string match u_slice3_scan_in* $name]} {
        gui::highlight_inst [$inst getName] 1
        dict incr counts repeater
    } elseif {[string match u_station.* $name]} {
        gui::highlight_inst [$inst getName] 2
    } elseif {$master eq "ulysses_slice"} {
        lappend slices [$inst getName]
    }
}
# Each ECO cell also gets a square region around it, drawn in the picture
# alone (the database is not written), since the cells themselves are a few
# sites wide.
set index 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![string match budget_hold* $name] && ![string match u_slice3_scan_in* $name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set half [expr {round(0.8 * $unit)}]
    set mark [odb::dbRegion_create $block eco_mark$index]
    odb::dbBox_create $mark [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    incr index
}
gui::set_display_controls "Misc/Regions" visible true
if {![dict exists $counts hold]} {
    error "no ECO delay cell (budget_hold*) in $::env(PICTURE_DEF)"
}
set slices [lsort -dictionary $slices]
lassign [box_um [$block getDieArea]] - - - top_y
lassign [box_um [[$block findInst [lindex $slices 1]] getBBox]] slice1_x

foreach slice [lrange $slices 0 1] {
    lassign [box_um [[$block findInst $slice] getBBox]] x0
    gui::add_label [expr {$x0 + 1.0}] [expr {$top_y / 2}] $slice "left center" white 16
}

set legend [list \
    green  "ECO delay cells, each in a square, before the station's loads of the slices' outputs ([dict get $counts hold])" \
    yellow "repeaters of the scan inputs of [lindex $slices end], some resized by the ECO" \
    cyan   "bus station registers"]
set y -3.0
foreach {color text} $legend {
    gui::add_label 118.0 $y $text "left center" $color 14
    set y [expr {$y - 3.0}]
}
save_image -area [list 116.0 -12.0 [expr {$slice1_x + 8.0}] [expr {$top_y + 3.0}]] -resolution 0.04 $::env(PICTURE_PNG)
