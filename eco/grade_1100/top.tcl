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

load_slvt

extract_both $flow(results)/9_eco.before.spef
report_stage 9_eco before

slvt_on_setup 9_eco $design(vt_setup_target) $design(vt_hold_floor)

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
        incr count [to_slvt [get_property $point pin] $design(vt_hold_floor)]
    }
    puts [format "9_eco: %s budget margin %.1f -> %.1f ps" $pin $before [lindex [input_margin $pin slow $budget] 0]]
}
puts [format "9_eco: %d slice inputs under %.1f ps of budget margin, %d cells to SLVT" \
    [llength $late] $budget_target $count]

write_slvt_swaps 9_eco $flow(results)/9_eco.slvt.txt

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
