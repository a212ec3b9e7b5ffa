# ulysses_dir clock trees

# Clock wires are estimated on M6 across the strip and M5 along the
# columns, well below the kit's default clock resistance.
set_wire_rc -clock -layers {M6 M5}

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
# One buffer near the clock pin, and one in the channels west of u_slice0
# and u_slice2. Each channel buffer drives the two slices east of it and
# the next channel buffer, so the trunk runs on M6 with three stages to the
# far slice.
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
set pin_y [expr {double([[[[$block findInst [lindex $slices 0]] findITerm clk] getBBox] yMin]) / $unit}]
set net [place_clock_buffer slice_clock_root $clock_net 2.0 $pin_y]
foreach slice $slices {
    set index [lsearch $slices $slice]
    if {$index in $design(slice_trunk_stops)} {
        set x [expr {double([[[$block findInst $slice] getBBox] xMin]) / $unit - $design(channel) / 2}]
        set net [place_clock_buffer slice_clock_trunk$index $net $x $pin_y]
    }
    [[$block findInst $slice] findITerm clk] connect $net
}
detailed_placement

# macro clock pins
# Each macro's clock pin has an aim against the registers' mean arrival.
# A slice is aimed early by its own insertion delay, so that its registers
# line up with the top's. Its timing view gives the earliest and the latest
# register as min_ and max_clock_tree_path, and we take their mean at the
# slew that the tree gives the pin. A bank is aimed early by a lead,
# because its write data comes from the DRAM port with no register and the
# bank wants 50 ps of hold. A pin that is early gets the delay cell that
# brings it nearest its aim, one at a time, while that helps. The trunk and
# the delay at the register root leave no slice late, and a bank branch is
# chosen so that it is not late.
proc slice_insertion {} {
    global design
    set file [lsearch -inline -glob $::env(FLOW_LIBS) "*/$design(slice)_*.lib"]
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pin [string first "pin(\"clk\")" $text]
    set times {}
    foreach kind {min max} {
        set start [string first "${kind}_clock_tree_path" $text $pin]
        if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text \
                -> template values]} {
            error "$file gives the slice's clk pin no ${kind}_clock_tree_path"
        }
        set slews [split $design(slice_clock_slew) ,]
        if {$template ne "scalar"} {
            regexp [format {lu_table_template\(%s\)[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
            set slews [split $slews ,]
        }
        lappend times [interpolate [split $values ,] $slews $design(slice_clock_slew)]
    }
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc interpolate {values points at} {
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $points] - 1 && [lindex $points $i] < $at} {incr i} {}
    set x0 [lindex $points [expr {$i - 1}]]
    set x1 [lindex $points $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc clock_offset {name aim} {
    global corner
    estimate_parasitics -placement
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name/clk]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $name/clk"
    }
    expr {($early + $late) / 2 - $aim}
}

proc add_delay_cell {name cell} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] - x y
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_clock_delay*]]
    set side [expr {[[$block findInst $name] getOrient] eq "MY" ? 1 : -1}]
    set x [expr {double($x) / $unit + $side * (3.0 + $index)}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] \
        -location [list $x [expr {double($y) / $unit - 2.0}]] \
        -buffer_name ${name}_clock_delay$index -net_name ${name}_clock$index
}

# Moves the pin from its net to the net one level up, and takes out the
# driver of its old net if nothing else hangs on it.
proc move_clock_pin {name upper} {
    set pin [[[ord::get_db_block] findInst $name] findITerm clk]
    set net [$pin getNet]
    $pin disconnect
    $pin connect $upper
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc upper_net {name} {
    set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    [[$driver getInst] getFirstInput] getNet
}

proc aim_clock_pin {name aim} {
    global design
    set offset [clock_offset $name $aim]
    set start $offset
    for {set step 0} {$step < 8 && $offset < -$design(macro_clock_tolerance)} {incr step} {
        set best {}
        foreach cell $design(clock_delay_cells) {
            add_delay_cell $name $cell
            set trial [clock_offset $name $aim]
            move_clock_pin $name [upper_net $name]
            if {![llength $best] || abs($trial) < abs([lindex $best 1])} {
                set best [list $cell $trial]
            }
        }
        if {abs([lindex $best 1]) >= abs($offset)} break
        add_delay_cell $name [lindex $best 0]
        set offset [clock_offset $name $aim]
    }
    puts [format "clock: %s %.1f ps off its aim, %.1f before" $name $offset $start]
    if {abs($offset) > $design(macro_clock_tolerance)} {
        puts "WARNING: $name stays [format %.1f $offset] ps off its aim"
    }
}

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
proc hang_bank {name aim} {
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
        set offset [clock_offset $name $aim]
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
set corner slow
set mean [mean_clock_arrival clk $corner]
set insertion [slice_insertion]
puts [format "clock: registers at %.1f ps, slice insertion %.1f ps" $mean $insertion]

# The registers are delayed at their root until the latest slice on the
# trunk can be aimed early enough.
set late [tcl::mathfunc::max {*}[lmap slice $slices {clock_offset $slice [expr {$mean - $insertion}]}]]
set delays 0
while {$late > $design(macro_clock_tolerance) && $delays < 16} {
    foreach iterm $register_roots {
        set inst [$iterm getInst]
        insert_buffer -buffer_cell $design(clock_root_delay) -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -buffer_name register_clock_delay$delays -net_name register_clock$delays
    }
    incr delays
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk $corner]
    set late [tcl::mathfunc::max {*}[lmap slice $slices {clock_offset $slice [expr {$mean - $insertion}]}]]
    puts [format "clock: registers at %.1f ps, latest slice %.1f ps late" $mean $late]
}
puts [format "clock: %d delay cells at the register root, registers at %.1f ps" $delays $mean]
detailed_placement
foreach slice $slices {
    aim_clock_pin $slice [expr {$mean - $insertion}]
}

# The banks are aimed at the fast corner, where their hold binds. Their
# branches hold more wire than the registers', so they come relatively
# later there than at the slow corner.
set corner fast
set mean [mean_clock_arrival clk $corner]
foreach bank [lsort $banks] {
    hang_bank $bank [expr {$mean - $design(bank_clock_lead)}]
    aim_clock_pin $bank [expr {$mean - $design(bank_clock_lead)}]
}
detailed_placement
