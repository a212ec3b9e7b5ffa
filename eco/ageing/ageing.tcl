# Ageing ECO on the released slice (release 1.2): the reservation table's
# age counter, entry ages and aged-entry choice go into the routed database
# of the released slice.
#
# - The cells come from the ECO logic as synthesis mapped it. Its inputs tap
#   the released nets, and its outputs take over the D pins of the
#   reservation table's lookup registers.
# - The new flops are scan flops, clocked from the leaf nets of the existing
#   tree and stitched into the chain of the nearest flop.
# - Cells on paths with slack are made smaller in place, so that the
#   utilization stays at the plan's 54%.
#
# Start: the released slice's routed database and extraction. Ends in a
# routed, filled and extracted database, 1_ageing.odb. Cells of the start
# keep their places: only new cells are legalized, and only the nets of new
# and resized cells are routed again.
source flow/lib.tcl
source flow/ulysses_slice/setup.tcl
source tools/layout_hooks.tcl

set start $::env(AGEING_START)
set logic_netlist $::env(AGEING_LOGIC)
set utilization_target $::env(AGEING_UTILIZATION)
set hold_target $::env(AGEING_HOLD_TARGET)
set setup_floor $::env(AGEING_SETUP_FLOOR)
set setup_final $::env(AGEING_SETUP_FINAL)

read_kit
read_db $start/final.odb
read_mode $design(sdc)
source $flow(kit)/setRC.tcl
set_dont_use $kit(dont_use)
unset_dont_use [get_lib_cells $kit(hold_buffers)]

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_parasitics $start/final.spef
report_stage 1_ageing start

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# Standard cells and taps over the core less the macros' footprints, fill
# and decap left out: the plan's definition of utilization
proc utilization {} {
    global block unit design
    set core [$block getCoreArea]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$inst isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getName] ni $design(fillers)} {
            set cells [expr {$cells + $area}]
        }
    }
    set free [expr {double([$core dx]) * [$core dy] / $unit / $unit - $macros}]
    return [list [expr {100.0 * $cells / $free}] $cells $free]
}

set before [utilization]
puts [format "1_ageing: start utilization %.3f%% (%.2f um2 of cells over %.2f um2)" {*}$before]

remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ECO logic
# Each cell of the synthesized logic, as {master name {pin net ...}}
proc read_logic {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    set cells {}
    foreach {- master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
        if {$master eq "module"} continue
        set pins {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
            lappend pins $pin $net
        }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    return $cells
}
set cells [read_logic $logic_netlist]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return $net
}

# Inputs of the logic: the released nets that it taps, each with the cell
# whose pin names it, which anchors the logic's placement
set depth 8
set reset_flop [find_inst {reset$_DFF_P_}]
set reset_net [pin_net $reset_flop QN]
dict set taps reset_n [list $reset_net ""]
for {set i 0} {$i < $depth} {incr i} {
    set valid [find_inst "u_reservation.g_entry\[$i\].entry_valid\$_DFF_P_"]
    set gate [find_inst "u_reservation.g_entry\[$i\].u_gate.u_icg"]
    dict set taps "valid_n\[$i\]" [list [pin_net $valid QN] $valid]
    dict set taps "entry_write\[$i\]" [list [pin_net $gate ENA] $gate]
}

# Outputs: each takes over the D pin of a lookup register, whose old net
# becomes the matching input
set registers {}
for {set i 0} {$i < $depth} {incr i} {
    lappend registers "keep_sel\[$i\]" "u_reservation.keep_sel_q\[$i\]\$_DFF_P_"
}
lappend registers keep_replace {u_reservation.keep_replace_q$_DFF_P_}
set takeovers {}
foreach {signal name} $registers {
    set register [find_inst $name]
    regsub {^(\w+)} $signal {\1_in} input
    regsub {^(\w+)} $signal {\1_out} output
    dict set taps $input [list [pin_net $register D] $register]
    dict set takeovers $output $register
}

# New names: flops as synthesis names them in the patched slice, the rest
# under the table with an ageing_ prefix. Brackets are escaped in the
# database as in the names that the start's netlist brought.
proc new_name {name} {
    if {[regexp {^age_count\[(\d+)\]} $name - bit]} {
        return "u_reservation.age_count\\\[$bit\\\]\$_DFF_P_"
    }
    if {[regexp {^entry_(mark|aged)\[(\d+)\]} $name - kind entry]} {
        return "u_reservation.g_entry\\\[$entry\\\].entry_$kind\$_DFFE_PP_"
    }
    return "u_reservation.ageing[string trim $name _]"
}

