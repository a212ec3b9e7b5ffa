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
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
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
verdict chains [expr {![llength $faults]}] "$stitched of $scan_flops scan flops in $chains_by_clock [lrange $faults 0 4]"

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

puts "floorplan check $flow(block): $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
