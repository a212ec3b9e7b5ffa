Slice: first sign-off run
=========================

The first whole sign-off run of the routed slice (slice-final-3) passed
timing in both modes at both corners, routing, DRC and LVS, and failed six
checks. Three of them had one cause.

::

    FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: bus_req_valid, bus_ret_credit
    FAIL  equiv        fail macros: 4 of 180 macro inputs differ from the synthesised netlist: u_way3.u_macro/clk, ...
    FAIL  rtl          fail macros: 4 of 180 macro inputs differ from the RTL: u_way3.u_macro/clk, ...
    ERROR power        the workload +test=workload fails on the final netlist: BENCH FAIL
    FAIL  gatesim      12 of 24 items passed (every run of the final netlist fails)
    FAIL  clocks       fail slew/func/TT: 92.406 ps (at most 60), u_egress.g_entry[0].data[20]$_DFF_P_/CLK; 19 of 3519 pins over

SRAM clocks on a gated leaf
---------------------------

The clock tree is built without the SRAMs' clock pins, which were then
hung on the leaf net of the nearest flop. That leaf can lie behind a clock
gate, and it did for all four ways, so an SRAM saw no clock edge while the
gate of a nearby register group was off. The netlist simulation therefore
lost reads and writes, and the equivalence checks found the macros' clock
inputs changed.

Each SRAM now gets a clock buffer of its own beside its pin. The buffer is
a copy of the nearest leaf buffer whose path back to the port passes no
clock gate, and it is fed from that leaf buffer's input, so the SRAM is
clocked about as late as the flops around it. Over the new tree, before
repair, setup read -9.2 ps and hold -46.1 ps (-15.4 and -68.6 ps before,
where the port buffers below also moved the hold figure).

Port buffers
------------

Repair had put a buffer behind most ports as a side effect, but not behind
``bus_req_valid`` and ``bus_ret_credit``. Placement now puts a buffer on
every port before it repairs slew and load.

Utilization
-----------

The project's floorplan check on the final DEF read 54.3% (limit 54.0%).
Hold repair had added about 1,560 buffers, most of them on scan chain SI
pins and at input ports. The kit's bar on ``*xp*`` cells also keeps out the
HB hold buffers. Freed over the built tree, they took the tree stage from
941 hold buffers to 739 on the same placement.

Results
-------

==========================  ================  ================
Figure                      slice-final-3     slice-final-4
==========================  ================  ================
func setup, SS (ps)         61.1              44.1
func hold, SS / FF (ps)     15.5 / 11.2       37.1 / 11.6
shift hold, SS / FF (ps)    15.5 / 11.2       37.1 / 11.6
router violations           0                 0
global route overflow       0                 0
utilization, plan's (%)     54.3              53.8
==========================  ================  ================

slice-final-4 holds 999 HB cells and 1,472 BUF cells. In that run the HB
cells were freed from global route on only. slice-final-5 also freed them
in the tree stage, as the experiment did, and reached 53.5% with 1,490 HB
cells and 992 BUF cells, but it broke a slew limit at sign-off (see the
second sign-off record).

The slow clock edges were most likely those of the gated leaves that also
drove a long wire to an SRAM clock pin, but that was not traced. In
slice-final-4 the pin named above reads 17.8 ps at TT, and no register
clock pin reads over 55 ps.
