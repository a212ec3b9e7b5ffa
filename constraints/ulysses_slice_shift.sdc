# ulysses_slice, scan shift mode (ps, fF)
set period 10000

# shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds the scan enable high, so every flop shifts its chain.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds every clock gate open during shift.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The way SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# port electrical
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 $outputs

# port budget, shared as in the functional mode
source /opt/signoff/sdc.tcl
set outside [expr {0.7 * $period}]
set at_clk [at_mean_arrival clk]
set_input_delay {*}$at_clk -max $outside $inputs
set_input_delay {*}$at_clk -min 0 $inputs
set_output_delay {*}$at_clk -max $outside $outputs
set_output_delay {*}$at_clk -min 0 $outputs
