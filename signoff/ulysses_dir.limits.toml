# Ulysses-DIR top level: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 30000                       # twice the top's estimate of 15,000 cells

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the slices take the other half

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 6.0

# main clock at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# control port clock, asynchronous to clk
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# router request and response
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# DRAM controller
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# control port, 45% of the cfg_clk period
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# throughput and latency from the testbench
[[goal]]
figure = "bench_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lines_per_kcycle"
min = 500

[[goal]]
figure = "bench_gone_latency_max"
max = 11

[[goal]]
figure = "bench_gone_latency_spread"
max = 0

# outline at RTL freeze: the strip of 462.78 x 79.92 um that 54% utilization
# per partition gives, with four slices and channels of 9.83 um
[[goal]]
figure = "die_area_um2"
max = 36990
