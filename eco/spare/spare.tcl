# Spare cells on a routed level (release 1.4)
#
# The groups of the level's spare plan go into its routed database, at the
# centres of the units that a fix is most likely to touch and over a grid.
# Every input of a group sits on the net of the group's own tie cell, the
# outputs stay open, and the flop takes the clock leaf of the nearest flop
# whose registers have timing to spare. Where the plan's 54% needs it, cells
# on paths with slack give back area as a smaller cell of the faster
# flavour. Cells of the start keep their places: only the spares move when
# the rows are legalized, and only the nets of new and changed cells are
# routed again.
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl
source eco/spare/$design(top).tcl

set start $::env(SPARE_START)
read_kit
read_db $start/final.odb
read_mode $design(sdc)
source $flow(kit)/setRC.tcl
set_dont_use $kit(dont_use)
unset_dont_use [get_lib_cells $kit(hold_buffers)]
load_slvt
foreach corner {slow fast} {
    read_spef -corner $corner $start/final.spef
}
report_stage 1_spare start
report_power -corner fast -digits 6 > $flow(results)/1_spare.power.start.txt

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The top's 54% counts west of the top region's east edge alone.
set east [expr {[info exists design(top_width)] ? $design(top_width) : ""}]
set before [plan_utilization $east]
puts [format "1_spare: start utilization %.3f%% (%.2f um2 of cells)" {*}$before]

remove_fillers
set masters [snapshot]
global_route -start_incremental

# Anchors
proc registers_of {patterns {except {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        foreach pattern $except {
            if {[string match $pattern $name]} {
                set hit 0
            }
        }
        if {$hit} {
            lappend found $inst
        }
    }
    return $found
}

proc mean_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

# The points are cut along their wider spread into parts of equal count.
proc part_centres {points parts} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set centres {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $sorted] / $parts}]
        set last [expr {($part + 1) * [llength $sorted] / $parts - 1}]
        lappend centres [mean_of [lrange $sorted $first $last]]
    }
    return $centres
}

# Each part of the grid takes the standard cell nearest the mean place of
# its cells, since that mean can fall on a macro.
proc grid_centres {columns rows east} {
    global block core unit
    set x_end [expr {$east eq "" ? [$core xMax] : round($east * $unit)}]
    set width [expr {double($x_end - [$core xMin]) / $columns}]
    set height [expr {double([$core dy]) / $rows}]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
        lassign [centre $inst] x y
        if {$x >= $x_end} continue
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
        set row [expr {min($rows - 1, int(($y - [$core yMin]) / $height))}]
        dict lappend cells "$column $row" [list $x $y]
    }
    set centres {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {![dict exists $cells "$column $row"]} {
                error "no standard cells in part $column $row of the spread grid"
            }
            lassign [mean_of [dict get $cells "$column $row"]] x y
            set nearest [lindex [lsort -integer -index 1 [lmap point [dict get $cells "$column $row"] {
                list $point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            }]] 0 0]
            lappend centres $nearest
        }
    }
    return $centres
}

# Two groups in each channel, at a third and two thirds of its height
proc channel_centres {slices count} {
    global block core design unit
    set centres {}
    set west [expr {round($design(top_width) * $unit)}]
    foreach name $slices {
        set box [[$block findInst $name] getBBox]
        set x [expr {($west + [$box xMin]) / 2}]
        for {set index 1} {$index <= $count / [llength $slices]} {incr index} {
            lappend centres [list $x [expr {[$core yMin] + $index * [$core dy] / ($count / [llength $slices] + 1)}]]
        }
        set west [$box xMax]
    }
    return $centres
}

set anchors {}
dict for {region plan} $spare(regions) {
    set groups [dict get $plan groups]
    if {[dict exists $plan registers]} {
        set except [expr {[dict exists $plan except] ? [dict get $plan except] : {}}]
        set registers [registers_of [dict get $plan registers] $except]
        if {![llength $registers]} {
            error "region $region: no registers match [dict get $plan registers]"
        }
        dict set unit_registers $region $registers
        set centres [part_centres [lmap inst $registers {centre $inst}] $groups]
    } elseif {[dict exists $plan grid]} {
        set centres [grid_centres {*}[dict get $plan grid] $east]
    } else {
        set centres [channel_centres [dict get $plan channels] $groups]
    }
    if {[llength $centres] != $groups} {
        error "region $region: [llength $centres] places for $groups groups"
    }
    foreach centre $centres {
        lappend anchors [list $region [dict get $plan kind] $centre]
    }
    puts "1_spare: $region, $groups [dict get $plan kind] groups at [lmap centre $centres {
        format (%.1f,%.1f) [expr {[lindex $centre 0] / double($unit)}] [expr {[lindex $centre 1] / double($unit)}]}]"
}

