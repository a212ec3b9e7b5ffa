# Shared procedures of the layout flow

set flow(block)   $::env(FLOW_BLOCK)

# Settings come from the block's own folder under flow/, or from that of
# the block whose layout an ECO takes further (FLOW_SETTINGS).
set flow(settings) $flow(block)
if {[info exists ::env(FLOW_SETTINGS)]} {
    set flow(settings) $::env(FLOW_SETTINGS)
}
set flow(results) $::env(FLOW_RESULTS)
set flow(kit)     $::env(FLOW_KIT)

# kit cells
set kit(site)        asap7sc7p5t
set kit(tap)         TAPCELL_ASAP7_75t_R
set kit(scan_buffer) BUFx2_ASAP7_75t_R
set kit(rail_width)  0.018
set kit(dont_use)    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# The hold buffers fall under the kit's bar on *xp* cells, which is meant
# for pin-dense logic. Stages that open a built tree free them, since they
# give more delay for their area than BUFx2. The tree stage itself keeps
# BUFx2: with HB cells there too, two hold buffers broke the slow
# corner's slew limit at sign-off (0.33 ns for 0.32).
set kit(hold_buffers) {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# Plain rising-edge flops and their scan twins. SDFH has the same QN as
# DFFHQN when SE is low.
set kit(plain_flop) {^DFFHQNx([123])_ASAP7_75t_([RLS]+)$}
set kit(scan_flop)  {SDFHx%s_ASAP7_75t_%s}

# With FLOW_FAST_LIBS set, the session holds two corners: slow for setup
# and fast for hold. The macros' views serve both.
proc read_kit {} {
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    if {![info exists ::env(FLOW_FAST_LIBS)] || $::env(FLOW_FAST_LIBS) eq ""} {
        foreach lib $::env(FLOW_LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Constraints are read with every warning counted as an error, so a name
# that matches nothing stops the flow. Reading a mode over another one
# defines the clock anew, which is the one warning that may pass then.
proc read_constraints {sdc {allowed {}}} {
    tee -variable messages [list read_sdc $sdc]
    set warnings 0
    foreach {- id} [regexp -all -inline -line {^\[WARNING ([A-Z]+-[0-9]+)\]} $messages] {
        if {$id ni $allowed} {
            incr warnings
        }
    }
    if {$warnings} {
        error "$sdc: $warnings warnings, each counted as an error"
    }
}

# A mode's constraints over a built clock tree. The port budgets then count
# from the tree's mean arrival, which at_mean_arrival finds by timing the
# tree. That first timing also tells of arcs that the fast libraries have
# beyond the slow ones (STA-1122), which are not the constraints' fault.
proc read_mode {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc {STA-9735 STA-1122}
    set_propagated_clock [all_clocks]
}

# The routed stage that a final stage takes: the flow's own, or that of an
# ECO stage after it (FLOW_ROUTED)
proc routed_stage {stage} {
    if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED) ne ""} {
        return $::env(FLOW_ROUTED)
    }
    return $stage
}

# Cells on paths with setup slack beyond the margin are made smaller, where
# the settings ask for it (design(area_recovery), a share of those paths in
# percent). Flavours stay, since area and not leakage is what binds.
proc recover_area {} {
    global design
    if {[info exists design(area_recovery)]} {
        repair_timing -recover_power $design(area_recovery) -skip_vt_swap -setup_margin $design(setup_margin)
    }
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "check_setup found unconstrained or unclocked logic"
    }
}

proc open_stage {stage {tree 0}} {
    global design flow
    read_kit
    read_db $flow(results)/$stage.odb
    if {$tree} {
        read_mode $design(sdc)
    } else {
        read_constraints $design(sdc)
    }
    source $flow(kit)/setRC.tcl
    set_dont_use $::kit(dont_use)
    if {$tree} {
        unset_dont_use [get_lib_cells $::kit(hold_buffers)]
    }
}

proc save_stage {stage {netlist 0}} {
    global flow
    write_db $flow(results)/$stage.odb
    write_def $flow(results)/$stage.def
    if {$netlist} {
        set physical [list $::kit(tap)]
        if {[info exists ::design(fillers)]} {
            lappend physical {*}$::design(fillers)
        }
        write_verilog -remove_cells $physical $flow(results)/$stage.v
    }
}

proc report_stage {stage {mode ""}} {
    global flow
    set name [expr {$mode eq "" ? $stage : "$stage.$mode"}]
    set file $flow(results)/$name.timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format end >> $file
    report_checks -path_delay min -group_path_count 10 -format end >> $file
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
    puts [format "%s: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# Every supply pin of every instance sits on a supply net.
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
    }
}

# Before detailed placement only the grid's own shapes can be judged.
proc check_grid {{legal 1}} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]
    }
    check_supplies
}

# Macros are fixed, inside the core, on the manufacturing grid and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[$inst isBlock] ? $inst : [continue]} }]
    set faults {}
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {, }]"
    }
    return [llength $macros]
}

# Pin-order file: 'edge NAME [FROM TO]' starts a stretch of the die's edge
# (in um along it), and each further line names a port or a bus
# 'name[msb:lsb]' whose bits follow in that order. Returns {edge from to pins}.
proc read_pin_order {file} {
    set stretches {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line eq ""} continue
        if {[lindex $line 0] eq "edge"} {
            lassign $line - edge from to
            lappend stretches [list $edge $from $to {}]
            continue
        }
        if {![llength $stretches]} {
            error "$file: '$line' comes before any edge"
        }
        set pins {}
        if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $line -> bus high low]} {
            set step [expr {$high >= $low ? -1 : 1}]
            for {set bit $high} {$bit != $low + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $line
        }
        set last [lindex $stretches end]
        lset stretches end 3 [concat [lindex $last 3] $pins]
    }
    close $channel
    return $stretches
}

