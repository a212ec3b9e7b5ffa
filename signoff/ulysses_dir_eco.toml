# Ulysses-DIR top level, release 1.1: the released top (top-final-5) after
# its budget ECO, which pads the slices' outputs and speeds up the scan
# inputs of the far slice, so that every slice port meets the slice's port
# budget at every placement (bus plan, "The slice port budgets";
# runs/top_budget_eco.rst). The slice is release 1.0's.
include = ["signoff/ulysses_dir.limits.toml", "signoff/ulysses_dir.common.toml"]
design = "design.json"
name = "ulysses_dir-budget_eco"

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir_eco/final/final.def"
gds = "build/ulysses_dir_eco/final/final.gds"

# the released slice (release 1.0)
[[macro]]
name = "ulysses_slice"
lef = "build/ulysses_slice/views/ulysses_slice.lef"
gds = "build/ulysses_slice/final/final.gds"
lib = { slow = "build/ulysses_slice/views/ulysses_slice_SS.lib", fast = "build/ulysses_slice/views/ulysses_slice_FF.lib", typical = "build/ulysses_slice/views/ulysses_slice_TT.lib" }

# The ECO adds delay cells and resizes repeaters, and changes nothing else:
# the released top's ports, pins, outline, logic, clock tree and the place
# of every cell stand.
[frozen]
start = "build/ulysses_dir/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "an ECO on the released top adds delay cells and resizes repeaters in place, and moves nothing"

# The ECO's own targets on the frozen figures: no cell of the start moved or
# removed, and no more cells resized or added than the ECO's record counts.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 11

[[goal]]
figure = "cells_added"
max = 50
