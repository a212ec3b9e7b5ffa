# Both placed levels spoiled so that every layout target fails

# cells added until a slice and the top region are 60% full
proc crowd {level east} {
    set block [dict get $::blocks $level]
    set master [[dict get $::databases $level] findMaster BUFx16f_ASAP7_75t_R]
    set count 0
    while {1} {
        lassign [utilization $block $east] cells free
        if {$cells > 0.6 * $free} break
        for {set i 0} {$i < 50} {incr i} {
            set inst [odb::dbInst_create $block $master "crowd_[incr count]"]
            $inst setLocation 0 0
            $inst setPlacementStatus PLACED
        }
    }
}
crowd slice ""
crowd top $top_width

# the last slice 5 um further east, so channel 3 is too wide
set slice [$top_block findInst u_slice3]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + 5 * [$top_block getDbUnitsPerMicron]}] $y

# every other cell of the slice swapped for its SLVT twin
set slice_db [dict get $databases slice]
odb::read_lef $slice_db $::env(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set index 0
foreach inst [$slice_block getInsts] {
    if {[$inst isBlock] || [incr index] % 2} continue
    regsub {_[RL]$} [[$inst getMaster] getName] {_SL} name
    set twin [$slice_db findMaster $name]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
