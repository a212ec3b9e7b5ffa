# Metal-only ECO, step 5: the spliced layout read back and checked, then
# timed in both modes on its own extraction
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source tools/layout_hooks.tcl
source eco/grade_1100/common.tcl
source eco/window/$design(top).tcl

read_kit
read_def $flow(results)/1_window.def
set block [ord::get_db_block]

# The spares keep their guard against repair, which a DEF does not carry.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

read_mode $design(sdc)
source $flow(kit)/setRC.tcl

detailed_route -check_only -output_drc $flow(results)/1_window.drc.rpt
set channel [open $flow(results)/1_window.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas]
puts "1_window: $markers router violations, [wiring_faults] wiring faults, $antennas antenna violations"
if {$markers || $antennas} {
    error "1_window: $markers router violations and $antennas antenna violations"
}
check_grid
save_stage 1_window 1

# Timing of both modes at both corners
extract_both $flow(results)/1_window.spef
report_stage 1_window
report_power -corner fast -digits 6 > $flow(results)/1_window.power.txt
set func [list [sta::worst_slack -max] [sta::worst_slack -min]]
set new_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $window(used) [$inst getName]] >= 0} {
        lappend new_pins [$inst getName]
    }
}
set channel [open $flow(results)/1_window.paths.txt w]
foreach name $new_pins {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni {D SE SI}} continue
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        puts $channel [format "%-24s setup %8.1f ps  hold %8.1f ps" $name/[[$iterm getMTerm] getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
close $channel
report_checks -through [get_pins spare_*/Y] -path_delay max -group_path_count 4 -fields {cap slew} -digits 1 \
    > $flow(results)/1_window.tick.txt
read_mode $design(shift_sdc)
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/1_window.spef
}
report_stage 1_window shift
set shift [list [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -through [get_pins spare_*_ff/QN] -path_delay min -group_path_count 2 -digits 1 >> $flow(results)/1_window.tick.txt
report_checks -to [get_pins spare_*_ff/SI] -path_delay min -digits 1 >> $flow(results)/1_window.tick.txt
if {[lindex $func 0] < 0 || [lindex $func 1] < 0 || [lindex $shift 1] < 0} {
    error [format "1_window: setup %.1f ps and hold %.1f ps (functional), hold %.1f ps (shift)" {*}$func [lindex $shift 1]]
}
