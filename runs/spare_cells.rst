Spare cells (release 1.4)
=========================

Release 1.4 puts spare cells into both levels of the 1.1 GHz grade, so that
a later functional fix can be made in metal alone (specification, "Spare
cells"). The spares go into release 1.3's routed databases as a stage of
their own (``eco/spare/spare.tcl``, four threads), one run per level: the
slice's from grade-build-7's slice after its area and SLVT stage, the top's
from the grade top after its budget ECO. The final stage, the reports and the
hand-off views then follow as for the grade (``eco/spare/spare.mk``).

Why a stage on the routed databases
-----------------------------------

We chose the stage over new layouts of both levels with the spares designed
in before placement, for three reasons.

- Release 1.3 closed at 909 ps with thin margins (slice setup +4.6 ps at
  sign-off, top hold +2.5 ps, flat hold at FF +4.2 ps). A new layout starts
  every closure again, and its repair, tree and ECO stages were tuned on the
  layouts they closed. The stage keeps every placed cell, the clock trees
  and every route that no spare touches, so release 1.3's closure carries
  over and only the nets of new and changed cells are routed again.
- A later metal-only fix will itself be a stage of this kind on the same
  routed database. Running one now shows that the flow can legalize new
  cells among the old ones, route their nets without touching the rest and
  time both modes again, which is what that fix needs.
- The stage takes seconds. A new layout of both levels and its ECO stages
  take minutes and would need closure runs of their own.

The cost is that the spares sit where the free sites are rather than where
a placer would have left room, and that the slice's area must be won back
by flavour on a routed layout (below).

What the stage does
-------------------

Each level's spare plan (``eco/spare/ulysses_slice.tcl``,
``eco/spare/ulysses_dir.tcl``) names its groups by region. The stage finds
each unit's registers by name, splits them in two halves along their wider
spread and puts a group at the centre of each half. Spread groups go to the
standard cell nearest the mean place of the cells in each part of a grid,
and the top's repeater groups into the channels at a third and two thirds of
the height. It then creates the cells, ties every input but the flop's clock
to the group's TIELO, legalizes the spares alone with every other cell
locked, sets them fixed, joins each spare flop to a clock leaf, wins back
area by flavour where the level needs it, marks the spares do-not-touch and
routes the nets of every new and changed cell.

======================  ==============================  ==============================
Step                    Slice                           Top
======================  ==============================  ==============================
groups, cells           12 logic, 108 cells             12 logic and 8 repeater,
                                                        132 cells
largest move of a       3.6 um                          5.2 um (``spare_spread1_ff``)
spare by the legalizer
spare flops' leaves     9 free-running, 2 unit gates,   8 free-running, 3 unit gates,
                        1 entry gate                    1 entry gate
utilization             53.805% to 54.065% with the     52.938% to 53.068% of the
                        spares, 54.000% after the       top region
                        flavour swaps
cells to a smaller      147 (125 LVT, 22 SLVT)          none needed
faster cell
nets routed again       321                             32
router violations       0                               0
setup at SS, stage's    +5.5 to +5.4 ps                 +12.3 to +12.2 ps
own timing
hold at FF              +10.3 to +10.3 ps               +5.0 to +5.0 ps
======================  ==============================  ==============================

The slice's flavour swaps are mostly XOR2x1 to the smaller XOR2x2 in LVT
(27), INVx2 to INVx1 (27 in LVT), BUFx3 to BUFx2 (23) and BUFx4 to BUFx2
(19). Each was kept only where the cell's output still had 10 ps of setup
slack and 10 ps of hold slack and a slew under 180 ps, the largest saving
first, until the slice was back at 54%. They won 2.8 um². The least hold
slack through a swapped cell after routing is 32.9 ps.

