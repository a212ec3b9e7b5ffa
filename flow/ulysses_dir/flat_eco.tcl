# ulysses_dir hold ECO on the flat run of both levels
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl
source flow/ulysses_dir/common.tcl
source tools/layout_hooks.tcl
open_stage 8_eco 1

set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/8_eco.spef
}

# ends to mend
# Every flat run must have read this stage's own netlist, or its ends would
# name another layout. A hold end inside a slice can't be mended here.
set margin 2.0
set ends {}
foreach file $::env(FLAT_ECO_RUNS) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^file top_netlist (\S+)$} $text -> netlist] ||
        [file normalize $netlist] ne [file normalize $flow(results)/8_eco.v]} {
        error "$file was not timed on $flow(results)/8_eco.v"
    }
    foreach {- name slack} [regexp -all -inline -line {^hold_end (\S+) (\S+)$} $text] {
        if {$slack >= $margin} continue
        if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
            dict set ends $name $slack
        }
    }
}
set inside {}
dict for {name slack} $ends {
    if {[regexp {^u_slice\d+/} $name]} {
        lappend inside $name
        dict unset ends $name
    }
}
puts "8_flat: [dict size $ends] hold ends under $margin ps in the flat runs, [llength $inside] inside the slices"
if {[llength $inside]} {
    puts "WARNING: hold ends inside the slices, left to the slice: $inside"
}

remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# An output port gets its buffer at the pin, any other end before its pin.
set unit [$block getDbUnitsPerMicron]
set count 0
dict for {name slack} $ends {
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        set x [expr {min(max(double([$box xMin]) / $unit, 1.0), $design(width) - 1.0)}]
        set y [expr {min(max(double([$box yMin]) / $unit, 1.0), $design(height) - 1.0)}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] -location [list $x $y] \
            -buffer_name flat_hold$count -net_name flat_hold$count
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
            -buffer_name flat_hold$count -net_name flat_hold$count
    }
    puts [format "8_flat: %s at %.1f ps" $name $slack]
    incr count
}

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
puts "8_flat: [llength $changed] cells new, [dict size $nets] nets routed again"

if {[llength $changed]} {
    set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(clock_layers)
    detailed_route -output_drc $flow(results)/8_flat.drc.rpt -verbose 1
}
filler_placement $design(fillers)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $flow(results)/8_flat.drc.rpt
set channel [open $flow(results)/8_flat.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "8_flat: $markers router violations, [wiring_faults] wiring faults"
check_grid

extract_parasitics -ext_model_file $flow(kit)/rcx_patterns.rules
write_spef $flow(results)/8_flat.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow(results)/8_flat.spef
}
report_stage 8_flat
save_stage 8_flat 1
