# Ulysses-DIR slice partition, release 1.2: the released slice (slice-final-8)
# after the ageing ECO, which adds the reservation table's age counter, entry
# ages and aged-entry choice (specification, "Reservations and conditional
# stores"; runs/slice_ageing_eco.rst). The RTL and bench are the released
# ones with the ECO's patches applied, under the build folder.
include = ["signoff/ulysses_slice.limits.toml", "signoff/ulysses_slice.common.toml"]
name = "ulysses_slice-ageing_eco"
design = "build/ageing/src/designs/ulysses_slice.json"

[files]
synth = "build/ulysses_slice_ageing/synth.v"
def = "build/ulysses_slice_eco/final/final.def"
gds = "build/ulysses_slice_eco/final/final.gds"

# The ECO keeps the released slice's ports, pins, outline, placement and
# clock tree. Its own flops are the clock tree's new sinks and the only
# exceptions: the age counter, and the two age bits of each of the eight
# entries, clocked from leaf nets of the existing tree.
[frozen]
start = "build/ulysses_slice/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reservation.age_count*",            # the age counter: 11 new sinks of the tree
    "u_reservation.g_entry*.entry_mark*",  # each entry's first age bit: 8 new sinks
    "u_reservation.g_entry*.entry_aged*",  # each entry's second age bit: 8 new sinks
]
reason = "the new flops of the age counter and of each entry's age are added sinks of the released tree; every other cell keeps its place and the tree its cells"

# The ECO's own targets: no cell of the start moved or removed; added are
# the ECO logic's 119 cells and one hold buffer on a new scan link, and
# resized are the cells that the area recovery made smaller, so that the
# plan's utilization stays within 54% (runs/slice_ageing_eco.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_resized"
max = 667
