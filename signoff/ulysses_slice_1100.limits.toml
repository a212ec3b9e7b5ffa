# Ulysses-DIR slice partition, speed grade 1.1 GHz: limits from the block
# implementation specification, with the main clock at 1.1 GHz (909 ps) and
# the SRAM power scaled with the clock. The outline is the 0.9 GHz slice's,
# so that the speed grade drops into the same strip.
kind = "block"
kit = "asap7"
cells = 44000                       # twice the slice's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0                   # a third of the 3% per rail; the top takes 2%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x34 = 3.67     # 3 mW at 0.9 GHz, times 1.1 / 0.9

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# four 256x34 way SRAMs of 8.93 x 42.0 um
[[goal]]
figure = "macro_area_um2"
min = 1500

# the 0.9 GHz slice's outline, 71.82 x 79.92 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 5740
