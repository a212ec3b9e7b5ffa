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
has 1,250 M6 tracks. The top's M6 straps over a slice take about 390 of
them, so the buses use about a third of the rest.

Layers and repeaters
====================

The slices use M1 to M5 and keep the top out of those layers. Over a slice
the top has M6 for the east-west runs and M7 for turns, and a wire drops to
the slice's M4 pin in the channel west of it. Repeaters can stand only in the
top region and in the channel rows, so a wire to ``u_slice3`` has a repeater
site about every 82 um and none over a slice. The tables below give each
bus's layers from the routed DEF of the top (``scripts/bus_layers.tcl``)
and its repeaters from the top's netlist, counted by the flat-timing script.
The far slices' buses run mostly on M6, as planned. The return bus of
``u_slice0`` and the merge stay mostly on M3 and M4 in the top region. The
request bus to ``u_slice0`` is part of the far slices' request tree, so
about half of its wire is on M6. The DRAM port's buses put a third or more
of their wire on M6 on the way to the north edge.

Repeater counts take in every buffer and inverter between the two
registers. On the request bus these include one inverter after each
launch register, whose scan flop has an inverted output only. On the DRAM
data bus 496 of the 1,105 are hold buffers, 494 of them on the wires to the
banks' write data, which comes from the pins with no register.

Stations
========

One station at each end is the plan. A second station is added only when
flat timing shows that a crossing does not fit in one cycle. It then goes
onto the path of every slice, not only the far one, so the latency stays
equal for all four slices (10 cycles). The eight request credits and six
return credits already cover the longer credit loop that this would make.

Each segment's slack
====================

The figures come from the flat run flat-ageing-1 of both levels on the
layouts of release 1.2 (top-eco-1, the released top-final-5 after its budget
ECO, and the slice after its ageing ECO), with the final netlists and SPEFs
and propagated clocks. The top's port budgets count from a register of the
top's own tree (integration notes, "Flat timing"). The least setup slack,
2.4 ps at SS, is on the DRAM data bus, from ``mem_rsp_beat`` to the data
buffer's slot flags (``u_buffer.in_use_q``), and the least hold slack is
5.0 ps at FF. Every crossing between the station and a slice keeps at least
201.7 ps of setup slack (return bus of ``u_slice3``) and 21.5 ps of hold
slack (request bus of ``u_slice0``).

.. generated tables begin

The tables below are generated by ``scripts/bus_plan_tables.py`` (``make
bus-plan FLAT_INPUTS=ageing_eco``) from the flat run in
``build/checks/flat/ageing_eco`` and from the routed layers that
``scripts/bus_layers.tcl`` read from the top's DEF into
``build/checks/bus/ageing_eco/layers.txt``. The flat run read these files,
with propagated clocks:

- top netlist: ``build/ulysses_dir_eco/final/final.v``
- slice netlist: ``build/ulysses_slice_eco/views/ulysses_slice.v``
- top SPEF: ``build/ulysses_dir_eco/final/final.spef``
- slice SPEF: ``build/ulysses_slice_eco/views/ulysses_slice.spef``
- top constraints of the mode: ``constraints/ulysses_dir.sdc``
- slice constraints of the mode, for its port budgets: ``constraints/ulysses_slice.sdc``

Whole design, in ps:

===============  =========  =========  ========  ========
Mode and corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
===============  =========  =========  ========  ========
func SS          2.4        0.0        18.3      0.0
func FF          269.7      0.0        5.0       0.0
shift SS         4891.4     0.0        18.3      0.0
shift FF         5158.7     0.0        5.0       0.0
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

============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
Bus           Slice     Layers          Wire um  Repeaters  Sites                Setup SS  Setup FF  Hold SS  Hold FF
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
request bus   u_slice0  M6 48%, M3 25%  1608     70 (3)     70 + 0 + 0 + 0       603.3     867.5     100.3    21.5
request bus   u_slice1  M6 82%, M3 7%   6823     176 (4)    113 + 63 + 0 + 0     498.6     815.9     198.9    75.7
request bus   u_slice2  M6 86%, M4 6%   11593    265 (6)    114 + 98 + 53 + 0    375.9     763.8     261.8    101.1
request bus   u_slice3  M6 89%, M4 5%   14465    297 (7)    113 + 97 + 87 + 0    345.3     741.4     276.6    115.8
return bus    u_slice0  M4 57%, M3 17%  816      128 (3)    128 + 0 + 0 + 0      581.2     819.2     66.4     44.2
return bus    u_slice1  M6 73%, M4 9%   6747     106 (4)    33 + 73 + 0 + 0      516.7     790.3     64.4     41.5
return bus    u_slice2  M6 76%, M4 8%   13316    273 (8)    122 + 79 + 72 + 0    363.2     719.8     117.7    73.4
return bus    u_slice3  M6 75%, M4 8%   19950    505 (13)   229 + 88 + 111 + 77  201.7     643.8     210.6    117.3
merge         u_slice0  M4 31%, M6 27%  1778     120 (2)    120 + 0 + 0 + 0      144.3     592.9     50.1     20.6
merge         u_slice1  M4 33%, M3 24%  2166     125 (3)    125 + 0 + 0 + 0      142.1     593.5     57.4     24.7
merge         u_slice2  M4 34%, M3 31%  1813     128 (3)    128 + 0 + 0 + 0      161.1     604.5     54.6     23.6
merge         u_slice3  M3 38%, M4 27%  1231     105 (2)    105 + 0 + 0 + 0      144.5     591.9     72.5     30.7
DRAM request  -         M6 43%, M5 17%  3456     110 (4)    110 + 0 + 0 + 0      45.7      302.2     118.5    53.7
DRAM data     -         M6 33%, M5 24%  16609    1105 (5)   1105 + 0 + 0 + 0     2.4       269.7     52.7     9.7
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======