Clock leaves. The stage names each spare flop's leaf and gate in its log.
In the slice, ``spare_pipeline0_ff`` sits behind ``u_pipeline.u_c_gate``,
``spare_spread0_ff`` behind ``u_egress.u_station_gate`` and
``spare_spread1_ff`` behind the gate of busy-table entry 29, the only
leaves within 25 um of it east of the SRAMs. The other nine are on
free-running leaves up to 21.5 um from their drivers. At the top the
station's two spares sit behind the return gates of slices 1 and 2,
``spare_spread3_ff`` behind ``u_egress.u_data_gate`` and
``spare_spread2_ff`` behind the gate of merge FIFO 0's entry 1. The other
eight are on free-running leaves up to 11.6 um from their drivers.

What failed on the way
----------------------

- spare-slice-1 stopped at the first placement: the database knows no
  FIXED status, since a DEF's FIXED is FIRM there.
- spare-slice-2 stopped when the spare flops' clock pins were connected
  after the cells had been marked do-not-touch. The mark now comes last,
  after the flavour swaps.
- spare-slice-3, with nine gates a group (two NAND2 and two NOR2) and swaps
  to LVT alone on paths with 15 ps of setup slack, swapped 161 cells for
  3.2 um² and stopped at 54.02%, over its target of 53.99%. The group lost
  one NAND2 and one NOR2 (0.918 against 1.035 um²), SLVT joined LVT as a
  smaller faster cell (LVT first at equal size, for its leakage), and the
  setup floor of a swap went to 10 ps, twice the slice's least setup slack.
  spare-slice-4 then reached 53.990%.
- spare-top-1 took leaves whose flops kept 8 ps of hold at their D and QN
  pins, and lost 1.5 ps of hold at the top (5.0 to 3.5 ps at
  ``u_merge.g_fifo[2].g_entry[5].entry_q[10]/SI``). Two spares sat 19.2 and
  13.5 um from their leaves' drivers, so the leaves' new routes moved their
  arrivals. The rule then counted the scan inputs too and took a leaf only
  if the spare lay within the span of its flops, and with a floor of 6 ps
  (at 8 ps no leaf took ``spare_spread5_ff``, spare-top-2) spare-top-3 kept
  hold at 5.0 ps.
- The floorplan check's first spare items failed both levels on two counts
  that were faults of the check: it asked for the FIXED status, which reads
  as FIRM in the database, and for every cell of a unit's group inside the
  box of the unit's registers, where the legalizer had pushed the edge of
  ``spare_ageing1`` 0.5 um and of ``spare_station1`` 0.2 um out. It now
  takes FIRM and the group's centre.
- Those layouts (spare-slice-4, spare-top-3) passed sign-off with
  ``--record`` (slice-r14-record-1, top-r14-record-1), and the first release
  run (release14-attempt-1, on ``7b2ce41``) built every release and both
  release 1.4 levels byte for byte as the working build did. It was stopped
  by hand during the slice's sign-off, because the seventh review round
  (DR-46 to DR-52) had found faults in that stage.

The review's fixes changed the stage.

- The flavour swaps had made 23 of the flow's hold buffers, which hold
  repair had made from BUFx4 and BUFx4f, into BUFx2 in LVT (DR-46). The
  recovery now skips the cells that hold repair inserted, by name. Without
  them it found 154 cells and 2.9 um² (spare-slice-7, 53.997%), short of
  the 53.99% target, which is now the plan's 54.0%.
- Eleven of the slice's spare flops had sat behind clock gates, eight of
  them behind the gate of one table entry (DR-47). A spare flop now takes a
  free-running leaf first. Within the span rule no free-running leaf took
  ``spare_busy0_ff`` (spare-slice-5), since the slice's free-running leaves
  span 3 to 12 um, so the span rule gave way to a reach from the leaf's
  driver, and the leaf's margins are timed with the spare joined on the
  estimate of its new wire. Within 25 um nothing but entry gates lies near
  ``spare_spread1_ff`` (spare-slice-6), so the plan names that group as
  the one that may sit behind an entry gate. At the top a reach of 25 um
  put two spares 23 um from the driver of a leaf of seven flops and cost
  2.3 ps of setup (12.3 to 10.0 ps, spare-top-5), so the top's reach is
  12 um (spare-top-6, 12.2 ps).
