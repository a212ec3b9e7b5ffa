# Speed grade 1.1 GHz, slice: area recovery on the routed database. Cells on
# paths with setup slack beyond the margin take smaller sizes in place, so
# that the slice keeps the plan's 54% in the released outline. What the new
# wires then leave under the setup target takes SLVT, as at the top.
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl
open_stage 8_route 1
load_slvt

extract_both $flow(results)/9_eco.before.spef
report_stage 9_eco before
set before [plan_utilization]

remove_fillers
set masters [snapshot]
global_route -start_incremental

repair_timing -recover_power 100 -skip_vt_swap -skip_cell_moves -setup_margin $design(setup_margin)
legalize_changed $masters
set after [plan_utilization]
puts [format "9_eco: utilization %.3f%% -> %.3f%% (%.2f -> %.2f um2 of cells)" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]

route_changed $masters 9_eco

# both modes on the new extraction
extract_both $flow(results)/9_eco.spef
slvt_on_setup 9_eco $design(vt_setup_target) $design(vt_hold_floor)
write_slvt_swaps 9_eco $flow(results)/9_eco.slvt.txt
report_stage 9_eco
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.spef
}
report_stage 9_eco shift
set shift_hold [sta::worst_slack -min]
read_mode $design(sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.spef
}
if {[sta::worst_slack -min] < 0 || $shift_hold < 0} {
    error [format "9_eco: hold %.1f ps (functional) and %.1f ps (shift) after the ECO" \
        [sta::worst_slack -min] $shift_hold]
}
save_stage 9_eco 1