The other wires between the bus station and the slices, slacks in ps, from the
functional mode except for the scan wires, which are timed in the shift mode:

==============  ========  ==============  =========  ========  ========  =======  =======
Wire            Slice     Layers          Repeaters  Setup SS  Setup FF  Hold SS  Hold FF
==============  ========  ==============  =========  ========  ========  =======  =======
request credit  u_slice0  M4 75%, M2 18%  1 (1)      761.3     902.0     74.3     44.1
request credit  u_slice1  M6 93%, M7 6%   1 (1)      704.6     882.6     119.5    64.1
request credit  u_slice2  M6 87%, M5 5%   4 (4)      607.8     828.4     211.5    112.9
request credit  u_slice3  M6 88%, M4 7%   4 (4)      577.8     819.3     232.0    120.2
return credit   u_slice0  M3 39%, M4 33%  1 (1)      689.1     906.2     143.9    36.4
return credit   u_slice1  M6 88%, M2 4%   2 (2)      623.8     869.2     204.0    72.2
return credit   u_slice2  M6 71%, M4 13%  4 (4)      472.4     800.6     331.8    132.7
return credit   u_slice3  M6 66%, M4 14%  6 (6)      340.0     737.8     445.6    191.6
error pulses    u_slice0  M6 44%, M4 37%  2 (1)      662.5     856.3     147.4    83.4
error pulses    u_slice1  M6 63%, M4 16%  6 (3)      599.8     828.8     197.3    106.2
error pulses    u_slice2  M6 66%, M4 12%  14 (8)     339.0     710.0     403.5    210.2
error pulses    u_slice3  M6 73%, M4 12%  15 (10)    211.3     652.0     313.9    169.1
init-done       u_slice0  M4 46%, M6 24%  1 (1)      658.8     857.0     146.1    87.2
init-done       u_slice1  M6 69%, M4 13%  5 (5)      511.1     793.9     282.5    144.0
init-done       u_slice2  M6 62%, M4 16%  4 (4)      526.9     785.9     261.5    150.2
init-done       u_slice3  M6 74%, M4 14%  4 (4)      503.3     785.5     279.2    150.6
inject          u_slice0  M6 46%, M4 19%  2 (2)      537.8     837.6     263.7    97.6
inject          u_slice1  M6 60%, M4 21%  4 (4)      447.0     789.7     348.0    143.1
inject          u_slice2  M6 48%, M4 31%  5 (5)      388.7     763.4     398.1    164.6
inject          u_slice3  M6 72%, M4 11%  7 (7)      308.2     720.6     469.8    205.2
reset           u_slice0  M3 69%, M2 30%  1 (1)      701.3     914.9     131.2    30.9
reset           u_slice1  M6 71%, M3 17%  3 (3)      591.1     857.2     231.1    83.8
reset           u_slice2  M6 62%, M4 15%  5 (5)      490.2     808.4     317.4    123.3
reset           u_slice3  M6 77%, M3 11%  6 (6)      402.8     768.7     396.9    162.1
scan in         u_slice0  M6 46%, M7 19%  8 (2)      5052.7    5264.5    141.3    55.2
scan in         u_slice1  M6 61%, M7 15%  12 (3)     4999.5    5230.0    190.0    85.7
scan in         u_slice2  M6 73%, M7 23%  16 (4)     4959.1    5203.1    236.8    109.7
scan in         u_slice3  M6 79%, M7 19%  20 (5)     4928.0    5182.5    249.1    122.9
scan out        u_slice0  M6 71%, M4 20%  8 (2)      5086.8    5252.5    97.7     69.1
scan out        u_slice1  M6 50%, M4 36%  12 (3)     5032.8    5218.4    139.3    91.9
scan out        u_slice2  M6 78%, M4 16%  16 (4)     4994.1    5194.9    189.9    126.3
scan out        u_slice3  M6 95%, M4 2%   20 (5)     4959.7    5185.6    213.5    137.1
==============  ========  ==============  =========  ========  ========  =======  =======

The least setup slack of any crossing is 201.7 ps, at SS on the return bus of
u_slice3, so every crossing fits in one cycle and no second station is needed
on these inputs.
The least hold slack of any crossing is 21.5 ps, at FF on the request bus of
u_slice0.

The request bus is one tree for all four slices, so the counts above share its
trunk. It holds 307 repeaters in all (8 BUFx2 L, 40 BUFx2 R, 176 BUFx3 R, 26
BUFx8 R, 57 INVx1 R).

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
top needs it held. Each is the least over both corners and both modes, with
the mode and corner named, as check-targets judges them. A negative margin
means that the slice's own sign-off does not cover that crossing at that
placement.

Setup margins of the slice port budgets:

==============  =============  =============  =============  =============  ===========
Wire            u_slice0       u_slice1       u_slice2       u_slice3       Worst slice
==============  =============  =============  =============  =============  ===========
request bus     511.6 func SS  411.7 func SS  292.2 func SS  260.4 func SS  u_slice3
return bus      458.5 func SS  387.3 func SS  248.4 func SS  79.5 func SS   u_slice3
request credit  641.1 func SS  617.5 func SS  487.1 func SS  456.3 func SS  u_slice3
return credit   612.3 func SS  560.9 func SS  396.3 func SS  263.5 func SS  u_slice3
error pulses    564.5 func SS  488.6 func SS  218.6 func SS  101.8 func SS  u_slice3
init-done       604.7 func SS  423.5 func SS  444.8 func SS  424.0 func SS  u_slice1
inject          485.6 func SS  368.2 func SS  314.4 func SS  230.7 func SS  u_slice3
reset           619.1 func SS  507.3 func SS  413.0 func SS  324.2 func SS  u_slice3
scan in         131.4 func SS  77.3 func SS   18.1 func SS   10.7 func SS   u_slice3
scan out        189.4 func SS  152.7 func SS  96.6 func SS   63.8 func SS   u_slice3
==============  =============  =============  =============  =============  ===========

