# Budget ECO on the released top: every slice port meets its budget at every
# placement (bus plan, "The slice port budgets")
#
# - Outputs: delay cells between a slice's output and its loads in the top,
#   so that the top needs the output held no later than the earliest time
#   the slice's budget lets it change.
# - Inputs: the repeaters on the worst path into a slice's input take a
#   larger size where it fits in place, so that the data arrives within the
#   slice's budget.
#
# Start: the released top's routed database and extraction. Ends in a routed,
# filled and extracted database, 1_budget.odb, with the margins before and
# after. Cells that stand in the start database keep their places: only the
# new cells are legalized, and only the nets of new and resized cells are
# routed again. Fill cells are taken out for legalization and put back after
# it.
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
source flow/ulysses_dir/clock_aim.tcl
source tools/layout_hooks.tcl
source eco/margins.tcl

set start $::env(ECO_START)
set output_target $::env(ECO_OUTPUT_TARGET)
set input_target $::env(ECO_INPUT_TARGET)
read_kit
read_db $start/final.odb
read_mode $design(sdc)
source $flow(kit)/setRC.tcl
set_dont_use $kit(dont_use)
unset_dont_use [get_lib_cells $kit(hold_buffers)]

proc read_start_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::start/final.spef
    }
}

# Margins of both modes, each against the slice's budget of that mode, the
# lesser of the two in each scene; kind is output or input. The functional
# mode is read last and stays.
proc margins_of_both_modes {kind} {
    global design budgets
    set both {}
    foreach sdc [list $design(shift_sdc) $design(sdc)] mode {shift func} {
        read_mode $sdc
        eval $::refresh
        dict for {pin entry} [all_${kind}_margins [dict get $budgets $mode]] {
            if {[dict exists $both $pin]} {
                foreach scene {slow fast} {
                    if {[dict get $entry $scene] < [dict get $both $pin $scene]} {
                        dict set both $pin $scene [dict get $entry $scene]
                        dict set both $pin end [dict get $entry end]
                    }
                }
            } else {
                dict set both $pin $entry
            }
        }
    }
    return $both
}

proc report_margins {tag title} {
    global flow
    foreach kind {output input} check {hold setup} {
        set margins [margins_of_both_modes $kind]
        dict set ::margins $tag $kind $margins
        set least [write_margins $margins $flow(results)/1_budget.$kind.$tag.txt "$check margins, $title"]
        puts [format "1_budget: least %s %s margin %s %.1f ps" $kind $check $tag $least]
    }
    puts "1_budget: inputs that no path reaches, left out: $::unreached"
}

set budgets [dict create func [read_slice_budget $::env(ECO_SLICE_SDC)] \
    shift [read_slice_budget $::env(ECO_SLICE_SHIFT_SDC)]]
set budget [dict get $budgets func]
set refresh read_start_parasitics
report_margins start "start $start/final.odb, both modes, the start's extraction"
report_stage 1_budget start

set block [ord::get_db_block]
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The cells are chosen in the functional mode. The paths are the same in
# both modes, and both are timed again after routing.
proc pin_short {kind pin budget target} {
    set short 0.0
    foreach scene {slow fast} {
        set margin [lindex [${kind}_margin $pin $scene $budget] 0]
        set short [expr {max($short, $target - $margin)}]
    }
    return $short
}

