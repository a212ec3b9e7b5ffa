# Slice constraints that budget the inputs alone, which the flat run must refuse
set period 1111
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max [expr {0.7 * $period}] [all_inputs -no_clocks]
set_input_delay -clock clk -min 0 [all_inputs -no_clocks]
