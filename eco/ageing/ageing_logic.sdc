# Ageing ECO logic, synthesized alone at the slice's clock. The input delays
# are the arrivals of the released nets that it taps, and the output delay
# the lookup registers' setup and the clock's uncertainty, all at the slow
# corner from the released slice's extraction and rounded up, so that
# synthesis shortens the paths of the late lookup results.
create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 300 -clock clk [get_ports {reset_n valid_n* entry_write*}]
set_input_delay 800 -clock clk [get_ports keep_replace_in]
set_input_delay 860 -clock clk [get_ports keep_sel_in*]
set_output_delay 90 -clock clk [all_outputs]