Hold margins of the slice port budgets:

==============  ============  =============  =============  =============  ===========
Wire            u_slice0      u_slice1       u_slice2       u_slice3       Worst slice
==============  ============  =============  =============  =============  ===========
request bus     11.8 func FF  58.9 func FF   77.1 func FF   91.1 func FF   u_slice0
return bus      6.8 func SS   5.5 func SS    54.1 func FF   92.2 func FF   u_slice1
request credit  7.1 func SS   25.7 func FF   84.8 func FF   91.4 func FF   u_slice0
return credit   11.0 func FF  35.6 func FF   103.4 func FF  161.2 func FF  u_slice0
error pulses    44.7 func FF  79.0 func FF   177.7 func FF  141.8 func FF  u_slice0
init-done       33.5 func SS  103.4 func FF  108.7 func FF  107.2 func FF  u_slice0
inject          56.3 func FF  116.8 func FF  136.8 func FF  177.2 func FF  u_slice0
reset           8.6 func FF   60.6 func FF   97.4 func FF   135.9 func FF  u_slice0
scan in         34.8 func FF  65.7 func FF   82.9 func FF   99.3 func FF   u_slice0
scan out        24.6 func SS  60.7 func FF   85.9 func FF   98.3 func FF   u_slice0
==============  ============  =============  =============  =============  ===========

The least setup margin is 10.7 ps, at func SS on the scan in of u_slice3, and
the least hold margin 5.5 ps, at func SS on the return bus of u_slice1.
The budgets hold at every placement.

Clock arrival at the registers of each level, midway between early and late,
in ps, with the trunk's late arrival at each slice's ``clk`` pin, its
repeaters and its layers:

========  =======  =======  ================  ===============  =============
Level     Mean SS  Mean FF  Trunk at clk, SS  Trunk repeaters  Trunk layers
========  =======  =======  ================  ===============  =============
top       600.1    313.1    -                 -                -
station   597.9    311.4    -                 -                -
u_slice0  599.6    332.1    356.7             7                M6 93%, M7 6%
u_slice1  590.3    322.9    346.8             7                M6 93%, M7 6%
u_slice2  598.0    330.8    355.1             7                M6 92%, M7 6%
u_slice3  588.9    321.8    345.4             7                M6 92%, M7 6%
========  =======  =======  ================  ===============  =============

.. generated tables end

The slice port budgets
======================

The slice has one set of port budgets for all four placements, and the
tables above check it at each of them, in both modes at both corners, as
``make check-targets`` does. On the released top, top-final-5, four margins
were negative (flat-final-4, runs ``targets-final-1``):

======================================  ========  =================
Margin                                  Worst     top-eco-1
======================================  ========  =================
hold, return bus of ``u_slice0``        -48.1 SS  +6.2 SS
hold, request credit of ``u_slice0``    -20.1 SS  +6.4 SS
hold, return bus of ``u_slice1``        -1.9 SS   +4.8 SS
setup, scan in of ``u_slice3``          -15.7 SS  +12.0 SS
======================================  ========  =================

The three hold misses were at station registers whose late clock arrival at
SS lay some 40 ps after the slice's mean register arrival: 5% of on-chip
variation on about 600 ps of tree that they share with the slice's trunk
only at the ``clk`` port, and, for the return registers, their clock gate.
The slice's constraints promise only that an output holds until the
slice's own mean clock edge plus the hold uncertainty, so they left these
crossings to the top. The released top met them only because the slice's
clock-to-output path is longer than that. The setup miss was in the
functional mode, where the top's constraints give the tester 40% of the
period ahead of ``scan_in`` and the slice's give every input 70%, which
left the wire to ``u_slice3`` 333 ps; it took 349 ps at SS.

The budget ECO on the released top (``eco/``, record
``runs/top_budget_eco.rst``) closes them on the top's side and leaves the
slice as it is: a delay cell (HB1xp67 to HB3xp67) before the station's
loads of every slice output under 5 ps of margin, 50 in all, and larger
repeaters, in place, on the four scan inputs of ``u_slice3``. Every margin
in the tables is now 0 or more.

Two other fixes were looked at. A hold budget at the slice's outputs, a
minimum output delay of -50 ps, would cover the gap at SS, but one SDC
serves both corners, and at FF the routed slice does not meet it. ``make
output-hold-probe`` times the routed slice (slice-final-8, final
extraction) with that one line of its functional constraints changed (run
output-hold-probe-1):

======  ==============  ===============  ==================
Corner  Outputs timed   Outputs failing  Worst hold slack
======  ==============  ===============  ==================
SS      71              0                +23.5 ps
FF      71              53               -16.2 ps
======  ==============  ===============  ==================

Hold repair would put at least one delay cell on each of the 50 bus
outputs, at least 2.9 um2 with the smallest (HB1xp67, 0.058 um2), and the
slice has at most 2.1 um2 left under its 54% utilization (2,288 of 4,240
um2 used). Bringing the return registers' clock forward would change the
top's clock tree, leave the request credit's register, which has no gate,
short, and take as much hold slack from the merge, which those registers
start.

