# Shared steps of the grade's ECO stages on a routed database

# Extraction of the routed database, read for both corners
proc extract_both {spef} {
    global flow
    extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Standard cells and taps over the core less the macros' footprints, fill
# and decap left out, west of EAST (um) if given: the plan's utilization
proc plan_utilization {{east ""}} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set limit [expr {$east eq "" ? [$core xMax] : round($east * $unit)}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$inst isBlock]} {
            if {[$box xMax] <= $limit} {
                set macros [expr {$macros + $area}]
            }
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        if {([$box xMin] + [$box xMax]) / 2 >= $limit} continue
        set cells [expr {$cells + $area}]
    }
    set free [expr {double($limit - [$core xMin]) * [$core dy] / $unit / $unit - $macros}]
    list [expr {100.0 * $cells / $free}] $cells
}

# The cells as they stand, before the edits
proc snapshot {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc changed_cells {masters} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Only new and resized cells move when the rows are legalized.
proc legalize_changed {masters} {
    set block [ord::get_db_block]
    set changed [changed_cells $masters]
    foreach inst [$block getInsts] {
        if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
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

# The nets of new, resized or moved cells lose their wires and are routed
# again; the rest keep theirs. Fill goes back in after the router.
proc route_changed {masters stage} {
    global design flow
    set nets {}
    foreach inst [changed_cells $masters] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "$stage: [llength [changed_cells $masters]] cells new or changed, [dict size $nets] nets routed again"

    set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
    detailed_route -output_drc $flow(results)/$stage.drc.rpt -verbose 1
    filler_placement $design(fillers)
    global_connect
    check_placement -verbose
    detailed_route -check_only -output_drc $flow(results)/$stage.drc.rpt
    set channel [open $flow(results)/$stage.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    puts "$stage: $markers router violations, [wiring_faults] wiring faults"
    if {$markers} {
        error "$stage: $markers router violations"
    }
    check_grid
}

# SLVT for the paths that still miss setup
# The database holds the flavours that the flow placed, so the SLVT library
# joins it here.
proc load_slvt {} {
    set db [ord::get_db]
    foreach lef $::env(FLOW_LEFS) {
        if {[string match *_SL_* [file tail $lef]] && [$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
            read_lef -library $lef
        }
    }
    if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        error "no SLVT library among the LEFs"
    }
}

# The cell that drives PIN takes its SLVT twin, which has the same
# footprint and pins, if the worst hold slack through the pin over both
# corners is at least FLOOR. Flops, clock gates and latches keep theirs.
proc to_slvt {pin floor} {
    if {[get_property $pin direction] ne "output"} {
        return 0
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master - base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
        return 0
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    set hold [get_property $pin slack_min]
    if {$twin eq "NULL" || $hold eq "" || $hold < $floor} {
        return 0
    }
    $inst swapMaster $twin
    dict set ::slvt_swaps [$inst getName] $master
    return 1
}

# Every cell on the paths under TARGET, in rounds until none is left or no
# cell can change. The flow's bar on SLVT is lifted for this alone.
proc slvt_on_setup {stage target floor} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    for {set round 0} {$round < 10} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target]
        if {![llength $paths]} break
        set count 0
        foreach path $paths {
            foreach point [get_property $path points] {
                incr count [to_slvt [get_property $point pin] $floor]
            }
        }
        puts [format "%s: round %d, %d ends under %.1f ps, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
            $stage $round [llength $paths] $target $count [sta::worst_slack -max] [sta::worst_slack -min]]
        if {!$count} break
    }
}

proc write_slvt_swaps {stage file} {
    set channel [open $file w]
    puts $channel "# cell, its master before SLVT"
    dict for {name master} $::slvt_swaps {
        puts $channel [format "%-56s %s" $name $master]
    }
    close $channel
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![$inst isBlock]} {
            incr cells
        }
    }
    puts [format "%s: %d cells to SLVT, %.2f%% of %d cells" $stage [dict size $::slvt_swaps] \
        [expr {100.0 * [dict size $::slvt_swaps] / $cells}] $cells]
}
set slvt_swaps {}