# Plain flops of the logic become their scan twins, as in the flow
set new_insts {}
set new_flops {}
set nets {}
foreach cell $cells {
    lassign $cell master name pins
    if {[regexp $kit(plain_flop) $master - drive flavor]} {
        set master [format $kit(scan_flop) $drive $flavor]
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master [new_name $name]]
    if {$inst eq "NULL"} {
        error "cannot create [new_name $name]"
    }
    lappend new_insts $inst
    if {[string match SDF* $master]} {
        lappend new_flops $inst
    }
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        if {[dict exists $taps $net]} {
            set target [lindex [dict get $taps $net] 0]
        } elseif {[dict exists $takeovers $net] || [dict exists $nets $net]} {
            if {![dict exists $nets $net]} {
                dict set nets $net [odb::dbNet_create $block "u_reservation.ageing_[string map {[ _ ] {}} $net]"]
            }
            set target [dict get $nets $net]
        } else {
            dict set nets $net [odb::dbNet_create $block "u_reservation.ageing[string trim $net _]"]
            set target [dict get $nets $net]
        }
        [$inst findITerm $pin] connect $target
    }
}
dict for {output register} $takeovers {
    if {![dict exists $nets $output]} {
        error "the ECO logic drives no $output"
    }
    set d [$register findITerm D]
    $d disconnect
    $d connect [dict get $nets $output]
}
puts "1_ageing: [llength $new_insts] cells, [llength $new_flops] of them flops, [dict size $nets] new nets"