# Groups
# Cells of a group go side by side on the row at the anchor, and the
# legalizer then takes them to the nearest free sites.
set spares {}
set counts {}
foreach anchor $anchors {
    lassign $anchor region kind centre
    set index [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
    dict set counts $region [expr {$index + 1}]
    set group spare_$region$index
    set low [odb::dbNet_create $block ${group}_low]
    lassign $centre x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set cells {}
    dict for {role name} [dict get $spare(kinds) $kind] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no master $name for $group"
        }
        set inst [odb::dbInst_create $block $master ${group}_$role]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend cells $inst
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "CLK"} {
                $iterm connect $low
            }
        }
    }
    [[$block findInst ${group}_tie] findITerm L] connect $low
    dict set spares $group [list $region $kind $cells]
}
global_connect
puts "1_spare: [dict size $spares] groups, [llength [concat {*}[lmap {group entry} $spares {lindex $entry 2}]]] cells"

proc legalize_spares {} {
    global block spares
    set new [concat {*}[lmap {group entry} $spares {lindex $entry 2}]]
    foreach inst [$block getInsts] {
        if {$inst ni $new && [$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
legalize_spares
dict for {group entry} $spares {
    foreach inst [lindex $entry 2] {
        $inst setPlacementStatus FIRM
    }
}

# Clock
# A spare flop takes the leaf net of the nearest flop on the free-running
# clock, so that a fix gates it in its data path, and otherwise the leaf of
# a gate that serves a whole unit. The gate of one table entry, FIFO entry
# or buffer row clocks the spare only when that entry is written, so it is
# the last choice, and the log names it. A
# leaf must have its driver within reach of the spare and takes at most a
# set number of spares. With the spare on it, timed on the estimate of its
# new wire, its flops must keep the margins below at both ends of their
# paths (scan inputs too), since the spare's load moves their arrival.
set leaf_sinks $::env(SPARE_LEAF_SINKS)
set leaf_setup $::env(SPARE_LEAF_SETUP)
set leaf_hold $::env(SPARE_LEAF_HOLD)
set leaf_reach [expr {round($spare(leaf_reach) * $unit)}]
set spare_flops [lmap {group entry} $spares {
    expr {[lindex $entry 1] eq "logic" ? [$block findInst ${group}_ff] : [continue]}
}]
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        lappend flops $inst
    }
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc pin_slack {inst pin min_max} {
    set slack [get_property [get_pins "[$inst getName]/$pin"] slack_$min_max]
    expr {$slack eq "" || $slack > 1e4 ? 1e4 : $slack}
}
proc leaf_margins {net} {
    set setup 1e4
    set hold 1e4
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^SDF} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        foreach pin {D SI QN} {
            set setup [expr {min($setup, [pin_slack $inst $pin max])}]
            set hold [expr {min($hold, [pin_slack $inst $pin min])}]
        }
    }
    list $setup $hold
}
proc leaf_span {net} {
    set driver [[$net getFirstOutput] getInst]
    set span 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            set span [expr {max($span, [distance $driver [$iterm getInst]])}]
        }
    }
    return $span
}
# The clock gate above a leaf, or "" for the free-running clock
proc leaf_gate {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst getFirstInput] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
proc entry_gate {gate} {
    regexp {\.g_(entry|row|fifo)} $gate
}
proc leaf_for {flop} {
    global flops clocked leaf_sinks leaf_setup leaf_hold leaf_reach
    set by_distance [lsort -integer -index 1 [lmap other $flops {list $other [distance $flop $other]}]]
    foreach pass {free unit entry} {
        foreach entry $by_distance {
            set net [[[lindex $entry 0] findITerm CLK] getNet]
            set name [$net getName]
            set gate [leaf_gate $net]
            if {$pass eq "free" && $gate ne ""} continue
            if {$pass eq "unit" && ($gate eq "" || [entry_gate $gate])} continue
            if {$pass eq "entry" && ($gate eq "" || ![entry_gate $gate])} continue
            if {[dict exists $clocked $name] && [llength [dict get $clocked $name]] >= $leaf_sinks} continue
            if {[distance [[$net getFirstOutput] getInst] $flop] > $leaf_reach} continue
            [$flop findITerm CLK] connect $net
            lassign [leaf_margins $net] setup hold
            if {$setup >= $leaf_setup && $hold >= $leaf_hold} {
                return $net
            }
            [$flop findITerm CLK] disconnect
        }
    }
    return ""
}
set clocked {}
foreach flop $spare_flops {
    set leaf [leaf_for $flop]
    if {$leaf eq ""} {
        error "no clock leaf takes [$flop getName]"
    }
    dict lappend clocked [$leaf getName] [$flop getName]
}
dict for {leaf names} $clocked {
    set net [$block findNet $leaf]
    set driver [[$net getFirstOutput] getInst]
    set reach [tcl::mathfunc::max {*}[lmap name $names {distance $driver [$block findInst $name]}]]
    set gate [leaf_gate $net]
    lassign [leaf_margins $net] setup hold
    puts [format "1_spare: %s on %s (%s; driver %s, %d sinks with the spares, the spare %.1f um from it and its flops %.1f um; flops' least setup %.1f ps, hold %.1f ps)" \
        [join $names ,] $leaf [expr {$gate eq "" ? "free-running" : "gate $gate"}] [[$driver getMaster] getName] \
        [expr {[llength [$net getITerms]] - 1}] [expr {$reach / double($unit)}] [expr {[leaf_span $net] / double($unit)}] $setup $hold]
}

