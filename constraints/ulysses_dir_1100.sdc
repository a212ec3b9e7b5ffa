# ulysses_dir, speed grade 1.1 GHz: functional mode and the layout flow
# (ps, fF). The scan shift mode is the released one, at 100 MHz.
set clk_period 909
set cfg_period 10000

# main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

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

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_cfg [at_mean_arrival cfg_clk]

# The router's ports get 40.05% of the period and the DRAM controller's 45%,
# the shares of 445 ps and 500 ps at 1,111 ps (specification, "Speed grade
# 1.1 GHz").
set router_budget [expr {0.4005 * $clk_period}]
set memory_budget [expr {0.45 * $clk_period}]

# router request and response
set router_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set router_outputs [get_ports {req_ready rsp_valid rsp_hdr[*] rsp_data[*]}]
set_input_delay {*}$at_clk -max $router_budget $router_inputs
set_input_delay {*}$at_clk -min 0 $router_inputs
set_output_delay {*}$at_clk -max $router_budget $router_outputs
set_output_delay {*}$at_clk -min 0 $router_outputs

# DRAM port
set memory_inputs [get_ports {mem_req_ready mem_rsp_*}]
set memory_outputs [get_ports {mem_req_valid mem_req_addr[*] mem_req_id[*]}]
set_input_delay {*}$at_clk -max $memory_budget $memory_inputs
set_input_delay {*}$at_clk -min 0 $memory_inputs
set_output_delay {*}$at_clk -max $memory_budget $memory_outputs
set_output_delay {*}$at_clk -min 0 $memory_outputs

# control port, 45% of the cfg_clk period
set control_budget [expr {0.45 * $cfg_period}]
set control_inputs [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$at_cfg -max $control_budget $control_inputs
set_input_delay {*}$at_cfg -min 0 $control_inputs
set_output_delay {*}$at_cfg -max $control_budget $control_outputs
set_output_delay {*}$at_cfg -min 0 $control_outputs

# test ports on the west edge, with the router's budget; chain 4 is the
# cfg_clk chain
set test_inputs [get_ports {scan_en test_mode}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain <= 20} {incr chain} {
    if {$chain == 4} continue
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$at_clk -max $router_budget [concat $test_inputs [get_ports $clk_scan_in]]
set_input_delay {*}$at_clk -min 0 [concat $test_inputs [get_ports $clk_scan_in]]
set_output_delay {*}$at_clk -max $router_budget [get_ports $clk_scan_out]
set_output_delay {*}$at_clk -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$at_cfg -max $control_budget [get_ports {scan_in[4]}]
set_input_delay {*}$at_cfg -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$at_cfg -max $control_budget [get_ports {scan_out[4]}]
set_output_delay {*}$at_cfg -min 0 [get_ports {scan_out[4]}]

# Functional mode holds the scan enable low, so no flop takes its scan
# input. The shift mode holds it high in its own constraints.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode low, so every clock gate follows its
# enable.
set_case_analysis 0 [get_ports test_mode]

# The main reset is asserted asynchronously at the pin and reaches only the
# catch flop of its reset synchronizer, with no hold check. Its input delay
# counts from the registers' mean clock arrival, which stays in the arrival
# under -ignore_clock_latency. The tree's latency at SS was near 0.6 ns at
# 0.9 GHz, so the deassertion is bounded by two clk periods, one for the pin
# and one for the tree.
set_input_delay {*}$at_clk -max $router_budget [get_ports rst_n]
set_input_delay {*}$at_clk -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The control port crosses through two-flop synchronizers with address and
# data held stable by the four-phase handshake. Bound every crossing to one
# clk period, so the held bits arrive before the synchronized request, and
# drop its hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
