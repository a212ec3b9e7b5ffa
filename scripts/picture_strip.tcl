# Picture of the whole strip: pins, macros, bus station and channels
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

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc box_um {box} {
    global unit
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $unit} }
}
lassign [box_um [$block getDieArea]] - - width height

# Marks drawn for the picture alone are regions, and the database is not
# written.
set marks 0
proc mark {x0 y0 x1 y1} {
    global block unit marks
    set region [odb::dbRegion_create $block mark$marks]
    odb::dbBox_create $region [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
        [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]
    incr marks
}

# The DEF escapes the brackets of register names.
proc plain {name} {
    string map {\\ {}} $name
}

# bus station registers in three colours, and the macros by kind
set banks {}
set slices {}
set station {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match u_station.g_return* $name] || [string match u_station.ret_valid_q* $name]} {
        gui::highlight_inst [$inst getName] 0
        lappend station [lindex [box_um [$inst getBBox]] 0]
    } elseif {[string match u_station.launch_* $name] || [string match u_station.u_launch_gate* $name]} {
        gui::highlight_inst [$inst getName] 1
        lappend station [lindex [box_um [$inst getBBox]] 0]
    } elseif {[string match u_station.* $name]} {
        gui::highlight_inst [$inst getName] 2
    } elseif {$master eq "fakeram7_64x256"} {
        lappend banks $inst
    } elseif {$master eq "ulysses_slice"} {
        lappend slices [list [lindex [box_um [$inst getBBox]] 0] $inst]
    }
}
set slices [lmap item [lsort -real -index 0 $slices] { lindex $item 1 }]
if {[llength $slices] != 4 || [llength $banks] != 2} {
    error "expected 4 slices and 2 banks in $::env(PICTURE_DEF), found [llength $slices] and [llength $banks]"
}

# The bus station is named above the die, over the middle of its request
# and return registers.
set station [lsort -real $station]
gui::add_label [lindex $station [expr {[llength $station] / 2}]] [expr {$height + 5.0}] "bus station" center yellow 12

# data-buffer banks
foreach bank $banks {
    lassign [box_um [$bank getBBox]] x0 y0 x1 y1
    set label [lindex [split [plain [$bank getName]] .] 1]
    regsub {^fakeram7_} [[$bank getMaster] getName] {} size
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + 3.0}] $label center white 14
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 - 3.0}] $size center white 12
}

# The slice's four way SRAMs are placed inside its abstract, so they are
# taken from the slice's own DEF, in which the slice sits at the origin in R0.
set file [open $::env(PICTURE_SLICE_DEF)]
set text [read $file]
close $file
set sram [[ord::get_db] findMaster fakeram7_256x34]
set sram_width [expr {[$sram getWidth] / $unit}]
set sram_height [expr {[$sram getHeight] / $unit}]
regsub {^fakeram7_} [$sram getName] {} sram_size
set ways [regexp -all -inline -line {^\s*- (\S+) fakeram7_256x34 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) \S+ ;} $text]
if {[llength $ways] != 16} {
    error "expected 4 way SRAMs in $::env(PICTURE_SLICE_DEF), found [expr {[llength $ways] / 4}]"
}
foreach slice $slices {
    lassign [box_um [$slice getBBox]] slice_x0 slice_y0 slice_x1
    foreach {- name x y} $ways {
        set x0 [expr {$slice_x0 + $x / $unit}]
        set y0 [expr {$slice_y0 + $y / $unit}]
        mark $x0 $y0 [expr {$x0 + $sram_width}] [expr {$y0 + $sram_height}]
        regexp {u_way(\d)} $name - way
        gui::add_label [expr {$x0 + $sram_width / 2}] [expr {$y0 + $sram_height / 2}] $way center white 14
    }
    set middle [expr {($slice_x0 + $slice_x1) / 2}]
    gui::add_label $middle [expr {$slice_y0 + $sram_height + 4.0}] "way SRAMs, $sram_size" center white 12
    gui::add_label $middle [expr {$height - 8.0}] [$slice getName] center white 18
    set size [format "%.1f x %.1f um" [expr {$slice_x1 - $slice_x0}] $height]
    gui::add_label $middle [expr {$height - 16.0}] $size center gray 12
}

# Channels, each marked by a bar below the die with its width. The top
# region ends one channel's width west of u_slice0.
set west_edges [lmap slice $slices { lindex [box_um [$slice getBBox]] 0 }]
set east_edges [lmap slice $slices { lindex [box_um [$slice getBBox]] 2 }]
set gap [expr {[lindex $west_edges 1] - [lindex $east_edges 0]}]
set channel_west [concat [expr {[lindex $west_edges 0] - $gap}] [lrange $east_edges 0 end-1]]
foreach west $channel_west east $west_edges index {0 1 2 3} {
    mark $west -2.5 $east -0.5
    gui::add_label [expr {($west + $east) / 2}] -5.0 [format "channel %d, %.1f um" $index [expr {$east - $west}]] center white 12
}

# Pin groups, each marked by a bar over its span beside the edge
set pin_groups {
    west  "test, clk, rst, scan" {scan_in scan_out test_mode scan_en clk rst_n cfg_clk cfg_rst_n}
    west  "control port" {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}
    west  "req_*" {req_data req_valid req_ready}
    west  "rsp_hdr/valid/ready" {rsp_hdr rsp_valid rsp_ready}
    west  "rsp_data" {rsp_data}
    north "mem_req_*" {mem_req_valid mem_req_ready mem_req_addr mem_req_id}
    north "mem_rsp_*" {mem_rsp_valid mem_rsp_id mem_rsp_beat mem_rsp_data}
}
foreach {edge label ports} $pin_groups {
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
    if {$edge eq "west"} {
        mark -2.5 $low -0.5 $high
        gui::add_label -3.5 $middle "$label ([llength $spans])" "right center" white 12
    } else {
        mark $low [expr {$height + 0.5}] $high [expr {$height + 2.5}]
        gui::add_label $middle [expr {$height + 5.0}] "$label ([llength $spans])" center white 12
    }
}
gui::set_display_controls "Misc/Regions" visible true

# legend below the channels
set legend {
    yellow "bus station, request: launch_data_q, launch_valid_q"
    green  "bus station, returns: g_return[s].ret_data_q, ret_valid_q"
    cyan   "bus station, other: credits, init-done, errors, inject, slice resets"
    white  "gray bars: pin groups beside the west and north edges, with their pin counts, and the channels"
}
set y -10.0
foreach {color text} $legend {
    gui::add_label 0.0 $y $text "left center" $color 12
    set y [expr {$y - 5.0}]
}

save_image -area [list -60.0 -29.0 [expr {$width + 3.0}] [expr {$height + 9.0}]] -resolution 0.26 $::env(PICTURE_PNG)
