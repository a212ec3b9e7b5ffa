# Synthesis of one level, driven by tools/tools.mk
set top       $::env(SYNTH_TOP)
set results   $::env(SYNTH_RESULTS)
file mkdir $results

# libraries, slow corner
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
# The kit's congestion bars, and every flop without a scan twin: DFFHQx4,
# the falling-edge flops, the latches and DFFASRHQN, which only the reset
# synchronizers instantiate. Scan flops come in by the layout's swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# design
set sources $::env(SYNTH_SOURCES)
set options [list -top $top]
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend options -parameter $parameter
}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# Registers keep the source's names and polarity, so the RTL check, the
# equivalence check and the scan swap can all pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Every clock gate is the u_icg cell of a clock_gate instance. Keep them all,
# even one whose enable synthesis could prove constant.
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $results/stages

# reports
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
write_netlist $results/synth.v

