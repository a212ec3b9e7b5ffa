# ulysses_dir clock trees

# Clock wires are estimated on M6 across the strip and M5 along the
# columns, well below the kit's default clock resistance. Where the router
# can foretell its extraction from the kit's rules, that goes first: the
# plain estimates put the slices' clock 60 to 100 ps later than the
# extraction of the routed trunk did.
set_wire_rc -clock -layers {M6 M5}
source tools/layout_hooks.tcl
estimate_like_extraction $flow(kit)/rcx_patterns.rules

# The tree builder would put the slices and the data-buffer banks on a
# macro tree of their own, and balance the registers to the slices' latest
# internal register over its slow branches to the far slices (near 0.7 ns
# at SS). Their clock pins come off while it builds the register tree. The
# slices then get a trunk of their own along the strip, and the banks a
# branch off the register tree.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set banks {}
set slices {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $design(sram)} {
        lappend banks [$inst getName]
    } elseif {$master eq $design(slice)} {
        lappend slices [$inst getName]
    } else {
        continue
    }
    [$inst findITerm clk] disconnect
}
set slices [lsort -dictionary $slices]

clock_tree_synthesis -root_buf $design(clock_root_buffer) -buf_list $design(clock_buffers) \
    -max_skew $design(clock_max_skew)

# slice trunk
# Every slice pin is six buffers from the clock port, on equal branches. A
# root beside the port, repeaters between the banks and in the channels
# west of u_slice0 and u_slice1, and a centre buffer in the channel west of
# u_slice2 carry the clock east. From there a branch buffer in each of the
# channels west of u_slice1 and u_slice3, one slice pitch from the centre,
# drives the slice east of it, beside it, and the slice west of it, across
# that slice on M6. No wire runs more than one slice pitch between cells,
# because the wire's delay, unlike the cells', does not shrink at the fast
# corner, where the slices must meet the top's registers as well.
set clock_net [port_net clk]
set register_roots [$clock_net getITerms]
proc place_clock_buffer {name net x y} {
    global design
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $design(clock_trunk_buffer)] $name]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm Y] connect $out
    return $out
}
proc channel_x {slice} {
    global design
    set block [ord::get_db_block]
    expr {double([[[$block findInst $slice] getBBox] xMin]) / [$block getDbUnitsPerMicron] - $design(channel) / 2}
}
set banks [lsort $banks]
set gap_x [expr {([[[$block findInst [lindex $banks 0]] getBBox] xMax] + \
    [[[$block findInst [lindex $banks 1]] getBBox] xMin]) / 2.0 / $unit}]
set pin_y [expr {double([[[[$block findInst [lindex $slices 0]] findITerm clk] getBBox] yMin]) / $unit}]
set net [place_clock_buffer slice_clock_root $clock_net 2.0 $pin_y]
set stops [list $gap_x [channel_x [lindex $slices 0]] [channel_x [lindex $slices 1]]]
foreach x $stops index {0 1 2} {
    set net [place_clock_buffer slice_clock_repeater$index $net $x $pin_y]
}
set centre [place_clock_buffer slice_clock_centre $net [channel_x [lindex $slices 2]] $pin_y]
foreach {side near far} [list west [lindex $slices 1] [lindex $slices 0] east [lindex $slices 3] [lindex $slices 2]] {
    set branch [place_clock_buffer slice_clock_$side $centre [channel_x $near] $pin_y]
    foreach slice [list $near $far] {
        [[$block findInst $slice] findITerm clk] connect $branch
    }
}
detailed_placement

# macro clock pins
# Each macro's clock pin has an aim against the registers' mean arrival. A
# slice is aimed so that the mean arrival at its own registers, the pin's
# arrival plus the routed slice's insertion delay at that pin slew, meets
# the top's. A bank is aimed early by a lead, because its write data comes
# from the DRAM port with no register and the bank wants 50 ps of hold. A
# pin that is early gets the delay cell that brings it nearest its aim,
# one at a time, while that helps. The delay at the register root leaves
# no slice late, and a bank branch is chosen so that it is not late.
source flow/ulysses_dir/clock_aim.tcl

