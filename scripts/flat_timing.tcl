# Flat timing of ulysses_dir with its four slices linked as modules
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs $::env(FLAT_INPUTS)
set results $::env(FLAT_OUTPUT)
file mkdir $results

# inputs
# A missing file stops the run here, so the check can never pass without
# both levels' netlists and parasitics.
set files [dict create \
    top_netlist $::env(FLAT_TOP_NETLIST) slice_netlist $::env(FLAT_SLICE_NETLIST) \
    top_spef $::env(FLAT_TOP_SPEF) slice_spef $::env(FLAT_SLICE_SPEF) sdc $::env(FLAT_SDC) \
    slice_sdc $::env(FLAT_SLICE_SDC)]
set missing {}
dict for {role file} $files {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing "$role ($file)"
    }
}
if {[llength $missing]} {
    puts "FAIL inputs: missing [join $missing {, }]"
    exit 1
}

foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
read_verilog [dict get $files slice_netlist]
read_verilog [dict get $files top_netlist]
link_design -hier ulysses_dir

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ulysses_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    puts "FAIL inputs: [llength $slices] instances of ulysses_slice, not 4"
    exit 1
}
foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
        puts "FAIL inputs: $slice is linked as a library cell, not from the slice netlist"
        exit 1
    }
}

# parasitics
foreach slice $slices {
    read_spef -path $slice [dict get $files slice_spef]
}
read_spef [dict get $files top_spef]

# A driver without parasitics is allowed only where its net reaches no other
# pin, such as an unused input bit or a spare output of an adder cell, or
# where it carries a constant: the wire estimates leave out tie cells and
# the buffers behind them.
proc is_tie {cell} {
    string match TIE* [get_property $cell ref_name]
}

proc is_constant {pin} {
    if {![llength [get_pins -quiet $pin]]} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    if {[is_tie $cell]} {
        return 1
    }
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
            if {![get_property $other is_hierarchical] && ![is_tie [get_cells -of_objects $other]]} {
                return 0
            }
        }
    }
    return 1
}

tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} continue
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0 && ![is_constant $name]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    puts "FAIL parasitics: [llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
    exit 1
}

# constraints
# With a built tree the port budgets count from the mean clock arrival, as at
# sign-off. Before the tree the clocks stay ideal.
set clocks $::env(FLAT_CLOCKS)
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# port budget reference
# In a flat netlist the sign-off's SDC helper picks its reference register
# among the slices' registers too, so a change inside a slice can move the
# top's budgets. With FLAT_REFERENCE top, its at_mean_arrival is replaced,
# after the constraints have sourced it, by top_reference, which looks at
# the top's registers alone. With FLAT_REFERENCE all the helper stays.
set reference $::env(FLAT_REFERENCE)
if {$reference ni {top all}} {
    puts "FAIL inputs: FLAT_REFERENCE is top or all, not $reference"
    exit 1
}
set port_reference [dict create]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The top's register whose early and late clock arrival both lie nearest
# the means over the top's registers. The register nearest the mean of the
# midway times alone, as the helper takes it, can be 3 ps off in early and
# late, and the choice among such registers flips with any small change to
# the tree.
proc top_reference {clock} {
    if {$::clocks ne "propagated"} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set times [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $::slices} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![finite $early] || ![finite $late]} continue
        dict set times $name [list $early $late $pin]
    }
    set count [dict size $times]
    if {!$count} {
        error "no register of the top is clocked by $clock"
    }
    set mean_early [expr {[tcl::mathop::+ {*}[lmap {name item} $times { lindex $item 0 }]] / $count}]
    set mean_late [expr {[tcl::mathop::+ {*}[lmap {name item} $times { lindex $item 1 }]] / $count}]
    set ranked [lmap {name item} $times {
        list [expr {max(abs([lindex $item 0] - $mean_early), abs([lindex $item 1] - $mean_late))}] $name
    }]
    set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    lassign [dict get $times $name] early late pin
    dict set ::port_reference $clock [list $name $early $late $mean_early $mean_late $count]
    list -clock $clock -reference_pin $pin
}

proc use_top_reference {args} {
    if {[info commands at_mean_arrival] ne ""} {
        proc ::at_mean_arrival {clock} {
            top_reference $clock
        }
    }
}