# Placement
# Every new cell goes to the mean place of the pins on its nets, with the
# tapped cells fixed. The reset net and the clock are left out, since they
# reach across the slice.
proc location {inst} {
    lassign [centre $inst] x y
    list $x $y
}
set fixed {}
dict for {signal tap} $taps {
    lassign $tap net anchor
    if {$anchor ne ""} {
        dict lappend fixed [$net getName] [location $anchor]
    }
}
dict for {output register} $takeovers {
    dict lappend fixed [[dict get $nets $output] getName] [location $register]
}
set table_x 0.0
set table_y 0.0
set count 0
dict for {name points} $fixed {
    foreach point $points {
        set table_x [expr {$table_x + [lindex $point 0]}]
        set table_y [expr {$table_y + [lindex $point 1]}]
        incr count
    }
}
set table_x [expr {$table_x / $count}]
set table_y [expr {$table_y / $count}]
set places {}
foreach inst $new_insts {
    dict set places [$inst getName] [list $table_x $table_y]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set points 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
            if {$net eq $reset_net} continue
            foreach point [expr {[dict exists $fixed [$net getName]] ? [dict get $fixed [$net getName]] : {}}] {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr points
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ![dict exists $places [$other_inst getName]]} continue
                lassign [dict get $places [$other_inst getName]] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr points
            }
        }
        if {$points} {
            dict set places [$inst getName] [list [expr {$sum_x / $points}] [expr {$sum_y / $points}]]
        }
    }
}
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Clock and scan
# Each new flop takes the leaf net of the nearest flop on the free-running
# clock, and the chain of the flop nearest to them all. The new flops go
# into that chain just ahead of it, in a path from one to the nearest next.
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set leaf_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
        lappend leaf_flops $inst
    }
}
proc nearest {inst candidates} {
    set best ""
    foreach candidate $candidates {
        set d [distance $inst $candidate]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    return $best
}
# Each leaf takes at most a few new sinks, so that no leaf's slew and
# arrival move much: a flop takes the nearest leaf that has room.
set leaf_room $::env(AGEING_LEAF_SINKS)
set clocked {}
foreach flop $new_flops {
    set by_distance {}
    foreach candidate $leaf_flops {
        lappend by_distance [list $candidate [distance $flop $candidate]]
    }
    set leaf ""
    foreach entry [lsort -integer -index 1 $by_distance] {
        set candidate [[[lindex $entry 0] findITerm CLK] getNet]
        if {![dict exists $clocked [$candidate getName]] || [llength [dict get $clocked [$candidate getName]]] < $leaf_room} {
            set leaf $candidate
            break
        }
    }
    if {$leaf eq ""} {
        error "no leaf of the free-running clock has room for [$flop getName] at $leaf_room new sinks a leaf"
    }
    [$flop findITerm CLK] connect $leaf
    dict lappend clocked [$leaf getName] [$flop getName]
}
dict for {leaf flops} $clocked {
    set net [$block findNet $leaf]
    set driver [[$net getFirstOutput] getInst]
    set farthest 0
    foreach name $flops {
        set farthest [expr {max($farthest, [distance $driver [$block findInst $name]])}]
    }
    puts [format "1_ageing: %d new flops on %s, %d sinks in all, the farthest new one %.1f um from its driver" \
        [llength $flops] $leaf [llength [$net getITerms]] [expr {$farthest / double($unit)}]]
}

set anchor [nearest [lindex $new_flops 0] $leaf_flops]
set sum 0
foreach flop $new_flops {
    incr sum [distance $flop $anchor]
}
foreach candidate $leaf_flops {
    set total 0
    foreach flop $new_flops {
        incr total [distance $flop $candidate]
    }
    if {$total < $sum} {
        set anchor $candidate
        set sum $total
    }
}
set scan_in [[$anchor findITerm SI] getNet]
set scan_enable [[$anchor findITerm SE] getNet]
set order {}
set left $new_flops
set here $anchor
while {[llength $left]} {
    set next [nearest $here $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here $next
}
set order [lreverse $order]
set previous $scan_in
foreach flop $order {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
}
[$anchor findITerm SI] disconnect
[$anchor findITerm SI] connect $previous
puts "1_ageing: [llength $order] new flops stitched ahead of [$anchor getName], after [$scan_in getName]"

# Only the new cells move when the rows are legalized.
proc legalize {} {
    global block masters
    foreach inst [$block getInsts] {
        if {[dict exists $masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
legalize
set moved 0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [centre $inst] cx cy
    set moved [expr {max($moved, (abs($cx - $x) + abs($cy - $y)) / double($unit))}]
}
puts [format "1_ageing: new cells legalized, the farthest %.1f um from its mean place" $moved]

# Timing before routing: the start's extraction, with the new nets
# unextracted. The new scan links are timed in the shift mode and the rest
# in the functional mode, each at both corners.
proc endpoint_slack {pin min_max} {
    set path [find_timing_paths -to [get_pins $pin] -path_delay $min_max]
    if {$path eq ""} {
        return ""
    }
    get_property $path slack
}
proc use_mode {sdc} {
    read_mode $sdc
    read_parasitics $::start/final.spef
}

# Hold: every new flop's pins and the anchor's scan input get hold buffers
# in front until they reach the target, the smallest that does first.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_count 0
proc fix_hold {pins} {
    global hold_cells hold_count hold_target block new_insts
    foreach pin $pins {
        set slack [endpoint_slack $pin min]
        if {$slack eq "" || $slack >= $hold_target} continue
        set before $slack
        set chain {}
        for {set stage 0} {$stage < 3 && $slack < $hold_target} {incr stage} {
            set name u_reservation.ageing_hold$hold_count
            incr hold_count
            set buffer [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
                -buffer_name $name -net_name $name]
            set inst [$block findInst [get_full_name $buffer]]
            if {$inst eq "NULL"} {
                error "no new cell [get_full_name $buffer]"
            }
            lappend new_insts $inst
            foreach cell $hold_cells {
                if {[[$inst getMaster] getName] ne $cell} {
                    $inst swapMaster [[ord::get_db] findMaster $cell]
                }
                set slack [endpoint_slack $pin min]
                if {$slack >= $hold_target} break
            }
            lappend chain [[$inst getMaster] getName]
        }
        puts [format "1_ageing: hold at %s %.1f -> %.1f ps with %s" $pin $before $slack [join $chain " + "]]
    }
}
use_mode $design(shift_sdc)
set scan_pins [list "[$anchor getName]/SI"]
foreach flop $new_flops {
    lappend scan_pins "[$flop getName]/SI"
}
fix_hold $scan_pins
use_mode $design(sdc)
set data_pins {}
foreach flop $new_flops {
    lappend data_pins "[$flop getName]/D"
}
dict for {output register} $takeovers {
    lappend data_pins "[$register getName]/D"
}
fix_hold $data_pins
puts "1_ageing: $hold_count hold buffers"
legalize

# Setup at the changed registers and the new flops. While the least slack
# lies under the floor, the cell on its path whose next larger size gains
# the most takes that size. A cell of the start may only grow over free
# sites, since it keeps its place.
proc least_setup {} {
    global data_pins
    set least ""
    foreach pin $data_pins {
        set slack [endpoint_slack $pin max]
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $pin]
        }
    }
    return $least
}
proc family {master} {
    if {[regexp {^([A-Z0-9]+?)x(\d+f?)_ASAP7_75t_([RL])$} $master - base drive flavor]} {
        return [list $base $flavor]
    }
    return ""
}
proc area_of {name} {
    set master [[ord::get_db] findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}
proc pin_names {name} {
    lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]
}
proc sizes_of {master} {
    set key [family $master]
    set sizes {}
    if {$key eq ""} {
        return $sizes
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[family $name] eq $key && [pin_names $name] eq [pin_names $master]} {
                lappend sizes [list $name [area_of $name]]
            }
        }
    }
    lmap entry [lsort -real -index 1 $sizes] {lindex $entry 0}
}
proc fits_in_place {inst master} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set core [$block getCoreArea]
    if {$x_end > [$core xMax]} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set box [$other getBBox]
        if {[$box xMin] < $x_end && $x < [$box xMax] && [$box yMin] < $y_end && $y < [$box yMax]} {
            return 0
        }
    }
    return 1
}
set upsized {}
set least [least_setup]
puts [format "1_ageing: least setup slack at the changed registers %.1f ps (%s)" {*}$least]
report_checks -to [get_pins [lindex $least 1]] -path_delay max -fields {fanout cap slew} -digits 1
for {set round 0} {$round < 40 && [lindex $least 0] < $setup_floor} {incr round} {
    set path [find_timing_paths -to [get_pins [lindex $least 1]] -path_delay max]
    set best ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [string match SDF* [[$inst getMaster] getName]]} continue
        set master [[$inst getMaster] getName]
        set sizes [sizes_of $master]
        set index [lsearch -exact $sizes $master]
        if {$index < 0 || $index + 1 >= [llength $sizes]} continue
        set larger [lindex $sizes $index+1]
        set new_cell [expr {![dict exists $masters [$inst getName]]}]
        if {!$new_cell && ![fits_in_place $inst [$db findMaster $larger]]} continue
        $inst swapMaster [$db findMaster $larger]
        set gain [expr {[endpoint_slack [lindex $least 1] max] - [lindex $least 0]}]
        $inst swapMaster [$db findMaster $master]
        if {$gain > 0.5 && ($best eq "" || $gain > [lindex $best 2])} {
            set best [list $inst $larger $gain $master]
        }
    }
    if {$best eq ""} break
    lassign $best inst larger gain master
    $inst swapMaster [$db findMaster $larger]
    dict set upsized [$inst getName] [list $master $larger]
    puts [format "1_ageing: %s %s -> %s, %.1f ps gained" [$inst getName] $master $larger $gain]
    set least [least_setup]
}
puts [format "1_ageing: least setup slack at the changed registers %.1f ps (%s), %d cells made larger" \
    {*}$least [dict size $upsized]]
