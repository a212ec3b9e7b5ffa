# Spare cells of the top (specification, "Spare cells")

# logic group as in the slice, and a repeater group for the channels
set spare(kinds) {
    logic {
        ff    SDFHx1_ASAP7_75t_R
        inv0  INVx1_ASAP7_75t_R
        inv1  INVx1_ASAP7_75t_R
        nand  NAND2xp5_ASAP7_75t_R
        nor   NOR2xp33_ASAP7_75t_R
        xor   XOR2xp5_ASAP7_75t_R
        aoi   AOI22xp5_ASAP7_75t_R
        oai   OAI22xp5_ASAP7_75t_R
        tie   TIELOx1_ASAP7_75t_R
    }
    repeater {
        buf0  BUFx12f_ASAP7_75t_R
        buf1  BUFx12f_ASAP7_75t_R
        tie   TIELOx1_ASAP7_75t_R
    }
}

# Regions of the top region, then the channel west of each slice, where the
# request and return buses have their repeater sites. Data-buffer control is
# the buffer's registers other than its rows and the registers that hold
# beats (staging registers up to release 1.6, beat registers from 1.6.1).
set spare(regions) {
    station {kind logic groups 2 registers {u_station.*}}
    buffer  {kind logic groups 2 registers {u_buffer.*} except {u_buffer.g_row* u_buffer.stage* u_buffer.beat*}}
    config  {kind logic groups 2 registers {u_config_regs.*}}
    spread  {kind logic groups 6 grid {3 2}}
    channel {kind repeater groups 8 channels {u_slice0 u_slice1 u_slice2 u_slice3}}
}

# clock leaves of the spare flops
# The top's free-running leaves are many and small. A 23 um branch on a
# leaf of seven flops cost 2.3 ps of setup, so a spare flop reaches 12 um at
# most. Only the gate of one merge FIFO entry passes the leaf rules within
# that reach of spare_spread2, so its flop alone sits behind it.
set spare(leaf_reach) 12
if {[info exists ::env(SPARE_LEAF_REACH)]} {
    set spare(leaf_reach) $::env(SPARE_LEAF_REACH)
}
set spare(entry_clocked) {spread2}