if {$reference eq "top"} {
    trace add execution source leave use_top_reference
}
read_sdc [dict get $files sdc]
if {$reference eq "top"} {
    trace remove execution source leave use_top_reference
    if {$clocks eq "propagated" && ![dict exists $port_reference clk]} {
        puts "FAIL inputs: [dict get $files sdc] took no port budget reference from the top's registers"
        exit 1
    }
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

proc figure {args} {
    puts $::figures [join $args " "]
}
proc ps {value} {
    format %.1f $value
}

set figures [open $results/figures.txt w]
set report [open $results/report.txt w]
figure inputs $inputs
figure clocks $clocks
figure mode $mode
figure corner $corner
dict for {role file} $files {
    figure file $role $file
}
if {$reference eq "all"} {
    figure port_reference all
}
dict for {clock item} $port_reference {
    lassign $item name early late mean_early mean_late count
    figure port_reference top $clock $name early [ps $early] late [ps $late] \
        mean_early [ps $mean_early] mean_late [ps $mean_late] registers $count
}

puts $report "Flat timing of ulysses_dir, mode $mode, corner $corner"
puts $report "Inputs: $inputs, clocks $clocks"
dict for {role file} $files {
    puts $report [format "  %-14s %s" $role $file]
}
if {$reference eq "all"} {
    puts $report "Port budget reference: register nearest the mean clock arrival over both levels"
}
dict for {clock item} $port_reference {
    lassign $item name early late mean_early mean_late count
    puts $report [format "Port budget reference of %s: %s, early %.1f late %.1f ps (mean over the top's %d registers %.1f and %.1f ps)" \
        $clock $name $early $late $count $mean_early $mean_late]
}

# whole design
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
figure setup_wns [ps $setup_wns]
figure setup_tns [ps $setup_tns]
figure hold_wns [ps $hold_wns]
figure hold_tns [ps $hold_tns]
puts $report "\nSetup WNS [ps $setup_wns] ps, TNS [ps $setup_tns] ps"
puts $report "Hold WNS [ps $hold_wns] ps, TNS [ps $hold_tns] ps"

# Hold ends within 2 ps, which the top's flat ECO stage buffers when it
# runs on these figures
foreach path [find_timing_paths -path_delay min -slack_max 2.0 -group_path_count 500 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    figure hold_end [get_full_name $end] [ps [get_property $path slack]]
}

# clk arrival at every register, midway between early and late; none with
# ideal clocks
set arrival [dict create]
set registers [expr {$clocks eq "propagated" ? [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] : {}}]
foreach pin $registers {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # A register that the clock does not reach reports an endless arrival.
    if {$late eq "" || $early eq "" || abs($late) > 1e6} continue
    dict set arrival [get_full_name $pin] [expr {($late + $early) / 2.0}]
}

# clk arrival at the clock pin of the cell behind a path's start or end,
# which may also be a clock gate
proc clock_arrival {pin} {
    if {$::clocks ne "propagated" || [get_property $pin is_port]} {
        return ""
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other name] eq "CLK"} {
            set late [get_property $other arrival_max_rise]
            set early [get_property $other arrival_min_rise]
            return [expr {($late + $early) / 2.0}]
        }
    }
    return ""
}

proc worst_path {through delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -through $through -group_path_count 1] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc is_repeater {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    expr {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

# Walks the top's nets away from a slice pin through buffers and inverters
# and returns the repeaters met, with the longest chain.
proc repeaters {pin direction} {
    set found {}
    set depth 0
    set front [list [list $pin 0]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item from level
        set depth [expr {max($depth, $level)}]
        foreach net [get_nets -quiet -of_objects $from] {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other is_hierarchical]} continue
                set want [expr {$direction eq "in" ? "output" : "input"}]
                if {[get_property $other direction] ne $want} continue
                set cell [get_cells -of_objects $other]
                if {![is_repeater $cell]} continue
                set name [get_full_name $cell]
                if {[dict exists $found $name]} continue
                dict set found $name [get_property $cell ref_name]
                set next [get_pins -of_objects $cell -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
                lappend front [list $next [expr {$level + 1}]]
            }
        }
    }
    list $found $depth
}

proc cell_counts {found} {
    set counts [dict create]
    dict for {name master} $found {
        regsub {_ASAP7_75t_} $master {_} master
        dict incr counts $master
    }
    set words {}
    foreach master [lsort [dict keys $counts]] {
        lappend words "$master:[dict get $counts $master]"
    }
    join $words ,
}

