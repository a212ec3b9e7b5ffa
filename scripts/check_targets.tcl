# Targets of both levels that sign-off does not measure
package require json

set inputs $::env(CHECK_INPUTS)
set utilization_limit 54.0
set channel_limit 10.0
set slvt_limit 28.0
set ir_sum_limit 3.0

# Each level's share of the drop: 1.5% each at 0.9 GHz, or as a speed grade
# gives them (CHECK_IR_LIMITS, level and percent)
set ir_level_limits {slice 1.5 top 1.5}
if {[info exists ::env(CHECK_IR_LIMITS)] && $::env(CHECK_IR_LIMITS) ne ""} {
    set ir_level_limits $::env(CHECK_IR_LIMITS)
}

# Sign-off's own window for registers on port paths is 30 ps on ASAP7, and
# we hold the registers on both sides of every slice port to the same.
set clock_limit 30.0

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

puts "target check, inputs: $inputs"

# layouts
# Each level is read into a database of its own, so both can be open at once.
proc read_level {level def} {
    set db [odb::dbDatabase_create]
    dict set ::databases $level $db
    odb::read_lef $db $::env(FLOW_TECH_LEF)
    foreach lef [concat $::env(FLOW_LEFS) [list $::env(CHECK_SLICE_LEF)]] {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} {
        error "could not read $def"
    }
    return [$chip getBlock]
}

set blocks {}
set databases {}
foreach {level def} [list slice $::env(CHECK_SLICE_DEF) top $::env(CHECK_TOP_DEF)] {
    if {![file isfile $def]} {
        verdict layout_$level 0 "no layout $def"
        continue
    }
    puts "$level layout: $def"
    dict set blocks $level [read_level $level $def]
}
if {[dict size $blocks] == 2} {
    set slice_block [dict get $blocks slice]
    set top_block [dict get $blocks top]
}

# The top region ends where the flow's settings put it, west of channel 0.
set settings [interp create]
$settings eval {source flow/ulysses_dir/setup.tcl}
set top_width [$settings eval {set design(top_width)}]
interp delete $settings

proc physical_only {master} {
    regexp {^(FILLER|DECAP)} [$master getName]
}

proc area {box unit} {
    expr {double([$box getDX]) * [$box getDY] / $unit / $unit}
}

# Standard cells, taps and buffers included, fill and decap left out, over
# the core less the macros' footprints, within the x range given in um
proc utilization {block {east ""}} {
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set limit [expr {$east eq "" ? [$core xMax] : round($east * $unit)}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$inst isBlock]} {
            if {[$box xMax] <= $limit} {
                set macros [expr {$macros + [area $box $unit]}]
            }
            continue
        }
        if {[physical_only $master]} continue
        if {([$box xMin] + [$box xMax]) / 2 >= $limit} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    set core_area [expr {double($limit - [$core xMin]) * [$core dy] / $unit / $unit}]
    list $cells [expr {$core_area - $macros}]
}

if {$::env(CHECK_CASE) ne ""} {
    puts "applying $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# utilization
if {[dict exists $blocks slice]} {
    lassign [utilization $slice_block] cells free
    set percent [expr {100.0 * $cells / $free}]
    verdict utilization_slice [expr {$percent <= $utilization_limit}] \
        [format "%.1f%% (%.0f um2 of cells over %.0f um2, limit %.0f%%)" $percent $cells $free $utilization_limit]
}
if {[dict exists $blocks top]} {
    lassign [utilization $top_block $top_width] cells free
    set percent [expr {100.0 * $cells / $free}]
    verdict utilization_top [expr {$percent <= $utilization_limit}] \
        [format "%.1f%% of the top region west of x = %.3f um (%.0f um2 of cells over %.0f um2, limit %.0f%%)" \
            $percent $top_width $cells $free $utilization_limit]
}

# channels between partitions
if {[dict exists $blocks top]} {
    set unit [$top_block getDbUnitsPerMicron]
    set slices [lsort -dictionary [lmap inst [$top_block getInsts] {
        expr {[[$inst getMaster] getName] eq "ulysses_slice" ? [$inst getName] : [continue]}
    }]]
    set boxes [lmap name $slices { [$top_block findInst $name] getBBox }]
    set boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $boxes]
    set widths {}
    set east $top_width
    foreach box $boxes {
        lappend widths [format %.3f [expr {double([$box xMin]) / $unit - $east}]]
        set east [expr {double([$box xMax]) / $unit}]
    }
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
    verdict channels [expr {[llength $slices] == 4 && $widest <= $channel_limit && $narrowest >= 0}] \
        "[llength $slices] slices, channels 0 to 3 are $widths um wide (limit $channel_limit um)"
}

