# ulysses_slice, speed grade 1.1 GHz: settings read over the released ones
# (specification, "Speed grade 1.1 GHz"). Outline, pins, SRAM places, grid
# and layers stay the released slice's.
set design(sdc) constraints/ulysses_slice_1100.sdc

# timing repair
# At 909 ps the slice's own paths keep 25 ps or more once routed and its
# port paths bind, so the routes are repaired with less margin than at
# 0.9 GHz, and cells on paths with slack beyond it are made smaller: each
# square micron counts against the 54% of the released outline.
set design(setup_margin) 10
set design(area_recovery) 100