# Reach: from each register of a unit to the nearest complete logic group
set logic_groups [lmap {group entry} $spares {
    expr {[lindex $entry 1] eq "logic" ? [$block findInst ${group}_ff] : [continue]}
}]
set channel [open $flow(results)/1_spare.reach.txt w]
puts $channel "# unit, registers, largest distance to the nearest logic group (um), that register, its group"
dict for {region registers} $unit_registers {
    set worst {0 "" ""}
    foreach register $registers {
        set nearest ""
        foreach flop $logic_groups {
            set d [distance $register $flop]
            if {$nearest eq "" || $d < [lindex $nearest 0]} {
                set nearest [list $d $flop]
            }
        }
        if {[lindex $nearest 0] > [lindex $worst 0]} {
            set worst [list [lindex $nearest 0] [$register getName] [regsub {_ff$} [[lindex $nearest 1] getName] {}]]
        }
    }
    set line [format "%-12s %5d %6.1f %s %s" $region [llength $registers] [expr {[lindex $worst 0] / double($unit)}] \
        [lindex $worst 1] [lindex $worst 2]]
    puts $channel $line
    puts "1_spare: reach $line"
}
close $channel

# Registers that a metal fix can hardly reach at this period: a spare gate
# and its wire cost more than their setup slack
set fix_slack $::env(SPARE_FIX_SLACK)
set channel [open $flow(results)/1_spare.tight.txt w]
puts $channel "# unit, register, setup slack at D (ps), under $fix_slack ps"
dict for {region registers} $unit_registers {
    set tight 0
    foreach register $registers {
        set slack [pin_slack $register D max]
        if {$slack < $fix_slack} {
            puts $channel [format "%-12s %-56s %.1f" $region [$register getName] $slack]
            incr tight
        }
    }
    puts "1_spare: $region, $tight of [llength $registers] registers with less than $fix_slack ps of setup slack"
}
close $channel

# Area by flavour
# RVT cells off the tree on paths with slack take a smaller LVT or SLVT cell
# with the same pins, the largest saving first, until the level is back
# under its target. Of two cells of one size LVT, which leaks less, is
# tried first. Flops, clock gates, ties and hold buffers stay, the last by
# master and by the names that hold repair gives the buffers it inserts.
set target $::env(SPARE_UTILIZATION)
set recovery_setup $::env(SPARE_RECOVERY_SETUP)
set recovery_hold $::env(SPARE_RECOVERY_HOLD)
set recovery_slew $::env(SPARE_RECOVERY_SLEW)
set now [plan_utilization $east]
puts [format "1_spare: utilization with the spares %.3f%% (%.2f um2), target %.3f%%" {*}$now $target]

