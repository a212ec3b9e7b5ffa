# ulysses_slice clock tree

# Clock wires are estimated on M5, which has about a third of the
# resistance of the kit's default clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the way SRAMs a macro tree of their own,
# clocked well before the flops. Take their clock pins off while the tree is
# built, then hang each on the leaf net of the nearest ungated flop.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $design(sram)} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
}

clock_tree_synthesis -root_buf $design(clock_root_buffer) -buf_list $design(clock_buffers) \
    -max_skew $design(clock_max_skew)

foreach pin $sram_clocks {
    set box [[$pin getInst] getBBox]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set them [$inst getBBox]
        set distance [expr {abs([$them xMin] - [$box xMin]) + abs([$them yMin] - ([$box yMin] + [$box yMax]) / 2)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $clock]
        }
    }
    $pin connect [lindex $best 1]
}
