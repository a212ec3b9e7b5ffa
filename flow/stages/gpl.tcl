# Global placement and scan stitching by location
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 3_pdn

global_placement -timing_driven -density $design(density)
stitch_scan_chains $design(scan_chains) $design(sync_first_stage)

# The placer's timing repair adds cells, so supplies are joined again.
global_connect
check_grid 0
check_macros
check_constraints

estimate_parasitics -placement
report_stage 4_gpl
save_stage 4_gpl 1