# Nets of the register tree that no clock gate stands on, from the port
# down through buffers alone, leaving out the slice trunk and the macros'
# delay cells.
proc ungated_clock_nets {} {
    set nets {}
    set front [list [port_net clk]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                if {[regexp {^slice_clock|^u_slice\d+_clock_delay} [$inst getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $nets
}

# A bank gets a clock buffer of its own beside its pin, fed from the
# ungated tree net nearby that brings it nearest its aim without making it
# late, since delay cells can mend an early pin only.
proc hang_bank {name mean scene} {
    global design
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] - x y
    set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1 : -1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $design(bank_clock_buffer)] ${name}_clock_buffer]
    $buffer setLocation [expr {$x + $side * 3 * $unit}] [expr {$y - 3 * $unit}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set input [$buffer findITerm A]
    set best {}
    foreach candidate [ungated_clock_nets] {
        set driver [$candidate getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getInst]] dx dy
        if {abs($dx - $x) + abs($dy - $y) > $design(bank_clock_reach) * $unit} continue
        $input connect $candidate
        estimate_parasitics -placement
        set offset [clock_offset $name $mean $scene]
        $input disconnect
        set cost [expr {$offset > $design(macro_clock_tolerance) ? 1000 + $offset : abs($offset)}]
        if {![llength $best] || $cost < [lindex $best 2]} {
            set best [list $candidate $offset $cost]
        }
    }
    if {![llength $best]} {
        error "no ungated clock net within $design(bank_clock_reach) um of $name"
    }
    $input connect [lindex $best 0]
    puts [format "clock: %s on %s, %.1f ps off its aim" $name [[lindex $best 0] getName] [lindex $best 1]]
}

read_mode $design(sdc)
estimate_parasitics -placement
proc register_means {} {
    dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]
}
set means [register_means]
foreach slice $slices {
    puts "clock: registers at [dict get $means slow] ps, $slice [clock_offsets $slice $means]"
}

# The registers are delayed at their root until no slice is late at either
# corner.
proc latest_slice {slices means} {
    tcl::mathfunc::max {*}[concat {*}[lmap slice $slices {
        lmap {scene mean} $means {clock_offset $slice $mean $scene}
    }]]
}
set late [latest_slice $slices $means]
set delays 0
while {$late > $design(slice_clock_tolerance) && $delays < 16} {
    foreach iterm $register_roots {
        set inst [$iterm getInst]
        insert_buffer -buffer_cell $design(clock_root_delay) -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name register_clock_delay$delays -net_name register_clock$delays
    }
    incr delays
    estimate_parasitics -placement
    set means [register_means]
    set late [latest_slice $slices $means]
    puts [format "clock: registers at %.1f ps, latest slice %.1f ps late" [dict get $means slow] $late]
}
puts [format "clock: %d delay cells at the register root, registers at %.1f ps" $delays [dict get $means slow]]
detailed_placement
estimate_parasitics -placement
set means [register_means]
foreach slice $slices {
    aim_clock_pin $slice $means $design(slice_clock_tolerance) {estimate_parasitics -placement}
}

# The banks are aimed at the fast corner, where their hold binds. Their
# branches hold more wire than the registers', so they come relatively
# later there than at the slow corner.
set fast [dict create fast [dict get $means fast]]
foreach bank $banks {
    hang_bank $bank [dict get $means fast] fast
    aim_clock_pin $bank $fast $design(macro_clock_tolerance) {estimate_parasitics -placement}
}
detailed_placement

# Later repairs leave the trunk, its delay cells and the banks' branches as
# they stand.
foreach inst [$block getInsts] {
    if {[regexp {^(slice_clock_|register_clock_delay|u_slice\d+_clock_delay|u_buffer\.u_bank\d\.u_macro_clock)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
