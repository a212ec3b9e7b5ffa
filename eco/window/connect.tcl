# Metal-only ECO, step 1: the new logic joined to the spare cells in the
# routed database of release 1.4. Only connections change here; the wires
# stay as they are and the next steps mend them (specification, "Metal-only
# ECO (release 1.5)").
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source eco/window/$design(top).tcl

set start $::env(WINDOW_START)
read_kit
read_db $start/final.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Registers in the logic cone ahead of a net, or "port" for an input port
proc cone_of {net} {
    global cone
    set name [$net getName]
    if {[dict exists $cone $name]} {
        return [dict get $cone $name]
    }
    dict set cone $name {}
    set found {}
    if {[llength [$net getBTerms]]} {
        lappend found port
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            lappend found [$inst getName]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[cone_of [$iterm getNet]]
                }
            }
        }
    }
    set found [lsort -unique $found]
    dict set cone $name $found
    return $found
}

# Registers that an input pin reaches through logic
proc reach_of {iterm {depth 0}} {
    set inst [$iterm getInst]
    if {[is_register $inst]} {
        return [list [$inst getName]]
    }
    if {$depth > 40} {
        error "the logic after [$inst getName] is deeper than 40 cells"
    }
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend found {*}[reach_of $load [expr {$depth + 1}]]
            }
        }
    }
    lsort -unique $found
}

# Distance from a point to the nearest wire of a net on the new wires' layers
proc wire_distance {net point} {
    global layers
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1e9
    }
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set best 1e9
    lassign $point px py
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
        set x [expr {max([$shape xMin], min($px, [$shape xMax]))}]
        set y [expr {max([$shape yMin], min($py, [$shape yMax]))}]
        set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
    }
    return $best
}

lassign [split $window(layers) -] low high
set layers {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] eq $low} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
    if {[$layer getName] eq $high} {
        set inside 0
    }
}

# Counter, ages and the tick
set counter [lmap inst [$block getInsts] {
    expr {[is_register $inst] && [matches [$inst getName] $window(counter)] ? [$inst getName] : [continue]}
}]
set counter [lsort $counter]
set cone {}
set ticks {}
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $window(ages)]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            cone_of [$iterm getNet]
        }
    }
}
# The tick is the net whose cone is the whole counter and whose driver is
# logic of its own, not a repeater of another such net.
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $cone $name] || [dict get $cone $name] ne $counter} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_repeater [$driver getInst]]} continue
    lappend ticks $net
}
if {[llength $ticks] != 1} {
    error "[llength $ticks] nets carry the counter's tick: [lmap net $ticks {$net getName}]"
}
set tick [lindex $ticks 0]
set tick_driver [$tick getFirstOutput]
puts "1_window: tick [$tick getName], driven by [[$tick_driver getInst] getName] ([[[$tick_driver getInst] getMaster] getName])"

# Loads of the tick that serve the ages go to the new tick, and loads that
# serve the counter stay. The old net keeps its name, its wires and the
# ages' loads, and takes the new tick's driver, so the long wire to the
# entries stays as it is.
set stays {}
set moves {}
foreach iterm [$tick getITerms] {
    if {![$iterm isInputSignal]} continue
    set reached [reach_of $iterm]
    set to_counter [llength [lmap name $reached {expr {[matches $name $window(counter)] ? $name : [continue]}}]]
    set to_ages [llength [lmap name $reached {expr {[matches $name $window(ages)] ? $name : [continue]}}]]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$to_counter && $to_ages || $to_counter + $to_ages < [llength $reached]} {
        error "$pin feeds both the counter and other registers"
    }
    if {$to_counter} {
        lappend stays $iterm
    } else {
        lappend moves $iterm
    }
}
puts "1_window: [llength $moves] tick loads serve the ages, [llength $stays] the counter"

# Cells: for each role, the nearest free spare of that kind to the tick's
# driver, among those whose tie wire leaves every input without a held
# layer (the reach table). Every input of a free cell is still on its
# group's tie net and its outputs are open.
set reach {}
set channel [open $flow(results)/1_window.reach]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        dict set reach [lindex [split $line " "] 0] [lindex [split $line " "] 1]
    }
}
close $channel
proc free_cell {inst role} {
    global window block
    if {![regexp {^(spare_[a-z]+[0-9]+)_} [$inst getName] - group]} {
        return 0
    }
    set tie [[[$block findInst ${group}_tie] findITerm L] getNet]
    foreach pin [dict keys [dict get $window(logic) $role]] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}