The margins count from the mean clock arrival at the slice's registers, as
the budgets do, and leave out the spread of the clock inside the slice, a few
picoseconds.

Refreshing the tables
=====================

``make bus-plan`` runs flat timing on the final netlists and SPEFs of both
levels, the top after its budget ECO, reads the layers of the top's final DEF
and rewrites the tables above. ``FLAT_INPUTS=final`` takes the released top
before the ECO instead, and ``FLAT_INPUTS=placed`` the placed netlists with
wire estimates and ideal clocks. ``make flat-timing`` gives the verdicts, and
``make check-targets`` holds the clock figures of the same run to 30 ps
between the levels and every budget margin to 0 or more.

Speed grade 1.1 GHz
===================

The grade keeps the buses, stations and layers of the plan above, and its
top and slices are laid out anew at 909 ps. The slice's budget gives 68% of
the period outside the slice, and 70% (636 ps) to the scan inputs
(specification, "Speed grade 1.1 GHz"). The figures come from the flat run
of the grade's final layouts, the top after release 1.1's budget ECO. The
generated paragraph on the slice port budgets names only the common 618 ps;
the margins of the scan inputs in its tables are taken against their own
636 ps, since the check scripts read a port's own budget.

.. generated tables begin grade_1100

The tables below are generated by ``scripts/bus_plan_tables.py`` (``make
grade-bus-plan``) from the flat run in
``build/grade_1100/checks/flat/budget_eco`` and from the routed layers that
``scripts/bus_layers.tcl`` read from the top's DEF into
``build/grade_1100/checks/bus/budget_eco/layers.txt``. The flat run read these
files, with propagated clocks:

- top netlist: ``build/grade_1100/ulysses_dir_eco/final/final.v``
- slice netlist: ``build/grade_1100/ulysses_slice/views/ulysses_slice.v``
- top SPEF: ``build/grade_1100/ulysses_dir_eco/final/final.spef``
- slice SPEF: ``build/grade_1100/ulysses_slice/views/ulysses_slice.spef``
- top constraints of the mode: ``constraints/ulysses_dir_1100.sdc``
- slice constraints of the mode, for its port budgets: ``constraints/ulysses_slice_1100.sdc``

Whole design, in ps:

===============  =========  =========  ========  ========
Mode and corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
===============  =========  =========  ========  ========
func SS          14.0       0.0        17.0      0.0
func FF          197.6      0.0        4.2       0.0
shift SS         4981.4     0.0        17.0      0.0
shift FF         5190.1     0.0        4.2       0.0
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

============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
Bus           Slice     Layers          Wire um  Repeaters  Sites                Setup SS  Setup FF  Hold SS  Hold FF
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
request bus   u_slice0  M6 32%, M3 30%  1619     105 (4)    105 + 0 + 0 + 0      355.8     652.0     138.0    34.9
request bus   u_slice1  M6 76%, M3 9%   7552     209 (6)    152 + 57 + 0 + 0     292.6     615.2     203.0    72.3
request bus   u_slice2  M6 81%, M3 6%   12250    297 (7)    153 + 91 + 53 + 0    142.6     556.4     258.9    99.1
request bus   u_slice3  M6 83%, M4 6%   15267    330 (8)    151 + 90 + 87 + 2    123.6     538.1     260.2    105.8
return bus    u_slice0  M4 48%, M3 27%  622      168 (3)    168 + 0 + 0 + 0      459.7     644.6     51.1     40.9
return bus    u_slice1  M6 75%, M4 8%   6691     117 (3)    43 + 74 + 0 + 0      390.5     609.9     60.7     45.8
return bus    u_slice2  M6 72%, M4 9%   13731    381 (11)   197 + 81 + 103 + 0   183.6     515.4     104.0    72.5
return bus    u_slice3  M6 77%, M4 6%   19413    504 (14)   206 + 85 + 92 + 121  158.7     493.2     187.2    114.1
merge         u_slice0  M4 37%, M3 21%  2197     122 (3)    122 + 0 + 0 + 0      97.7      445.2     71.3     30.5
merge         u_slice1  M4 33%, M3 21%  2735     128 (3)    128 + 0 + 0 + 0      65.0      436.2     84.7     34.2
merge         u_slice2  M4 29%, M3 24%  2112     128 (2)    128 + 0 + 0 + 0      84.3      436.9     83.4     38.4
merge         u_slice3  M3 28%, M4 27%  2052     126 (3)    126 + 0 + 0 + 0      61.5      425.7     81.2     35.2
DRAM request  -         M6 51%, M3 17%  2811     98 (4)     98 + 0 + 0 + 0       38.0      238.8     36.4     25.4
DRAM data     -         M6 35%, M5 24%  15466    722 (4)    722 + 0 + 0 + 0      14.0      197.6     33.0     4.2
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======

The other wires between the bus station and the slices, slacks in ps, from the
functional mode except for the scan wires, which are timed in the shift mode:

==============  ========  ==============  =========  ========  ========  =======  =======
Wire            Slice     Layers          Repeaters  Setup SS  Setup FF  Hold SS  Hold FF
==============  ========  ==============  =========  ========  ========  =======  =======
request credit  u_slice0  M4 90%, M2 4%   1 (1)      553.4     692.2     73.4     48.3
request credit  u_slice1  M6 78%, M3 10%  1 (1)      510.5     678.2     104.9    65.0
request credit  u_slice2  M6 80%, M3 8%   4 (4)      372.7     611.1     219.0    121.3
request credit  u_slice3  M6 90%, M3 8%   4 (4)      289.7     577.4     291.7    156.4
return credit   u_slice0  M3 48%, M4 30%  1 (1)      478.4     703.1     148.3    37.0
return credit   u_slice1  M6 70%, M3 16%  4 (4)      376.8     651.5     236.8    84.2
return credit   u_slice2  M6 63%, M2 16%  5 (5)      251.6     586.2     345.5    143.0
return credit   u_slice3  M6 77%, M3 9%   7 (7)      222.8     572.8     373.3    156.1
error pulses    u_slice0  M6 44%, M2 19%  2 (1)      485.3     656.1     102.3    78.3
error pulses    u_slice1  M6 57%, M4 18%  6 (4)      304.6     577.7     196.7    125.4
error pulses    u_slice2  M6 60%, M4 19%  7 (4)      343.8     573.7     251.7    160.5
error pulses    u_slice3  M6 73%, M5 9%   14 (7)     180.0     505.7     346.2    207.7
init-done       u_slice0  M2 39%, M4 28%  1 (1)      516.3     669.7     93.7     70.7
init-done       u_slice1  M6 56%, M4 21%  4 (4)      322.2     588.6     258.6    146.0
init-done       u_slice2  M6 63%, M4 19%  4 (4)      364.5     603.0     223.9    128.7
init-done       u_slice3  M6 77%, M4 15%  4 (4)      343.7     586.9     254.4    145.8
inject          u_slice0  M2 52%, M6 17%  3 (3)      329.7     637.8     278.0    98.1
inject          u_slice1  M6 55%, M4 21%  4 (4)      249.6     590.0     342.8    140.8
inject          u_slice2  M6 58%, M4 18%  7 (7)      173.2     550.9     423.9    177.1
inject          u_slice3  M6 76%, M4 12%  6 (6)      159.0     546.6     427.0    180.7
reset           u_slice0  M2 84%, M3 11%  1 (1)      482.1     706.7     147.9    34.1
reset           u_slice1  M6 60%, M3 24%  4 (4)      386.2     656.4     234.8    78.5
reset           u_slice2  M6 73%, M3 16%  4 (4)      306.0     621.8     306.5    110.1
reset           u_slice3  M6 77%, M3 11%  6 (6)      225.2     572.8     374.8    152.8
scan in         u_slice0  M6 54%, M7 27%  8 (2)      5012.2    5248.6    154.6    57.4
scan in         u_slice1  M6 69%, M7 22%  12 (3)     4988.7    5232.8    178.9    70.9
scan in         u_slice2  M6 77%, M7 19%  16 (4)     4991.9    5224.2    193.1    88.0
scan in         u_slice3  M6 81%, M7 16%  20 (5)     4981.4    5213.9    186.7    95.2
scan out        u_slice0  M4 57%, M6 23%  8 (2)      5100.6    5246.6    99.3     79.7
scan out        u_slice1  M6 72%, M4 25%  12 (3)     5059.2    5222.1    134.7    103.7
scan out        u_slice2  M6 92%, M4 7%   16 (4)     5042.2    5209.2    144.2    112.8
scan out        u_slice3  M6 97%, M4 1%   20 (5)     5008.0    5190.1    188.0    136.3
==============  ========  ==============  =========  ========  ========  =======  =======

The least setup slack of any crossing is 123.6 ps, at SS on the request bus of
u_slice3, so every crossing fits in one cycle and no second station is needed
on these inputs.
The least hold slack of any crossing is 34.1 ps, at FF on the reset of
u_slice0.

The request bus is one tree for all four slices, so the counts above share its
trunk. It holds 350 repeaters in all (1 BUFx10 R, 1 BUFx16f R, 30 BUFx2 L, 120
BUFx2 R, 43 BUFx3 L, 26 BUFx3 R, 13 BUFx4f L, 6 BUFx5 L, 2 BUFx5 R, 3 BUFx6f
L, 25 BUFx6f R, 1 BUFx8 L, 13 BUFx8 R, 4 HB1xp67 L, 5 HB1xp67 R, 6 INVx1 L, 51
INVx1 R).

Slice port budgets. The slice's constraints give every input and output 618.1
ps outside the slice for setup and 0.0 ps for hold in the functional mode
(7000.0 ps and 0.0 ps in the shift mode), counted from the mean clock arrival
at the slice's own registers, and the same set serves all four placements. A
margin below, in ps, is the part of the budget that the top's side leaves
unused at that placement. For setup it is the budget's latest arrival less the
data's arrival at an input pin, or the time by which the top needs an output
less the latest time the budget lets the slice deliver it. For hold it is the
data's earliest arrival at an input less the budget's earliest, or the
earliest time the budget lets an output change less the time until which the
top needs it held. Each is the least over both corners and both modes, with
the mode and corner named, as check-targets judges them. A negative margin
means that the slice's own sign-off does not cover that crossing at that
placement.

Setup margins of the slice port budgets:

==============  =============  =============  =============  =============  ===========
Wire            u_slice0       u_slice1       u_slice2       u_slice3       Worst slice
==============  =============  =============  =============  =============  ===========
request bus     298.5 func SS  253.0 func SS  107.4 func SS  94.5 func SS   u_slice3
return bus      369.8 func SS  303.2 func SS  98.2 func SS   72.8 func SS   u_slice3
request credit  464.1 func SS  429.5 func SS  287.1 func SS  208.8 func SS  u_slice3
return credit   433.8 func SS  336.8 func SS  209.8 func SS  186.8 func SS  u_slice3
error pulses    396.9 func SS  225.6 func SS  258.9 func SS  100.3 func SS  u_slice3
init-done       456.1 func SS  255.7 func SS  302.5 func SS  282.9 func SS  u_slice1
inject          306.2 func SS  211.5 func SS  137.3 func SS  124.4 func SS  u_slice3
reset           436.0 func SS  338.6 func SS  263.9 func SS  183.6 func SS  u_slice3
scan in         45.2 func SS   22.5 func SS   14.1 func SS   15.3 func SS   u_slice2
scan out        119.9 func SS  76.2 func SS   47.0 func SS   12.6 func SS   u_slice3
==============  =============  =============  =============  =============  ===========

Hold margins of the slice port budgets:

==============  ============  =============  =============  =============  ===========
Wire            u_slice0      u_slice1       u_slice2       u_slice3       Worst slice
==============  ============  =============  =============  =============  ===========
request bus     13.8 func FF  47.1 func FF   78.6 func FF   79.8 func FF   u_slice0
return bus      4.8 func SS   8.6 func SS    52.7 func FF   94.6 func FF   u_slice0
request credit  19.2 func SS  40.2 func FF   97.7 func FF   131.6 func FF  u_slice0
return credit   14.5 func FF  60.1 func FF   115.7 func FF  128.2 func FF  u_slice0
error pulses    51.0 func SS  98.1 func FF   131.8 func FF  184.0 func FF  u_slice0
init-done       20.8 func SS  117.7 func FF  98.6 func FF   115.6 func FF  u_slice0
inject          62.0 func FF  111.7 func FF  146.4 func FF  150.0 func FF  u_slice0
reset           13.8 func FF  57.9 func FF   86.7 func FF   129.5 func FF  u_slice0
scan in         37.0 func FF  45.3 func FF   63.5 func FF   71.7 func FF   u_slice0
scan out        8.7 func SS   57.7 func SS   72.8 func SS   95.3 func FF   u_slice0
==============  ============  =============  =============  =============  ===========

The least setup margin is 12.6 ps, at func SS on the scan out of u_slice3, and
the least hold margin 4.8 ps, at func SS on the return bus of u_slice0.
The budgets hold at every placement.

Clock arrival at the registers of each level, midway between early and late,
in ps, with the trunk's late arrival at each slice's ``clk`` pin, its
repeaters and its layers:

========  =======  =======  ================  ===============  =============
Level     Mean SS  Mean FF  Trunk at clk, SS  Trunk repeaters  Trunk layers
========  =======  =======  ================  ===============  =============
top       622.9    324.2    -                 -                -
station   622.5    324.6    -                 -                -
u_slice0  603.7    338.9    355.6             7                M6 89%, M7 9%
u_slice1  615.9    342.5    368.6             8                M6 89%, M7 9%
u_slice2  602.0    337.8    353.9             7                M6 89%, M7 9%
u_slice3  614.7    341.7    367.4             8                M6 89%, M7 9%
========  =======  =======  ================  ===============  =============

.. generated tables end grade_1100

Release 1.6.1
=============

Release 1.6.1 keeps the grade's buses, stations and layers, on a new top
layout (specification, "Top-level repairs (release 1.6.1)"). Each channel
between the partitions gives seven steps of the 0.432 um grid to the top
region, so the top region ends at x = 148.3 um, the slices stand at
x = 155.1, 233.7, 312.3 and 391.0 um, and the channels are 6.8 um wide, on
the same outline. ``u_slice0`` moved 9.1 um east and ``u_slice3`` not at
all. The slices are release 1.6's. The figures come from the flat run of
release 1.6.1's final layouts (run busplan-r161-2, with the flat timing
and budget margins of checks-r161-1).

.. generated tables begin r161

The tables below are generated by ``scripts/bus_plan_tables.py`` (``make
repair-bus-plan``) from the flat run in
``build/grade_1100/checks/flat/repair`` and from the routed layers that
``scripts/bus_layers.tcl`` read from the top's DEF into
``build/grade_1100/checks/bus/repair/layers.txt``. The flat run read these
files, with propagated clocks:

- top netlist: ``build/grade_1100/ulysses_dir_r161/final/final.v``
- slice netlist: ``build/grade_1100/ulysses_slice_r16/views/ulysses_slice.v``
- top SPEF: ``build/grade_1100/ulysses_dir_r161/final/final.spef``
- slice SPEF: ``build/grade_1100/ulysses_slice_r16/views/ulysses_slice.spef``
- top constraints of the mode: ``constraints/ulysses_dir_1100.sdc``
- slice constraints of the mode, for its port budgets: ``constraints/ulysses_slice_1100.sdc``

Whole design, in ps:

===============  =========  =========  ========  ========
Mode and corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS
===============  =========  =========  ========  ========
func SS          16.4       0.0        12.5      0.0
func FF          196.3      0.0        4.9       0.0
shift SS         4971.5     0.0        12.5      0.0
shift FF         5183.0     0.0        4.9       0.0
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

