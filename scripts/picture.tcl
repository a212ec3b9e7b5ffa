# Layout picture of a DEF: cells, macros, pins and the M5 straps
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $unit}]
set height [expr {double([$die dy]) / $unit}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 480}] $::env(PICTURE_PNG)
