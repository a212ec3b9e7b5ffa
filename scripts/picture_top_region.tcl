# Picture of the top region: data-buffer banks, bus station and west pins
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# placement only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
    global unit
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $unit} }
}

# The DEF escapes the brackets of register names.
proc plain {name} {
    string map {\\ {}} $name
}

# station registers highlighted in green, yellow and cyan
set banks {}
set slices {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match u_station.g_return* $name] || [string match u_station.ret_valid_q* $name]} {
        gui::highlight_inst [$inst getName] 0
    } elseif {[string match u_station.launch_* $name] || [string match u_station.u_launch_gate* $name]} {
        gui::highlight_inst [$inst getName] 1
    } elseif {[string match u_station.* $name]} {
        gui::highlight_inst [$inst getName] 2
    } elseif {[string match fakeram7_64x256 $master]} {
        lappend banks [$inst getName]
    } elseif {$master eq "ulysses_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
set slice0 [box_um [[$block findInst [lindex $slices 0]] getBBox]]
lassign [box_um [$block getDieArea]] - - - top_y

# banks, named by their instance
foreach bank [lsort $banks] {
    lassign [box_um [[$block findInst $bank] getBBox]] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [lindex [split $bank .] 1] center white 18
}

# legend below the die
set legend {
    yellow "request station: launch_data_q, launch_valid_q"
    green  "return stations: g_return[s].ret_data_q, ret_valid_q"
    cyan   "other station registers: credits, init-done, errors, inject, slice resets"
}
set y -3.0
foreach {color text} $legend {
    gui::add_label 0.0 $y $text "left center" $color 14
    set y [expr {$y - 3.0}]
}

# the slice east of the channel
gui::add_label [expr {[lindex $slice0 0] + 1.0}] [expr {$top_y / 2}] [lindex $slices 0] "left center" white 16

# Pin groups, each marked by a gray bar over its span beside the edge. The
# bars are regions made for the picture alone, and the database is not
# written.
set pin_groups {
    west  "test, clocks, resets, scan" {scan_in scan_out test_mode scan_en clk rst_n cfg_clk cfg_rst_n}
    west  "control port" {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}
    west  "req_*" {req_data req_valid req_ready}
    west  "rsp_hdr, rsp_valid, rsp_ready" {rsp_hdr rsp_valid rsp_ready}
    west  "rsp_data" {rsp_data}
    north "mem_req_*" {mem_req_valid mem_req_ready mem_req_addr mem_req_id}
    north "mem_rsp_*" {mem_rsp_valid mem_rsp_id mem_rsp_beat mem_rsp_data}
}
set index 0
foreach {edge text ports} $pin_groups {
    set spans {}
    foreach bterm [$block getBTerms] {
        regsub {\[.*} [$bterm getName] {} port
        if {$port ni $ports} continue
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        lappend spans [expr {$edge eq "west" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    }
    set low [tcl::mathfunc::min {*}$spans]
    set high [tcl::mathfunc::max {*}$spans]
    set middle [expr {($low + $high) / 2}]
    set bar [odb::dbRegion_create $block pin_group$index]
    if {$edge eq "west"} {
        odb::dbBox_create $bar [expr {round(-2.5 * $unit)}] [expr {round($low * $unit)}] \
            [expr {round(-0.5 * $unit)}] [expr {round($high * $unit)}]
        gui::add_label -3.5 $middle $text "right center" white 14
    } else {
        odb::dbBox_create $bar [expr {round($low * $unit)}] [expr {round(($top_y + 0.5) * $unit)}] \
            [expr {round($high * $unit)}] [expr {round(($top_y + 2.5) * $unit)}]
        gui::add_label $middle [expr {$top_y + 4.5}] $text center white 14
    }
    incr index
}
gui::set_display_controls "Misc/Regions" visible true

# the top region, its channel and the west edge of the first slice
set east [expr {[lindex $slice0 0] + 12.0}]
save_image -area [list -34.0 -12.0 $east [expr {$top_y + 7.0}]] -resolution 0.1 $::env(PICTURE_PNG)