# SLVT share, per level and over the four slices and the top
proc vt_count {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isBlock] || [physical_only $master]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    list $cells $slvt
}

set totals {0 0}
foreach {level copies} {slice 4 top 1} {
    if {![dict exists $blocks $level]} continue
    lassign [vt_count [dict get $blocks $level]] cells slvt
    set percent [expr {100.0 * $slvt / max(1, $cells)}]
    verdict slvt_$level [expr {$percent <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells, limit %.0f%%)" $percent $slvt $cells $slvt_limit]
    lset totals 0 [expr {[lindex $totals 0] + $copies * $cells}]
    lset totals 1 [expr {[lindex $totals 1] + $copies * $slvt}]
}
if {[dict size $blocks] == 2} {
    lassign $totals cells slvt
    set percent [expr {100.0 * $slvt / max(1, $cells)}]
    verdict slvt_overall [expr {$percent <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells, four slices and the top, limit %.0f%%)" $percent $slvt $cells $slvt_limit]
}

# static IR drop
# The levels' drops add, so each level's sign-off figure is held to its
# share and the sum to the whole limit. The newest report of each level
# counts.
set reports {}
foreach file [lsort [glob -nocomplain {*}$::env(CHECK_SIGNOFF_REPORTS)]] {
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
    set name [expr {[dict exists $report top] ? [dict get $report top] : ""}]
    if {![dict exists $reports $name] || [file mtime $file] > [file mtime [dict get $reports $name]]} {
        dict set reports $name $file
    }
}
set drops {}
foreach {level design} {top ulysses_dir slice ulysses_slice} {
    if {![dict exists $reports $design]} {
        verdict ir_$level 0 "no sign-off report of $design in $::env(CHECK_SIGNOFF_REPORTS)"
        continue
    }
    set file [dict get $reports $design]
    set channel [open $file]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report figures ir_drop_pct] || ([dict exists $report not_run] && "ir" in [dict get $report not_run])} {
        verdict ir_$level 0 "$file has no ir_drop_pct, the ir check did not run"
        continue
    }
    set drop [dict get $report figures ir_drop_pct]
    dict set drops $level $drop
    set limit [dict get $ir_level_limits $level]
    verdict ir_$level [expr {$drop <= $limit}] "$drop% from $file (limit $limit%)"
}
if {[dict size $drops] == 2} {
    set sum [expr {[dict get $drops top] + [dict get $drops slice]}]
    verdict ir_sum [expr {$sum <= $ir_sum_limit}] [format "%.2f%% over both levels (limit %.1f%%)" $sum $ir_sum_limit]
} else {
    verdict ir_sum 0 "needs both levels' figures"
}

# clock across the levels, from the flat run in the functional mode
proc read_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line]} {
            dict lappend figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $channel
    return $figures
}

