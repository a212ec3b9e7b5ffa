# ulysses_dir procedures that aim the macros' clock pins

# The slice's clk insertion delay at one corner, interpolated at the pin's
# slew from the table that the routed slice gives (slew and mean register
# arrival, both in ps).
proc slice_insertion {corner slew} {
    set file [lsearch -inline -glob $::env(FLOW_SLICE_CLOCK) "*_clock_$corner.txt"]
    if {$file eq ""} {
        error "no slice insertion table for corner $corner in '$::env(FLOW_SLICE_CLOCK)'"
    }
    set channel [open $file]
    set slews {}
    set times {}
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [llength $line] != 2} continue
        lappend slews [lindex $line 0]
        lappend times [lindex $line 1]
    }
    close $channel
    if {[llength $slews] < 2} {
        error "$file holds no insertion table"
    }
    interpolate $times $slews $slew
}

proc interpolate {values points at} {
    for {set i 1} {$i < [llength $points] - 1 && [lindex $points $i] < $at} {incr i} {}
    set x0 [lindex $points [expr {$i - 1}]]
    set x1 [lindex $points $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# clk arrival at a pin in one scene, midway between early and late, and the
# pin's slew there
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc pin_slew {pin scene} {
    with_output_to_variable text {report_slews -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> - slew]} {
        error "no rising slew at $pin"
    }
    return $slew
}

# How far a macro's clock lies off the registers' mean arrival. For a slice
# that is the mean arrival at its own registers, so its insertion delay is
# added to the pin's arrival. A bank is aimed by a lead instead.
proc clock_offset {name mean {scene slow}} {
    global design clock_correction
    set arrival [pin_arrival $name/clk $scene]
    if {[info exists clock_correction] && [dict exists $clock_correction $name $scene]} {
        set arrival [expr {$arrival + [dict get $clock_correction $name $scene]}]
    }
    set master [get_property [get_cells $name] ref_name]
    if {$master eq $design(slice)} {
        set corner [dict get {slow SS fast FF} $scene]
        return [expr {$arrival + [slice_insertion $corner [pin_slew $name/clk $scene]] - $mean}]
    }
    expr {$arrival - ($mean - $design(bank_clock_lead))}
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

# The largest offset of a macro over the scenes in means, a dict from scene
# to the registers' mean arrival there
proc clock_cost {name means} {
    tcl::mathfunc::max {*}[lmap {scene mean} $means {expr {abs([clock_offset $name $mean $scene])}}]
}

proc clock_offsets {name means} {
    join [lmap {scene mean} $means {format "%s %+.1f" $scene [clock_offset $name $mean $scene]}] ", "
}

# An early pin gets the delay cell that brings it nearest its aim, one at a
# time, while that helps. A cell delays a pin less at the fast corner than
# at the slow one and a wire does not, so a slice is aimed at both and the
# larger offset counts. refresh is the command that brings the parasitics
# up to date after each trial.
proc aim_clock_pin {name means tolerance refresh} {
    global design
    set start [clock_offsets $name $means]
    set cost [clock_cost $name $means]
    for {set step 0} {$step < 8 && $cost > $tolerance} {incr step} {
        set best {}
        foreach cell $design(clock_delay_cells) {
            add_delay_cell $name $cell
            eval $refresh
            set trial [clock_cost $name $means]
            move_clock_pin $name [upper_net $name]
            if {![llength $best] || $trial < [lindex $best 1]} {
                set best [list $cell $trial]
            }
        }
        if {[lindex $best 1] >= $cost} break
        add_delay_cell $name [lindex $best 0]
        eval $refresh
        set cost [clock_cost $name $means]
    }
    puts "clock: $name off its aim by [clock_offsets $name $means] ps, before $start"
    if {$cost > $tolerance} {
        puts "WARNING: $name stays [format %.1f $cost] ps off its aim"
    }
    return $cost
}