if {[lindex $least 0] < $setup_floor} {
    report_checks -to [get_pins [lindex $least 1]] -path_delay max -fields {fanout cap slew} -digits 1
    error "setup slack at [lindex $least 1] is [format %.1f [lindex $least 0]] ps, under the floor of $setup_floor ps"
}
legalize

# Area recovery
# Cells off the clock tree whose output has setup slack to spare take the
# smallest cell of their family, of the same flavour and pins, that keeps
# the output's slack and slew within bounds, the largest savings first,
# until the utilization is back at the target. Hold buffers stay.
set recovery_slack $::env(AGEING_RECOVERY_SLACK)
set recovery_slew $::env(AGEING_RECOVERY_SLEW)
set families {}
foreach lib_master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set key [family $lib_master]
    if {$key ne "" && ![string match HB* $lib_master]} {
        dict lappend families $key $lib_master
    }
}
foreach lib [$db getLibs] {
    foreach lib_master [$lib getMasters] {
        set key [family [$lib_master getName]]
        if {$key ne "" && [dict exists $families $key]} {
            dict lappend families $key [$lib_master getName]
        }
    }
}
proc on_clock {inst} {
    if {[string match -nocase *clk* [$inst getName]] || [string match -nocase *clock* [$inst getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[string match -nocase *clk* [$net getName]]} {
            return 1
        }
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[string equal -nocase [[$load getMTerm] getName] clk]} {
                return 1
            }
        }
    }
    return 0
}
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [$inst isBlock]} continue
    set master [[$inst getMaster] getName]
    set key [family $master]
    if {$key eq "" || ![dict exists $families $key] || [on_clock $inst]} continue
    set smaller {}
    foreach other [lsort -unique [dict get $families $key]] {
        if {[area_of $other] < [area_of $master] && [pin_names $other] eq [pin_names $master]} {
            lappend smaller [list $other [area_of $other]]
        }
    }
    if {![llength $smaller]} continue
    set smaller [lmap entry [lsort -real -index 1 $smaller] {lindex $entry 0}]
    set saving [expr {[area_of $master] - [area_of [lindex $smaller 0]]}]
    lappend candidates [list $name $master $smaller $saving]
}
puts "1_ageing: [llength $candidates] cells could take a smaller size"

