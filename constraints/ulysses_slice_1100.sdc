# ulysses_slice, speed grade 1.1 GHz: functional mode and the layout flow
# (ps, fF). The scan shift mode is the released one, at 100 MHz.
set period 909

# main clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds both test inputs low: scan_en selects D at every
# scan flop, and test_mode leaves each clock gate to its own enable. The
# shift mode has its own constraints, with both held at 1.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budget, the same for all four placements. The top gets OUTSIDE_SHARE
# of the period and the slice the rest: every input is caught by a flop at
# the port and every output comes straight from a flop (specification,
# "Speed grade 1.1 GHz").
source /opt/signoff/sdc.tcl
set outside_share 0.68
set outside [expr {$outside_share * $period}]
set at_clk [at_mean_arrival clk]

# request bus, return bus, status and control
set_input_delay {*}$at_clk -max $outside $inputs
set_input_delay {*}$at_clk -min 0 $inputs
set_output_delay {*}$at_clk -max $outside $outputs
set_output_delay {*}$at_clk -min 0 $outputs

# The scan inputs come from the tester's pins at the top's west edge and
# cross the strip to a scan flop at the slice's port, and at the far slice
# that wire alone takes some 270 ps. They get 70% of the period outside.
# Inside, their hold buffers for the shift mode leave no more.
set_input_delay {*}$at_clk -max [expr {0.70 * $period}] [get_ports scan_in*]
