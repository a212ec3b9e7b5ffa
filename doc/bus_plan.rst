=====================
Ulysses-DIR bus plan
=====================

The design
==========

The top's bus station (``u_station``) talks to the four slices over long
buses that run east along the strip. The strip is 462.8 um long and
79.9 um high. The top region ends at x = 136.3 um, and the slices stand at
x = 146.0, 227.7, 309.3 and 391.0 um, each 71.8 um wide, with channels of
9.8 um between them. All slice pins are on the slice's west edge, so a wire
to ``u_slice3`` crosses three slices and four channels, about 255 um from the
station.

Every bus to a slice is registered at both ends, once in the bus station and
once at the slice's port, and crosses the strip in one cycle from register to
register. Latency is then the same for every slice, and a GONE response takes
8 cycles, as "Ulysses-DIR specification", section "Latency and throughput"
derives. The slice's constraints give the top 70% of the period (778 ps) for
each crossing. The four return buses meet again in the merge, one cycle after
the station, and the merge feeds the DRAM request register, the egress and
the data buffer. The DRAM port's pins are on the north edge between x = 5 and
100 um, above the top region, so its buses stay in the top region.

Buses
=====

=================  ===============  =========  ================================  =================================
Bus                Wires            Direction  Register in the top               Register in the slice
=================  ===============  =========  ================================  =================================
request bus        53 + 4 valid     to slice   ``launch_data_q``,                ``u_ingress.station_data``,
                                               ``launch_valid_q``                ``u_ingress.station_valid``
return bus         4 x (62 + 1)     to top     ``g_return[s].ret_data_q``,       ``u_egress.bus_ret_data``,
                                               ``ret_valid_q``                   ``u_egress.bus_ret_valid``
request credit     4 x 1            to top     ``req_credit_q``                  ``u_ingress.bus_req_credit``
return credit      4 x 1            to slice   ``ret_credit_q``                  ``u_egress.credit_return``
error pulses       4 x 2            to top     ``parity_q``, ``protocol_q``      ``u_pipeline.parity_error``,
                                                                                 ``u_pipeline.protocol_error``
init-done          4 x 1            to top     ``init_done_q``                   ``u_init.init_done``
inject             4 x 1            to slice   ``inject_q``                      ``inject_parity``
reset              4 x 1            to slice   ``slice_rst_n_q``                 ``reset``
clock trunk        1 net            to slice   clock tree from ``clk``           the slice's own tree
scan               4 x (4 + 4)      both       top ports, no register            first and last flop of a chain
=================  ===============  =========  ================================  =================================

Top registers are in ``u_station``. The request bus is one payload shared by
all four slices, with one valid per slice. The return data register of each
slice is clocked through a clock gate enabled by that slice's valid, so the
valid wire also ends on the gate's enable. The scan wires run from the top's
``scan_in`` and ``scan_out`` ports straight to the slices' chains, and the
tables give their slack in the shift mode, at 10 ns.

The merge and the DRAM port's buses run inside the top region:

=============  ================  ===========================================  ==============================================
Bus            Wires             From                                         To
=============  ================  ===========================================  ==============================================
merge          4 x (62 + 1)      ``u_station`` return registers               ``u_merge`` FIFO entries
                                                                              (``g_fifo[s].g_entry[e].entry_q``), and
                                                                              through the pick to ``u_memory.out_q``,
                                                                              the egress and the data buffer
DRAM request   1 + 32 + 6 out,   ``u_memory.valid_q``, ``out_q``              ``mem_req_valid``, ``mem_req_addr``,
               1 in                                                           ``mem_req_id`` pins; ``mem_req_ready`` to
                                                                              the queue's clock gates and count
DRAM data      1 + 6 + 1 + 256   ``mem_rsp_*`` pins                           write data and address of the banks
                                                                              (``u_buffer.u_bank*.u_macro``) with no
                                                                              register, valid and beat to ``u_buffer``
                                                                              and ``u_egress`` registers
=============  ================  ===========================================  ==============================================

The wires of ``u_slice1`` to ``u_slice3`` cross ``u_slice0``, about 290 of
them with the clock, and fewer cross each slice further east. ``u_slice0``
has 1,250 M6 tracks, so the buses take about a quarter of them.

