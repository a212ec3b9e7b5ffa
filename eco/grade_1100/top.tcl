# Speed grade 1.1 GHz, top: SLVT on the paths that still miss setup, on the
# routed database. A cell takes its SLVT twin, which has the same footprint
# and pins, so no wire changes. Cells on paths whose hold margin at FF is
# small keep their flavour (specification, "Speed grade 1.1 GHz").
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl
source flow/ulysses_dir/common.tcl
source flow/ulysses_dir/clock_aim.tcl
source eco/margins.tcl
open_stage 8_flat 1

# The database holds the flavours that the flow placed; the SLVT library
# joins it here.
set db [ord::get_db]
foreach lef $::env(FLOW_LEFS) {
    if {[string match *_SL_* [file tail $lef]] && [$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
        read_lef -library $lef
    }
}
if {[$db findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
    error "9_eco: no SLVT library among the LEFs"
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

extract_both $flow(results)/9_eco.before.spef
report_stage 9_eco before

set setup_target $design(vt_setup_target)
set hold_floor $design(vt_hold_floor)
set block [ord::get_db_block]
set swapped {}

# A cell on a path takes its SLVT twin if it has one and the worst hold
# slack through its output is at least the floor.
proc to_slvt {pin} {
    global block db hold_floor swapped
    if {[get_property $pin direction] ne "output"} {
        return 0
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [$inst isBlock]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master - base] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
        return 0
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    set hold [get_property $pin slack_min]
    if {$twin eq "NULL" || $hold eq "" || $hold < $hold_floor} {
        return 0
    }
    $inst swapMaster $twin
    dict set swapped [$inst getName] $master
    return 1
}
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $setup_target]
    if {![llength $paths]} break
    set count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            incr count [to_slvt [get_property $point pin]]
        }
    }
    puts [format "9_eco: round %d, %d ends under %.1f ps, %d cells to SLVT, setup %.1f ps, hold %.1f ps" \
        $round [llength $paths] $setup_target $count [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$count} break
}

# Slice inputs that the top delivers later than the slice's budget allows
# take SLVT on their paths in the same way. These paths end at a slice pin,
# where the top's own timing sees only the slice's views.
set budget [read_slice_budget $::env(ECO_SLICE_SDC)]
set budget_target $design(vt_budget_target)
set late {}
dict for {pin entry} [all_input_margins $budget] {
    if {min([dict get $entry slow], [dict get $entry fast]) < $budget_target} {
        lappend late $pin
    }
}
set count 0
foreach pin $late {
    set before [lindex [input_margin $pin slow $budget] 0]
    foreach point [get_property [setup_path $pin slow] points] {
        if {[get_full_name [get_property $point pin]] eq $pin} break
        incr count [to_slvt [get_property $point pin]]
    }
    puts [format "9_eco: %s budget margin %.1f -> %.1f ps" $pin $before [lindex [input_margin $pin slow $budget] 0]]
}
puts [format "9_eco: %d slice inputs under %.1f ps of budget margin, %d cells to SLVT" \
    [llength $late] $budget_target $count]

set channel [open $flow(results)/9_eco.slvt.txt w]
puts $channel "# cell, its master before SLVT"
dict for {name master} $swapped {
    puts $channel [format "%-56s %s" $name $master]
}
close $channel
set cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![$inst isBlock]} {
        incr cells
    }
}
puts [format "9_eco: %d cells to SLVT, %.2f%% of %d cells" [dict size $swapped] \
    [expr {100.0 * [dict size $swapped] / $cells}] $cells]

# both modes on the routed wires, which did not change
report_stage 9_eco
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.before.spef
}
report_stage 9_eco shift
set shift_hold [sta::worst_slack -min]
read_mode $design(sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.before.spef
}
if {[sta::worst_slack -min] < 0 || $shift_hold < 0} {
    error [format "9_eco: hold %.1f ps (functional) and %.1f ps (shift) after the SLVT swaps" \
        [sta::worst_slack -min] $shift_hold]
}
save_stage 9_eco 1
