# Floorplan and scan check of a placed level, from its DEF
source flow/lib.tcl
source flow/$flow(block)/setup.tcl

# targets of each level
set targets {
    ulysses_slice {
        utilization 54.0
        top_layer M5
        supply_layer M5
        edges {west {}}
        macro_edge south
        macro_orients {R0 MY R0 MY}
        macro_pairs {{0 1} {2 3}}
        chains {clk 4}
    }
    ulysses_dir {
        utilization 54.0
        top_layer M7
        supply_layer M9
        edges {west {} north {5 100}}
        macro_edge north
        macro_orients {MY R0}
        macro_pairs {}
        chains {clk 4 cfg_clk 1}
    }
}
set target [dict get $targets $flow(block)]

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

if {$::env(CHECK_CASE) ne ""} {
    puts "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    format %.3f [expr {double($value) / $::unit}]
}

proc level {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization: cells with taps, clock and repair buffers, without fill and
# decap, over the core less the macros. At the top only its own region, west
# of channel 0, counts.
set east [expr {[info exists design(top_width)] ? round($design(top_width) * $unit) : [$core xMax]}]
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    if {[lindex [centre $inst] 0] >= $east} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $east} continue
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set core_area [expr {double($east - [$core xMin]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set limit [dict get $target utilization]
verdict utilization [expr {$utilization <= $limit && $design(utilization) <= $limit}] \
    [format "%.1f%% of the core less macros (limit %.1f%%, flow's aim %.1f%%); cells, taps and macros over the core %.1f%%" \
        $utilization $limit $design(utilization) [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# keep-outs: no cell inside a macro's halo
set halo [expr {round($design(macro_halo) * $unit)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {![$inst isPlaced]} continue
        set them [$inst getBBox]
        if {[$them xMin] < $x1 && $x0 < [$them xMax] && [$them yMin] < $y1 && $y0 < [$them yMax]} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $design(macro_halo) um of a macro [lrange $intruders 0 2]"

# pin sides and order
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set edges [dict get $target edges]
set faults {}
set listed {}
foreach stretch [read_pin_order $design(pins)] {
    lassign $stretch edge from to pins
    if {![dict exists $edges $edge]} {
        lappend faults "the pin-order file uses the $edge edge"
    }
    set previous ""
    foreach pin $pins {
        lappend listed $pin
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend faults "$pin is not placed"
            continue
        }
        if {[set side [edge_of $bterm]] ne $edge} {
            lappend faults "$pin is on the $side edge"
            continue
        }
        set box [$bterm getBBox]
        set along [expr {$edge in {west east} ? -([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set window [dict get $edges $edge]
        if {[llength $window] && $edge in {north south}} {
            lassign $window low high
            if {$along < $low * $unit || $along > $high * $unit} {
                lappend faults "$pin at x = [um $along] um is outside $low to $high um"
            }
        }
        if {$previous ne "" && $along <= $previous} {
            lappend faults "$pin is out of the file's order"
        }
        set previous $along
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        lappend faults "[$bterm getName] is not in the pin-order file, on the [edge_of $bterm] edge"
    }
}
verdict pin_sides [expr {![llength $faults]}] \
    "[llength $listed] pins on [dict keys $edges] [lrange $faults 0 4]"

# macro orientation
set faults {}
set srams [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [lmap inst $macros { expr {[[$inst getMaster] getName] eq $design(sram) ? $inst : [continue]} }]]
set orients [lmap inst $srams { $inst getOrient }]
if {$orients ne [dict get $target macro_orients]} {
    lappend faults "orientations west to east are $orients"
}
foreach inst $srams {
    set box [$inst getBBox]
    set edge [dict get $target macro_edge]
    if {($edge eq "south" && [$box yMin] != [$core yMin]) || ($edge eq "north" && [$box yMax] != [$core yMax])} {
        lappend faults "[$inst getName] is off the $edge edge"
    }
}
foreach pair [dict get $target macro_pairs] {
    lassign $pair west east
    if {[llength $srams] > $east &&
        [[[lindex $srams $west] getBBox] xMax] != [[[lindex $srams $east] getBBox] xMin]} {
        lappend faults "macros $west and $east are not back to back"
    }
}
verdict macro_orientation [expr {![llength $faults]}] "$orients [lrange $faults 0 3]"

# spare plan, checked only on request (CHECK_SPARE=1), since releases before
# 1.4 have no spare cells
set spare_file eco/spare/$flow(block).tcl
set spare_check [expr {[info exists ::env(CHECK_SPARE)] && $::env(CHECK_SPARE) eq "1"}]
set spare_groups {}
set spare_cells {}
if {$spare_check && [file exists $spare_file]} {
    source $spare_file
    dict for {region plan} $spare(regions) {
        set kind [dict get $plan kind]
        for {set index 0} {$index < [dict get $plan groups]} {incr index} {
            set group spare_$region$index
            dict set spare_groups $group [list $region $kind $index]
            dict for {role master} [dict get $spare(kinds) $kind] {
                dict set spare_cells ${group}_$role [list $group $role $master]
            }
        }
    }
}

# Spare cells that a metal-only ECO took, named by its plan
# (CHECK_SPARE_USED); the items below hold them to their new nets instead
proc used_spares {plan} {
    source $plan
    return $window(used)
}
set spare_used {}
if {$spare_check && [info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
    set spare_used [used_spares $::env(CHECK_SPARE_USED)]
}

# scan chains: each runs from scan_in[n] through SI pins, with buffers and
# inverters allowed between, to scan_out[n]
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$inst isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> bit]} {
                # a hardened block's own chain, which its own check covers
                set out [[$inst findITerm "scan_out$bit"] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst getFirstOutput] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
    }
    return $found
}

set faults {}
set stitched 0
set chains_by_clock {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    while {$net ne "NULL" && $end eq ""} {
        set next [chain_successors $net]
        if {[llength $next] != 1} {
            lappend faults "chain $chain breaks after [llength $flops] flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind flop
        if {$kind eq "port"} {
            set end $flop
            break
        }
        if {$flop in $flops} {
            lappend faults "chain $chain loops"
            break
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at $end"
    }
    if {![llength $flops]} {
        puts "chain $chain: through a hardened block"
        continue
    }
    set clocks [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
    if {[llength $clocks] != 1} {
        lappend faults "chain $chain has clocks $clocks"
    }
    dict incr chains_by_clock [lindex $clocks 0]
    if {$design(sync_first_stage) ne "" && [regexp $design(sync_first_stage) [[lindex $flops end] getName]]} {
        lappend faults "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    incr stitched [llength $flops]
    puts "chain $chain: [llength $flops] flops on [lindex $clocks 0]"
}
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [dict exists $spare_cells [$inst getName]] && [$inst getName] ni $spare_used} {
        incr spare_flops
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
        if {[info exists design(scan_exclude)] && [regexp $design(scan_exclude) [$inst getName]]} continue
        lappend plain_flops [$inst getName]
    }
}
if {$stitched != $scan_flops} {
    lappend faults "[expr {$scan_flops - $stitched}] scan flops are on no chain"
}
if {[llength $plain_flops]} {
    lappend faults "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}
foreach {clock count} [dict get $target chains] {
    if {![dict exists $chains_by_clock $clock] || [dict get $chains_by_clock $clock] != $count} {
        lappend faults "$clock has [expr {[dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0}] chains, not $count"
    }
}
set detail "$stitched of $scan_flops scan flops in $chains_by_clock"
if {$spare_check} {
    append detail ", $spare_flops spare flops left out"
}
verdict chains [expr {![llength $faults]}] "$detail [lrange $faults 0 4]"

# routing layers, of the flow's settings and of the pins and grid
set faults {}
set top [level [dict get $target top_layer]]
set supply [level [dict get $target supply_layer]]
if {[level $design(max_layer)] > $top} {
    lappend faults "the flow routes up to $design(max_layer)"
}
set connects {}
foreach name {connects macro_connects} {
    if {[info exists design($name)]} {
        set connects [concat $connects $design($name)]
    }
}
foreach pair $connects {
    if {[level [lindex $pair 1]] > $supply} {
        lappend faults "the grid reaches [lindex $pair 1]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply : $top}]
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply} {
                lappend faults "[$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}
verdict routing_layers [expr {![llength $faults]}] \
    "signals $design(min_layer) to $design(max_layer), supply to [dict get $target supply_layer] [lrange $faults 0 4]"

# spare cells
proc group_box {insts} {
    set box [[lindex $insts 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list $x0 $y0 $x1 $y1
}

# the clock gate above a leaf net, or "" for the free-running clock
proc spare_leaf_gate {net} {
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

proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

if {$spare_check && ![info exists spare(regions)]} {
    verdict spare_groups 0 "$flow(block) has no spare plan ($spare_file)"
} elseif {$spare_check} {

    # spare groups: every role of the group's kind, with the plan's master
    set faults {}
    set spares {}
    set members {}
    set broken {}
    foreach inst $cells {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        lappend spares $inst
        if {![dict exists $spare_cells $name]} {
            lappend faults "$name is in no planned group"
            continue
        }
        lassign [dict get $spare_cells $name] group role master
        dict lappend members $group $inst
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name is [[$inst getMaster] getName], not $master"
            dict set broken $group 1
        }
    }
    dict for {group plan} $spare_groups {
        if {![dict exists $members $group]} {
            lappend faults "$group is missing"
            dict set broken $group 1
            continue
        }
        foreach role [dict keys [dict get $spare(kinds) [lindex $plan 1]]] {
            if {[$block findInst ${group}_$role] eq "NULL"} {
                lappend faults "${group}_$role is missing"
                dict set broken $group 1
            }
        }
    }
    foreach name $spare_used {
        if {![dict exists $spare_cells $name]} {
            lappend faults "the used $name is in no planned group"
        } else {
            dict set broken [lindex [dict get $spare_cells $name] 0] 1
        }
    }
    set complete [lmap group [dict keys $spare_groups] {
        expr {[dict exists $broken $group] ? [continue] : $group}
    }]
    verdict spare_groups [expr {![llength $faults]}] \
        "[llength $complete] of [dict size $spare_groups] groups complete in [dict size $spare(regions)] regions, [llength $spares] spare cells [lrange $faults 0 4]"

    set spare_centres {}
    dict for {group insts} $members {
        lassign [group_box $insts] x0 y0 x1 y1
        dict set spare_centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # spare ties: every input on the group's own low net, which only its tie
    # cell drives, and every output open
    set faults {}
    if {![dict size $members]} {
        lappend faults "no spare cells"
    }
    dict for {group insts} $members {
        set low [$block findNet ${group}_low]
        if {$low eq "NULL"} {
            lappend faults "${group}_low is missing"
            continue
        }
        set tie [$block findInst ${group}_tie]
        if {$tie eq "NULL" || [[$tie findITerm L] getNet] ne $low} {
            lappend faults "${group}_low is not driven by ${group}_tie"
        }
        foreach iterm [$low getITerms] {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$inst ni $insts || [$inst getName] in $spare_used} {
                lappend faults "$pin is on ${group}_low"
            } elseif {[$iterm getIoType] ne "INPUT" && $inst ne $tie} {
                lappend faults "$pin drives ${group}_low"
            }
        }
        if {[llength [$low getBTerms]]} {
            lappend faults "${group}_low reaches a port"
        }
        foreach inst $insts {
            if {$inst eq $tie} continue
            # a used cell: every input on a net of the logic, an output that drives
            if {[$inst getName] in $spare_used} {
                set drives 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set net [$iterm getNet]
                    if {[$iterm getIoType] eq "INPUT" && $net eq "NULL"} {
                        lappend faults "the used [$inst getName]/[[$iterm getMTerm] getName] is open"
                    } elseif {[$iterm getIoType] ne "INPUT" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        incr drives
                    }
                }
                if {!$drives} {
                    lappend faults "the used [$inst getName] drives nothing"
                }
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [$inst getName]/[[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm getIoType] eq "INPUT"} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} continue
                    if {$net eq "NULL"} {
                        lappend faults "$pin is open"
                    } elseif {$net ne $low} {
                        lappend faults "$pin is on [$net getName]"
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "$pin drives [$net getName]"
                }
            }
        }
    }
    verdict spare_ties [expr {![llength $faults]}] \
        "[dict size $members] groups, free cells' inputs on their own low nets and outputs open, [llength $spare_used] used cells on the logic's nets [lrange $faults 0 4]"

    # spare clocks: each flop on a leaf net that also clocks working flops
    set faults {}
    set spare_registers {}
    foreach inst $spares {
        if {[dict exists $spare_cells [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend spare_registers $inst
        }
    }
    if {![llength $spare_registers]} {
        lappend faults "no spare flops"
    }
    set roots {}
    set kinds {}
    foreach flop $spare_registers {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            lappend faults "[$flop getName]/CLK is open"
            continue
        }
        set working 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && ![dict exists $spare_cells [$inst getName]] &&
                [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                incr working
            }
        }
        if {!$working} {
            lappend faults "[$flop getName] is on [$net getName], which clocks no other flop"
        } else {
            dict incr roots [clock_root [$flop findITerm CLK]]
        }

        # Only the groups that the plan names may sit behind the gate of one
        # table, FIFO or buffer entry.
        set gate [spare_leaf_gate $net]
        set group [lindex [dict get $spare_cells [$flop getName]] 0]
        if {$gate eq ""} {
            dict incr kinds free-running
        } elseif {[regexp {\.g_(entry|row|fifo)} $gate]} {
            dict incr kinds "entry gate"
            if {[string range $group 6 end] ni $spare(entry_clocked)} {
                lappend faults "[$flop getName] is behind the gate of one entry, $gate"
            }
        } else {
            dict incr kinds "unit gate"
        }
    }
    verdict spare_clock [expr {![llength $faults]}] \
        "[llength $spare_registers] spare flops on leaf nets with working flops (by clock root: $roots; $kinds) [lrange $faults 0 4]"

    # spare chains: SI and SE tied low and QN reaching no chain, with the
    # chains counted as planned once the spare flops are left out
    set faults {}
    if {![llength $spare_registers]} {
        lappend faults "no spare flops"
    }
    set used_flops 0
    foreach flop $spare_registers {
        set low [$block findNet [lindex [dict get $spare_cells [$flop getName]] 0]_low]
        # a used flop: scan input and enable off the low net, and QN on a chain
        if {[$flop getName] in $spare_used} {
            incr used_flops
            foreach pin {SI SE} {
                set iterm [$flop findITerm $pin]
                if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq $low} {
                    lappend faults "the used [$flop getName]/$pin is not on the chain's nets"
                }
            }
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL" || ![llength [chain_successors [$output getNet]]]} {
                lappend faults "the used [$flop getName]/QN reaches no chain"
            }
            continue
        }
        foreach pin {SI SE} {
            set iterm [$flop findITerm $pin]
            if {$iterm eq "NULL" || $low eq "NULL" || [$iterm getNet] ne $low} {
                lappend faults "[$flop getName]/$pin is not on its low net"
            }
        }
        set output [$flop findITerm QN]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [chain_successors [$output getNet]]]} {
            lappend faults "[$flop getName]/QN reaches a chain"
        }
    }
    foreach {clock count} [dict get $target chains] {
        if {![dict exists $chains_by_clock $clock] || [dict get $chains_by_clock $clock] != $count} {
            lappend faults "$clock has not $count chains"
        }
    }
    verdict spare_chains [expr {![llength $faults]}] \
        "[expr {[llength $spare_registers] - $used_flops}] spare flops off the chains, $used_flops used on them, chains $chains_by_clock [lrange $faults 0 4]"

    # spare spread: the grid over the core (the top's own region at the top),
    # each unit's groups among its registers, channel groups in their channels
    set faults {}
    set notes {}
    set registers {}
    set own_east [expr {[info exists design(top_width)] ? round($design(top_width) * $unit) : [$core xMax]}]
    if {![dict size $members]} {
        lappend faults "no spare cells"
    }
    dict for {region plan} $spare(regions) {
        set groups [lmap group [dict keys $members] {
            expr {[lindex [dict get $spare_groups $group] 0] eq $region ? $group : [continue]}
        }]

        if {[dict exists $plan grid]} {
            lassign [dict get $plan grid] columns rows
            set width [expr {$own_east - [$core xMin]}]
            set covered {}
            foreach group $groups {
                lassign [dict get $spare_centres $group] x y
                set column [expr {int(double($x - [$core xMin]) * $columns / $width)}]
                set row [expr {int(double($y - [$core yMin]) * $rows / [$core dy])}]
                if {$column < 0 || $column >= $columns || $row < 0 || $row >= $rows} {
                    lappend faults "$group lies outside the grid"
                } else {
                    dict set covered "$column $row" 1
                }
            }
            for {set column 0} {$column < $columns} {incr column} {
                for {set row 0} {$row < $rows} {incr row} {
                    if {![dict exists $covered "$column $row"]} {
                        lappend faults "grid cell $column,$row has no $region group"
                    }
                }
            }
            lappend notes "$region [dict size $covered] of [expr {$columns * $rows}] grid cells"
        }

        if {[dict exists $plan registers]} {
            set except [expr {[dict exists $plan except] ? [dict get $plan except] : {}}]
            set found {}
            foreach inst $cells {
                if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
                set name [$inst getName]
                if {[match_any $name [dict get $plan registers]] && ![match_any $name $except]} {
                    lappend found $inst
                }
            }
            dict set registers $region $found
            if {![llength $found]} {
                lappend faults "no registers of $region"
                continue
            }
            # The legalizer may push a group's edge past the box, so its
            # centre is what must lie among the registers.
            lassign [group_box $found] x0 y0 x1 y1
            foreach group $groups {
                lassign [dict get $spare_centres $group] gx gy
                if {$gx < $x0 || $gy < $y0 || $gx > $x1 || $gy > $y1} {
                    lappend faults "$group (centre [um $gx] [um $gy]) lies outside the registers of $region ([um $x0] [um $y0] [um $x1] [um $y1])"
                }
            }
            lappend notes "$region [llength $found] registers"
        }

        # The first channel starts at the top region's east edge, the others
        # at the east edge of the slice before.
        if {[dict exists $plan channels]} {
            set channels [dict get $plan channels]
            set per [expr {max(1, [dict get $plan groups] / [llength $channels])}]
            foreach group $groups {
                set position [expr {[lindex [dict get $spare_groups $group] 2] / $per}]
                set slice [$block findInst [lindex $channels $position]]
                set west $own_east
                if {$position > 0 && [$block findInst [lindex $channels $position-1]] ne "NULL"} {
                    set west [[[$block findInst [lindex $channels $position-1]] getBBox] xMax]
                }
                lassign [group_box [dict get $members $group]] gx0 gy0 gx1 gy1
                if {$slice eq "NULL"} {
                    lappend faults "$group has no slice [lindex $channels $position]"
                } elseif {$gx0 < $west || $gx1 > [[$slice getBBox] xMin]} {
                    lappend faults "$group lies outside the channel west of [$slice getName]"
                }
            }
            lappend notes "$region [llength $groups] groups in [llength $channels] channels"
        }
    }
    verdict spare_spread [expr {![llength $faults]}] "[join $notes {, }] [lrange $faults 0 4]"

    # spare placement: fixed, in the core, and out of hard blockages and
    # macro halos. The channels between the slices are soft blockages kept
    # for repeaters, where the channel groups belong, so only hard blockages
    # count. The halos are taken from keep_outs, which covers every cell.
    set faults {}
    if {![llength $spares]} {
        lappend faults "no spare cells"
    }
    set hard [lmap blockage [$block getBlockages] {
        expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
    }]
    set loose {}
    foreach inst $spares {
        set name [$inst getName]
        set box [$inst getBBox]
        # A DEF's FIXED reads as FIRM in the database.
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend loose "$name ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name is outside the core"
        }
        foreach area $hard {
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                lappend faults "$name is in a blockage"
                break
            }
        }
    }
    if {[llength $loose]} {
        set faults [linsert $faults 0 "[llength $loose] spare cells not FIXED, such as [lindex $loose 0]"]
    }
    foreach intruder $intruders {
        if {[string match "spare_* *" $intruder]} {
            lappend faults $intruder
        }
    }
    verdict spare_placement [expr {![llength $faults]}] \
        "[llength $spares] spare cells, clear of [llength $hard] hard blockages, halos as in keep_outs [lrange $faults 0 4]"

    # reach of each unit, for information: its register farthest from a
    # complete group of the unit's kind
    dict for {region found} $registers {
        set kind [dict get $spare(regions) $region kind]
        set centres [lmap group $complete {
            expr {[lindex [dict get $spare_groups $group] 1] eq $kind ? [centre [$block findInst ${group}_ff]] : [continue]}
        }]
        if {![llength $centres] || ![llength $found]} {
            puts "reach $region: no complete $kind group or no register"
            continue
        }
        set reach -1
        foreach inst $found {
            lassign [centre $inst] x y
            set nearest ""
            foreach point $centres {
                lassign $point gx gy
                set distance [expr {abs($x - $gx) + abs($y - $gy)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > $reach} {
                set reach $nearest
                set farthest [$inst getName]
            }
        }
        puts "reach $region: [um $reach] um from $farthest to the flop of the nearest complete $kind group"
    }
}

puts "floorplan check $flow(block): $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