============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
Bus           Slice     Layers          Wire um  Repeaters  Sites                Setup SS  Setup FF  Hold SS  Hold FF
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======
request bus   u_slice0  M6 34%, M3 30%  1570     125 (6)    125 + 0 + 0 + 0      375.1     658.5     113.0    26.5
request bus   u_slice1  M6 73%, M3 10%  6061     224 (8)    184 + 40 + 0 + 0     296.8     612.2     160.3    55.9
request bus   u_slice2  M6 77%, M3 8%   10903    348 (16)   208 + 95 + 45 + 0    116.2     506.9     242.9    93.9
request bus   u_slice3  M6 81%, M3 7%   15647    412 (18)   215 + 91 + 94 + 12   59.6      466.5     296.2    123.1
return bus    u_slice0  M4 47%, M3 30%  604      135 (3)    135 + 0 + 0 + 0      427.6     638.3     58.9     40.0
return bus    u_slice1  M6 75%, M3 7%   6469     138 (4)    64 + 74 + 0 + 0      385.5     617.0     71.2     43.7
return bus    u_slice2  M6 80%, M4 7%   12193    236 (10)   73 + 82 + 81 + 0     192.1     521.4     109.8    69.8
return bus    u_slice3  M6 78%, M4 7%   18806    385 (8)    120 + 63 + 82 + 120  141.3     514.1     196.0    105.1
merge         u_slice0  M4 40%, M6 28%  2795     134 (3)    134 + 0 + 0 + 0      53.4      445.5     62.5     28.6
merge         u_slice1  M4 36%, M6 26%  2660     127 (3)    127 + 0 + 0 + 0      74.5      450.3     61.5     27.2
merge         u_slice2  M3 36%, M4 30%  1424     114 (3)    114 + 0 + 0 + 0      72.6      454.3     57.7     24.6
merge         u_slice3  M3 25%, M5 25%  2174     121 (2)    121 + 0 + 0 + 0      75.3      458.0     80.6     34.3
DRAM request  -         M6 38%, M5 17%  3759     113 (4)    113 + 0 + 0 + 0      35.2      243.8     56.3     19.2
DRAM data     -         M6 38%, M5 23%  16438    1009 (5)   1009 + 0 + 0 + 0     20.2      196.3     37.5     5.3
============  ========  ==============  =======  =========  ===================  ========  ========  =======  =======

The other wires between the bus station and the slices, slacks in ps, from the
functional mode except for the scan wires, which are timed in the shift mode:

==============  ========  ==============  =========  ========  ========  =======  =======
Wire            Slice     Layers          Repeaters  Setup SS  Setup FF  Hold SS  Hold FF
==============  ========  ==============  =========  ========  ========  =======  =======
request credit  u_slice0  M2 63%, M3 31%  1 (1)      565.5     702.7     63.0     38.0
request credit  u_slice1  M6 82%, M4 8%   2 (2)      492.3     670.0     128.3    68.6
request credit  u_slice2  M6 77%, M3 9%   3 (3)      385.9     621.2     220.2    116.5
request credit  u_slice3  M6 73%, M3 11%  5 (5)      217.2     547.8     354.0    180.0
return credit   u_slice0  M3 37%, M2 33%  1 (1)      483.2     701.1     149.9    41.4
return credit   u_slice1  M6 72%, M3 16%  3 (3)      408.4     663.0     213.1    75.0
return credit   u_slice2  M6 76%, M3 13%  4 (4)      318.0     622.4     290.6    112.7
return credit   u_slice3  M6 82%, M5 9%   5 (5)      267.0     595.0     331.7    136.5
error pulses    u_slice0  M4 33%, M6 26%  6 (4)      361.7     611.2     190.7    97.6
error pulses    u_slice1  M6 58%, M3 16%  9 (5)      281.4     578.2     278.4    141.0
error pulses    u_slice2  M6 58%, M4 19%  10 (6)     283.7     559.9     249.7    128.9
error pulses    u_slice3  M6 72%, M4 15%  10 (5)     260.0     561.4     315.0    160.0
init-done       u_slice0  M4 82%, M2 8%   2 (2)      519.7     683.1     105.0    59.1
init-done       u_slice1  M6 52%, M4 18%  5 (5)      277.6     582.9     304.6    149.0
init-done       u_slice2  M6 66%, M4 11%  5 (5)      305.3     587.8     279.3    147.9
init-done       u_slice3  M6 87%, M7 6%   4 (4)      343.7     604.4     243.6    130.3
inject          u_slice0  M6 39%, M4 32%  2 (2)      314.1     614.5     288.6    119.7
inject          u_slice1  M6 45%, M4 25%  4 (4)      240.4     573.9     349.9    156.0
inject          u_slice2  M6 65%, M4 19%  5 (5)      212.1     560.1     376.3    168.1
inject          u_slice3  M6 80%, M3 9%   7 (7)      204.5     538.5     388.2    184.9
reset           u_slice0  M2 50%, M3 50%  1 (1)      502.7     712.2     130.4    29.3
reset           u_slice1  M6 87%, M4 4%   2 (2)      435.6     677.4     184.7    59.3
reset           u_slice2  M6 64%, M5 17%  4 (4)      267.6     598.1     338.4    132.4
reset           u_slice3  M6 66%, M5 28%  2 (2)      409.8     656.0     215.9    79.7
scan in         u_slice0  M6 64%, M7 31%  8 (2)      5028.3    5251.9    154.2    60.3
scan in         u_slice1  M6 73%, M7 24%  12 (3)     5007.8    5233.6    174.3    81.0
scan in         u_slice2  M6 78%, M7 19%  16 (4)     4986.4    5218.7    181.2    92.5
scan in         u_slice3  M6 82%, M7 16%  20 (5)     4997.4    5213.6    186.5    103.4
scan out        u_slice0  M4 76%, M6 15%  8 (2)      5089.1    5249.8    102.3    71.8
scan out        u_slice1  M6 73%, M4 23%  12 (3)     5054.9    5231.2    152.9    97.4
scan out        u_slice2  M6 89%, M4 10%  16 (4)     5013.8    5207.9    166.1    113.4
scan out        u_slice3  M6 93%, M4 6%   20 (5)     5004.8    5196.8    197.7    129.5
==============  ========  ==============  =========  ========  ========  =======  =======

