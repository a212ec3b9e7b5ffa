# ulysses_dir extraction, final database, netlist and constraints
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage [routed_stage 8_flat] 1

set final $flow(results)/final
file mkdir $final
write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [concat [list $kit(tap)] $design(fillers)] $final/final.v
write_sdc $final/final.sdc

extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
report_stage 9_final
report_paths 9_final
report_utilization 9_final
