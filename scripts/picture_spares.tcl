# Picture of a level's spare cells: placement only, each spare group's
# cells highlighted by kind and boxed, with the group's name beside it
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# group boxes
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+[0-9]+)_([a-z]+[0-9]*)$} [$inst getName] - group role]} continue
    gui::highlight_inst [$inst getName] [expr {$role eq "ff" ? 0 : 1}]
    set box [$inst getBBox]
    if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] x0 y0 x1 y1
        dict set groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![dict size $groups]} {
    error "no spare cells in $::env(PICTURE_DEF)"
}

# The boxes are regions drawn in the picture alone; the database is not
# written.
set margin [expr {round(0.6 * $unit)}]
dict for {group box} $groups {
    lassign $box x0 y0 x1 y1
    set mark [odb::dbRegion_create $block mark_$group]
    odb::dbBox_create $mark [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    gui::add_label [expr {$x1 / $unit + 0.8}] [expr {($y0 + $y1) / 2 / $unit}] [string range $group 6 end] \
        "left center" white 12
}
gui::set_display_controls "Misc/Regions" visible true

set die [$block getDieArea]
set width [expr {[$die dx] / $unit}]
set height [expr {[$die dy] / $unit}]
gui::add_label 0.0 -2.5 "spare flops (green) and gates (yellow), [dict size $groups] groups, each boxed" \
    "left center" white 14
save_image -area [list -1.0 -5.0 [expr {$width + 9.0}] [expr {$height + 1.0}]] \
    -resolution [expr {$width / 900}] $::env(PICTURE_PNG)
