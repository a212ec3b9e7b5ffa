# Slice port budget margins in the top's own session, the procedures of the
# budget ECO
#
# The slice's constraints give its ports one budget for all four placements,
# and may give named ports one of their own, counted from the slice's mean
# clock arrival at its registers. An output may
# change as early as that arrival plus the hold uncertainty less the minimum
# output delay; an input may arrive as late as that arrival plus the maximum
# input delay. A margin is what the top's side leaves of the budget in one
# scene (corner): for an output's hold, that earliest time less the time
# until which the top needs the output held; for an input's setup, that
# latest time less the data's arrival. A negative margin is a miss that the
# slice's own sign-off does not cover. The slice's mean register arrival is
# the arrival at its clk pin plus the insertion delay that the slice's views
# give for the pin's slew (flow/ulysses_dir/clock_aim.tcl). The flat run of
# both levels (scripts/flat_timing.tcl) gives the same margins from the
# slice's netlist, and its figures are the ones that check-targets judges.

# The port budget of the slice's functional constraints, read in an
# interpreter of its own in which every other command does nothing
proc read_slice_budget {sdc} {
    set reader [interp create]
    $reader eval {
        rename source {}
        proc unknown {args} {}
        proc at_mean_arrival {clock} {
            list -clock $clock
        }
        proc create_clock {args} {
            dict set ::budget period [lindex $args [lsearch -exact $args -period]+1]
        }
        proc set_clock_uncertainty {args} {
            foreach check {setup hold} {
                set at [lsearch -exact $args -$check]
                if {$at >= 0} {
                    dict set ::budget uncertainty_$check [lindex $args $at+1]
                }
            }
        }
        proc set_input_delay {args} {
            bound input $args
        }
        proc set_output_delay {args} {
            bound output $args
        }
        proc get_ports {args} {
            list ports {*}[lsearch -all -inline -not -glob $args -*]
        }
        proc bound {direction words} {
            set objects [lindex $words end]
            foreach limit {max min} {
                set at [lsearch -exact $words -$limit]
                if {$at < 0} continue
                set value [lindex $words $at+1]
                if {[lindex $objects 0] eq "ports"} {
                    foreach pattern [lrange $objects 1 end] {
                        dict set ::budget ports $pattern ${direction}_$limit $value
                    }
                    continue
                }
                if {[dict exists $::budget ${direction}_$limit] && [dict get $::budget ${direction}_$limit] != $value} {
                    error "the slice's ${direction}s have more than one -$limit budget"
                }
                dict set ::budget ${direction}_$limit $value
            }
        }
        set budget {}
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    $reader eval $text
    set budget [$reader eval {set budget}]
    interp delete $reader
    foreach key {period uncertainty_setup uncertainty_hold input_max input_min output_max output_min} {
        if {![dict exists $budget $key]} {
            error "$sdc sets no $key"
        }
    }
    return $budget
}

# The slice instances, in order
proc slice_instances {} {
    global design
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $design(slice)} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

# Every output or input pin of a slice, the clock and supplies left out
proc slice_pins {slice direction} {
    set pins {}
    foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "clk"} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} {
            lappend pins $slice/$name
        }
    }
    lsort -dictionary $pins
}

proc slice_outputs {slice} {
    slice_pins $slice OUTPUT
}

# The slice's mean register arrival in one scene
proc slice_reference {slice scene} {
    set corner [dict get {slow SS fast FF} $scene]
    expr {[pin_arrival $slice/clk $scene] + [slice_insertion $corner [pin_slew $slice/clk $scene]]}
}

# The time until which the top needs an output pin held in one scene, and
# the end that needs it, from the worst hold path through the pin
proc held_until {pin scene} {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins $pin] -scenes $scene \
        -group_path_count 1] 0]
    if {$path eq ""} {
        return ""
    }
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [list [expr {[get_property $point arrival] - [get_property $path slack]}] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    error "the hold path through $pin does not name it"
}

# A port's own budget where the slice's constraints name it (get_ports),
# else the slice's
proc port_budget {budget pin key} {
    set port [join [lrange [split $pin /] 1 end] /]
    if {[dict exists $budget ports]} {
        dict for {pattern limits} [dict get $budget ports] {
            if {[string match $pattern $port] && [dict exists $limits $key]} {
                return [dict get $limits $key]
            }
        }
    }
    dict get $budget $key
}