Layers and repeaters
====================

The slices use M1 to M5 and keep the top out of those layers. Over a slice
the top has M6 for the east-west runs and M7 for turns, and a wire drops to
the slice's M4 pin in the channel west of it. Repeaters can stand only in the
top region and in the channel rows, so a wire to ``u_slice3`` has a repeater
site about every 82 um and none over a slice. The tables below give each
bus's layers from the routed DEF of the top (``scripts/bus_layers.tcl``)
and its repeaters from the top's netlist, counted by the flat-timing script.
The far slices' buses run mostly on M6, as planned. The short buses to
``u_slice0`` and the merge stay mostly on M3 and M4 in the top region, and
the DRAM port's buses put a third or more of their wire on M6 on the way to
the north edge.

Repeater counts take in every buffer and inverter between the two
registers. On the request bus these include one inverter after each
launch register, whose scan flop has an inverted output only, and on the
DRAM data bus most of the 876 are hold buffers in front of the banks' write
data, which comes from the pins with no register.

Stations
========

One station at each end is the plan. A second station is added only when
flat timing shows that a crossing does not fit in one cycle. It then goes
onto the path of every slice, not only the far one, so the latency stays
equal for all four slices (10 cycles). The eight request credits and six
return credits already cover the longer credit loop that this would make.

Each segment's slack
====================

The figures come from the flat run flat-final-2 of both levels on the
current layouts (top-final-3 and slice-final-6), with the final netlists and
SPEFs and propagated clocks.

.. generated tables begin

The tables below are generated by ``scripts/bus_plan_tables.py`` (``make
bus-plan FLAT_INPUTS=final``) from the flat run in ``build/checks/flat/final``
and from the routed layers that ``scripts/bus_layers.tcl`` read from the top's
DEF into ``build/checks/bus/final/layers.txt``. The flat run read these files,
with propagated clocks:

- top netlist: ``build/ulysses_dir/final/final.v``
- slice netlist: ``build/ulysses_slice/views/ulysses_slice.v``
- top SPEF: ``build/ulysses_dir/final/final.spef``
- slice SPEF: ``build/ulysses_slice/views/ulysses_slice.spef``
- top constraints of the mode: ``constraints/ulysses_dir.sdc``
- slice constraints of the mode, for its port budgets: ``constraints/ulysses_slice.sdc``

Whole design, in ps:

===============  =========  =========  ========  ========
Mode and corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
===============  =========  =========  ========  ========
func SS          37.7       0.0        9.1       0.0
func FF          268.1      0.0        2.0       0.0
shift SS         4916.4     0.0        9.1       0.0
shift FF         5157.1     0.0        2.0       0.0
===============  =========  =========  ========  ========

Long buses, in the functional mode, slacks in ps. A slice's request and return
rows time the worst path through that slice's pins, from register to register.
A merge row times the worst path from that slice's return registers in the bus
station through the merge, and the DRAM rows the worst path through the DRAM
port's pins. Layers give the two layers that carry most of the bus's routed
wire and their share of it. Repeaters are the buffers and inverters on the bus
in the top, with the longest chain of them on one wire, and the sites count
them in the top region west of u_slice0 and in the channels west of u_slice1,
u_slice2 and u_slice3.

