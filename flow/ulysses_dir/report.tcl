# ulysses_dir placed report: slice buses, utilization and congestion
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
open_stage 5_place
estimate_parasitics -placement

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set report $flow(results)/5_place.report.txt
set text [open $report w]

proc worst_slack {args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {![llength $paths]} {
        return "unconstrained"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# slice buses
# The request bus leaves the launch register for all four slices, and each
# return bus ends in its capture register in the bus station.
puts $text "Worst setup slack (ps) at SS, ideal clocks\n"
puts $text [format "%-10s %10s %10s %10s %10s" slice request return status chains]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $design(slice) ? [$inst getName] : [continue]}
}]]
foreach slice $slices {
    puts $text [format "%-10s %10s %10s %10s %10s" $slice \
        [worst_slack -to [get_pins "$slice/bus_req_*"]] \
        [worst_slack -through [get_pins "$slice/bus_ret_*"]] \
        [worst_slack -through [get_pins "$slice/slice_*"]] \
        [worst_slack -through [get_pins [list $slice/scan_in* $slice/scan_out*]]]]
}
puts $text ""
close $text

report_checks -path_delay max -to [get_pins "[lindex $slices end]/bus_req_data*"] \
    -fields {fanout cap slew} -digits 1 >> $report
foreach slice $slices {
    report_checks -path_delay max -through [get_pins "$slice/bus_ret_data*"] \
        -fields {fanout cap slew} -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 20 -format end >> $report

# utilization
# Standard cells (taps and buffers included) over the area left by the
# macros, in the top region west of channel 0 and in the channels. Sign-off
# counts every cell and macro over the core, which it takes from the rows of
# the DEF, and the rows end at u_slice3.
set region [expr {$design(top_width) * $design(height)}]
set channels [expr {($design(slice_x) - $design(top_width) + 3 * $design(channel)) * $design(height)}]
set rows_east 0
foreach row [$block getRows] {
    set rows_east [expr {max($rows_east, [[$row getBBox] xMax])}]
}
set core [expr {double($rows_east) / $unit * $design(height)}]
set die [expr {double([[$block getDieArea] area]) / $unit / $unit}]
set banks 0.0
set macros 0.0
set in_region 0.0
set in_channels 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$inst isBlock]} {
        set macros [expr {$macros + $area}]
        if {[$master getName] eq $design(sram)} {
            set banks [expr {$banks + $area}]
        }
        continue
    }
    set x [expr {double([lindex [centre $inst] 0]) / $unit}]
    if {$x < $design(top_width)} {
        set in_region [expr {$in_region + $area}]
    } else {
        set in_channels [expr {$in_channels + $area}]
    }
}
set text [open $report a]
puts $text "\nUtilization\n"
puts $text [format "%-44s %9.1f um2" "cells in the top region" $in_region]
puts $text [format "%-44s %9.1f um2" "top region less the banks" [expr {$region - $banks}]]
puts $text [format "%-44s %9.1f %%" "top region utilization" [expr {100 * $in_region / ($region - $banks)}]]
puts $text [format "%-44s %9.1f um2" "cells in the channels" $in_channels]
puts $text [format "%-44s %9.1f %%" "channel utilization" [expr {100 * $in_channels / $channels}]]
puts $text [format "%-44s %9.1f %%" "cells and macros over the die" \
    [expr {100 * ($in_region + $in_channels + $macros) / $die}]]
puts $text [format "%-44s %9.1f %%" "cells and macros over the rows (sign-off)" \
    [expr {100 * ($in_region + $in_channels + $macros) / $core}]]
close $text

# congestion
# The global route lives in this session only, and the placed database is
# not written again.
tee -variable routing {global_route -allow_congestion -verbose \
    -congestion_report_file $flow(results)/5_place.congestion.rpt}
set text [open $report a]
puts $text "\nGlobal route of the placed design\n"
foreach line [split $routing \n] {
    if {[regexp {^(Layer|M[1-9]|Total)\s|GRT-(9038|9011|0018)} $line]} {
        puts $text $line
    }
}
close $text
puts "wrote $report"
