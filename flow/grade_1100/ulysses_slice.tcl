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

# SLVT is left to the grade's ECO stages, which use it only on paths that
# miss setup and have hold margin to spare.
lappend kit(dont_use) *_ASAP7_75t_SL
set design(vt_setup_target) 5
set design(vt_hold_floor) 20

# hold buffers in RVT and LVT only (the kit's cells are not read where
# only the outline is)
if {[info exists kit(hold_buffers)]} {
    set hold_buffers {}
    foreach cell $kit(hold_buffers) {
        foreach flavor {R L} {
            lappend hold_buffers [regsub {_\*$} $cell _$flavor]
        }
    }
    set kit(hold_buffers) $hold_buffers
}

# With the SLVT library loaded, fill takes each flavour's own cells.
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend design(fillers) ${cell}_ASAP7_75t_SL
}
