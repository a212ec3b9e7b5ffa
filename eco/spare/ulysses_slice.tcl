# Spare cells of the slice (specification, "Spare cells")

# logic group: one scan flop, seven gates and the tie cell that holds every
# input low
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
}

# Regions. A unit's groups sit at the centres of its registers, split in
# as many parts as it has groups. The spread groups sit at the centres of
# the cells in each part of a grid over the core.
set spare(regions) {
    pipeline    {kind logic groups 2 registers {u_pipeline.*}}
    busy        {kind logic groups 2 registers {u_busy.*}}
    reservation {kind logic groups 2 registers {u_reservation.*}}
    ageing      {kind logic groups 2 registers {u_reservation.age_count* u_reservation.g_entry*entry_aged* u_reservation.g_entry*entry_mark*}}
    spread      {kind logic groups 4 grid {2 2}}
}

# clock leaves of the spare flops
# The slice's free-running leaves are few, small and far apart, so a spare
# flop may reach 25 um to one. Nothing but the gates of busy-table entries
# lies within that reach of spare_spread1, east of the SRAMs, so its flop
# alone sits behind the gate of one entry.
set spare(leaf_reach) 25
set spare(entry_clocked) {spread1}