============  ========  ==============  =======  =========  ==================  ========  ========  =======  =======
Bus           Slice     Layers          Wire um  Repeaters  Sites               Setup SS  Setup FF  Hold SS  Hold FF
============  ========  ==============  =======  =========  ==================  ========  ========  =======  =======
request bus   u_slice0  M6 40%, M3 23%  1567     102 (3)    102 + 0 + 0 + 0     617.0     867.9     115.7    30.2
request bus   u_slice1  M6 79%, M3 7%   8091     205 (5)    148 + 57 + 0 + 0    502.6     818.2     173.2    63.1
request bus   u_slice2  M6 81%, M3 6%   12446    283 (10)   157 + 87 + 39 + 0   282.4     714.7     227.4    86.4
request bus   u_slice3  M6 84%, M3 5%   15688    323 (12)   158 + 86 + 75 + 4   198.7     664.7     262.8    113.6
return bus    u_slice0  M4 57%, M3 29%  525      12 (2)     12 + 0 + 0 + 0      661.6     863.1     9.1      8.3
return bus    u_slice1  M6 71%, M3 9%   6944     123 (4)    54 + 69 + 0 + 0     449.1     765.4     68.4     39.9
return bus    u_slice2  M6 74%, M4 7%   14167    308 (11)   156 + 86 + 66 + 0   148.4     619.7     139.6    76.3
return bus    u_slice3  M6 77%, M4 6%   20134    425 (13)   176 + 81 + 88 + 80  237.3     666.1     200.9    103.0
merge         u_slice0  M4 38%, M3 20%  2134     124 (2)    124 + 0 + 0 + 0     94.2      563.9     69.1     34.7
merge         u_slice1  M4 38%, M3 23%  2228     129 (3)    129 + 0 + 0 + 0     102.9     570.5     78.1     32.0
merge         u_slice2  M3 31%, M4 24%  2044     123 (3)    123 + 0 + 0 + 0     122.3     579.9     83.0     37.6
merge         u_slice3  M3 41%, M4 24%  1415     114 (2)    114 + 0 + 0 + 0     118.7     579.1     72.4     33.0
DRAM request  -         M6 39%, M3 19%  3778     108 (4)    108 + 0 + 0 + 0     97.3      327.1     55.5     21.0
DRAM data     -         M6 33%, M5 23%  15480    876 (4)    876 + 0 + 0 + 0     37.7      268.1     51.4     7.8
============  ========  ==============  =======  =========  ==================  ========  ========  =======  =======

The other wires between the bus station and the slices, slacks in ps, from the
functional mode except for the scan wires, which are timed in the shift mode:

==============  ========  ==============  =========  ========  ========  =======  =======
Wire            Slice     Layers          Repeaters  Setup SS  Setup FF  Hold SS  Hold FF
==============  ========  ==============  =========  ========  ========  =======  =======
request credit  u_slice0  M4 78%, M2 16%  0 (0)      825.8     936.5     35.9     24.7
request credit  u_slice1  M6 93%, M5 7%   0 (0)      764.7     913.3     88.0     48.8
request credit  u_slice2  M6 94%, M3 3%   2 (2)      656.3     859.5     181.0    97.5
request credit  u_slice3  M6 74%, M3 13%  6 (6)      446.5     764.5     358.3    175.4
return credit   u_slice0  M3 47%, M2 35%  1 (1)      708.1     913.8     144.3    41.6
return credit   u_slice1  M6 59%, M4 18%  3 (3)      566.0     844.1     258.4    99.8
return credit   u_slice2  M6 70%, M3 16%  4 (4)      486.1     809.0     322.2    132.0
return credit   u_slice3  M6 82%, M3 12%  5 (5)      427.7     778.0     367.8    160.6
error pulses    u_slice0  M4 33%, M6 31%  2 (1)      671.7     863.4     149.6    85.8
error pulses    u_slice1  M6 50%, M4 17%  9 (6)      490.6     783.4     234.1    124.3
error pulses    u_slice2  M6 56%, M4 17%  8 (4)      447.0     759.1     337.9    181.1
error pulses    u_slice3  M6 65%, M7 12%  24 (14)    148.5     615.8     499.9    258.9
init-done       u_slice0  M4 34%, M2 26%  1 (1)      673.0     851.6     138.8    92.2
init-done       u_slice1  M6 51%, M4 20%  5 (5)      462.0     773.1     326.2    161.9
init-done       u_slice2  M6 74%, M4 12%  3 (3)      541.7     802.8     248.3    133.9
init-done       u_slice3  M6 67%, M5 17%  8 (8)      308.8     698.4     460.0    231.3
inject          u_slice0  M4 37%, M2 27%  2 (2)      532.0     828.4     271.9    111.0
inject          u_slice1  M6 46%, M4 29%  4 (4)      441.1     785.1     353.9    153.1
inject          u_slice2  M6 70%, M3 9%   5 (5)      365.9     748.6     414.4    182.0
inject          u_slice3  M6 62%, M4 15%  13 (13)    199.2     660.8     584.3    264.4
reset           u_slice0  M3 59%, M2 38%  1 (1)      684.3     903.4     169.5    52.2
reset           u_slice1  M6 91%, M3 6%   2 (2)      623.8     871.8     220.8    79.8
reset           u_slice2  M6 64%, M3 15%  5 (5)      451.0     792.2     368.9    147.6
reset           u_slice3  M6 61%, M3 28%  5 (5)      525.5     820.2     312.9    127.7
scan in         u_slice0  M6 38%, M4 25%  8 (2)      5044.0    5253.1    140.3    63.8
scan in         u_slice1  M6 66%, M7 19%  12 (3)     5015.5    5232.8    163.8    82.3
scan in         u_slice2  M6 78%, M7 19%  16 (4)     4922.8    5187.5    212.8    105.0
scan in         u_slice3  M6 81%, M7 16%  20 (5)     4932.8    5183.9    264.8    137.2
scan out        u_slice0  M4 48%, M6 32%  8 (2)      5154.2    5289.4    171.7    86.9
scan out        u_slice1  M6 49%, M4 41%  12 (3)     5084.5    5258.4    214.5    113.9
scan out        u_slice2  M6 86%, M4 9%   16 (4)     5058.8    5239.8    234.6    134.1
scan out        u_slice3  M6 96%, M4 2%   20 (5)     4974.8    5218.2    287.2    165.9
==============  ========  ==============  =========  ========  ========  =======  =======