- With ``placement``, ``logic`` and ``clock_tree`` in the ``[frozen]``
  tables (DR-50), the slice's first check failed on 52 swapped cells whose
  lower left corner had moved by one to five sites: a swap keeps the
  origin, which in a flipped row is the cell's east edge. The stage now
  puts the smaller cell back at the old corner, and ``frozen`` passes 8 of
  8 items.

Sign-off
--------

On the working build, the slice's sign-off with ``--record``
(slice-r14-record-2) read SIGNOFF PASS with 29 checks, ``frozen`` against
release 1.3's slice among them, and so did the top's (top-r14-record-2, 30
checks, ``frozen`` and ``levels`` among them). The equivalence and RTL
checks take the spare flops in the final netlists with no setting: an
earlier run with ``--only equiv,rtl,structure,frozen,slack,constrained,clocks``
on the slice (try-slice-logic-1) passed all seven, and every whole run
passed them again. The spare flops' D pins are constants, so the count of
timed endpoints is release 1.3's at both levels (14,832 and 31,818).

.. code-block:: text

   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 12 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS ulysses_slice_r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's setup at sign-off is 2.0 ps less than release 1.3's, on the same
path with the same cells and delays (``mem_rsp_valid`` to the clock gate of
``u_egress.u_fifo.g_entry[1]``). Sign-off counts an input's delay from the
register nearest the mean clock arrival. With the spare flops on the tree
that register is now ``u_buffer.stage0_q[142]``, whose clock arrives at
665.8 ps, against ``u_station.ret_credit_q[2]`` at 663.8 ps before, so the
input is taken to arrive 2.0 ps later. For the same reason the top's hold
at sign-off, on the DRAM data inputs to the banks, rose by 0.7 ps. Flat timing, which counts the
top's budgets from a register of the top's own tree, moved by 0.1 ps.

Release 1.3 beside release 1.4
------------------------------

====================================  ======================  ======================  ==========================
Figure                                Release 1.3             Release 1.4             Run (1.4)
====================================  ======================  ======================  ==========================
spare groups, slice; top              none                    12; 12 and 8 repeater   spare stage, floorplan
                                                                                      check
spare area, slice; top                0                       11.02; 15.57 um²        spare stage
utilization, slice / top region       53.805% / 52.938%       54.000% / 53.068%       check-targets
                                                                                      (targets-r14-2)
slice cells RVT / LVT / SLVT          11,456 / 2,036 / 11     11,417 / 2,161 / 33     final DEFs
top cells RVT / LVT / SLVT            20,795 / 4,640 / 313    20,927 / 4,640 / 313    final DEFs
SLVT share, in all                    0.4%                    0.5%                    check-targets
leakage at FF, slice; top alone       517.83; 267.60 uW       517.97; 267.61 uW       spare stage's power
                                                                                      reports
power, slice; whole block             28.822; 141.611 mW      28.844; 141.716 mW      sign-off ``power``
IR drop, slice; top; sum              0.26%; 1.50%; 1.76%     0.26%; 1.50%; 1.76%     sign-off ``ir``,
                                                                                      check-targets
slice setup SS / hold FF, sign-off    +4.6 / +9.9 ps          +4.9 / +9.9 ps          slice-r14-record-2
top setup SS / hold FF, sign-off      +21.6 / +2.5 ps         +19.6 / +3.2 ps         top-r14-record-2
flat setup SS / hold FF, both modes   +14.0 / +4.2 ps         +13.9 / +4.2 ps         flat-r14-2
budget margins, least setup / hold    12.6 / 4.8 ps           12.6 / 4.9 ps           targets-r14-2
clock alignment SS; FF                -20.5..-6.6;            -20.5..-6.5;            targets-r14-2
                                      +13.2..+17.9 ps         +13.2..+17.9 ps
