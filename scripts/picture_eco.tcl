# Picture of a metal-only ECO: the used spares and the new wires, over the
# placement around them. It reads the ECO's scratch routing, where the new
# wires are nets of their own: the new nets, and the branches (NET_tap) that
# join a new pin to a kept net.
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

# used spares (plan) in one colour, free spares in another
proc plan_used {plan} {
    source $plan
    return $window(used)
}
set used [plan_used $::env(PICTURE_PLAN)]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    gui::highlight_inst $name [expr {$name in $used ? 0 : 1}]
}

# new wires: the new nets and the branches, from the ECO's edit list
set nets {}
set channel [open $::env(PICTURE_EDITS)]
foreach line [split [read $channel] \n] {
    lassign [split $line " "] kind name status
    if {$kind ne "net"} continue
    if {$status eq "new"} {
        lappend nets $name
    } elseif {[$block findNet ${name}_tap] ne "NULL"} {
        lappend nets ${name}_tap
    }
}
close $channel
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(PICTURE_DEF)"
    }
    gui::highlight_net $name 4
}
set groups {}
set tops {}
set lefts {}
foreach name $used {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    regexp {^spare_([a-z]+[0-9]+)_} $name - group
    dict lappend groups $group [string range $name [string length spare_${group}_] end]
    dict set tops $group [expr {max([dict exists $tops $group] ? [dict get $tops $group] : 0, [$box yMax])}]
    dict set lefts $group [expr {min([dict exists $lefts $group] ? [dict get $lefts $group] : 1e9, [$box xMin])}]
}
dict for {group roles} $groups {
    gui::add_label [expr {[dict get $lefts $group] / $unit}] [expr {[dict get $tops $group] / $unit + 0.8}] \
        "$group: [join $roles {, }]" "left center" white 11
}

# around the used spares, with the new tick's run to the entries
set margin 5.0
set left [expr {$x0 / $unit - $margin}]
set bottom [expr {$y0 / $unit - $margin}]
set right [expr {$x1 / $unit + 4 * $margin}]
set top [expr {$y1 / $unit + $margin}]
gui::add_label $left [expr {$bottom - 1.0}] \
    "used spares (green), free spares (yellow), new wires on M2 and M3 (red)" "left center" white 12
save_image -area [list $left [expr {$bottom - 2.0}] $right $top] -resolution 0.04 $::env(PICTURE_PNG)
