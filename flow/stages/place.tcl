# Electrical repair and detailed placement
source flow/lib.tcl
source flow/$flow(block)/setup.tcl
open_stage 4_gpl

# The test inputs are constant in every mode, so their nets would get no
# repair. Free them here, so that scan_en and test_mode get buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]

# Every port gets a buffer of its own, which the level above times against.
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