scan chains, slice; top               886, 887, 886, 887;     the same                scan-r14-2
                                      1,813 x 3, 1,812, 53
====================================  ======================  ======================  ==========================

Leakage is the stage's power report at FF before and after the stage, in a
session of that level alone (the slices' leakage is not in the top's
figure). The slice's spares and swaps add 0.15 uW, the top's 0.01 uW. The
power at sign-off rises by 0.02 mW in the slice, mostly the clock of the
nine spare flops on free-running leaves.

Of release 1.3's thin margins only the top's setup at sign-off is thinner,
by 2.0 ps, from the reference register above, and it stays at +19.6 ps.
The slice's setup at sign-off (+4.9 ps), the top's hold (+3.2 ps), flat
hold at FF (+4.2 ps) and the least budget hold margin (4.9 ps) are at or
above release 1.3's. The slice's utilization is at its limit, 54.000%.

Checks
------

The floorplan check with its spare items (``make spare-floorplan-checks``)
passes 12 of 12 items on both levels' spare databases. Its bad case, a slice
with ``spare_ageing0_aoi`` removed, ``spare_ageing1_aoi/A1`` left open and
``spare_pipeline0_ff`` moved behind the gate of busy-table entry 0, fails
``spare_groups``, ``spare_ties`` and ``spare_clock`` by name. The scan
shift passes through all 21 chains (scan-r14-2), whose lengths are release
1.3's, since no spare is on a chain. Flat timing passes in both modes at SS
and FF (flat-r14-2), and check-targets passes 17 of 17 (targets-r14-2).

Release run on a clean clone
----------------------------

release14-1 ran ``make -j 3 signoff SIGNOFF_FLAGS=--release`` on a fresh
clone of ``9511966``, with an empty build folder, an empty HOME and the
locked limits beside it.

- The build of every release took 5 minutes (23:00 to 23:05 by the files'
  times). Releases 1.0 to 1.3 came out byte for byte (final DEFs b6e7b592,
  b2cbbb99, c653fb69 and de9678fa, release 1.2 GDS ef4dbf3b, release 1.3
  DEFs d570df81 and 3132fbf1), and so did release 1.4 against the working
  build (final DEFs 103228ff for the slice and ba226434 for the top, GDS
  fe6406aa and 49f57632).
- The slice's sign-off (slice-r14-release-1) read SIGNOFF PASS with 30
  checks, ``lock``, ``frozen`` (8 of 8) and ``record`` among them.
- The top's sign-off (top-r14-release-1) read SIGNOFF PASS with 31
  checks, ``lock``, ``frozen`` (8 of 8), ``levels`` (which reads the
  release 1.4 slice's run) and ``record`` among them.
- The project's checks then passed on release 1.4 (targets-r14-3,
  scan-r14-3, spare-check-3): flat timing in both modes at SS and FF
  (setup +13.9 ps at SS, hold +4.2 ps at FF), check-targets 17 of 17
  (utilization 54.0% and 53.1%, IR sum 1.76%, clock alignment -20.5 to
  -6.5 ps at SS and +13.2 to +17.9 ps at FF, least budget margins 12.6 ps
  setup and 4.9 ps hold), the scan shift through all 21 chains, the
  four-state check at 909 ps, and the floorplan check with its spare items
  on both levels, whose bad case failed on all three spoiled items.
- The whole run took 39 minutes: the build 5, the slice's sign-off 6, the
  top's 28 and the project's checks under one.

The excerpts in ``signoff/excerpts/ulysses_*_r14.txt`` are taken from this
run's two reports.

Not checked: the spares have never been used. No metal-only fix has been
made on this base, so the reach and wire figures of the specification are
estimates, and the DRC of a fix's new wires is for that fix's own run.
