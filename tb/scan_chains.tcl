#!/usr/bin/env tclsh
# Scan chains of a netlist, traced from each scan_in[n] to scan_out[n]
# usage: tclsh tb/scan_chains.tcl TOP NETLIST [NETLIST ...]

# cells a chain may pass through
proc chain_cell_kind {cell} {
    if {[regexp {^(BUF|HB[0-9])} $cell]} {
        return buffer
    }
    if {[regexp {^INV} $cell]} {
        return inverter
    }
    if {[regexp {^SDF[HL]} $cell]} {
        return flop
    }
    return ""
}

proc read_netlists {files} {
    global modules pins loads cells widths
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        regsub -all {//[^\n]*} $text {} text
        regsub -all {/\*.*?\*/} $text {} text
        set module ""
        foreach statement [split $text ";"] {
            set statement [string trim $statement]
            if {[regexp {^module\s+(\S+)} $statement -> name]} {
                set module [string trimleft $name \\]
                lappend modules $module
                set statement [string trim [regsub {^module\s+\S+\s*\([^)]*\)} $statement {}]]
            }
            if {[regexp {^endmodule} $statement]} {
                set module ""
                set statement [string trim [regsub {^endmodule} $statement {}]]
            }
            if {$module eq "" || $statement eq ""} continue
            if {[regexp {^input\s+\[(\d+):0\]\s+scan_in$} $statement -> msb]} {
                dict set widths $module [expr {$msb + 1}]
            }
            # a routed netlist joins ports to nets by assignments, taken as buffers
            if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
                set instance "$module/assign:$target"
                dict set cells $instance BUF_assign
                connect $module $instance A $source
                connect $module $instance Y $target
                continue
            }
            if {[regexp {^(input|output|inout|wire|reg|assign|supply[01]|tri)\M} $statement]} continue
            if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} continue
            set name [string trimleft $name \\]
            set instance "$module/$name"
            dict set cells $instance $cell
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
                if {$net eq ""} continue

                # a bus pin is connected bit by bit, most significant first
                if {[regexp {^\{(.*)\}$} $net -> items]} {
                    set bits [lmap item [split $items ","] {string trim $item}]
                    set bit [llength $bits]
                    foreach item $bits {
                        incr bit -1
                        connect $module $instance "$pin\[$bit\]" $item
                    }
                } else {
                    connect $module $instance $pin $net
                }
            }
        }
    }
}

proc connect {module instance pin net} {
    global pins loads
    set net [string trimleft $net \\]
    dict set pins $instance $pin $net
    dict lappend loads "$module/$net" [list $instance $pin]
}

# The chain elements that net feeds, found through buffers and inverters.
# Each is {instance pin inversions}; the port itself counts as {port "" inversions}.
proc chain_sinks {module net port inversions depth} {
    global loads cells modules
    if {$net eq $port} {
        return [list [list port "" $inversions]]
    }
    # The top's scan wires to the far slices pass dozens of repeaters, so the
    # depth only guards against a loop of buffers.
    if {$depth > 500 || ![dict exists $loads "$module/$net"]} {
        return {}
    }
    set found {}
    foreach load [dict get $loads "$module/$net"] {
        lassign $load instance pin
        set cell [dict get $cells $instance]
        switch -- [chain_cell_kind $cell] {
            buffer -
            inverter {
                if {$pin ne "A"} continue
                set output [output_net $instance Y]
                if {$output eq ""} continue
                set more [expr {[chain_cell_kind $cell] eq "inverter"}]
                lappend found {*}[chain_sinks $module $output $port [expr {$inversions + $more}] [expr {$depth + 1}]]
            }
            flop {
                if {$pin eq "SI"} {
                    lappend found [list $instance SI $inversions]
                }
            }
            default {
                if {$cell in $modules && [regexp {^scan_in\[(\d+)\]$} $pin]} {
                    lappend found [list $instance $pin $inversions]
                }
            }
        }
    }
    return $found
}

proc output_net {instance pin} {
    global pins
    if {[dict exists $pins $instance $pin]} {
        return [dict get $pins $instance $pin]
    }
    return ""
}

# Traces chain n of module; returns {length inversions} or raises an error.
proc trace_chain {module n} {
    global cells
    set port "scan_out\[$n\]"
    set net "scan_in\[$n\]"
    set length 0
    set inversions 0
    set visited {}
    set last "scan_in\[$n\]"
    while {1} {
        set sinks [chain_sinks $module $net $port 0 0]
        if {[llength $sinks] == 0} {
            error "chain $n of $module breaks after $last: net $net feeds no scan input"
        }
        if {[llength $sinks] > 1} {
            error "chain $n of $module forks after $last: [lmap sink $sinks {lindex $sink 0}]"
        }
        lassign [lindex $sinks 0] instance pin more
        incr inversions $more
        if {$instance eq "port"} {
            return [list $length [expr {$inversions % 2}]]
        }
        if {[dict exists $visited $instance]} {
            error "chain $n of $module loops at $instance"
        }
        dict set visited $instance 1
        set cell [dict get $cells $instance]
        if {[chain_cell_kind $cell] eq "flop"} {
            incr length
            incr inversions
            set net [output_net $instance QN]
        } else {
            regexp {^scan_in\[(\d+)\]$} $pin -> inner
            lassign [block_chain $cell $inner] inner_length inner_inversions
            incr length $inner_length
            incr inversions $inner_inversions
            set net [output_net $instance "scan_out\[$inner\]"]
        }
        set last [lindex [split $instance /] end]
        if {$net eq ""} {
            error "chain $n of $module breaks at $last: its output is not connected"
        }
    }
}

proc block_chain {module n} {
    global traced
    if {![dict exists $traced $module $n]} {
        dict set traced $module $n [trace_chain $module $n]
    }
    return [dict get $traced $module $n]
}

set modules {}
set cells [dict create]
set pins [dict create]
set loads [dict create]
set traced [dict create]
set widths [dict create]

if {$argc < 2} {
    puts stderr "usage: tclsh scan_chains.tcl TOP NETLIST \[NETLIST ...\]"
    exit 2
}
set top [lindex $argv 0]
foreach file [lrange $argv 1 end] {
    if {![file readable $file]} {
        puts stderr "scan chains: no netlist $file"
        exit 1
    }
}
read_netlists [lrange $argv 1 end]
if {$top ni $modules} {
    puts stderr "scan chains: module $top is not in the netlists"
    exit 1
}

if {![dict exists $widths $top]} {
    puts stderr "scan chains: $top has no scan_in port"
    exit 1
}
set chains [dict get $widths $top]
# One line per chain. The invert flag is 1 when scan_out shows the complement
# of the bit that entered as many cycles earlier as the chain has flops. A block
# whose module is among the netlists is crossed by its own traced chains.
set failed 0
for {set n 0} {$n < $chains} {incr n} {
    if {[catch {block_chain $top $n} result]} {
        puts stderr "scan chains: $result"
        set failed 1
        continue
    }
    lassign $result length invert
    puts "chain $n length $length invert $invert"
}
exit $failed
