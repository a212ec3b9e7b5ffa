# Clock insertion delay of the slice after the ageing ECO at one corner, as
# the released slice's table is written
source flow/lib.tcl
source flow/ulysses_slice/setup.tcl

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