proc area_of {name} {
    set master [[ord::get_db] findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}
proc pin_names {name} {
    lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]
}
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[string equal -nocase [[$load getMTerm] getName] CLK]} {
                return 1
            }
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set faster {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^([A-Z0-9]+)x(\d+f?)_ASAP7_75t_(L|SL)$} [$master getName] - base]} {
            dict lappend faster $base [$master getName]
        }
    }
}
set candidates {}
if {[lindex $now 0] > $target} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Z0-9]+)x(\d+f?)_ASAP7_75t_R$} $master - base]} continue
        if {[regexp {^(SDF|DFF|ICG|HB|TIE|DHL|DLL|TAP)} $master] || [regexp {^(spare_|hold|budget_hold)} [$inst getName]]} continue
        if {![dict exists $faster $base] || [on_clock $inst]} continue
        set smaller {}
        foreach other [dict get $faster $base] {
            if {[area_of $other] < [area_of $master] && [pin_names $other] eq [pin_names $master]} {
                lappend smaller [list $other [area_of $other]]
            }
        }
        if {![llength $smaller]} continue
        set smaller [lmap entry [lsort -real -index 1 [lsort -index 0 $smaller]] {lindex $entry 0}]
        lappend candidates [list $inst $master $smaller [expr {[area_of $master] - [area_of [lindex $smaller 0]]}]]
    }
}
puts "1_spare: [llength $candidates] cells have a smaller cell of the faster flavour"

set resized {}
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    if {[lindex $now 0] <= $target} break
    lassign $candidate inst master smaller
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$output eq ""} continue
    set setup [get_property $output slack_max]
    if {$setup eq "" || $setup > 1e4 || $setup < $recovery_setup} continue
    lassign [$inst getLocation] x y
    foreach other $smaller {
        $inst swapMaster [$db findMaster $other]
        set setup [get_property $output slack_max]
        set hold [get_property $output slack_min]
        if {$hold eq ""} {
            set hold 1e4
        }
        set slew [get_property $output slew_max]
        if {$setup >= $recovery_setup && $hold >= $recovery_hold && $slew <= $recovery_slew} {
            # A swap keeps the cell's origin, which in a flipped row is its
            # east edge, so the smaller cell is put back at the old lower left
            # corner: the cell of the start keeps its place.
            $inst setLocation $x $y
            dict set resized [$inst getName] [list $master $other]
            set cells [expr {[lindex $now 1] - [area_of $master] + [area_of $other]}]
            set now [list [expr {[lindex $now 0] * $cells / [lindex $now 1]}] $cells]
            break
        }
        $inst swapMaster [$db findMaster $master]
    }
}
puts [format "1_spare: %d cells to a smaller cell of the faster flavour, utilization %.3f%% (%.2f um2)" \
    [dict size $resized] {*}$now]
set channel [open $flow(results)/1_spare.resized.txt w]
puts $channel "# cell, its master before and after"
dict for {name row} $resized {
    puts $channel [format "%-56s %s -> %s" $name {*}$row]
}
close $channel
# A level whose recovery cannot reach the target stops here, unless a
# limit above the target is given, which the project's own utilization
# check then reports as a miss.
set limit [expr {[info exists ::env(SPARE_UTILIZATION_LIMIT)] ? $::env(SPARE_UTILIZATION_LIMIT) : $target}]
if {[lindex $now 0] > $limit} {
    error [format "utilization %.3f%% stays over the target %.3f%%" [lindex $now 0] $target]
}
if {[lindex $now 0] > $target} {
    puts [format "1_spare: utilization %.3f%% stays over the target %.3f%%, under the limit %.3f%%" [lindex $now 0] $target $limit]
}

# From here on no stage may resize, buffer or remove a spare.
dict for {group entry} $spares {
    foreach inst [lindex $entry 2] {
        $inst setDoNotTouch 1
    }
}
save_stage 1_spare_placed

# Routing of the new and changed cells' nets, then timing of both modes
route_changed $masters 1_spare
extract_both $flow(results)/1_spare.spef
report_stage 1_spare
report_power -corner fast -digits 6 > $flow(results)/1_spare.power.txt
set func [list [sta::worst_slack -max] [sta::worst_slack -min]]
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/1_spare.spef
}
report_stage 1_spare shift
set shift [list [sta::worst_slack -max] [sta::worst_slack -min]]
read_mode $design(sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/1_spare.spef
}
set least ""
dict for {name row} $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set hold [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_min]
        if {$hold ne "" && ($least eq "" || $hold < [lindex $least 0])} {
            set least [list $hold $name]
        }
    }
}
if {$least ne ""} {
    puts [format "1_spare: least hold slack through a cell of the faster flavour after routing %.1f ps (%s)" {*}$least]
}
set after [plan_utilization $east]
puts [format "1_spare: utilization %.3f%% -> %.3f%% (%.2f -> %.2f um2 of cells)" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
if {[lindex $func 0] < 0 || [lindex $func 1] < 0 || [lindex $shift 1] < 0} {
    error [format "1_spare: setup %.1f ps and hold %.1f ps (functional), hold %.1f ps (shift)" {*}$func [lindex $shift 1]]
}
save_stage 1_spare 1