The least setup slack of any crossing is 148.4 ps, at SS on the return bus of
u_slice2, so every crossing fits in one cycle and no second station is needed
on these inputs.
The least hold slack of any crossing is 8.3 ps, at FF on the return bus of
u_slice0.

The request bus is one tree for all four slices, so the counts above share its
trunk. It holds 342 repeaters in all (1 BUFx10 R, 4 BUFx2 L, 188 BUFx2 R, 1
BUFx3 L, 66 BUFx3 R, 1 BUFx5 R, 9 BUFx6f R, 4 BUFx8 R, 1 HB1xp67 L, 10 HB1xp67
R, 57 INVx1 R).

Slice port budgets. The slice's constraints give every input and output 777.7
ps outside the slice for setup and 0.0 ps for hold in the functional mode
(7000.0 ps and 0.0 ps in the shift mode), counted from the mean clock arrival
at the slice's own registers, and the same set serves all four placements. A
margin below, in ps, is the part of the budget that the top's side leaves
unused at that placement. For setup it is the budget's latest arrival less the
data's arrival at an input pin, or the time by which the top needs an output
less the latest time the budget lets the slice deliver it. For hold it is the
data's earliest arrival at an input less the budget's earliest, or the
earliest time the budget lets an output change less the time until which the
top needs it held. Each is the least over both corners, with the corner named,
in the functional mode, or in the shift mode for the scan wires. A negative
margin means that the slice's own sign-off does not cover that crossing at
that placement.

Setup margins of the slice port budgets:

==============  =========  =========  =========  =========  ===========
Wire            u_slice0   u_slice1   u_slice2   u_slice3   Worst slice
==============  =========  =========  =========  =========  ===========
request bus     516.1 SS   404.1 SS   174.2 SS   85.1 SS    u_slice3
return bus      568.8 SS   337.7 SS   26.1 SS    134.1 SS   u_slice2
request credit  694.6 SS   664.1 SS   523.4 SS   322.8 SS   u_slice3
return credit   600.7 SS   458.2 SS   382.2 SS   323.9 SS   u_slice3
error pulses    561.6 SS   364.9 SS   321.9 SS   29.3 SS    u_slice3
init-done       615.9 SS   393.0 SS   473.5 SS   240.1 SS   u_slice3
inject          493.6 SS   379.3 SS   304.8 SS   133.0 SS   u_slice3
reset           603.3 SS   562.7 SS   374.9 SS   449.5 SS   u_slice2
scan in         2301.2 SS  2265.4 SS  2175.7 SS  2146.1 SS  u_slice3
scan out        2421.2 SS  2348.5 SS  2306.3 SS  2236.4 SS  u_slice3
==============  =========  =========  =========  =========  ===========

