# Metal-only ECO, step 3: the new wires, routed in a scratch database read
# from the cut-back DEF. Every wire that stays is made special, so the
# router takes it as fixed metal and changes none of it. A net that gains a
# pin routes that pin as a net of its own to its tap, the kept segment that
# the cut step chose, which stands in as the new net's pin. The next step
# gives the new wires back to their nets.
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl
source eco/window/$design(top).tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $flow(results)/1_window_pruned.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# changed nets and the pins they take
set changes {}
set channel [open $flow(results)/1_window.edits]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    lassign [split $line " "] kind first second
    if {$kind eq "net"} {
        set net $first
        dict set changes $net [dict create status $second add {}]
    } elseif {$kind eq "add"} {
        dict with changes $net {
            lappend add [list $first $second]
        }
    }
}
close $channel
set taps {}
set channel [open $flow(results)/1_window.taps]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    dict set taps [lindex $words 0] [lrange $words 1 end]
}
close $channel

# A net's wire as special wire, less the shape that serves as its tap
proc hold {net {tap {}}} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin $wire
    set skipped 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
            continue
        }
        set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq $tap} {
            incr skipped
            continue
        }
        odb::dbSBox_create $swire [$shape getTechLayer] {*}[lrange $box 1 end] NONE
    }
    odb::dbWire_destroy $wire
    return $skipped
}

set routed {}
dict for {name change} $changes {
    set net [$block findNet $name]
    if {[dict get $change status] eq "new"} {
        lappend routed $name
        continue
    }
    if {![llength [dict get $change add]]} {
        hold $net
        continue
    }
    # the new pins move to a net of their own, whose pin is the tap
    set tap [dict get $taps $name]
    set branch [odb::dbNet_create $block ${name}_tap]
    foreach pin [dict get $change add] {
        set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
        $iterm disconnect
        $iterm connect $branch
    }
    if {[hold $net $tap] != 1} {
        error "the tap of $name is not one of its wire's shapes"
    }
    set bterm [odb::dbBTerm_create $branch ${name}_tap]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer [lindex $tap 0]] {*}[lrange $tap 1 end]
    $bpin setPlacementStatus FIRM
    lappend routed ${name}_tap
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $routed} continue
    hold $net
    incr held
}
puts "1_window: $held nets held, [llength $routed] routed: $routed"

set_routing_layers -signal $window(layers)
global_route
detailed_route -output_drc $flow(results)/1_window_route.drc.rpt -verbose 1

# The scratch database reports a tap's own wire against the branch that
# reaches it, since they are two nets here, and held metal against held
# metal where a tap left its net. The spliced layout is checked in full
# later; here a marker stops the step only where a new wire meets another
# net.
set channel [open $flow(results)/1_window_route.drc.rpt]
set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $channel]]
close $channel
set real 0
set held_only 0
foreach marker $markers {
    set nets [lmap source [regexp -all -inline {net:\S+} $marker] {string range $source 4 end}]
    set new [lmap net $nets {expr {$net in $routed ? $net : [continue]}}]
    if {![llength $new]} {
        incr held_only
        continue
    }
    foreach net $new {
        set own [list $net [regsub {_tap$} $net {}]]
        foreach other $nets {
            if {$other ni $own} {
                puts "1_window: router marker $marker"
                incr real
            }
        }
    }
}
puts "1_window: [llength $markers] router markers: $held_only on held metal alone, $real between a new wire and another net"
if {$real} {
    error "1_window: $real router markers between a new wire and another net"
}
write_def $flow(results)/1_window_route.def
