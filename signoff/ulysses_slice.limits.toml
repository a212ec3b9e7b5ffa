# Ulysses-DIR slice partition: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 44000                       # twice the slice's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.5                   # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x34 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# outline at RTL freeze: 71.82 x 79.92 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 5740
