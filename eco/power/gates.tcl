# Way clock gates on release 1.5's routed slice
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl

set start $::env(POWER_START)
read_kit
read_db $start/final.odb
read_mode $design(sdc)
source $flow(kit)/setRC.tcl
set_dont_use $kit(dont_use)
unset_dont_use [get_lib_cells $kit(hold_buffers)]
load_slvt
foreach corner {slow fast} {
    read_spef -corner $corner $start/final.spef
}
report_stage 1_power start

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set before [plan_utilization]
puts [format "1_power: start utilization %.3f%% (%.2f um2 of cells)" {*}$before]

# Release 1.5's database was read back from its DEF, which keeps no rules
# for the supplies of new cells.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

remove_fillers
set masters [snapshot]
global_route -start_incremental

# clk arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc test_enable_near {x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [[$inst findITerm SE] getNet]]
        }
    }
    lindex $best 1
}

# the macros' clock arrivals before, by the same estimate as the gates'
set macros [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $design(sram) ? $inst : [continue]}
}]]
estimate_parasitics -placement
set old {}
foreach macro $macros {
    set name [$macro getName]
    dict set old $name [dict create slow [clock_arrival $name/clk slow] fast [clock_arrival $name/clk fast]]
}

# gates in place of the macros' own clock buffers
# Release 1.4's flow hung each way macro on a buffer of its own beside the
# pin. The gate takes that buffer's place and its input net, so the macro
# stays on the same branch of the tree, and of the gate sizes the one that
# keeps the macro's clock arrival nearest its old one at SS is kept.
set sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gates {}
foreach macro $macros {
    set name [$macro getName]
    set way [lindex [split $name .] 0]
    set pin [$macro findITerm clk]
    set clock_net [$pin getNet]
    set buffer [[$clock_net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "$name: its clock comes from [$buffer getName], not a buffer of its own"
    }
    set branch [[$buffer findITerm A] getNet]
    set enable [[$macro findITerm ce_in] getNet]
    lassign [centre $buffer] x y
    set test_enable [test_enable_near $x $y]
    set buffer_master [[$buffer getMaster] getName]
    lassign [$buffer getLocation] bx by
    set orient [$buffer getOrient]
    odb::dbInst_destroy $buffer

    set gate [odb::dbInst_create $block [$db findMaster [lindex $sizes 0]] $way.u_gate.u_icg]
    $gate setOrient $orient
    $gate setLocation $bx $by
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $branch
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $test_enable
    [$gate findITerm GCLK] connect $clock_net

    set best ""
    foreach size $sizes {
        $gate swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set new [dict create slow [clock_arrival $name/clk slow] fast [clock_arrival $name/clk fast]]
        set offset [expr {[dict get $new slow] - [dict get $old $name slow]}]
        if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
            set best [list $size $offset [expr {[dict get $new fast] - [dict get $old $name fast]}]]
        }
    }
    $gate swapMaster [$db findMaster [lindex $best 0]]
    $gate setLocation $bx $by
    lappend gates $gate
    puts [format "1_power: %s replaces %s (%s) on %s, enable %s, test enable %s; clock %+.1f ps at SS, %+.1f ps at FF" \
        [lindex $best 0] [$gate getName] $buffer_master [$branch getName] [$enable getName] [$test_enable getName] \
        [lindex $best 1] [lindex $best 2]]
}
# Enable taps
# The macro's chip enable reaches it through hold buffers where its clock
# comes late, but the gate is clocked earlier than the macro and needs no
# such delay. Each gate takes its enable as far up that chain as keeps
# 10 ps of hold at FF, which gives the enable back its setup.
set tap_hold 10
foreach gate $gates {
    set enable [[$gate findITerm ENA] getNet]
    set taps [list $enable]
    set net $enable
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match HB* [[$cell getMaster] getName]] && ![string match hold* [$cell getName]]} break
        set net [[$cell findITerm A] getNet]
        lappend taps $net
    }
    set pin [$gate findITerm ENA]
    foreach tap [lreverse $taps] {
        $pin disconnect
        $pin connect $tap
        estimate_parasitics -placement
        set hold [get_property [get_pins [$gate getName]/ENA] slack_min]
        if {$tap eq $enable || $hold >= $tap_hold} {
            puts [format "1_power: %s takes its enable from %s, %d hold buffers up, hold %.1f ps at FF" \
                [$gate getName] [$tap getName] [lsearch $taps $tap] $hold]
            break
        }
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $start/final.spef
}

# Area by flavour
# The gates are wider than the buffers that they replace, and the slice
# stands at its 54% already. Cells off the tree on paths with slack take a
# smaller LVT or SLVT cell with the same pins, as the spare stage does, the
# largest saving first, until the slice is back at its start.
set target [lindex $before 0]
set recovery_setup $::env(POWER_RECOVERY_SETUP)
set recovery_hold $::env(POWER_RECOVERY_HOLD)
set recovery_slew $::env(POWER_RECOVERY_SLEW)
set now [plan_utilization]
puts [format "1_power: utilization with the gates %.3f%% (%.2f um2), target %.3f%%" {*}$now $target]