# bus segments, each a set of slice pins and the direction seen from the slice
set segments {
    request   in  {bus_req_valid bus_req_data[*]}
    return    out {bus_ret_valid bus_ret_data[*]}
    credit    out {bus_req_credit}
    ret_credit in {bus_ret_credit}
    error     out {slice_parity_error slice_protocol_error}
    init_done out {slice_init_done}
    inject    in  {slice_inject_parity}
    reset     in  {rst_n}
    scan_in   in  {scan_in[*]}
    scan_out  out {scan_out[*]}
    clock     in  {clk}
}

puts $report "\nBus segments: worst paths through each slice's pins (ps)"
puts $report [format "%-10s %-9s %8s %8s %6s %5s  %-24s %s" segment slice setup hold skew rep cells "worst setup path"]
foreach {segment direction patterns} $segments {
    set union [dict create]
    foreach slice $slices {
        set pins [get_pins -quiet [lmap pattern $patterns { string cat $slice/ $pattern }]]
        if {![llength $pins]} {
            error "$slice has no pin $patterns"
        }
        set found [dict create]
        set depth 0
        foreach pin $pins {
            lassign [repeaters $pin $direction] more chain
            set found [dict merge $found $more]
            set depth [expr {max($depth, $chain)}]
        }
        set union [dict merge $union $found]

        # The trunk's late arrival at the slice's clock pin
        if {$segment eq "clock"} {
            set at none
            if {$clocks eq "propagated" && ![catch {get_property $pins arrival_max_rise} late] && $late ne ""} {
                set at [ps $late]
            }
            figure segment $segment $slice arrival $at repeaters [dict size $found] depth $depth cells [cell_counts $found]
            puts $report [format "%-10s %-9s %8s %8s %6s %5d  %-24s %s" $segment $slice $at - - [dict size $found] \
                [cell_counts $found] "late arrival at $slice/clk"]
            continue
        }
        set setup [worst_path $pins max]
        set hold [worst_path $pins min]
        set setup_slack [expr {$setup eq "" ? "none" : [ps [get_property $setup slack]]}]
        set hold_slack [expr {$hold eq "" ? "none" : [ps [get_property $hold slack]]}]
        set skew none
        set path none
        if {$setup ne ""} {
            set start [get_full_name [get_property $setup startpoint]]
            set end [get_full_name [get_property $setup endpoint]]
            set path "$start -> $end"
            set launch [clock_arrival [get_property $setup startpoint]]
            set capture [clock_arrival [get_property $setup endpoint]]
            if {$launch ne "" && $capture ne ""} {
                set skew [ps [expr {$capture - $launch}]]
            }
        }
        figure segment $segment $slice setup $setup_slack hold $hold_slack skew $skew \
            repeaters [dict size $found] depth $depth cells [cell_counts $found]
        puts $report [format "%-10s %-9s %8s %8s %6s %5d  %-24s %s" $segment $slice $setup_slack $hold_slack \
            $skew [dict size $found] [cell_counts $found] $path]
    }
    figure segment $segment all repeaters [dict size $union] cells [cell_counts $union]
}

