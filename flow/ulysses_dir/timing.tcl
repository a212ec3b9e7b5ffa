# ulysses_dir final timing of one mode at one corner, with that corner's libraries alone
source flow/lib.tcl
source flow/ulysses_dir/setup.tcl

set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
read_kit
read_db $flow(results)/final/final.odb
read_mode [dict get [list func $design(sdc) shift $design(shift_sdc)] $mode]
read_spef $flow(results)/final/final.spef
report_stage final $mode.$corner
report_clock_skew > $flow(results)/final.$mode.$corner.clock.txt
report_clock_latency -include_internal_latency >> $flow(results)/final.$mode.$corner.clock.txt

# The port budgets count from the mean clock arrival at the registers,
# which is the insertion delay that the level above balances against.
set channel [open $flow(results)/final.$mode.$corner.clock.txt a]
foreach clock {clk cfg_clk} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "no register arrival on $clock"
    }
    puts $channel [format "mean arrival at the registers, %s: %.1f ps" $clock $mean]
}
close $channel
