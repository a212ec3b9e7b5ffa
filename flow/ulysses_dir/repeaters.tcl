# ulysses_dir repeaters of the slices' scan ports
# Each slice's scan ports run straight to the west edge, up to 400 um. The
# repairs string a dozen buffers along such a net in the top region, so we
# give it one repeater in the middle of the top region and one in each
# channel that it passes, and the spans over the slices run on M6.

# Buffers alone between the net at a load and the net of its source, which
# are taken out, the load joining the source's net.
proc strip_buffers {source load} {
    set here [$load getNet]
    set chain {}
    while {$here ne $source} {
        set driver [$here getFirstOutput]
        if {$driver eq "NULL" || [llength [$here getITerms]] + [llength [$here getBTerms]] != 2} {
            error "[$here getName]: more than a buffer stands between its source and load"
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "[$inst getName] stands between [$source getName] and its load"
        }
        lappend chain $inst [$here getName]
        set here [[$inst findITerm A] getNet]
    }
    $load disconnect
    foreach {inst net} $chain {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [[ord::get_db_block] findNet $net]
    }
    $load connect $source
    return [expr {[llength $chain] / 2}]
}

# A chain of repeaters from the source of a net through the stops in order.
proc repeat_net {net stops name} {
    global design
    set index 0
    foreach stop $stops {
        set buffer [insert_buffer -buffer_cell $design(repeater) -net [get_nets [$net getName]] \
            -location $stop -buffer_name ${name}_$index -net_name ${name}_$index]
        set net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
        incr index
    }
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set stripped 0
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $design(slice) ? [$inst getName] : [continue]}
}]]
foreach slice $slices {
    set index [lsearch $slices $slice]
    set stops [list [expr {$design(top_width) / 2}]]
    for {set channel 0} {$channel <= $index} {incr channel} {
        lappend stops [expr {$design(slice_x) + $channel * $design(slice_pitch) - $design(channel) / 2}]
    }
    for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {5 + 4 * $index + $chain}]
        set inst [$block findInst $slice]

        # inward
        set pin [$inst findITerm "scan_in\[$chain\]"]
        set y [expr {double([lindex [$pin getAvgXY] 2]) / $unit}]
        set source [port_net "scan_in\[$port\]"]
        incr stripped [strip_buffers $source $pin]
        repeat_net $source [lmap x $stops {list $x $y}] ${slice}_scan_in$chain

        # outward
        set pin [$inst findITerm "scan_out\[$chain\]"]
        set y [expr {double([lindex [$pin getAvgXY] 2]) / $unit}]
        set source [$pin getNet]
        incr stripped [strip_buffers $source [$block findBTerm "scan_out\[$port\]"]]
        repeat_net $source [lmap x [lreverse $stops] {list $x $y}] ${slice}_scan_out$chain
    }
}
puts "repeaters: $stripped buffers taken out of the slices' scan nets"
detailed_placement
