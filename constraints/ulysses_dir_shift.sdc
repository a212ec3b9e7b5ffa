# ulysses_dir, scan shift mode (ps, fF)
set period 10000

# shift clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds the scan enable high, so every flop shifts its chain.
set_case_analysis 1 [get_ports scan_en]

# Test mode holds every clock gate open during shift.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The data-buffer banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk cfg_clk}]
set_load 4 [all_outputs]

# The tester drives and samples every port with 45% of the period outside,
# as on the control port. Ports of the control port and chain 4 count from
# cfg_clk, all others from clk.
source /opt/signoff/sdc.tcl
set outside [expr {0.45 * $period}]
set at_clk [at_mean_arrival clk]
set at_cfg [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[4]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[4]}]
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n scan_en test_mode} && $port ni $cfg_inputs} {
        lappend clk_inputs $port
    }
}
set clk_outputs {}
foreach port [all_outputs] {
    if {$port ni $cfg_outputs} {
        lappend clk_outputs $port
    }
}
set_input_delay {*}$at_clk -max $outside $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $outside $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs
set_input_delay {*}$at_cfg -max $outside $cfg_inputs
set_input_delay {*}$at_cfg -min 0 $cfg_inputs
set_output_delay {*}$at_cfg -max $outside $cfg_outputs
set_output_delay {*}$at_cfg -min 0 $cfg_outputs

# The main reset is asserted asynchronously at the pin and reaches only the
# catch flop of its reset synchronizer. Its deassertion is bounded by one
# period and has no hold check.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The two shift clocks stay asynchronous, as in the functional mode: bound
# every crossing to one period and drop its hold check.
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
