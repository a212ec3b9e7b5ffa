# ulysses_dir procedures of the stages from the clock tree on

# Over a built tree, input delays count from a reference pin, and the timer
# then takes an input port that drives nothing for an unconstrained
# endpoint. Such ports (req_data[95:59] and the unused cfg_wdata bits) are
# listed and passed over, and every other finding fails.
proc check_tree_constraints {} {
    global flow
    set file $flow(results)/check_setup.txt
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
        -generated_clocks > $file
    set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -loops -generated_clocks]
    check_setup -verbose -unconstrained_endpoints >> $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set unread {}
    set others {}
    set listing 0
    foreach line [split $text \n] {
        if {[string match "*unconstrained endpoints*" $line]} {
            set listing 1
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} continue
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend unread $name
        } else {
            lappend others $name
        }
    }
    puts "check_setup: [llength $unread] unread input ports passed over"
    if {!$clean || [llength $others]} {
        error "check_setup found unconstrained or unclocked logic, such as [lrange $others 0 4] (see $file)"
    }
}

# Standard cells (taps, clock and repair buffers included, fill and decap
# left out) over the top region less the banks, and the same for the
# channels between the slices.
proc report_utilization {stage} {
    global design flow
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set region [expr {$design(top_width) * $design(height)}]
    set channels [expr {($design(slice_x) - $design(top_width) + 3 * $design(channel)) * $design(height)}]
    set banks 0.0
    set in_region 0.0
    set in_channels 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $design(fillers)} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$inst isBlock]} {
            if {[$master getName] eq $design(sram)} {
                set banks [expr {$banks + $area}]
            }
            continue
        }
        if {double([lindex [centre $inst] 0]) / $unit < $design(top_width)} {
            set in_region [expr {$in_region + $area}]
        } else {
            set in_channels [expr {$in_channels + $area}]
        }
    }
    set text [open $flow(results)/$stage.utilization.txt w]
    puts $text [format "%-32s %9.1f um2" "cells in the top region" $in_region]
    puts $text [format "%-32s %9.1f um2" "top region less the banks" [expr {$region - $banks}]]
    puts $text [format "%-32s %9.1f %%" "top region utilization" [expr {100 * $in_region / ($region - $banks)}]]
    puts $text [format "%-32s %9.1f um2" "cells in the channels" $in_channels]
    puts $text [format "%-32s %9.1f %%" "channel utilization" [expr {100 * $in_channels / $channels}]]
    close $text
    puts [format "%s: top region utilization %.1f %%" $stage [expr {100 * $in_region / ($region - $banks)}]]
}