Hold margins of the slice port budgets:

==============  ========  ========  ========  ========  ===========
Wire            u_slice0  u_slice1  u_slice2  u_slice3  Worst slice
==============  ========  ========  ========  ========  ===========
request bus     14.6 FF   43.1 FF   67.1 FF   92.2 FF   u_slice0
return bus      -58.2 SS  -42.3 SS  41.1 FF   65.3 FF   u_slice0
request credit  -33.3 SS  -2.4 SS   72.2 FF   146.6 FF  u_slice0
return credit   21.7 FF   79.2 FF   108.5 FF  136.5 FF  u_slice0
error pulses    52.3 FF   98.5 FF   152.9 FF  231.9 FF  u_slice0
init-done       19.4 SS   111.6 FF  83.0 FF   180.3 FF  u_slice0
inject          60.4 FF   115.3 FF  143.6 FF  222.8 FF  u_slice0
reset           20.7 FF   37.0 FF   112.4 FF  92.8 FF   u_slice0
scan in         48.5 FF   66.3 FF   88.3 FF   107.3 FF  u_slice0
scan out        44.3 FF   71.4 FF   87.9 FF   120.3 FF  u_slice0
==============  ========  ========  ========  ========  ===========

The least setup margin is 26.1 ps, at SS on the return bus of u_slice2, and
the least hold margin -58.2 ps, at SS on the return bus of u_slice0.
The budgets do not hold at every placement. These 4 margins are negative:

- hold, return bus of u_slice0: -58.2 ps
- hold, return bus of u_slice1: -42.3 ps
- hold, request credit of u_slice0: -33.3 ps
- hold, request credit of u_slice1: -2.4 ps

Clock arrival at the registers of each level, midway between early and late,
in ps, with the trunk's late arrival at each slice's ``clk`` pin, its
repeaters and its layers:

========  =======  =======  ================  ===============  =============
Level     Mean SS  Mean FF  Trunk at clk, SS  Trunk repeaters  Trunk layers
========  =======  =======  ================  ===============  =============
top       548.7    293.1    -                 -                -
station   545.3    291.4    -                 -                -
u_slice0  531.5    300.6    322.8             7                M6 91%, M7 7%
u_slice1  543.3    303.3    335.1             8                M6 91%, M7 7%
u_slice2  531.2    301.1    322.4             7                M6 91%, M7 7%
u_slice3  535.8    299.2    325.0             7                M6 91%, M7 7%
========  =======  =======  ================  ===============  =============

.. generated tables end

The slice port budgets
======================

The slice has one set of port budgets for all four placements, and the
tables above check it at each of them. The setup side holds everywhere, with
the least room on the return bus of ``u_slice2`` at SS. The hold side does
not hold at the outputs of the two near slices. The return buses of
``u_slice0`` and ``u_slice1`` and their request credits reach station
registers whose clock comes up to about 50 ps after the slice's own
registers at SS: the station's late arrival is about 584 ps against the
slice's mean of 531.5 ps, and the return registers sit behind their clock
gate. The slice's constraints promise only that an output holds until its own
clock edge (a minimum output delay of 0), so they leave these crossings to the
top. The crossings themselves meet hold in the flat run (+9.1 ps at SS and
+8.3 ps at FF on the return bus of ``u_slice0``), because the slice's
clock-to-output path takes about 90 ps. A change inside the slice that
shortened that path would not show in the slice's own sign-off, only in the
flat run. A hold budget at the slice's outputs (a minimum output delay of
about -60 ps) would close the gap. It has not been made, because the slice
is signed off on its present constraints.

The margins count from the mean clock arrival at the slice's registers, as
the budgets do, and leave out the spread of the clock inside the slice, a few
picoseconds.

Refreshing the tables
=====================

``make bus-plan`` runs flat timing on the final netlists and SPEFs of both
levels, reads the layers of the top's final DEF and rewrites the tables
above. ``make bus-plan FLAT_INPUTS=placed`` does the same on the placed
netlists with wire estimates and ideal clocks. ``make flat-timing`` gives the
verdicts, and ``make check-targets`` holds the clock figures of the same run
to 30 ps between the levels.
