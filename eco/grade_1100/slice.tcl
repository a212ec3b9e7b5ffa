# Speed grade 1.1 GHz, slice: area recovery on the routed database. Cells on
# paths with setup slack beyond the margin take smaller sizes in place, so
# that the slice keeps the plan's 54% in the released outline.
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl
open_stage 8_route 1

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
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.spef
}
report_stage 9_eco shift
read_mode $design(sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/9_eco.spef
}
report_stage 9_eco
save_stage 9_eco 1
