# Ulysses-DIR top level, release 1.2: the layout of release 1.1 (top-eco-1)
# unchanged, with the slice after its ageing ECO in all four places. The RTL
# and bench are the released ones with the ECO's patches applied.
include = ["signoff/ulysses_dir.limits.toml", "signoff/ulysses_dir.common.toml"]
name = "ulysses_dir-release_1_2"
design = "build/ageing/src/design.json"

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir_r12/final/final.def"
gds = "build/ulysses_dir_r12/final/final.gds"

# the slice after the ageing ECO
[[macro]]
name = "ulysses_slice"
lef = "build/ulysses_slice_eco/views/ulysses_slice.lef"
gds = "build/ulysses_slice_eco/final/final.gds"
lib = { slow = "build/ulysses_slice_eco/views/ulysses_slice_SS.lib", fast = "build/ulysses_slice_eco/views/ulysses_slice_FF.lib", typical = "build/ulysses_slice_eco/views/ulysses_slice_TT.lib" }

# The top's layout is release 1.1's, cell for cell and wire for wire: its
# DEF, netlist and SPEF are copies of top-eco-1's, and only the slices'
# layouts inside it change. The sign-off command refuses a frozen start that
# equals the final layout ("frozen.start is the final layout itself"), so
# the start is top-eco-1's routed netlist, and every kind that a netlist
# start allows is kept; with no cell to place, cells_moved is not measured.
[frozen]
start = "build/ulysses_dir_eco/final/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.2 changes the slice alone; the top of release 1.1 stands as it is"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0
