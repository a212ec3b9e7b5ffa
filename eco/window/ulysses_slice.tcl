# Metal-only ECO of the slice: one more bit of the age counter
# (specification, "Metal-only ECO (release 1.5)")

# The counter's registers, the entry ages that its tick drives, and the
# register whose output is the slice's synchronous reset
set window(counter) {u_reservation.age_count*}
set window(ages) {u_reservation.g_entry*.entry_mark* u_reservation.g_entry*.entry_aged*}
set window(reset) {reset$_DFF_P_}

# The cells that the logic takes: for each role the nearest free spare to
# the tick's driver whose tie wire reaches its inputs without M4 or above.
# Most groups reach their flop's D over M4, so the flop is
# spare_spread2_ff, 9.5 um north of the gates. The floorplan check reads
# window(used) to tell used spares from free ones.
set window(used) {
    spare_spread2_ff spare_ageing0_xor spare_ageing0_nand spare_ageing0_inv0
    spare_ageing0_nor spare_ageing0_inv1
}

# The new bit, kept inverted in the flop as every register of the slice is
# (its QN is count_n), and the new tick, which is low in the one cycle in
# 4,096 when all twelve bits are ones:
#   next     = reset_n & (count_n ^ tick_n)     bit 11 toggles at the old tick
#   tick_new = tick_n | count_n                 the old tick with bit 11 set
# tick_n is the old tick's net and tick_new_n the net of the entry ages.
set window(logic) {
    xor  {A count_n B tick_n Y sum}
    nand {A reset_n B sum Y held_n}
    inv0 {A held_n Y next}
    ff   {D next SE scan_enable SI scan_in QN count_n}
    nor  {A tick_n B count_n Y wrap}
    inv1 {A wrap Y tick_new_n}
}

# The new flop joins a chain of this length between two of its flops, at the
# link with the least new wire.
set window(chain_length) 886

# Layers that the new wires may take. M4 and M5 keep every shape.
set window(layers) M2-M3
