# Ulysses-DIR eight-slice derivative, top level: the 1.1 GHz grade's limits
# for a strip of the same height holding eight copies of release 1.6's slice.
# The outline follows from the top region's measured area at the derivative's
# RTL freeze, so it is not fixed here.
kind = "block"
kit = "asap7"
cells = 44000                       # twice the derivative top's estimate of 22,000 cells

[limits]
ir_drop_pct = 2.0                   # two thirds of the 3% per rail; the slices take 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 7.33     # 6 mW at 0.9 GHz, times 1.1 / 0.9

# main clock at the slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# router request and response: 445 ps of 1,111 ps, 40.05% of the period
[[timing.port]]
name = ["req_*", "rsp_*"]
modes = ["func"]
input_pct = [0.0, 40.05]
output_pct = [0.0, 40.05]

# DRAM controller: 500 ps of 1,111 ps, 45% of the period
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# control port, 45% of the cfg_clk period
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# throughput and latency from the testbench, in cycles, over all eight slices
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
