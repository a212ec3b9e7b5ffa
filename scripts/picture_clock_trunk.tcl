# Picture of the slices' clock trunk over the whole strip
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# outlines of the macros, the slices and the top's registers only, as a
# faded background
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $unit}]
set height [expr {[$die yMax] / $unit}]
proc centre_um {object} {
    global unit
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulysses_slice"} {
        lappend names [$inst getName]
    }
}
set slices [lmap name [lsort -dictionary $names] { $block findInst $name }]

# From each slice's clk pin back to the clock port through the trunk's
# buffers and delay cells: nets in green, cells in yellow
set trunk_cells [dict create]
set trunk_nets [dict create]
foreach slice $slices {
    set net [[$slice findITerm clk] getNet]
    while {$net ne "NULL" && ![dict exists $trunk_nets [$net getName]]} {
        dict set trunk_nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        dict set trunk_cells [$inst getName] $inst
        set net [[$inst findITerm A] getNet]
    }
}

# Selected nets are drawn with a wider pen than highlighted ones.
dict for {name net} $trunk_nets {
    gui::highlight_net $name 0
    gui::selection_add_net $name
}
dict for {name inst} $trunk_cells {
    gui::highlight_inst $name 1
}

# Cells are named above the trunk, each label on the lowest row where it
# clears the labels already there (about 2.2 um a character).
set cells [lsort -real -index 0 [lmap inst [dict values $trunk_cells] { list [lindex [centre_um $inst] 0] $inst }]]
set trunk_y [lindex [centre_um [[lindex $slices 0] findITerm clk]] 1]
set row_ends {}
foreach item $cells {
    lassign $item x inst
    set name [$inst getName]
    regsub {^slice_clock_} $name {} name
    regsub {^(u_slice\d+)_clock_delay.*} $name {delay, \1} name
    set half [expr {1.1 * [string length $name] + 1.0}]
    set row 0
    while {$row < [llength $row_ends] && [lindex $row_ends $row] > $x - $half} {
        incr row
    }
    if {$row == [llength $row_ends]} {
        lappend row_ends 0
    }
    lset row_ends $row [expr {$x + $half}]
    gui::add_label $x [expr {$trunk_y + 4.5 + 5.0 * $row}] $name center yellow 12
}

# the clock port and each slice's clk pin
lassign [centre_um [$block findBTerm clk]] x y
gui::add_label -1.0 $y "clk port" "right center" green 12
foreach slice $slices {
    set pin [$slice findITerm clk]
    lassign [centre_um $pin] x y
    gui::add_label [expr {$x + 1.0}] [expr {$y - 4.5}] "[$slice getName]/clk" "left center" green 12
    lassign [centre_um $slice] x
    gui::add_label $x [expr {0.9 * $height}] [$slice getName] center white 16
}

save_image -area [list -20.0 -4.0 [expr {$width + 4.0}] [expr {$height + 4.0}]] -resolution 0.25 $::env(PICTURE_PNG)