# Places the ports of a pin-order file evenly along their stretches, in the
# file's order: from north to south on the west and east edges, from west to
# east on the north and south edges.
proc place_ordered_pins {file layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $unit}]
    set height [expr {double([$die dy]) / $unit}]
    set listed {}
    foreach stretch [read_pin_order $file] {
        lassign $stretch edge from to pins
        set length [expr {$edge in {west east} ? $height : $width}]
        if {$from eq ""} {
            set from 1.0
            set to [expr {$length - 1.0}]
        }
        set layer [dict get $layers $edge]
        set step [expr {double($to - $from) / max(1, [llength $pins])}]
        set at [expr {$from + $step / 2}]
        foreach pin $pins {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "$file: no port $pin"
            }
            set along [snap_to_track $layer [expr {$edge in {west east} ? $length - $at : $at}]]
            switch $edge {
                west  { set location [list 0 $along] }
                east  { set location [list $width $along] }
                north { set location [list $along $height] }
                south { set location [list $along 0] }
            }
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
            lappend listed $pin
            set at [expr {$at + $step}]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] ni $listed} {
            error "$file does not place port [$bterm getName]"
        }
    }
}

# Nearest track of a layer across its direction, in um.
proc snap_to_track {layer position} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($position * $unit)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {double($best) / $unit}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each plain flop becomes its scan twin under the same name, but for those
# whose names match keep. SI loops back to the flop's own output until the
# chains are stitched, so the placer sees no scan wiring yet.
proc swap_scan_flops {{keep {}}} {
    global kit
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $kit(plain_flop) [[$inst getMaster] getName] -> drive flavor]} continue
        if {$keep ne "" && [regexp $keep [$inst getName]]} continue
        set twin [$db findMaster [format $kit(scan_flop) $drive $flavor]]
        set name [$inst getName]
        set nets [dict create QN [output_net $inst QN]]
        foreach pin {CLK D} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect [dict get $nets QN]
        incr count
    }
    puts "scan: $count flops swapped"
    set left [lmap inst [$block getInsts] {
        expr {[regexp {^DFF} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]
    puts "scan: [llength $left] flops without scan: [lrange $left 0 9]"
    return $count
}

# Port, or the clock input of the buffer or clock gate that drives the pin.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst getFirstInput]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitches the scan flops into chains by location. chains is a dict from
# clock port to chain numbers; chain n runs from scan_in[n] to scan_out[n].
# The flops of a clock are cut into bands by height, one a chain; a chain
# runs east through the upper half of its band and back west through the
# lower half, so it starts and ends near the west edge.
proc stitch_scan_chains {chains {sync_first_stage {}}} {
    global kit
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $flops] {
        if {![dict exists $chains $clock]} {
            error "scan: no chain for the [llength [dict get $flops $clock]] flops on clock '$clock'"
        }
    }
    set buffer [[ord::get_db] findMaster $kit(scan_buffer)]
    dict for {clock numbers} $chains {
        set members [lsort -decreasing -command {apply {{a b} {
            expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
        }}} [dict get $flops $clock]]
        set numbers [lsort -command {apply {{a b} {
            set ya [[[[ord::get_db_block] findBTerm "scan_in\[$a\]"] getBBox] yMin]
            set yb [[[[ord::get_db_block] findBTerm "scan_in\[$b\]"] getBBox] yMin]
            expr {$yb - $ya}
        }}} $numbers]
        set size [expr {double([llength $members]) / [llength $numbers]}]
        set index 0
        foreach number $numbers {
            set band [lrange $members [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
            incr index
            set half [expr {[llength $band] / 2}]
            set order [concat \
                [lsort -command compare_x [lrange $band 0 [expr {$half - 1}]]] \
                [lsort -decreasing -command compare_x [lrange $band $half end]]]
            if {$sync_first_stage ne "" && [regexp $sync_first_stage [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            }
            stitch_chain $number $order $buffer
            puts "scan: chain $number on $clock, [llength $order] flops"
        }
    }
}

proc compare_x {a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}

proc stitch_chain {number order buffer} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$number\]"]
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop QN]
    }

    # the tie cell of the RTL gives way to a buffer from the last flop
    set out [port_net "scan_out\[$number\]"]
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set tie [$iterm getInst]
            $iterm disconnect
            if {![llength [lmap other [$tie getITerms] {
                expr {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" ? $other : [continue]}
            }]]} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set last [lindex $order end]
    set name "scan_out_buffer_$number"
    set inst [odb::dbInst_create $block $buffer $name]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $out
    set box [$last getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Worst paths with their start, end and logic depth, for the RTL owners
proc report_paths {stage {count 20}} {
    global flow
    set channel [open $flow(results)/$stage.paths.txt w]
    puts $channel [format "%-8s %-6s %-50s %s" slack levels start end]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set levels 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property [get_cells -of_objects $pin] is_sequential]} {
                incr levels
            }
        }
        puts $channel [format "%-8.1f %-6d %-50s %s" [get_property $path_end slack] $levels \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
}
