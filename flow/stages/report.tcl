# Final timing of one mode at one corner, with that corner's libraries alone
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_kit
read_db $flow(results)/final/final.odb
read_mode [dict get [list func $design(sdc) shift $design(shift_sdc)] $mode]
read_spef $flow(results)/final/final.spef
report_stage final $mode.$corner
report_clock_skew > $flow(results)/final.$mode.$corner.clock.txt
report_clock_latency >> $flow(results)/final.$mode.$corner.clock.txt