# Margin of one output pin in one scene, with the end that sets it
proc output_margin {pin scene budget} {
    set slice [lindex [split $pin /] 0]
    set held [held_until $pin $scene]
    if {$held eq ""} {
        error "no hold path through $pin in scene $scene"
    }
    set give [expr {[slice_reference $slice $scene] + [dict get $budget uncertainty_hold] - [port_budget $budget $pin output_min]}]
    list [expr {$give - [lindex $held 0]}] [lindex $held 1]
}

# The worst setup path into an input pin in one scene: its arrival at the
# pin and the start, or "" if none
proc setup_path {pin scene} {
    lindex [find_timing_paths -path_delay max -through [get_pins $pin] -scenes $scene -group_path_count 1] 0
}

proc arrival_at {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    error "the path through $pin does not name it"
}

# Setup margin of one input pin in one scene, with the start that sets it,
# or "" where no path reaches the pin (an input held by case analysis)
proc input_margin {pin scene budget} {
    set slice [lindex [split $pin /] 0]
    set path [setup_path $pin $scene]
    if {$path eq ""} {
        return ""
    }
    set latest [expr {[slice_reference $slice $scene] + [port_budget $budget $pin input_max]}]
    list [expr {$latest - [arrival_at $path $pin]}] [get_full_name [get_property $path startpoint]]
}

# Buffers of the top on the worst setup path into an input pin, from the
# start on
proc path_buffers {pin scene} {
    set path [setup_path $pin $scene]
    set buffers {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[get_full_name $point_pin] eq $pin} break
        if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
        set cell [get_cells -of_objects $point_pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        if {[llength $lib_cell] && [get_property $lib_cell is_buffer]} {
            lappend buffers [get_full_name $cell]
        }
    }
    return $buffers
}

# Setup margins of every slice input in both scenes, as for the outputs.
# Inputs that no path reaches in either scene are named in ::unreached.
proc all_input_margins {budget} {
    set margins {}
    set ::unreached {}
    foreach slice [slice_instances] {
        foreach pin [slice_pins $slice INPUT] {
            set entry {}
            foreach scene {slow fast} {
                set found [input_margin $pin $scene $budget]
                if {$found eq ""} break
                lassign $found margin start
                lappend entry $scene $margin
            }
            if {[llength $entry] < 4} {
                lappend ::unreached $pin
                continue
            }
            lappend entry end $start
            dict set margins $pin $entry
        }
    }
    return $margins
}

# Margins of every slice output in both scenes: a dict from pin to
# {slow margin fast margin end}
proc all_output_margins {budget} {
    set margins {}
    foreach slice [slice_instances] {
        foreach pin [slice_outputs $slice] {
            set entry {}
            foreach scene {slow fast} {
                lassign [output_margin $pin $scene $budget] margin end
                lappend entry $scene $margin
            }
            lappend entry end $end
            dict set margins $pin $entry
        }
    }
    return $margins
}

# The least margin of an entry over both scenes
proc least_margin {entry} {
    expr {min([dict get $entry slow], [dict get $entry fast])}
}

# Writes the margins as a table, worst first, and returns the least
proc write_margins {margins file title} {
    set rows {}
    dict for {pin entry} $margins {
        lappend rows [list $pin [dict get $entry slow] [dict get $entry fast] [dict get $entry end]]
    }
    set rows [lsort -command {apply {{a b} {
        set x [expr {min([lindex $a 1], [lindex $a 2])}]
        set y [expr {min([lindex $b 1], [lindex $b 2])}]
        expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}
    }}} [lsort -dictionary -index 0 $rows]]
    set channel [open $file w]
    puts $channel "# $title"
    puts $channel "# slice pin, margin at SS and FF (ps), the path's end (output hold) or start (input setup)"
    foreach row $rows {
        lassign $row pin slow fast end
        puts $channel [format "%-32s %8.1f %8.1f  %s" $pin $slow $fast $end]
    }
    close $channel
    expr {[llength $rows] ? min([lindex $rows 0 1], [lindex $rows 0 2]) : ""}
}
