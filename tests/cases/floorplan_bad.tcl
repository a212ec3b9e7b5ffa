# A placed slice spoiled five ways; the floorplan check must fail on each.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# a pin on the east edge
set bterm [$block findBTerm slice_init_done]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
set x [[$block getDieArea] xMax]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {$x - $width}] $y0 $x $y1
$pin setPlacementStatus PLACED

# the second way SRAM turned R0, so two pin edges face each other
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match *way1* [$inst getName]]} {
        set sram $inst
    }
}
set location [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation {*}$location

# a cell in the halo of the first SRAM
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
$flop setLocation [expr {[[$sram getBBox] xMin] - round(0.5 * $unit)}] [expr {round(10.26 * $unit)}]

# a broken chain
[$flop findITerm SI] disconnect

# the flow asks for M6
set design(max_layer) M6