The least setup slack of any crossing is 59.6 ps, at SS on the request bus of
u_slice3, so every crossing fits in one cycle and no second station is needed
on these inputs.
The least hold slack of any crossing is 26.5 ps, at FF on the request bus of
u_slice0.

The request bus is one tree for all four slices, so the counts above share its
trunk. It holds 471 repeaters in all (2 BUFx10 L, 5 BUFx10 R, 2 BUFx12 R, 1
BUFx12f L, 2 BUFx12f R, 3 BUFx16f L, 1 BUFx16f R, 65 BUFx2 L, 210 BUFx2 R, 17
BUFx3 L, 27 BUFx3 R, 3 BUFx4f L, 1 BUFx4f R, 3 BUFx5 L, 2 BUFx5 R, 16 BUFx6f
L, 32 BUFx6f R, 3 BUFx8 L, 4 BUFx8 R, 14 HB1xp67 L, 1 HB1xp67 R, 9 INVx1 L, 46
INVx1 R, 2 INVx2 L).

Slice port budgets. The slice's constraints give every input and output 618.1
ps outside the slice for setup and 0.0 ps for hold in the functional mode
(7000.0 ps and 0.0 ps in the shift mode), counted from the mean clock arrival
at the slice's own registers, and the same set serves all four placements. A
margin below, in ps, is the part of the budget that the top's side leaves
unused at that placement. For setup it is the budget's latest arrival less the
data's arrival at an input pin, or the time by which the top needs an output
less the latest time the budget lets the slice deliver it. For hold it is the
data's earliest arrival at an input less the budget's earliest, or the
earliest time the budget lets an output change less the time until which the
top needs it held. Each is the least over both corners and both modes, with
the mode and corner named, as check-targets judges them. A negative margin
means that the slice's own sign-off does not cover that crossing at that
placement.

Setup margins of the slice port budgets:

==============  =============  =============  =============  =============  ===========
Wire            u_slice0       u_slice1       u_slice2       u_slice3       Worst slice
==============  =============  =============  =============  =============  ===========
request bus     343.1 func SS  268.1 func SS  70.5 func SS   17.7 func SS   u_slice3
return bus      339.0 func SS  291.0 func SS  111.7 func SS  73.9 func SS   u_slice3
request credit  478.4 func SS  401.5 func SS  302.3 func SS  149.7 func SS  u_slice3
return credit   437.0 func SS  359.3 func SS  270.0 func SS  220.0 func SS  u_slice3
error pulses    274.2 func SS  205.7 func SS  205.7 func SS  169.4 func SS  u_slice3
init-done       445.4 func SS  212.0 func SS  235.9 func SS  267.1 func SS  u_slice1
inject          302.1 func SS  203.1 func SS  172.9 func SS  172.5 func SS  u_slice3
reset           454.7 func SS  406.1 func SS  223.6 func SS  372.8 func SS  u_slice2
scan in         58.1 func SS   34.2 func SS   18.7 func SS   21.0 func SS   u_slice2
scan out        115.9 func SS  64.0 func SS   30.5 func SS   9.1 func SS    u_slice3
==============  =============  =============  =============  =============  ===========

Hold margins of the slice port budgets:

==============  ============  =============  =============  =============  ===========
Wire            u_slice0      u_slice1       u_slice2       u_slice3       Worst slice
==============  ============  =============  =============  =============  ===========
request bus     4.9 func FF   30.3 func FF   65.0 func FF   90.3 func FF   u_slice0
return bus      5.3 func SS   16.8 func SS   47.8 func FF   87.9 func FF   u_slice0
request credit  5.3 func SS   45.7 func FF   90.9 func FF   149.7 func FF  u_slice0
return credit   18.7 func FF  52.1 func FF   87.5 func FF   111.8 func FF  u_slice0
error pulses    68.7 func FF  111.2 func FF  105.8 func FF  137.4 func FF  u_slice0
init-done       31.8 func FF  119.0 func FF  118.9 func FF  104.0 func FF  u_slice0
inject          70.9 func FF  126.9 func FF  138.4 func FF  152.1 func FF  u_slice0
reset           9.0 func FF   27.9 func FF   109.1 func FF  54.4 func FF   u_slice0
scan in         34.8 func FF  56.7 func FF   65.6 func FF   71.4 func FF   u_slice0
scan out        30.2 func SS  63.0 func FF   70.7 func FF   90.6 func FF   u_slice0
==============  ============  =============  =============  =============  ===========

The least setup margin is 9.1 ps, at func SS on the scan out of u_slice3, and
the least hold margin 4.9 ps, at func FF on the request bus of u_slice0.
The budgets hold at every placement.

Clock arrival at the registers of each level, midway between early and late,
in ps, with the trunk's late arrival at each slice's ``clk`` pin, its
repeaters and its layers:

========  =======  =======  ================  ===============  =============
Level     Mean SS  Mean FF  Trunk at clk, SS  Trunk repeaters  Trunk layers
========  =======  =======  ================  ===============  =============
top       586.3    313.1    -                 -                -
station   581.2    310.6    -                 -                -
u_slice0  576.4    325.3    326.6             7                M6 90%, M7 6%
u_slice1  587.9    327.5    339.0             8                M6 90%, M7 6%
u_slice2  574.5    324.0    324.9             7                M6 90%, M7 6%
u_slice3  587.2    327.5    338.4             8                M6 90%, M7 6%
========  =======  =======  ================  ===============  =============

.. generated tables end r161
