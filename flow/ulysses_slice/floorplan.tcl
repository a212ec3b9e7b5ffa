# ulysses_slice floorplan

# The way SRAMs stand on the south edge as two back-to-back pairs, R0 then
# MY, so that each pin edge faces a channel of logic: the west channel, the
# middle one (two pin edges) and the east one. The middle channel gets the
# larger share of the free width.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $design(sram) ? [$inst getName] : [continue]}
}]]
if {[llength $srams] != 4} {
    error "expected 4 way SRAMs of $design(sram), found [llength $srams]"
}
set sram_width [expr {double([[[ord::get_db] findMaster $design(sram)] getWidth]) / $unit}]
set free [expr {$design(width) - 4 * $sram_width}]
set side [expr {0.3 * $free}]
set middle [expr {$free - 2 * $side}]

# x on a common multiple of the site width and the M5 pitch
set step 0.432
set x [expr {$step * round($side / $step)}]
foreach {west east} $srams {
    place_macro -macro_name $west -location [list $x 0] -orientation R0 -exact
    place_macro -macro_name $east -location [list [expr {$x + $sram_width}] 0] -orientation MY -exact
    set x [expr {$step * round(($x + 2 * $sram_width + $middle) / $step)}]
}
foreach name $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# pins
place_ordered_pins $design(pins) $design(pin_layers)
