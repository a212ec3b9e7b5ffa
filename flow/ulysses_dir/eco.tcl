# ulysses_dir timing ECO on the routed design, against its own extraction
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
open_stage 8_route 1

set block [ord::get_db_block]
extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $flow(results)/8_eco.before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/8_eco.before.spef
}
report_stage 8_eco before

# Cells that stand now keep their places, so that only new and resized
# ones move when the rows are legalized again.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold ends under 5 ps, which covers the spread between this extraction and
# sign-off's, get a buffer before their pin, one round in each mode. The
# repair's own hold pass would pad every end that meets hold narrowly,
# 2,900 buffers for 2 ends here. At 2 ps an end into a bank's write data
# read -0.05 ps at sign-off.
set hold_margin 5
set design(hold_buffer) BUFx2_ASAP7_75t_R
proc hold_misses {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin direction] eq "input" && [get_cells -quiet -of_objects $pin] ne ""} {
            dict set pins [get_full_name $pin] 1
        }
    }
    dict keys $pins
}

global_route -start_incremental

# slice clock pins
# Estimates price the trunk's long wires higher than extraction does, so the
# slices come out early on the routed design. Each gets delay cells beside
# its pin again, chosen on estimates but counted from its offset on the
# extraction, which the correction carries.
source flow/ulysses_dir/clock_aim.tcl
source tools/layout_hooks.tcl
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $design(slice)} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
set extracted {}
foreach slice $slices {
    foreach {scene mean} $means {
        dict set extracted $slice $scene [pin_arrival $slice/clk $scene]
    }
    puts "8_eco: $slice on the extraction [clock_offsets $slice $means]"
}
estimate_parasitics -placement
set clock_correction {}
foreach slice $slices {
    foreach {scene mean} $means {
        dict set clock_correction $slice $scene [expr {[dict get $extracted $slice $scene] - [pin_arrival $slice/clk $scene]}]
    }
}
foreach slice $slices {
    aim_clock_pin $slice $means $design(slice_clock_tolerance) {estimate_parasitics -placement}
}
unset clock_correction
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/8_eco.before.spef
}

# port buffers
# A port that meets a gate or a flop's asynchronous set or reset directly
# gets a buffer at its pin. Ports on buffers, inverters, the data pins of
# flops and macros, and constant outputs behind a tie cell, stand as they
# are. The repairs take out port buffers that gain no time, which sign-off
# counts against a port that switches.
set design(port_buffer) BUFx4_ASAP7_75t_R
set unit [$block getDbUnitsPerMicron]
set ported {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match TIE* $master]} {
            set bare 0
            break
        }
        if {![regexp {^(BUF|INV|DFF|SDF)} $master] && ![[[$iterm getInst] getMaster] isBlock]} {
            set bare 1
        }
        if {[[$iterm getMTerm] getName] in {SETN RESETN}} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [$bterm getBBox]
    set x [expr {min(max(double([$box xMin]) / $unit, 1.0), $design(width) - 1.0)}]
    set y [expr {min(max(double([$box yMin]) / $unit, 1.0), $design(height) - 1.0)}]
    insert_buffer -buffer_cell $design(port_buffer) -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name port_buffer[llength $ported] -net_name port[llength $ported]
    lappend ported [$bterm getName]
}
puts "8_eco: buffers at [llength $ported] ports: $ported"

# The port buffers cost the DRAM port's paths about 20 ps, and the repair
# stopped at 0.2 ps without a margin.
repair_timing -setup -setup_margin 10
set buffers 0
foreach mode [list $design(sdc) $design(shift_sdc)] {
    read_mode $mode
    foreach corner {slow fast} {
        read_spef -corner $corner $flow(results)/8_eco.before.spef
    }
    foreach pin [hold_misses $hold_margin] {
        insert_buffer -buffer_cell $design(hold_buffer) -load_pins [get_pins $pin] \
            -buffer_name eco_hold$buffers -net_name eco_hold$buffers
        incr buffers
    }
}
read_mode $design(sdc)
puts "8_eco: $buffers hold buffers"

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# The nets of new and resized cells are routed anew.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "8_eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"

set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
detailed_route -output_drc $flow(results)/8_eco.drc.rpt -verbose 1
filler_placement $design(fillers)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $flow(results)/8_eco.drc.rpt
set channel [open $flow(results)/8_eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "8_eco: $markers router violations, [wiring_faults] wiring faults"
check_grid

extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $flow(results)/8_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/8_eco.spef
}
report_stage 8_eco
set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
foreach slice $slices {
    puts "8_eco: $slice after routing [clock_offsets $slice $means]"
}
save_stage 8_eco 1