# Outputs
# Every output under the target in either scene and mode gets the smallest
# hold buffer that brings both scenes to the target, timed on the start's
# extraction with the new net unextracted. A second and third cell stand in
# front of the first where the largest one is not enough.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set count 0
set padded {}
set new_cells {}
foreach pin [lsort -dictionary [dict keys [dict get $margins start output]]] {
    set entry [dict get $margins start output $pin]
    if {[least_margin $entry] >= $output_target} continue
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"]
    set front $loads
    set chain {}
    for {set stage 0} {$stage < 3} {incr stage} {
        set inst [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $front \
            -buffer_name budget_hold$count -net_name budget_hold$count]
        incr count
        set name [get_full_name $inst]
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} {
            error "no new cell $name"
        }
        lappend new_cells $name
        foreach cell $hold_cells {
            if {[[$db_inst getMaster] getName] ne $cell} {
                $db_inst swapMaster [[ord::get_db] findMaster $cell]
            }
            if {[pin_short output $pin $budget $output_target] <= 0} break
        }
        lappend chain [[$db_inst getMaster] getName]
        if {[pin_short output $pin $budget $output_target] <= 0} break
        set front [get_pins $name/A]
    }
    set after [lmap scene {slow fast} { format %.1f [lindex [output_margin $pin $scene $budget] 0] }]
    dict set padded $pin [list [format %.1f [dict get $entry slow]] [format %.1f [dict get $entry fast]] \
        {*}$after [join $chain +] [llength $loads]]
    puts [format "1_budget: %s %.1f/%.1f ps -> %s/%s ps with %s" $pin [dict get $entry slow] \
        [dict get $entry fast] {*}$after [join $chain " + "]]
    if {[pin_short output $pin $budget $output_target] > 0} {
        puts "WARNING: $pin stays [format %.1f [pin_short output $pin $budget $output_target]] ps short of the target"
    }
}
set channel [open $flow(results)/1_budget.padded.txt w]
puts $channel "# slice output, hold margin at SS and FF before, the same after choosing (ps, new nets unextracted), cells, loads"
dict for {pin row} $padded {
    puts $channel [format "%-32s %8s %8s %8s %8s  %s  %d" $pin {*}$row]
}
close $channel
puts "1_budget: [dict size $padded] outputs padded with $count cells"

# Inputs
# Every input under the target gets larger repeaters on its worst path, one
# at a time from the start, until it reaches the target. A repeater takes
# the largest buffer of its flavour that fits where it stands: its place
# stays, and the wider cell may only cover sites that no other cell holds
# (fill is out at this point). Then it is held in place for legalization.
set repeaters {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc fits_in_place {inst master} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set row_fits 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x_end <= [$box xMax]} {
            set row_fits 1
        }
    }
    if {!$row_fits} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box xMin] < $x_end && $x < [$box xMax] && [$box yMin] < $y_end && $y < [$box yMax]} {
            return 0
        }
    }
    return 1
}

set resized {}
foreach pin [lsort -dictionary [dict keys [dict get $margins start input]]] {
    set entry [dict get $margins start input $pin]
    if {[least_margin $entry] >= $input_target} continue
    set changes {}
    foreach name [path_buffers $pin slow] {
        if {[pin_short input $pin $budget $input_target] <= 0} break
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master - size flavor
        set larger [expr {[lsearch -exact $repeaters $size] < 0 ? $repeaters :
            [lrange $repeaters 0 [lsearch -exact $repeaters $size]-1]}]
        foreach candidate $larger {
            set new [[ord::get_db] findMaster ${candidate}_ASAP7_75t_$flavor]
            if {$new ne "NULL" && [fits_in_place $inst $new]} {
                $inst swapMaster $new
                dict set resized $name [list $master [$new getName]]
                lappend changes "$name $master -> [$new getName]"
                break
            }
        }
    }
    set after [lmap scene {slow fast} { format %.1f [lindex [input_margin $pin $scene $budget] 0] }]
    puts [format "1_budget: %s %.1f/%.1f ps -> %s/%s ps, %s" $pin [dict get $entry slow] [dict get $entry fast] \
        {*}$after [expr {[llength $changes] ? [join $changes ", "] : "nothing fits"}]]
    if {[pin_short input $pin $budget $input_target] > 0} {
        puts "WARNING: $pin stays [format %.1f [pin_short input $pin $budget $input_target]] ps short of the target"
    }
}
set channel [open $flow(results)/1_budget.resized.txt w]
puts $channel "# repeater, its cell before and after"
dict for {name row} $resized {
    puts $channel [format "%-40s %s -> %s" $name {*}$row]
}
close $channel
puts "1_budget: [dict size $resized] repeaters resized"

# Only the new cells move when the rows are legalized.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
        $inst setPlacementStatus LOCKED
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set nets {}
foreach inst $changed {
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
puts "1_budget: [llength $changed] cells new or resized, [dict size $nets] nets routed again"

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
detailed_route -output_drc $flow(results)/1_budget.drc.rpt -verbose 1
filler_placement $design(fillers)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $flow(results)/1_budget.drc.rpt
set channel [open $flow(results)/1_budget.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "1_budget: $markers router violations, [wiring_faults] wiring faults"
check_grid

extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $flow(results)/1_budget.spef
proc read_eco_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow(results)/1_budget.spef
    }
}
set refresh read_eco_parasitics
report_margins routed "after the ECO, both modes, its own extraction"
read_mode $design(sdc)
read_eco_parasitics
report_stage 1_budget
report_utilization 1_budget
save_stage 1_budget 1
