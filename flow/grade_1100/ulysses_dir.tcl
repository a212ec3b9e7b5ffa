# ulysses_dir, speed grade 1.1 GHz: settings read over the released ones
# (specification, "Speed grade 1.1 GHz"). Outline, pins, bank places, grid
# and layers stay the released top's.
set design(sdc) constraints/ulysses_dir_1100.sdc

# SLVT is left to the ECO stage after the flat one, which gives it to the
# cells of paths under the setup target whose hold slack at FF is at least
# the floor. A swap speeds a cell by a fifth or so, a few ps at FF.
lappend kit(dont_use) *_ASAP7_75t_SL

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
set design(vt_setup_target) 5
set design(vt_hold_floor) 20
# Slice inputs whose budget margin is under this get the same treatment. It
# is the budget ECO's own target for inputs.
set design(vt_budget_target) 15

# With the SLVT library loaded, fill takes each flavour's own cells.
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend design(fillers) ${cell}_ASAP7_75t_SL
}