set anchor [centre [$tick_driver getBBox]]
set cells {}
dict for {role pins} $window(logic) {
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[a-z\]+\[0-9\]+_$role\$" $name]} continue
        if {![dict exists $reach $name]} {
            error "$name is not in the reach table"
        }
        if {[dict get $reach $name] ne "free" || ![free_cell $inst $role]} continue
        set gap [distance $anchor [centre [$inst getBBox]]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    if {$best eq ""} {
        error "no free spare serves $role"
    }
    dict set cells $role [lindex $best 0]
    puts [format "1_window: %s is %s, %.1f um from the tick's driver" $role [[lindex $best 0] getName] \
        [expr {[lindex $best 1] / double($unit)}]]
}
set used [lsort [lmap role [dict keys $window(logic)] {[dict get $cells $role] getName}]]
if {$used ne [lsort $window(used)]} {
    error "the query gives $used, and the plan names $window(used)"
}

# Reset: the net of the reset register's repeaters, low in reset, nearest
# the pin that takes it
proc polarity_nets {net inverted} {
    set found [list [list $net $inverted]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set flip [regexp {^INV} [[$inst getMaster] getName]]
        lappend found {*}[polarity_nets $output [expr {$inverted ^ $flip}]]
    }
    return $found
}
proc role_pin {role signal} {
    global window cells
    dict for {pin name} [dict get $window(logic) $role] {
        if {$name eq $signal} {
            return [[dict get $cells $role] findITerm $pin]
        }
    }
    error "no pin of $role takes $signal"
}
proc nearest_net {candidates iterm} {
    set point [centre [$iterm getBBox]]
    set best ""
    foreach net $candidates {
        set gap [wire_distance $net $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    return $best
}
set reset_register [$block findInst $window(reset)]
if {$reset_register eq "NULL" || [$reset_register findITerm QN] eq "NULL"} {
    error "no reset register $window(reset) with a QN pin"
}
# QN is low in reset, so nets of even inversions from it are reset_n.
set reset_nets [lmap entry [polarity_nets [[$reset_register findITerm QN] getNet] 0] {
    expr {[lindex $entry 1] == 0 ? [lindex $entry 0] : [continue]}
}]
lassign [nearest_net $reset_nets [role_pin nand reset_n]] reset_net gap
puts [format "1_window: reset_n from %s, its wire %.2f um from the pin" [$reset_net getName] [expr {$gap / double($unit)}]]

# Scan chains, traced from the scan inputs through repeaters and the flops'
# SI. A link between two flops is a candidate only where one net joins them.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
proc chain_from {net} {
    set flops {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] > 1} {
            error "the chain forks at [$net getName]"
        }
        if {![llength $next]} {
            return $flops
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
}
set links {}
set enables {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set flops [chain_from [$bterm getNet]]
    puts "1_window: chain [$bterm getName], [llength $flops] flops"
    foreach flop $flops {
        lappend enables [[$flop findITerm SE] getNet]
    }
    if {[llength $flops] != $window(chain_length)} continue
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[[$from findITerm QN] getNet] eq [[$to findITerm SI] getNet]} {
            lappend links [list $from $to [$bterm getName]]
        }
    }
}
set enables [lsort -unique $enables]
lassign [nearest_net $enables [role_pin ff scan_enable]] enable_net gap
puts [format "1_window: scan enable from %s, its wire %.2f um from the pin" [$enable_net getName] [expr {$gap / double($unit)}]]

# The link with the least new wire: from the earlier flop's output wire to
# the new flop's SI, and from its QN to the later flop's SI
set flop [dict get $cells ff]
set best ""
foreach link $links {
    lassign $link from to chain
    set net [[$from findITerm QN] getNet]
    set cost [expr {[wire_distance $net [centre [[$flop findITerm SI] getBBox]]] + \
        [distance [centre [[$flop findITerm QN] getBBox]] [centre [[$to findITerm SI] getBBox]]]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $link $cost]
    }
}
lassign $best link cost
lassign $link from to chain
set scan_net [[$from findITerm QN] getNet]
puts [format "1_window: the new flop joins %s between %s and %s (%.2f um of new wire at least)" \
    $chain [$from getName] [$to getName] [expr {$cost / double($unit)}]]

# Edits, recorded for the wire steps: each changed net with the pins it
# keeps, drops and takes
set changes {}
proc touch {net} {
    global changes
    if {![dict exists $changes [$net getName]]} {
        set kept {}
        foreach iterm [$net getITerms] {
            lappend kept $iterm
        }
        dict set changes [$net getName] [dict create net $net start $kept new [expr {[$net getWire] eq "NULL"}]]
    }
}
proc move {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}

dict for {role inst} $cells {
    $inst setDoNotTouch 0
}

set nets [dict create reset_n $reset_net scan_enable $enable_net scan_in $scan_net]
# The old net becomes the new tick: the old driver and the counter's loads
# leave it for a net of their own.
dict set nets tick_new_n $tick
set prefix age_bit11
dict set nets tick_n [odb::dbNet_create $block ${prefix}_tick_n]
touch [dict get $nets tick_n]
move $tick_driver [dict get $nets tick_n]
foreach iterm $stays {
    move $iterm [dict get $nets tick_n]
}
dict for {role pins} $window(logic) {
    dict for {pin signal} $pins {
        if {![dict exists $nets $signal]} {
            dict set nets $signal [odb::dbNet_create $block ${prefix}_$signal]
        }
        move [[dict get $cells $role] findITerm $pin] [dict get $nets $signal]
    }
}
move [$to findITerm SI] [dict get $nets count_n]

dict for {role inst} $cells {
    $inst setDoNotTouch 1
}

# Every net: the pins before, after, and whether it had wires
set channel [open $flow(results)/1_window.edits w]
dict for {name change} $changes {
    set net [dict get $change net]
    set before [dict get $change start]
    set after [$net getITerms]
    puts $channel "net $name [expr {[dict get $change new] ? "new" : "routed"}]"
    foreach iterm [lsort -unique [concat $before $after]] {
        set kind [expr {$iterm in $after ? ($iterm in $before ? "keep" : "add") : "drop"}]
        set box [$iterm getBBox]
        puts $channel [format "%s %s %s %d %d %d %d" $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $channel
puts "1_window: [dict size $changes] nets change"
foreach name [dict keys $nets] {
    puts "1_window: $name on [[dict get $nets $name] getName]"
}

write_db $flow(results)/1_window_edit.odb
write_def $flow(results)/1_window_edit.def