set resized {}
set recovered 0.0
set now [utilization]
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    if {[lindex $now 0] <= $utilization_target} break
    lassign $candidate name master smaller
    set inst [$block findInst $name]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output "$name/[[$iterm getMTerm] getName]"
        }
    }
    if {$output eq ""} continue
    # Nets that the functional mode holds constant (the test inputs' trees)
    # have no slack and stay as they are.
    set slack [get_property [get_pins $output] slack_max]
    if {$slack eq "" || $slack < $recovery_slack + 10 || $slack > 1e4} continue
    foreach other $smaller {
        $inst swapMaster [$db findMaster $other]
        set slack [get_property [get_pins $output] slack_max]
        set slew [get_property [get_pins $output] slew_max]
        if {$slack >= $recovery_slack && $slew <= $recovery_slew} {
            dict set resized $name [list $master $other]
            set saved [expr {[area_of $master] - [area_of $other]}]
            set recovered [expr {$recovered + $saved}]
            lset now 1 [expr {[lindex $now 1] - $saved}]
            lset now 0 [expr {100.0 * [lindex $now 1] / [lindex $now 2]}]
            break
        }
        $inst swapMaster [$db findMaster $master]
    }
}
puts [format "1_ageing: %d cells resized, %.2f um2 recovered, utilization %.3f%%" \
    [dict size $resized] $recovered [lindex $now 0]]
set channel [open $flow(results)/1_ageing.resized.txt w]
puts $channel "# cell, its master before and after"
dict for {name row} $resized {
    puts $channel [format "%-48s %s -> %s" $name {*}$row]
}
close $channel
if {[lindex $now 0] > $utilization_target} {
    puts [format "WARNING: utilization %.3f%% stays over the target %.3f%%" [lindex $now 0] $utilization_target]
}

# Routing of the new and resized cells' nets
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set routed {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set routed [$net getName] $net
        }
    }
}
foreach register [dict values $takeovers] {
    dict set routed [[[$register findITerm D] getNet] getName] [[$register findITerm D] getNet]
}
dict set routed [[[$anchor findITerm SI] getNet] getName] [[$anchor findITerm SI] getNet]
dict for {name net} $routed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "1_ageing: [llength $changed] cells new or resized, [dict size $routed] nets routed again"

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
detailed_route -output_drc $flow(results)/1_ageing.drc.rpt -verbose 1
filler_placement $design(fillers)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $flow(results)/1_ageing.drc.rpt
set channel [open $flow(results)/1_ageing.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "1_ageing: $markers router violations, [wiring_faults] wiring faults"
check_grid

# Extraction and timing of both modes at both corners
extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $flow(results)/1_ageing.spef
read_mode $design(shift_sdc)
read_parasitics $flow(results)/1_ageing.spef
report_stage 1_ageing shift
read_mode $design(sdc)
read_parasitics $flow(results)/1_ageing.spef
report_stage 1_ageing
if {[sta::worst_slack -max] < $setup_final || [sta::worst_slack -min] < 0} {
    error [format "after routing, setup %.1f ps (floor %s) and hold %.1f ps" [sta::worst_slack -max] $setup_final [sta::worst_slack -min]]
}
set after [utilization]
puts [format "1_ageing: utilization %.3f%% -> %.3f%% (%.2f -> %.2f um2 of cells)" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
save_stage 1_ageing 1