foreach corner {SS FF} {
    set file [file join $::env(CHECK_FLAT) func.$corner figures.txt]
    if {![file isfile $file]} {
        verdict clock_skew_$corner 0 "no flat run $file"
        verdict clock_insertion_$corner 0 "no flat run $file"
        continue
    }
    set figures [read_figures $file]
    set clocks [lindex [dict get $figures clocks] 0]
    set means {}
    foreach entry [expr {[dict exists $figures clock] ? [dict get $figures clock] : {}}] {
        set level [lindex $entry 0]
        set values [lrange $entry 1 end]
        if {[dict get $values registers] > 0} {
            dict set means $level [dict get $values mean]
        }
    }
    if {$clocks ne "propagated" || ![dict exists $means station]} {
        verdict clock_skew_$corner 0 "the flat run in $file has $clocks clocks and no clock arrival"
        verdict clock_insertion_$corner 0 "the flat run in $file has $clocks clocks and no clock arrival"
        continue
    }
    set offsets {}
    set worst 0.0
    dict for {level mean} $means {
        if {$level in {top station}} continue
        set offset [expr {$mean - [dict get $means station]}]
        lappend offsets "$level [format %+.1f $offset]"
        set worst [expr {max($worst, abs($offset))}]
    }
    verdict clock_skew_$corner [expr {[llength $offsets] == 4 && $worst <= $clock_limit}] \
        "mean clk arrival of each slice's registers less that of the bus station's: [join $offsets {, }] ps (limit $clock_limit ps)"

    set levels [dict values $means]
    set spread [expr {[tcl::mathfunc::max {*}$levels] - [tcl::mathfunc::min {*}$levels]}]
    set listed [lmap {level mean} $means { string cat $level " " $mean }]
    verdict clock_insertion_$corner [expr {$spread <= $clock_limit}] \
        [format "mean insertion delay by level %s ps, spread %.1f ps (limit %.0f ps)" [join $listed {, }] $spread $clock_limit]
}

# slice port budgets at every placement, from the flat runs of both modes at
# both corners
# One set of port budgets serves all four slices, so the top's side must
# leave every budget whole at every placement: each margin that the flat run
# gives for a bus segment and a slice, setup and hold, is 0 or more. A run,
# segment or slice that is missing, or a margin that is not a number, fails.
set budget_segments {request return credit ret_credit error init_done inject reset scan_in scan_out}
set budget_slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach mode {func shift} {
    foreach corner {SS FF} {
        set item budget_${mode}_$corner
        set file [file join $::env(CHECK_FLAT) $mode.$corner figures.txt]
        if {![file isfile $file]} {
            verdict $item 0 "no flat run $file"
            continue
        }
        set figures [read_figures $file]
        set clocks [expr {[dict exists $figures clocks] ? [lindex [dict get $figures clocks] 0] : "none"}]
        if {$clocks ne "propagated"} {
            verdict $item 0 "the flat run in $file has $clocks clocks, and the budgets count from the clock tree"
            continue
        }
        set found {}
        foreach entry [expr {[dict exists $figures budget] ? [dict get $figures budget] : {}}] {
            set values [lrange $entry 2 end]
            dict set found [lindex $entry 0] [lindex $entry 1] $values
        }
        set problems {}
        set negative {}
        set worst [dict create setup {} hold {}]
        foreach segment $budget_segments {
            foreach slice $budget_slices {
                if {![dict exists $found $segment $slice]} {
                    lappend problems "no $segment margin of $slice"
                    continue
                }
                set values [dict get $found $segment $slice]
                foreach check {setup hold} {
                    if {![dict exists $values $check] || ![string is double -strict [dict get $values $check]]} {
                        lappend problems "the $check margin of $segment at $slice is not a number"
                        continue
                    }
                    set margin [dict get $values $check]
                    if {$margin < 0} {
                        lappend negative "$check $segment $slice $margin ps"
                    }
                    set least [dict get $worst $check]
                    if {$least eq "" || $margin < [lindex $least 0]} {
                        dict set worst $check [list $margin "$segment $slice"]
                    }
                }
            }
        }
        if {[llength $problems]} {
            verdict $item 0 "$file: [join [lrange $problems 0 4] {; }]"
            continue
        }
        set detail [format "least setup margin %s ps (%s), least hold margin %s ps (%s)" \
            {*}[dict get $worst setup] {*}[dict get $worst hold]]
        if {[llength $negative]} {
            append detail "; [llength $negative] negative: [join $negative {, }]"
        }
        verdict $item [expr {![llength $negative]}] $detail
    }
}

puts "target check: $passed passed, $failed failed ($inputs inputs)"
exit [expr {$failed ? 1 : 0}]
