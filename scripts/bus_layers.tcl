# Routed layers and repeater sites of the long buses in the top's DEF
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
if {![file isfile $::env(LAYERS_DEF)]} {
    puts "FAIL inputs: no DEF $::env(LAYERS_DEF)"
    exit 1
}
read_def $::env(LAYERS_DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ulysses_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
    puts "FAIL inputs: [llength $slices] instances of ulysses_slice, not 4"
    exit 1
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Where a repeater stands: in the top region, or in the channel west of
# a slice
proc site {inst} {
    global block slices
    set x [lindex [$inst getLocation] 0]
    if {$x < [[[$block findInst [lindex $slices 0]] getBBox] xMin]} {
        return top
    }
    foreach slice [lrange $slices 1 end] {
        if {$x < [[[$block findInst $slice] getBBox] xMin]} {
            return west_of_$slice
        }
    }
    return east
}

# Walks from a pin through repeaters, towards the driver (in) or the loads
# (out), and returns the nets and the repeaters met.
proc bus_nets {term direction} {
    set nets {}
    set insts {}
    set front [list [$term getNet]]
    while {[llength $front]} {
        set front [lassign $front net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set io [$iterm getIoType]
            if {($direction eq "in" && $io ne "OUTPUT") || ($direction eq "out" && $io ne "INPUT")} continue
            if {[dict exists $insts [$inst getName]]} continue
            dict set insts [$inst getName] $inst
            foreach other [$inst getITerms] {
                set want [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
                if {[$other getIoType] eq $want && [$other getSigType] ni {POWER GROUND}} {
                    lappend front [$other getNet]
                }
            }
        }
    }
    list [dict values $nets] [dict values $insts]
}

# wire length per layer, from the routed shapes, vias left out
proc layer_lengths {nets} {
    global unit
    set lengths [dict create]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $unit}]
                set layer [[$shape cget -layer] getName]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
        }
    }
    return $lengths
}

set output [open $::env(LAYERS_OUTPUT) w]
proc bus_figure {name slice terms direction} {
    global output
    set nets {}
    set insts {}
    foreach term $terms {
        lassign [bus_nets $term $direction] more_nets more_insts
        lappend nets {*}$more_nets
        lappend insts {*}$more_insts
    }
    set nets [lsort -unique $nets]
    set insts [lsort -unique $insts]
    set lengths [layer_lengths $nets]
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    set layers [join [lmap layer [lsort [dict keys $lengths]] {
        format "%s:%.1f" $layer [dict get $lengths $layer]
    }] ,]
    set sites [dict create]
    foreach inst $insts {
        dict incr sites [site $inst]
    }
    set where [join [lmap {place count} $sites { string cat $place : $count }] ,]
    puts $output [format "layers %s %s nets %d wire %.1f by_layer %s repeaters %d sites %s" $name $slice \
        [llength $nets] $total [expr {$layers eq "" ? "none" : $layers}] [llength $insts] \
        [expr {$where eq "" ? "none" : $where}]]
}

# the same segments as the flat timing, each a set of slice pins and the
# direction seen from the slice
set segments {
    request   in  {bus_req_valid bus_req_data*}
    return    out {bus_ret_valid bus_ret_data*}
    credit    out {bus_req_credit}
    ret_credit in {bus_ret_credit}
    error     out {slice_parity_error slice_protocol_error}
    init_done out {slice_init_done}
    inject    in  {slice_inject_parity}
    reset     in  {rst_n}
    scan_in   in  {scan_in*}
    scan_out  out {scan_out*}
    clock     in  {clk}
}
foreach {segment direction patterns} $segments {
    foreach slice $slices {
        set terms {}
        foreach iterm [[$block findInst $slice] getITerms] {
            set name [[$iterm getMTerm] getName]
            foreach pattern $patterns {
                if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
                    lappend terms $iterm
                }
            }
        }
        if {![llength $terms]} {
            puts "FAIL pins: $slice has no connected pin $patterns"
            exit 1
        }
        bus_figure $segment $slice $terms $direction
    }
}

# the return buses' merge, from the return registers of each slice
foreach slice $slices {
    regexp {(\d+)$} $slice - index
    set terms {}
    foreach inst [$block getInsts] {
        # The DEF escapes the brackets of these names.
        set name [string map {\\ {}} [$inst getName]]
        if {![string match "u_station.g_return\\\[$index\\\].ret_data_q*" $name] &&
            ![string match "u_station.ret_valid_q\\\[$index\\\]*" $name]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend terms $iterm
            }
        }
    }
    bus_figure merge $slice $terms out
}

# the DRAM port, from its pins
foreach {name patterns} {
    dram_request {mem_req_*}
    dram_data    {mem_rsp_*}
} {
    foreach direction {in out} {
        set terms {}
        foreach bterm [$block getBTerms] {
            if {![string match $patterns [$bterm getName]]} continue
            set io [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
            if {$io eq $direction} {
                lappend terms $bterm
            }
        }
        if {[llength $terms]} {
            bus_figure $name [expr {$direction eq "in" ? "outputs" : "inputs"}] $terms $direction
        }
    }
}
close $output
puts "PASS layers: $::env(LAYERS_OUTPUT)"
