# ulysses_slice, speed grade 1.1 GHz: settings read over the released ones
# (specification, "Speed grade 1.1 GHz"). Outline, pins, SRAM places, grid
# and layers stay the released slice's.
set design(sdc) constraints/ulysses_slice_1100.sdc