proc area_of {name} {
    set master [[ord::get_db] findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $::unit / $::unit}
}
proc pin_names {name} {
    lsort [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {$mterm getName}]
}
proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {[string equal -nocase [[$load getMTerm] getName] CLK]} {
                return 1
            }
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set faster {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^([A-Z0-9]+)x(\d+f?)_ASAP7_75t_(L|SL)$} [$master getName] - base]} {
            dict lappend faster $base [$master getName]
        }
    }
}
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+)x(\d+f?)_ASAP7_75t_R$} $master - base]} continue
    if {[regexp {^(SDF|DFF|ICG|HB|TIE|DHL|DLL|TAP)} $master] || [regexp {^(spare_|hold|budget_hold)} [$inst getName]]} continue
    if {![dict exists $faster $base] || [on_clock $inst]} continue
    set smaller {}
    foreach other [dict get $faster $base] {
        if {[area_of $other] < [area_of $master] && [pin_names $other] eq [pin_names $master]} {
            lappend smaller [list $other [area_of $other]]
        }
    }
    if {![llength $smaller]} continue
    set smaller [lmap entry [lsort -real -index 1 [lsort -index 0 $smaller]] {lindex $entry 0}]
    lappend candidates [list $inst $master $smaller [expr {[area_of $master] - [area_of [lindex $smaller 0]]}]]
}
puts "1_power: [llength $candidates] cells have a smaller cell of the faster flavour"

# Cells that the functional mode leaves untimed are judged in the shift
# mode, in a second pass. The scan enable's buffers carry no timed path in
# either mode, since each holds the enable by case analysis, so that pass
# times the enable with it let go, and a buffer that still has no path
# keeps the slew margin alone.
proc recover {candidates untimed_pass} {
    global now target recovery_setup recovery_hold recovery_slew resized db untimed
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        if {[lindex $now 0] <= $target} break
        lassign $candidate inst master smaller
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {$output eq ""} continue
        set setup [get_property $output slack_max]
        if {!$untimed_pass && $setup ne "" && $setup > 1e4} {
            lappend untimed $candidate
            continue
        }
        set held [expr {$untimed_pass && ($setup eq "" || $setup > 1e4)}]
        if {!$held && ($setup eq "" || $setup > 1e4 || $setup < $recovery_setup)} continue
        lassign [$inst getLocation] x y
        foreach other $smaller {
            $inst swapMaster [$db findMaster $other]
            set setup [get_property $output slack_max]
            set hold [get_property $output slack_min]
            if {$hold eq ""} {
                set hold 1e4
            }
            set slew [get_property $output slew_max]
            if {$held} {
                set setup [set hold 1e4]
            }
            if {$setup >= $recovery_setup && $hold >= $recovery_hold && $slew <= $recovery_slew} {
                # a swap keeps the origin, which in a flipped row is the east edge
                $inst setLocation $x $y
                dict set resized [$inst getName] [list $master $other]
                set cells [expr {[lindex $now 1] - [area_of $master] + [area_of $other]}]
                set now [list [expr {[lindex $now 0] * $cells / [lindex $now 1]}] $cells]
                break
            }
            $inst swapMaster [$db findMaster $master]
        }
    }
}

set resized {}
set untimed {}
recover $candidates 0
puts [format "1_power: %d cells timed in the functional mode to a smaller cell, utilization %.3f%% (%.2f um2)" \
    [dict size $resized] {*}$now]
if {[lindex $now 0] > $target} {
    read_mode $design(shift_sdc)
    foreach corner {slow fast} {
        read_spef -corner $corner $start/final.spef
    }
    # A net held by case analysis has no slew either, so the scan enable is
    # let go here, and its buffers are judged on the slews and the paths that
    # it then has.
    unset_case_analysis [get_ports scan_en]
    set count [dict size $resized]
    recover $untimed 1
    puts [format "1_power: %d of %d cells timed in the shift mode alone to a smaller cell, utilization %.3f%% (%.2f um2)" \
        [expr {[dict size $resized] - $count}] [llength $untimed] {*}$now]
    read_mode $design(sdc)
    foreach corner {slow fast} {
        read_spef -corner $corner $start/final.spef
    }
}
set channel [open $flow(results)/1_power.resized.txt w]
puts $channel "# cell, its master before and after"
dict for {name row} $resized {
    puts $channel [format "%-56s %s -> %s" $name {*}$row]
}
close $channel
if {[lindex $now 0] > $target + 0.0005} {
    error [format "utilization %.3f%% stays over the start's %.3f%%" [lindex $now 0] $target]
}

# Only the gates and the resized cells move; their nets are routed again.
legalize_changed $masters
foreach gate $gates {
    lassign [$gate getLocation] x y
    puts [format "1_power: %s at (%.3f, %.3f)" [$gate getName] [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
route_changed $masters 1_power
extract_both $flow(results)/1_power.spef
report_stage 1_power
report_power -corner fast -digits 6 > $flow(results)/1_power.power.txt

# the gates' enables, setup at SS and hold at FF, and their macros' clocks
set channel [open $flow(results)/1_power.gates.txt w]
puts $channel "# gate, enable setup and hold slack (ps), macro clock arrival at SS and FF (ps)"
foreach gate $gates {
    set name [$gate getName]
    set macro [string map {.u_gate.u_icg .u_macro} $name]
    puts $channel [format "%-22s %7.1f %7.1f %7.1f %7.1f" $name \
        [get_property [get_pins $name/ENA] slack_max] [get_property [get_pins $name/ENA] slack_min] \
        [clock_arrival $macro/clk slow] [clock_arrival $macro/clk fast]]
}
close $channel
set func [list [sta::worst_slack -max] [sta::worst_slack -min]]
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/1_power.spef
}
report_stage 1_power shift
set shift [list [sta::worst_slack -max] [sta::worst_slack -min]]
read_mode $design(sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/1_power.spef
}
set after [plan_utilization]
puts [format "1_power: utilization %.3f%% -> %.3f%% (%.2f -> %.2f um2 of cells)" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
if {[lindex $func 0] < 0 || [lindex $func 1] < $design(hold_margin) || [lindex $shift 1] < $design(hold_margin)} {
    error [format "1_power: setup %.1f ps and hold %.1f ps (functional), hold %.1f ps (shift), against a hold margin of %.1f ps" \
        {*}$func [lindex $shift 1] $design(hold_margin)]
}
save_stage 1_power 1
