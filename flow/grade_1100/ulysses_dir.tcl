# ulysses_dir, speed grade 1.1 GHz: settings read over the released ones
# (specification, "Speed grade 1.1 GHz"). Outline, pins, bank places, grid
# and layers stay the released top's.
set design(sdc) constraints/ulysses_dir_1100.sdc
