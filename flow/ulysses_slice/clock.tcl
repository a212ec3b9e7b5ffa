# ulysses_slice clock tree

# Clock wires are estimated on M5, which has about a third of the
# resistance of the kit's default clock estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the way SRAMs a macro tree of their own,
# clocked well before the flops. Take their clock pins off while the tree is
# built. Each then gets a buffer of its own beside its pin, fed from the
# branch above the nearest ungated leaf, so that it is clocked about as late
# as the flops around it.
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

# A leaf net is ungated when the buffers above it lead back to the clock
# port without passing a clock gate. Hanging a macro on a gated leaf would
# stop its clock whenever that gate is off.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

set unit [$block getDbUnitsPerMicron]
set index 0
foreach pin $sram_clocks {
    set macro [$pin getInst]
    set spot [$pin getBBox]
    set x [expr {([$spot xMin] + [$spot xMax]) / 2}]
    set y [expr {([$spot yMin] + [$spot yMax]) / 2}]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        set driver [$clock getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {![ungated_leaf $clock]} continue
        lassign [centre $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$driver getInst]]
        }
    }
    if {$best eq ""} {
        error "no ungated leaf of the clock tree near [$macro getName]"
    }

    # the macro's own buffer, a copy of that leaf's, outside the halo
    set leaf [lindex $best 1]
    set branch [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$macro getBBox]
    set halo [expr {round(($design(macro_halo) + 1.0) * $unit)}]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo - [[$leaf getMaster] getWidth] : [$box xMax] + $halo}]
    $buffer setLocation $side [expr {min($y, [$box yMax])}]
    $buffer setPlacementStatus PLACED
    puts "clock: [$macro getName] from [$branch getName] through [$buffer getName]"
    incr index
}
