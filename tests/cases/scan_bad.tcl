#!/usr/bin/env tclsh
# Broken copies of a placed netlist for the scan check
# usage: tclsh tests/cases/scan_bad.tcl cut|hold NETLIST COPY

# A cut ties the scan input of one flop low. A hold ties its scan enable low,
# so the flop loads its functional input while the chain shifts and the chain
# still traces as whole.
lassign $argv fault source target
switch -- $fault {
    cut {
        set count 1000
        set pin SI
    }
    hold {
        set count 2000
        set pin SE
    }
    default {
        puts stderr "usage: tclsh scan_bad.tcl cut|hold NETLIST COPY"
        exit 2
    }
}

set channel [open $source]
set text [read $channel]
close $channel

set flops [regexp -all -inline -indices {\mSDF[HL]\w+\s+\S+\s*\([^;]*;} $text]
if {[llength $flops] < $count} {
    puts stderr "scan_bad: only [llength $flops] scan flops in $source"
    exit 1
}
lassign [lindex $flops [expr {$count - 1}]] first last
set instance [string range $text $first $last]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $instance ".$pin\(1'b0\)" broken]} {
    puts stderr "scan_bad: no $pin pin on [lindex $instance 1]"
    exit 1
}
puts "scan_bad: $pin of [lindex $instance 1] tied low"

set channel [open $target w]
puts -nonewline $channel [string replace $text $first $last $broken]
close $channel
