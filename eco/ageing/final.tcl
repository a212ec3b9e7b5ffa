# Ageing ECO: final database, DEF, netlist, constraints and extraction, as
# the released slice's final stage writes them
source flow/lib.tcl
source flow/ulysses_slice/setup.tcl
open_stage 1_ageing 1

set final $flow(results)/final
file mkdir $final
extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef
report_stage 9_final
report_paths 9_final

write_db $final/final.odb
write_def $final/final.def
write_verilog -remove_cells [concat [list $kit(tap)] $design(fillers)] $final/final.v
write_sdc $final/final.sdc
