# Synthesis handoff: netlist and constraints into a database
source flow/lib.tcl
source flow/$flow(block)/setup.tcl

read_kit
read_verilog $flow(results)/synth.v
link_design $design(top)
read_constraints $design(sdc)
check_constraints

save_stage 1_init