# clock arrival by level
set levels [dict create]
dict for {pin time} $arrival {
    set level top
    foreach slice $slices {
        if {[string match $slice/* $pin]} {
            set level $slice
        }
    }
    dict lappend levels $level $time
    if {$level eq "top" && [string match u_station.* $pin]} {
        dict lappend levels station $time
    }
}
puts $report "\nclk arrival at registers, midway between early and late (ps)"
if {$clocks ne "propagated"} {
    puts $report "None: the clocks are ideal in these inputs."
}
puts $report [format "%-9s %9s %8s %8s %8s %8s" level registers min mean max spread]
foreach level [concat top station $slices] {
    if {![dict exists $levels $level]} {
        figure clock $level registers 0
        continue
    }
    set times [dict get $levels $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    figure clock $level registers [llength $times] min [ps $low] mean [ps $mean] max [ps $high]
    puts $report [format "%-9s %9d %8s %8s %8s %8s" $level [llength $times] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
}

# Mean arrival over the registers of both levels and over the top's own.
# The helper's reference lies near the first, and top_reference near the
# second.
if {$clocks eq "propagated"} {
    set all [dict values $arrival]
    set own [expr {[dict exists $levels top] ? [dict get $levels top] : {}}]
    if {[llength $all] && [llength $own]} {
        set over_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set over_own [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        figure reference all [ps $over_all] top [ps $over_own] shift [ps [expr {$over_all - $over_own}]]
        puts $report [format "\nport budget reference: mean over all registers %s ps, over the top's own %s ps (%+.1f ps)" \
            [ps $over_all] [ps $over_own] [expr {$over_all - $over_own}]]
    }
}

# slice port budgets
# The slice's constraints of this mode give its ports one budget for all
# four placements, and may give named ports (get_ports) a budget of their
# own. They are read in an interpreter of their own, in which every other
# SDC command does nothing.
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
set channel [open [dict get $files slice_sdc]]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    puts "FAIL budgets: [dict get $files slice_sdc]: $message"
    exit 1
}
set budget [$reader eval {set budget}]
interp delete $reader
foreach key {period uncertainty_setup uncertainty_hold input_max input_min output_max output_min} {
    if {![dict exists $budget $key]} {
        puts "FAIL budgets: [dict get $files slice_sdc] sets no $key"
        exit 1
    }
}
figure slice_budget {*}[dict map {key value} [dict remove $budget ports] { ps $value }]
if {[dict exists $budget ports]} {
    dict for {pattern limits} [dict get $budget ports] {
        figure slice_port_budget $pattern {*}[dict map {key value} $limits { ps $value }]
    }
}

# A port's own budget where its constraints name it, else the slice's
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

# The worst late and early time at a slice pin: the data's arrival at an
# input, and at an output the time by which the top's side needs it
proc pin_times {pin direction} {
    set late {}
    set early {}
    foreach edge {rise fall} {
        set arrival_late [get_property $pin arrival_max_$edge]
        set arrival_early [get_property $pin arrival_min_$edge]
        if {$direction eq "in"} {
            if {[finite $arrival_late]} {
                lappend late $arrival_late
            }
            if {[finite $arrival_early]} {
                lappend early $arrival_early
            }
            continue
        }
        set slack_late [get_property $pin slack_max_$edge]
        set slack_early [get_property $pin slack_min_$edge]
        if {[finite $arrival_late] && [finite $slack_late]} {
            lappend late [expr {$arrival_late + $slack_late}]
        }
        if {[finite $arrival_early] && [finite $slack_early]} {
            lappend early [expr {$arrival_early - $slack_early}]
        }
    }
    if {$direction eq "in"} {
        list [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : ""}] \
            [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
    } else {
        list [expr {[llength $late] ? [tcl::mathfunc::min {*}$late] : ""}] \
            [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : ""}]
    }
}

proc least {values} {
    expr {[llength $values] ? [ps [tcl::mathfunc::min {*}$values]] : "none"}
}

# Each slice's budgets count from the mean clock arrival at its own
# registers, as its constraints do. A margin is what the top's side leaves
# of the budget at that placement, so a negative one breaks the budget.
puts $report "\nSlice port budgets: margin left by the top's side at each placement (ps)"
puts $report [format "%-10s %-9s %9s %8s %8s" segment slice reference setup hold]
foreach {segment direction patterns} $segments {
    if {$segment eq "clock"} continue
    foreach slice $slices {
        set reference 0.0
        if {[dict exists $levels $slice]} {
            set times [dict get $levels $slice]
            set reference [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set setup {}
        set hold {}
        foreach pin [get_pins [lmap pattern $patterns { string cat $slice/ $pattern }]] {
            lassign [pin_times $pin $direction] late early
            if {$direction eq "in"} {
                set need_late [expr {$reference + [port_budget $budget [get_full_name $pin] input_max]}]
                set need_early [expr {$reference + [port_budget $budget [get_full_name $pin] input_min]}]
                if {$late ne ""} {
                    lappend setup [expr {$need_late - $late}]
                }
                if {$early ne ""} {
                    lappend hold [expr {$early - $need_early}]
                }
            } else {
                set give_late [expr {$reference + [dict get $budget period] - [dict get $budget uncertainty_setup] \
                    - [port_budget $budget [get_full_name $pin] output_max]}]
                set give_early [expr {$reference + [dict get $budget uncertainty_hold] - [port_budget $budget [get_full_name $pin] output_min]}]
                if {$late ne ""} {
                    lappend setup [expr {$late - $give_late}]
                }
                if {$early ne ""} {
                    lappend hold [expr {$give_early - $early}]
                }
            }
        }
        figure budget $segment $slice reference [ps $reference] setup [least $setup] hold [least $hold]
        puts $report [format "%-10s %-9s %9s %8s %8s" $segment $slice [ps $reference] [least $setup] [least $hold]]
    }
}

# the return buses' merge and the DRAM port
# The return registers also form scan chains, so paths that end at a scan
# input are left out here.
proc worst_from {from delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -from $from -group_path_count 1000 -endpoint_path_count 1] {
        if {[string match */SI [get_full_name [get_property $path_end endpoint]]]} continue
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc slack_of {path} {
    expr {$path eq "" ? "none" : [ps [get_property $path slack]]}
}

proc end_of {path} {
    expr {$path eq "" ? "none" : [get_full_name [get_property $path endpoint]]}
}

proc bus_figure {name slice setup hold found depth} {
    figure bus $name $slice setup [slack_of $setup] setup_to [end_of $setup] hold [slack_of $hold] \
        hold_to [end_of $hold] repeaters [dict size $found] depth $depth cells [cell_counts $found]
    puts $::report [format "%-13s %-9s %8s %8s %5d  %s" $name $slice [slack_of $setup] [slack_of $hold] \
        [dict size $found] [end_of $setup]]
}

puts $report "\nReturn buses' merge and the DRAM port: worst paths (ps)"
puts $report [format "%-13s %-9s %8s %8s %5s  %s" bus slice setup hold rep "worst setup end"]
foreach slice $slices {
    regexp {(\d+)$} $slice - index
    set registers [get_cells [list "u_station.g_return\[$index\].ret_data_q*" "u_station.ret_valid_q\[$index\]*"]]
    set found [dict create]
    set depth 0
    foreach pin [get_pins -of_objects $registers -filter "direction == output"] {
        lassign [repeaters $pin out] more chain
        set found [dict merge $found $more]
        set depth [expr {max($depth, $chain)}]
    }
    bus_figure merge $slice [worst_from $registers max] [worst_from $registers min] $found $depth
}

foreach {name patterns} {
    dram_request {mem_req_valid mem_req_addr[*] mem_req_id[*] mem_req_ready}
    dram_data    {mem_rsp_valid mem_rsp_id[*] mem_rsp_beat mem_rsp_data[*]}
} {
    set ports [get_ports $patterns]
    set found [dict create]
    set depth 0
    foreach port $ports {
        lassign [repeaters $port [expr {[get_property $port direction] eq "input" ? "out" : "in"}]] more chain
        set found [dict merge $found $more]
        set depth [expr {max($depth, $chain)}]
    }
    bus_figure $name all [worst_path $ports max] [worst_path $ports min] $found $depth
}

# worst paths in full
close $report
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -format end >> $results/report.txt
    report_checks -path_delay $delay -fields {cap slew fanout} -digits 1 >> $results/report.txt
}
set report [open $results/report.txt a]
puts $report "\nWorst setup and hold path of each segment into or out of the farthest slice"
foreach {segment direction patterns} $segments {
    if {$segment eq "clock"} continue
    set pins [get_pins -quiet [lmap pattern $patterns { string cat [lindex $slices end]/ $pattern }]]
    foreach delay {max min} {
        set path_end [worst_path $pins $delay]
        if {$path_end eq ""} continue
        puts $report "\n$segment, [expr {$delay eq "max" ? "setup" : "hold"}]"
        close $report
        report_checks -path_delay $delay -through $pins -fields {cap slew fanout} -digits 1 \
            >> $results/report.txt
        set report [open $results/report.txt a]
    }
}
close $report

# verdict
set verdicts {}
foreach {name value} [list setup $setup_wns hold $hold_wns] {
    set word [expr {$value >= 0 ? "PASS" : "FAIL"}]
    lappend verdicts "$word ${name}_$mode.$corner: WNS [ps $value] ps ($inputs inputs, $clocks clocks)"
}
foreach line $verdicts {
    puts $line
    figure verdict {*}$line
}
close $figures
puts "flat timing $mode $corner on $inputs inputs: $results/report.txt"
