# ulysses_dir extraction, final database, netlist, constraints and GDS
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage 8_eco 1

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

# The slices come from their own GDS. The kit has no layout of the SRAMs,
# so their cells stay empty, as in the platform's own merge.
write_gds -tech $flow(kit)/KLayout/asap7.lyt -cells [concat $::env(FLOW_GDS) $::env(SLICE_GDS)] \
    -allow_empty {fakeram7_.*} $final/final.gds
