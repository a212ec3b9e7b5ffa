# Clock insertion delay of the routed block at one corner: the mean clk
# arrival of its registers, from its own extraction, for a range of slews
# at the clk pin. The level above aims the block's clock pin with it.
source flow/lib.tcl
source flow/$flow(settings)/setup.tcl

read_kit
read_db $flow(results)/final/final.odb
read_mode $::env(VIEW_SDC)
read_spef $flow(results)/final/final.spef

set output [open $::env(VIEW_OUTPUT) w]
puts $output "# $design(top) clk insertion delay, corner $::env(VIEW_CORNER): pin slew (ps), mean register arrival (ps)"
foreach slew {5 10 20 30 40 60 80 120} {
    set_input_transition $slew [get_ports clk]
    set mean [mean_clock_arrival clk]
    if {$mean <= 0} {
        error "no register arrival at slew $slew ps"
    }
    puts $output [format "%d %.2f" $slew $mean]
}
close $output
