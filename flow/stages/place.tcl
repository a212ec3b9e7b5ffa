# Electrical repair and detailed placement
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 4_gpl

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_grid
check_macros
check_constraints

estimate_parasitics -placement
report_stage 5_place
report_paths 5_place
save_stage 5_place 1
