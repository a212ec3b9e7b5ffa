=============================
Ulysses-DIR integration notes
=============================

The block
=========

Ulysses-DIR is the home directory of one memory channel of the NUMA memory
node chip, and the chip has eight of them, one beside each DRAM controller.
For each cached line of its channel it keeps the state and the node at the
head of the sharing list, answers every request from the router with one
response, and reads lines from its DRAM controller for the responses that
carry data. It is built in ASAP7 for 0.9 GHz as the top level
``ulysses_dir`` with four instances of one hardened slice, ``ulysses_slice``
(``u_slice0`` to ``u_slice3``), and holds 18 SRAM macros.

In the chip the block fills a strip between its DRAM controller to the north
and the neighbouring channel's controller to the south. The router lies
along its west edge. Requests and responses, the control port, clocks,
resets and test pins enter at the west end, and the DRAM port sits on the
west part of the north edge. The top region with the two data-buffer banks is
at the west end, and the four slices stand in a row to the east of it.

The ports, messages and registers are specified in "Ulysses-DIR interface",
the design and its budgets in "Ulysses-DIR specification", and the buses
between the top and the slices in "Ulysses-DIR bus plan".

Layouts and runs
================

The hand-off views are made from the layouts of release 1.2: top-eco-1,
which is the release 1.0 top, top-final-5, after the budget ECO that makes
every slice port meet the slice's port budget at all four placements, and
ageing-eco-3, which is release 1.0's slice, slice-final-8, after the ECO that
adds reservation ageing. Every figure below names the run that made it.
Release 1.0 (top-final-5 and slice-final-8, commit ``34150ef``), release 1.1
(top-eco-1 and slice-final-8, commit ``ef40853``) and release 1.2 (top-eco-1
and ageing-eco-3) each went through the sign-off command; see "Sign-off".

===================  ===============================================================
Run                  Content
===================  ===============================================================
ageing-eco-3         current slice layout (release 1.2): slice-final-8 after the
                     ageing ECO (``make ageing-final``), 120 cells added and 667
                     made smaller in place, nothing moved (run record "Ageing ECO
                     on the released slice")
flat-ageing-1        flat timing of both levels on top-eco-1 and ageing-eco-3, with
                     the top's port reference from its own registers
slice-eco-record-1   whole sign-off of ageing-eco-3 (``--record``): SIGNOFF PASS
top-eco-1            current top layout (release 1.1 and 1.2): top-final-5 after the budget ECO
                     (``make eco-final``), 50 delay cells on slice outputs and 11
                     repeaters of the far slice's scan inputs resized in place,
                     nothing else moved (run record "Top: slice port budget ECO")
flat-eco-1           flat timing of both levels on top-eco-1 and slice-final-8
top-final-5          release 1.0 top layout, with the balanced slice clock trunk, the
                     denser grid over the slices, the flat hold ECO stage and a
                     5 ps hold margin in the ECO (run records "Top: clock
                     alignment across the levels", "Top: static IR drop" and
                     "Top: flat hold after routing")
slice-final-8        slice layout of release 1.0 and 1.1, with a 6 ps hold
                     margin
flat-final-3         flat timing of both levels on top-final-5 and slice-final-8,
                     final netlists and SPEFs, propagated clocks (``make
                     flat-timing``)
slice-release-2      whole sign-off of slice-final-8 with the release bars, in
                     ``make signoff`` on a clean clone of ``34150ef``: SIGNOFF
                     PASS
top-release-3        whole sign-off of top-final-5 with the release bars, in the
                     same ``make signoff``: SIGNOFF PASS
top-release-1        the top's first release run (clean clone of ``c5a03ee``):
                     every check passed but ``record``, whose figures came from
                     the previous top layout (see "Sign-off")
===================  ===============================================================

Outline and pins
================

.. figure:: images/ulysses_dir_top_region.png
   :alt: Routed top region with the two data-buffer banks, the bus station's
         registers along its east edge and the pin groups beside the west
         and north edges

   The top region of top-final-5, drawn by ``scripts/picture_top_region.tcl``
   (``make top-region-picture``). The request station is yellow, the return
   stations green and the station's other registers cyan. Gray bars beside
   the edges mark the pin groups.

The figures are those of the LEF views of top-final-5 and slice-final-8. The
budget ECO keeps the top's outline, pins and pin order (sign-off's
``frozen`` check on top-eco-1), so top-eco-1's LEF view gives the same.

==========================  ===================================================
Item                        Value
==========================  ===================================================
outline                     462.78 x 79.92 um
top region                  x = 0 to 136.19 um
channels                    9.83 um, one west of each slice
slices                      71.82 x 79.92 um each, in R0, at x = 146.02,
                            227.66, 309.31 and 390.96 um
SRAM macros                 2 ``fakeram7_64x256`` in the top region (x = 14.0
                            and 61.25 um, y = 33.12 to 79.92 um), 4
                            ``fakeram7_256x34`` in each slice
routing blockage            M1 to M9 over the whole outline
==========================  ===================================================

Every signal pin is on the west edge or on the north edge, and the south and
east edges carry none. The pins stand in the order of
``flow/pins/ulysses_dir.pins``, which is the router's order, spread evenly
over their span and placed on tracks.

=====  =====================  =====  =====  ======================================
Edge   Span                   Layer  Pins   Ports, in order
=====  =====================  =====  =====  ======================================
west   y = 1.06 to 78.82 um   M4     575    from north to south: ``rsp_data``,
                                            ``rsp_hdr``, ``rsp_valid``,
                                            ``rsp_ready``, ``req_ready``,
                                            ``req_valid``, ``req_data``,
                                            ``cfg_req`` to ``cfg_rdata``,
                                            ``cfg_clk``, ``cfg_rst_n``,
                                            ``clk``, ``rst_n``,
                                            ``test_mode``, ``scan_en``,
                                            ``scan_in``, ``scan_out``
north  x = 5.14 to 99.84 um   M5     304    from west to east:
                                            ``mem_req_valid``, ``mem_req_ready``,
                                            ``mem_req_addr``, ``mem_req_id``,
                                            ``mem_rsp_valid``, ``mem_rsp_id``,
                                            ``mem_rsp_beat``, ``mem_rsp_data``
=====  =====================  =====  =====  ======================================

Signals inside the block route on layers up to M7, and over the slices the
top uses only M6 and M7. The chip routes around the block and reaches it only
at its pins.

The slice has views of its own, which the chip needs for the top's netlist,
flat timing and the GDS merge. Its 135 signal pins are on M4 along its west
edge (y = 1.30 to 78.62 um), in the order of ``flow/pins/ulysses_slice.pins``,
with ``clk`` at y = 42.82 um. Its LEF blocks M1 to M5 over its outline.

Supply pins and grid
====================

The block has one supply domain, VDD and VSS, shared by both clock domains.
The supply pins are the M9 straps, 92 for each rail, 1.5 um wide and the
full height of the block, every 5 um (VSS at x = 3.0 + 5k um and VDD at
x = 5.5 + 5k um, centres). The LEF view also lists the grid's M1, M2, M6 and
M8 shapes under the supply pins, and the chip needs to reach none of them.

=====  ========  ========  ==========================================
Layer  Width     Pitch     Use
=====  ========  ========  ==========================================
M1/M2  rail      row       standard-cell rails
M5     0.12 um   2.976 um  straps in the top region and the channels
                           (a slice's own M5 straps are its supply
                           pins)
M6     0.288 um  5.4 um    straps over the top region and the channels
M6     0.288 um  2.7 um    straps over each slice, fed down to its M5
M7     0.544 um  6.48 um   straps over the strip
M8     1.5 um    5 um      mesh
M9     1.5 um    5 um      mesh and the block's supply pins
=====  ========  ========  ==========================================

The IR-drop analysis feeds the M9 straps from two rows of bumps, at
y = 20 and 60 um, with each rail's bumps 40 um apart along a row and the
rails alternating along each row and from row to row. Each bump's 16 um pad
lands on the two or three M9 straps of its net beneath it. The chip must
feed the M9 straps at least that densely, or the top's share of the drop
no longer holds.

Clocks
======

=========  ========  ===================  =====================================
Clock      Period    Uncertainty          Use
=========  ========  ===================  =====================================
clk        1.111 ns  setup 33, hold 8 ps  main clock, 0.9 GHz
cfg_clk    10 ns     setup 33, hold 8 ps  control port, asynchronous to ``clk``
=========  ========  ===================  =====================================

The only crossings between the two domains are the two resets and the
control port, and all of them are handled inside the block.

The insertion delay of a level is the mean clock arrival at its own
registers, midway between early and late, from its clock pin. The port
budgets count from it, not from the clock pin.

=============================  ========  ========  ====================================
Clock pin                      SS        FF        Run
=============================  ========  ========  ====================================
``ulysses_dir`` ``clk``        600.1 ps  313.1 ps  top-eco-1, final timing reports
                                                   (``make eco-reports``)
``ulysses_dir`` ``cfg_clk``    133.2 ps  69.6 ps   same
``ulysses_slice`` ``clk``      267.3 ps  143.6 ps  slice-final-8, at a pin slew of
                                                   20 ps
=============================  ========  ========  ====================================

The slice's views include its insertion delay against the slew at its
``clk`` pin (``ulysses_slice_clock_SS.txt`` and ``_FF.txt``), from 261.7 ps
at 5 ps to 290.9 ps at 120 ps at SS, and from 139.5 ps to 154.9 ps at FF.
The top aims each slice's pin with that table.

The chip's clock tree must clock the router's and the DRAM controller's flops
at the block's insertion delay after its ``clk`` pin, and the control port's
host at the ``cfg_clk`` insertion delay. The budgets assume no skew there, so
whatever skew the chip leaves between the block's registers and a
neighbour's flops comes out of that neighbour's share of the cycle. Inside
the top, its registers spread 21.1 ps and its port registers 6.8 ps
(top-eco-release-1; the same as release 1.0's top-release-3).

.. figure:: images/ulysses_dir_clock_trunk.png
   :alt: The slices' clock trunk along the strip, from the clock port
         through the trunk buffers to each slice's clk pin

   The slices' clock trunk in top-final-5, which the budget ECO keeps, drawn by
   ``scripts/picture_clock_trunk.tcl`` (``make clock-trunk-picture``), over
   the outlines of the macros, the slices and the top's registers. The
   branch that runs east below the banks is the clock port's net to the
   head of the top's own register tree.

The slices' ``clk`` pins are fed by a trunk of their own, apart from the
top's register tree: a root beside the clock port, three repeaters, a centre
buffer in the channel west of ``u_slice2``, and a branch buffer in the
channels west of ``u_slice1`` and ``u_slice3``, each driving two slices,
with the delay cells that aim each pin. A slice needs its registers within
30 ps of the bus station's (the project's target check). In flat-eco-1
they are -9.7 to +1.0 ps from the station's at SS and +10.1 to +20.4 ps at
FF, with the trunk reaching the slices' pins at 345.4 to 356.7 ps at SS.
The slice's own tree spreads 33.9 ps and its port registers 11.7 ps
(slice-release-3).

Port budgets
============

Each interface gets the share of the cycle below outside the block. An input
must settle at its pin within that time after the clock edge as it arrives
at the block's registers, and an output is valid at its pin in time to leave
the neighbour the same share before the next edge. The minimum input and
output delay is 0 on every port. The budgets are derived in "Ulysses-DIR
specification", section "Timing budgets".

=======================================  =======  ====================
Ports                                    Clock    Outside the block
=======================================  =======  ====================
``req_*``, ``rsp_*`` (router)            clk      445 ps
``mem_*`` (DRAM controller)              clk      500 ps
control port, ``cfg_rst_n``              cfg_clk  4.5 ns (45%)
``rst_n``                                clk      445 ps
``test_mode``, ``scan_en``, ``scan_*``   clk      445 ps
``scan_in[4]``, ``scan_out[4]``          cfg_clk  4.5 ns
all ports in shift mode                  both     4.5 ns (45% of 10 ns)
=======================================  =======  ====================

In the constraints every input, ``clk`` and ``cfg_clk`` included, is driven
by ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF. The block is closed
against these, so a weaker driver or a larger load shows up only in the
chip's flat timing.

Each output comes from a register through at most an AND with its domain's
internal reset, and ``rsp_data`` through a registered select of the data
buffer's beat registers. The inputs of the router, DRAM and control ports go
to registers, and ``mem_rsp_*`` and ``rsp_ready`` also to the controls of
the data-buffer banks, so no path runs from an input to an output.
``rst_n`` reaches only its reset synchronizer. Its deassertion is bounded to
two ``clk`` periods from the pin and has no hold check. The control port's
crossings are bounded to one ``clk`` period, also with no hold check. The
functional constraints hold no other timing exception.

The slice's ports have one set of budgets for all four placements: 777.7 ps
outside the slice for setup and 0 for hold (7.0 ns and 0 in shift mode),
counted from the slice's insertion delay. At the placements of top-eco-1,
with the slice of release 1.2, every margin of that budget is 0 or more,
setup and hold, at SS and FF, in both modes (flat-ageing-1, ``make
check-targets`` in targets-ageing-1 and the release run): the least setup
margin is 10.7 ps (scan inputs of ``u_slice3``, functional mode, SS) and
the least hold margin 5.5 ps (return bus of ``u_slice1``, SS). A slice that keeps its own budget
therefore keeps every crossing with the top. On the release 1.0 top four
margins were negative, down to -48.1 ps; "Ulysses-DIR bus plan", section
"The slice port budgets", gives every margin and the ECO that mended them.

Flat timing
===========

The flat run (``make flat-timing``) times the top's netlist with the four
slices linked from the slice's netlist, each level with its own SPEF, in
both modes at SS and FF, and reads both levels' constraints as written. The
slices' budgets count from the mean clock arrival at each slice's own
registers, as the slice's constraints do. The top's budgets count from one
register of the top's own tree: among the top's edge-triggered registers,
without the slices' registers and the SRAMs, the one whose early and late
arrival both lie nearest their means over those registers. Each run picks
it afresh for ``clk`` and ``cfg_clk``, so a change inside a slice cannot
move it. On top-eco-1 and on top-final-5 the runs pick the same registers
(flat-eco-2 and flat-final-5, with flat-eco-2's arrivals below):

=========  ======  ====================================  ==========================
Clock      Corner  Reference register                    Early and late arrival
=========  ======  ====================================  ==========================
clk        SS      ``u_buffer.g_row[31].row_q[21]``      555.8 and 644.4 ps
clk        FF      ``u_buffer.g_row[59].row_q[38]``      291.1 and 335.3 ps
cfg_clk    SS      ``u_config_bridge.cfg_rdata_q[31]``   119.5 and 146.3 ps
cfg_clk    FF      ``u_config_bridge.cfg_rdata_q[21]``   63.2 and 76.1 ps
=========  ======  ====================================  ==========================

The sign-off command's SDC helper, which the top's own timing uses, takes
the register nearest the mean of the midway times instead, and in a flat
netlist it would count the slices' registers as well. After the budget ECO
it picked a register inside ``u_slice0``, and the hold margins of the paths
from that slice to the ``scan_out`` ports read 60 ps high. The flat ECO
stage of the top's layout keeps the helper's register for its own flat run
(``FLAT_INPUTS=eco``), because its hold buffers were chosen with it and
releases 1.0 and 1.1 must rebuild as they were. The run record "Top: port
budget reference of the flat run" gives the figures before and after.

Resets
======

``rst_n`` resets the main domain and ``cfg_rst_n`` the control domain. Both
are active low and asynchronous at the pins, and each domain can be reset
while the other runs. Each pin is caught by a flop with asynchronous set and
synchronized in its domain, so the chip needs no reset synchronizer for the
block. The internal reset asserts at the second or third clock edge after
the pin falls and ends within 20 cycles after the pin rises.

At power-up each reset pin must be held low for at least 20 cycles of its
clock, with the clock running, which is 22.2 ns for ``rst_n`` and 200 ns for
``cfg_rst_n``. In operation a reset pulse must be at least 0.35 ns wide,
with edges under 320 ps, and it is then caught and stretched to at least
16 cycles. "Ulysses-DIR specification", section "Resets", gives the catch
flop's own minimum against the pin's transition and why the stated minimum
is wider.

No port accepts a transfer while the logic behind it is in reset. After a
main reset each slice writes HOME into all 256 sets, one set per cycle, and
the ports stay closed until all four slices have finished. The exact edges
are given in "Ulysses-DIR interface", section "Resets".

=================  ==========================================  ===================================
Port               Main reset                                  Control reset
=================  ==========================================  ===================================
``req_ready``      low until the slices are initialized        unaffected
``rsp_valid``      low over the same span                      unaffected
``mem_req_valid``  low over the same span                      unaffected
``mem_rsp_*``      beats are dropped over the same span        unaffected
``cfg_ack``        an access made before the reset is          low until the control domain's
                   acknowledged and not made again, and its    reset ends, and the access in
                   acknowledge stays high until ``cfg_req``    progress is dropped
                   falls. Otherwise low until the slices are
                   initialized, then a pending access
                   completes
=================  ==========================================  ===================================

A main reset loses every request that had not been answered, and also those
taken at the first two edges after ``rst_n`` falls. A data response whose
first beat had left loses its second beat. The router must expect both. It
may offer a request in the first cycle in which ``req_ready`` is high again.

The DRAM controller must be reset with ``rst_n``. After ``rst_n`` rises it
must deliver no beat for a read that it accepted before ``rst_n`` rose,
because that read's slot may by then belong to a new read.

Note that the directory leaves a main reset with every line HOME and no
sharing list, so a main reset is only coherent when the nodes drop their
copies of this channel's lines with it.

Rules the chip must keep
========================

The block relies on eight rules kept by the nodes and the router, listed in
"Ulysses-DIR interface", section "Node rules", with the races behind them in
"Ulysses-DIR specification", section "Races and node rules". The block's
testbench cannot see the nodes, so the nodes' side of these rules is checked
only in "Protocol models", and chip verification must cover it.

One rule falls to the router. It must drain ``rsp_*`` independently of
``req_*``, so ``rsp_ready`` never waits for a request to be accepted, and it
must have room for 4 x ``BUSY_DEPTH`` = 4 x 48 = 192 purges per directory.
Purges travel on ``rsp_*`` while their PURGE_DONE comes back on ``req_*``,
and a router that held responses until it could hand over a request would
deadlock the two paths.

The DRAM port's protocol (two beats per read in any order, no ready on
``mem_rsp_*``, no bound on latency), and the return pattern for which the
block keeps one line per two cycles, are given in "Ulysses-DIR interface",
section "DRAM port", and the control port's four-phase handshake in section
"Control port". The host there must drop ``cfg_req`` whenever its reset
changes the fields of an access, acknowledged or not.

Scan chains
===========

The block has full scan and clock gating, and two modes. In the functional
mode ``test_mode`` and ``scan_en`` are low. In the shift mode both are high,
``test_mode`` opens every clock gate, and both clocks run at 10 ns. Every
flop is a scan flop except those of the two reset synchronizers.

The chains are stitched by location after the first global placement, one
clock per chain, so they exist only in the netlists, and the RTL ties
``scan_out`` low. ``scan_in`` and ``scan_out`` bits 3:0 are the top's
``clk`` chains, bit 4 is its ``cfg_clk`` chain, and bit 5 + 4s + c is chain
c of slice s (s and c from 0 to 3). ASAP7's scan flop has only an inverted
output, so a chain inverts at each stage, and the table gives whether it
inverts from end to end. Releases 1.1 and 1.2 have the lengths of the
routed netlists of top-eco-1 and ageing-eco-3 (``make ageing-scan-check``).
The ageing ECO put its 27 new flops into chain 1 of the slice, which had
879 flops in releases 1.0 and 1.1 and inverted from end to end. The 1.1 GHz
grade (releases 1.3 and 1.4) stitched both levels anew, and release 1.5's
metal-only ECO put one flop into chain 2 of the slice, so chains 7, 11, 15
and 19 of the top grew by one flop and flipped their polarity (``make
window-scan-check``, which also holds the chains to this table).

==========================  =======  =====================  =====================  =====================
Bits                        Clock    Releases 1.1, 1.2      Releases 1.3, 1.4      Release 1.5
==========================  =======  =====================  =====================  =====================
0, 2, 3                     clk      1,813, inverting       1,813, inverting       1,813, inverting
1                           clk      1,812, not inverting   1,812, not inverting   1,812, not inverting
4                           cfg_clk  53, inverting          53, inverting          53, inverting
5 + 4s                      clk      880, not inverting     886, not inverting     886, not inverting
6 + 4s                      clk      906, not inverting     887, inverting         887, inverting
7 + 4s                      clk      880, not inverting     886, not inverting     887, inverting
8 + 4s                      clk      880, not inverting     887, inverting         887, inverting
==========================  =======  =====================  =====================  =====================

That makes 7,304 scan flops in the top region and 3,546 in each slice (3,547 in release 1.5). The
longest chain takes 1,813 shift cycles, or 18.1 us at 10 ns. The scan check
shifted a pattern through all 21 chains of these netlists in simulation with
no wrong bit. The constraints define the functional and the shift mode only,
so a capture cycle is not timed as a mode of its own. No test patterns are
delivered.

Power
=====

Power is taken on the testbench's sustained workload, with the slice's
figures from ``u_slice0``. The specification's IR-drop limit of 3% per rail
is shared between the levels, because their drops add: 1.5% for the top and
1.5% for a slice. The top's analysis carries each slice's full power at the
slice's supply pins and feeds the grid from the bumps described in "Supply
pins and grid".

The figures come from the release 1.2 runs slice-eco-record-1 and
top-r12-record-1. Release 1.1's (slice-release-3 and top-eco-release-1) and
release 1.0's (slice-release-2 and top-release-3) were 23.4 mW and 115.0 mW
with the same IR drops.

================================  ==================  ==================  =================
Figure                            Slice               Top, whole block    Run
================================  ==================  ==================  =================
power on the workload             23.5 mW             115.2 mW            slice-eco-record-1,
                                                                          top-r12-record-1
static IR drop, worst             0.21%               1.07% VDD,          slice-eco-record-1,
                                                      1.22% VSS           top-r12-record-1
share of the 3% limit             1.5%                1.5%                the plan's split
both levels together              1.43% against 3%                        sum of the two
================================  ==================  ==================  =================

Both levels meet their share. The top's drop is taken with each slice's
whole power on its M5 straps, and the SRAMs at the specification's 3 mW for
each ``fakeram7_256x34`` and 6 mW for each ``fakeram7_64x256``, so both
levels' figures are estimates.

Hand-off views
==============

``make`` (or ``make views``) builds every release into ``build/``: the
slice first, since the top reads the slice's views, then the released top,
the budget ECO on it, and the ageing ECO on the slice with the release 1.2
top. The hand-off set of release 1.2 is ``build/ulysses_slice_eco/views/``
and ``build/ulysses_dir_r12/views/``, listed below. Release 1.1's is
``build/ulysses_slice/views/`` and ``build/ulysses_dir_eco/views/``, and
release 1.0's ``build/ulysses_slice/views/`` and ``build/ulysses_dir/views/``,
each with the same files. A view is made again only when the content
of what it is made from changes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File in ``build/ulysses_slice_eco/views/``
     - Content
   * - ``ulysses_slice.gds``
     - layout, the kit's cells as instances, the SRAM cells empty
   * - ``ulysses_slice.lef``
     - abstract with pins, supply straps and blockages on M1 to M5
   * - ``ulysses_slice_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - timing models at the slow, fast and typical corners
   * - ``ulysses_slice.v``
     - routed netlist
   * - ``ulysses_slice.spef``
     - parasitics of the routed slice
   * - ``ulysses_slice.sdc``, ``ulysses_slice_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``ulysses_slice_clock_SS.txt``, ``_FF.txt``
     - insertion delay against the ``clk`` pin's slew
   * - File in ``build/ulysses_dir_r12/views/``
     - Content
   * - ``ulysses_dir.gds``
     - layout, with the slices' GDS and the kit's cells merged in
   * - ``ulysses_dir.lef``
     - abstract with pins, supply straps and blockages on M1 to M9
   * - ``ulysses_dir_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - timing models at the slow, fast and typical corners
   * - ``ulysses_dir.v``
     - routed netlist, without tap, fill and decap cells
   * - ``ulysses_dir.spef``
     - parasitics of the routed top
   * - ``ulysses_dir.sdc``, ``ulysses_dir_shift.sdc``
     - constraints of the functional and the shift mode

The release 1.2 top's LEF, netlist, SPEF and SDC views are release 1.1's,
since its layout is top-eco-1's. Its GDS merges the new slice's layout, and
its Liberty views are written with the new slice's. The slice's LEF view is
the same as release 1.0's, since the ECO keeps its outline, pins and
blockages.

The top's netlist instantiates ``ulysses_slice`` four times without defining
it, so simulation, flat timing and LVS of the block need the slice's netlist
and SPEF beside the top's. Each Liberty view is written in a session with
that corner's libraries alone, from the final database and its extraction,
with propagated clocks and the constraints less their driving cells, so its
arcs include the tree. The SDC views are the constraint files as written.
They source the sign-off command's SDC helper for the registers' mean clock
arrival, so they read only where that command is installed.
``build/ulysses_dir_r12/final/final.sdc``, written by the layout flow, holds
the functional constraints resolved to reference pins and needs no helper.

The programs that run each step, and their versions, are listed in "Tools",
section "Steps".

Sign-off
========

Release 1.2 is commit ``3498f78``: release 1.1 with the ageing ECO on the
slice. One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it,
with the locked limits beside it, rebuilt releases 1.0 and 1.1 (the same DEF
checksums as slice-final-8, top-final-5 and top-eco-1), applied the ECO
(ageing-eco-3) and read SIGNOFF PASS for the slice
(slice-eco-release-1, ``signoff/excerpts/ulysses_slice_eco.txt``), with
``frozen`` against slice-final-8 and the ECO's goals, and for the release 1.2
top (top-r12-release-1, ``signoff/excerpts/ulysses_dir_r12.txt``), with
``frozen`` against top-eco-1's netlist and ``levels`` on the slice's run.
Flat timing, check-targets, the scan shift and the four-state check passed
in the same run. ``make signoff-1.1`` and ``make signoff-1.0`` sign off the
earlier releases from the same build.

Release 1.1 is commit ``ef40853``: release 1.0 with the budget ECO on the
top. One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it,
with the specification's locked limits beside it for the ``lock`` check,
rebuilt release 1.0 (the same DEF checksums as slice-final-8 and
top-final-5), applied the ECO (top-eco-1) and read SIGNOFF PASS for the
slice (slice-release-3, ``signoff/excerpts/ulysses_slice.txt``) and for the ECO'd
top (top-eco-release-1, ``signoff/excerpts/ulysses_dir_eco.txt``), whose checks
include ``frozen`` against top-final-5 and ``levels``. The project's own
checks then passed in the same run: flat timing, check-targets with the
slice port budgets, the scan shift and the four-state check.

Release 1.0 is commit ``34150ef``, signed off the same way (slice-release-2
and top-release-3, ``signoff/excerpts/ulysses_dir.txt`` for its top). Its
first top release run (top-release-1, on ``c5a03ee``) had failed ``record``
alone, since the recorded figures came from the previous top layout.

============================  ==================  ==================  ==================
Figure                        Slice               Top                 Run
============================  ==================  ==================  ==================
setup slack, SS               33.2 ps             12.7 ps             slice-eco-release-1,
                                                                      top-r12-release-1
hold slack, FF                7.1 ps              3.2 ps              same
setup slack, SS               46.2 ps             12.7 ps             slice-release-3,
                                                                      top-eco-release-1
                                                                      (release 1.1)
hold slack, FF                10.3 ps             3.2 ps              same
setup slack, SS               46.2 ps             11.4 ps             slice-release-2,
                                                                      top-release-3
                                                                      (release 1.0)
hold slack, FF                10.3 ps             3.2 ps              same
setup slack, SS               45.3 ps             7.1 ps              slice-final-8,
                                                                      top-eco-1, final
                                                                      timing
hold slack, FF                11.1 ps             5.0 ps              same
============================  ==================  ==================  ==================

The flat run of both levels together on the layouts of release 1.2
(flat-ageing-1, and again in the release run) meets setup by 2.4 ps at SS
and hold by 5.0 ps at FF, in both modes. The least setup slack, in the flat
run and in the top's own final timing, is on the path from
``mem_rsp_beat`` to the data buffer's slot flags (``u_buffer.in_use_q``).
On the same layouts ``make check-targets`` passes utilization (53.99% in
the slice and 51.2% in the top region, the plan's definition), channels,
the SLVT share, the IR drop of both levels and their sum, the clock
alignment across the levels, and every slice port budget margin at the four
placements (least setup margin 10.7 ps, least hold margin 5.5 ps).

Speed grade 1.1 GHz (release 1.3)
=================================

Release 1.3 is a speed grade of release 1.2: the same RTL (release 1.2's,
with the ageing patch), the same ports, pins, pin order and outline at both
levels, and new layouts of both levels at 909 ps. It drops into the same
strip in place of release 1.2. The targets are in "Ulysses-DIR
specification", section "Speed grade 1.1 GHz", and the run record is
"Speed grade 1.1 GHz" in ``runs/``. Everything in the sections above holds
for the grade except what this section gives.

Release 1.3 is commit ``53b6050``. One ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it (release13-1) rebuilt
releases 1.0 to 1.2 byte for byte, built the grade, and read SIGNOFF PASS
for the grade slice (slice-1100-release-2, 30 checks) and the grade top
(top-1100-release-2, 31 checks, ``frozen`` and ``levels`` among them); flat
timing, check-targets (17 of 17), the scan shift through all 21 chains and
the four-state check passed on the grade in the same run. The figures below
are that run's, and equal those of the working build's runs.

``make views`` builds the grade beside the releases, under
``build/grade_1100/``. Its hand-off set has the same files as release
1.2's, in two folders:

======================================================  =================================
Folder                                                  Level and layout
======================================================  =================================
``build/grade_1100/ulysses_slice/views/``               slice: grade-build-7's slice after
                                                        its ECO stage (area and SLVT)
``build/grade_1100/ulysses_dir_eco/views/``             top: grade-build-7's top after its
                                                        SLVT stage and the budget ECO
======================================================  =================================

The file names are those of "Hand-off views": ``ulysses_slice.gds``,
``.lef``, ``_SS.lib``, ``_FF.lib``, ``_TT.lib``, ``.v``, ``.spef``,
``.sdc``, ``_shift.sdc`` and the clock tables of the slice, and
``ulysses_dir.gds``, ``.lef``, ``_SS.lib``, ``_FF.lib``, ``_TT.lib``,
``.v``, ``.spef``, ``.sdc`` and ``_shift.sdc`` of the top. The SDC views
are ``constraints/ulysses_slice_1100.sdc`` and
``constraints/ulysses_dir_1100.sdc`` for the functional mode; the shift
mode's are release 1.2's, since the shift clock stays at 100 MHz. Each
Liberty view is written in a session with its corner's libraries alone, as
for the releases. The LEF views equal release 1.2's in outline, pins and
pin order (sign-off ``frozen`` at both levels).

Clocks and port budgets of the grade:

=======================================  =======  ====================
Item                                     Clock    Value
=======================================  =======  ====================
``clk`` period                           clk      909 ps (1.1 GHz)
``cfg_clk`` period, shift clock          cfg_clk  10 ns, unchanged
``req_*``, ``rsp_*`` (router), 40.05%    clk      364 ps outside
``mem_*`` (DRAM controller), 45%         clk      409 ps outside
control port, ``cfg_rst_n``              cfg_clk  4.5 ns (45%)
slice ports, outside the slice, 68%      clk      618 ps
slice ``scan_in*``, outside, 70%         clk      636 ps
all ports in shift mode                  both     as release 1.2
=======================================  =======  ====================

The neighbours therefore get 364 ps (router) and 409 ps (DRAM controller)
of each 909 ps cycle, against 445 ps and 500 ps at 0.9 GHz: the same
shares, and less time. The interface of the ports is unchanged; no RTL
patch was needed for timing.

The top's insertion delay, from ``clk`` to the mean arrival at its own
registers, is 622.9 ps at SS and 324.2 ps at FF (flat-1100-1, check-targets
in targets-1100-1), against 600.1 ps and 313.1 ps in release 1.2. The chip
must clock the router's and the DRAM controller's flops at that delay
after the block's ``clk`` pin, as for release 1.2. The slices' registers lie
-20.5 to -6.6 ps from the bus station's at SS and +13.2 to +17.9 ps at FF
(limit 30 ps).

Power and IR drop take the SRAMs at the grade's scaled figures, 3.67 mW for
each ``fakeram7_256x34`` and 7.33 mW for each ``fakeram7_64x256``, with a
budget of 1.0% for a slice and 2.0% for the top, and at most 3% per rail in
all:

================================  ==================  ==================  =========================
Figure                            Slice               Top, whole block    Run
================================  ==================  ==================  =========================
power on the workload             28.8 mW             141.6 mW            slice-1100-release-2,
                                                                          top-1100-release-2
                                                                          (release13-1)
static IR drop, worst             0.26%               1.50%               same
setup slack, SS                   +4.6 ps             +21.6 ps            same
hold slack, FF                    +9.9 ps             +2.5 ps             same
================================  ==================  ==================  =========================

The two levels' drops add to 1.76% against the 3% per rail. The slice's
power is taken at the top with the grade slice's own figure (sign-off
``levels`` reads the slice's run), so both figures are estimates as in
"Estimates".

Flat timing of both levels of the grade (flat-1100-1, and again in
release13-1) meets setup by
14.0 ps at SS and hold by 4.2 ps at FF, in both modes; the slice port
budget margins at all four placements are at least 12.6 ps (setup) and
4.8 ps (hold). "Ulysses-DIR bus plan", section of the grade, gives each
long bus's segments from that run.

Spare cells (release 1.4)
=========================

Release 1.4 is release 1.3 with spare cells at both levels: the same RTL,
ports, pins, pin order and outlines, and release 1.3's layouts with the
spares placed and tied among their cells. It drops into the strip in place
of release 1.3, and everything in "Speed grade 1.1 GHz (release 1.3)" holds
for it. The plan is in "Ulysses-DIR specification", section "Spare cells",
and the run record is "Spare cells (release 1.4)" in ``runs/``.

Release 1.4 is commit ``9511966``. One ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it (release14-1) rebuilt
releases 1.0 to 1.3 byte for byte, built release 1.4, and read SIGNOFF PASS
for its slice (slice-r14-release-1, 30 checks) and its top
(top-r14-release-1, 31 checks, ``frozen`` and ``levels`` among them); flat
timing, check-targets (17 of 17), the floorplan check with its spare items,
the scan shift through all 21 chains and the four-state check passed on it
in the same run. The figures below equal those of the working build's runs.

``make views`` builds release 1.4 under ``build/grade_1100/``. Its hand-off
set has the same files as release 1.3's, in two folders:

======================================================  =================================
Folder                                                  Level and layout
======================================================  =================================
``build/grade_1100/ulysses_slice_r14/views/``           slice: release 1.3's slice with
                                                        12 spare groups
``build/grade_1100/ulysses_dir_r14/views/``             top: release 1.3's top with 12
                                                        spare groups and 8 repeater groups
======================================================  =================================

The spares by level and region, with the places of their cells (um, lower
left corners, from the final DEFs):

=====  ==============================  ===========================  ==================================
Level  Region                          Groups                       Places (x; y)
=====  ==============================  ===========================  ==================================
slice  pipeline                        ``spare_pipeline0``, ``1``   35.6..39.3; 6.8..9.2 and
                                                                    20.4..24.0; 48.6..49.7
slice  busy table                      ``spare_busy0``, ``1``       56.6..59.5; 45.4..46.4 and
                                                                    42.7..46.1; 70.2..71.0
slice  reservation table               ``spare_reservation0``,      36.9..40.3; 38.9..39.7 and
                                       ``1``                        33.0..36.6; 53.5..53.7
slice  ageing logic                    ``spare_ageing0``, ``1``     22.4..25.6; 50.0..51.3 and
                                                                    43.1..46.8; 51.6..52.6
slice  spread, 2 x 2 grid              ``spare_spread0`` to ``3``   (7.3; 21.6), (64.3; 23.5),
                                                                    (18.7; 58.6), (53.7; 59.9)
top    bus station                     ``spare_station0``, ``1``    118.5..121.6; 15.4..16.7 and
                                                                    140.0..143.6; 31.9..33.2
top    data-buffer control             ``spare_buffer0``, ``1``     96.7..99.0; 67.5..68.6 and
                                                                    111.7..114.9; 69.9..70.5
top    control registers               ``spare_config0``, ``1``     22.5..28.8; 17.3..18.9 and
                                                                    34.6..39.2; 19.7..21.3
top    spread, 3 x 2 grid              ``spare_spread0`` to ``5``   (28.1; 18.6), (63.6; 17.0),
                                                                    (113.4; 21.3), (4.0; 55.6),
                                                                    (54.3; 57.5), (112.0; 59.9)
top    channels, two each west of      ``spare_channel0`` to ``7``  x 140.7, 222.8, 304.4 and 386.0;
       ``u_slice0`` to ``u_slice3``                                 y 26.2..26.7 and 53.2
=====  ==============================  ===========================  ==================================

A logic group holds ``_ff`` (SDFHx1), ``_inv0`` and ``_inv1`` (INVx1),
``_nand`` (NAND2xp5), ``_nor`` (NOR2xp33), ``_xor`` (XOR2xp5), ``_aoi``
(AOI22xp5), ``_oai`` (OAI22xp5) and ``_tie`` (TIELOx1), all RVT. A repeater
group holds ``_buf0`` and ``_buf1`` (BUFx12f) and ``_tie``. Every input of
a group but the flop's clock is on the net ``spare_<group>_low`` of its tie
cell, and every output is open. The spare flops' clock pins are on the
tree: in the slice 9 on leaves of the free-running clock, 2 behind gates
that serve a unit (``u_pipeline.u_c_gate``, ``u_egress.u_station_gate``)
and ``spare_spread1_ff`` behind the gate of busy-table entry 29; at the top
8 on free-running leaves, 3 behind unit gates (the station's return gates
of slices 1 and 2, ``u_egress.u_data_gate``) and ``spare_spread2_ff``
behind the gate of merge FIFO 0's entry 1. The spare stage's log names each
one's leaf. The floorplan check (``make spare-floorplan-checks``) finds
them by these names.

A metal-only fix on this base works as follows.

- Layers. The fix may change M1 to M5 and their vias in the slice, and M1
  to M7 and their vias at the top. Every layer below M1, the cells, their
  places and the fill stay as they are, and so do M8 and M9 and the slices'
  pins. Sign-off's ``frozen`` check with ``base_layers`` against the release
  1.4 layout shows it.
- Logic. The fix's logic is mapped onto the cell types of a group: NAND2,
  NOR2, inverters, XOR2, and AOI22 or OAI22 (a mux is an AOI22 with both
  inverters). It takes the nearest complete groups to the nets it changes,
  since about 30 um of wire costs some 50 ps at SS from these small cells.
  A used cell's inputs are cut from the tie net and joined to the fix's
  nets, and its output is joined to its loads. The unused cells stay tied.
- Flops. A spare flop is already clocked. A fix that needs an enable
  builds it as a mux from the group in front of D. A spare behind a gate
  that the fix cannot use moves its clock pin to the nearest free-running
  leaf, which is a change of a clock wire and must be timed as one. Its D
  comes from the fix's logic, and its QN drives the fix's loads.
- Tight paths. A gate inserted beside a group costs about 40 ps at SS, and
  about 80 ps with the wire to a register 17.5 um away. The spare stage
  lists the registers of each focus unit with less than 80 ps of setup
  slack (``1_spare.tight.txt``), in front of which a fix cannot be made in
  metal at 909 ps.
- Scan. A new flop joins the chain of its nearest flop. The wire into that
  flop's SI moves to the spare's SI, the spare's QN goes to that flop's SI,
  and the spare's SE leaves the tie net for ``scan_en``. The chain grows by
  one flop and, since every scan flop of the kit inverts, its end-to-end
  polarity flips, so the test patterns must be generated from the fixed
  netlist.
- Repeaters. A long bus that misses after the fix can take a spare BUFx12f
  from the channel it crosses, between the existing repeaters.

After the fix, the whole sign-off of the changed level and of the top, the
flat timing and the scan shift are run again on the fixed layout.

Release 1.4's figures, from its sign-off runs, beside release 1.3's in
parentheses:

================================  ==================  ==================  =========================
Figure                            Slice               Top, whole block    Run
================================  ==================  ==================  =========================
power on the workload             28.8 mW (28.8)      141.7 mW (141.6)    slice-r14-record-2,
                                                                          top-r14-record-2
static IR drop, worst             0.26% (0.26%)       1.50% (1.50%)       same
setup slack, SS                   +4.9 ps (+4.6)      +19.6 ps (+21.6)    same
hold slack, FF                    +9.9 ps (+9.9)      +3.2 ps (+2.5)      same
utilization (limit 54%)           54.00% (53.81%)     53.07% of the top   check-targets
                                                      region (52.94%)     (targets-r14-2)
================================  ==================  ==================  =========================

The top's setup at sign-off fell by 2.0 ps on the same path with the same
delays: sign-off counts the input delays from the register nearest the mean
clock arrival, and with the spare flops on the tree that register is one
whose clock arrives 2.0 ps later. Flat timing of both levels meets setup by
13.9 ps at SS and hold by 4.2 ps at FF in both modes, the slice port budget
margins are at least 12.6 ps (setup) and 4.9 ps (hold), and the slices'
registers lie -20.5 to -6.5 ps from the bus station's at SS and +13.2 to
+17.9 ps at FF (flat-r14-2, targets-r14-2). The scan chains are release
1.3's, since no spare is on a chain.

Metal-only ECO (release 1.5)
============================

Release 1.5 (commit ``7774e6d``, signed off by the release run
release15-1) is release 1.4 with the slice's reservation age counter one bit
longer, made in metal and vias alone on release 1.4's routed slice. Every
cell, its place, size and flavour, the fill, the clock tree, the pins and
the outlines of both levels are release 1.4's. The top's layout is release
1.4's, byte for byte in its DEF, with the release 1.5 slice in its four
places. It drops into the strip in place of release 1.4, and everything in
"Spare cells (release 1.4)" holds for it but what follows. The plan is in
"Ulysses-DIR specification", section "Metal-only ECO (release 1.5)", and
the run record is "Metal-only ECO (release 1.5)" in ``runs/``.

``make views`` builds release 1.5 under ``build/grade_1100/``:

======================================================  =================================
Folder                                                  Level and layout
======================================================  =================================
``build/grade_1100/ulysses_slice_r15/views/``           slice: release 1.4's slice after
                                                        the metal-only ECO
``build/grade_1100/ulysses_dir_r15/views/``             top: release 1.4's top, with the
                                                        release 1.5 slice's views
======================================================  =================================

The slice's LEF has the same pins, shapes and obstructions as release
1.4's, with the supply pins listed first, and its Liberty views differ only
in the timing of the paths inside.

Ageing window. An entry ages 4,097 to 8,192 ``clk`` cycles after the
LOAD_LINKED that last entered it, 3.72 to 7.45 us at 909 ps, against 1.86
to 3.72 us in release 1.4 and 2.28 to 4.55 us in release 1.2 at 1,111 ps.
A node whose round trip takes up to 3.72 us keeps its reservation, and an
abandoned reservation holds its entry up to 7.45 us. No entry is aged
before 8,192 cycles after a main reset.

Layers. The ECO changed M1 (the pads of new V1 vias only), V1, M2, V2 and
M3 of the slice. V3, M4, V4, M5 and every layer above, the base layers and
the fill are release 1.4's, and the top changed in no layer. The slice's
sign-off ``frozen`` check names the held layers and the top's DEF equals
release 1.4's.

Spares used and left. The ECO took six cells: ``spare_spread2_ff`` for the
counter's twelfth bit (it keeps that name) and ``spare_ageing0_xor``,
``_nand``, ``_inv0``, ``_nor`` and ``_inv1`` for its next state and the new
tick. The slice keeps 10 complete groups of its 12 (``spare_pipeline0``,
``1``, ``spare_busy0``, ``1``, ``spare_reservation0``, ``1``,
``spare_ageing1``, ``spare_spread0``, ``1`` and ``3``), and the free cells
of the two used groups (``spare_ageing0``'s flop, AOI22 and OAI22,
``spare_spread2``'s seven gates) stay on their tie nets. The top keeps all
its 20 groups. The new flop is on chain 2 of the slice, which is now 887
flops long like chains 1 and 3, and chain 0 stays at 886. The top's
chains that cross slice chain 2 grow by one flop each, so the test
patterns must come from the release 1.5 netlists.

The next metal-only fix on this base is made the same way, with the same
stage (``eco/window``) and a plan file of its own:

- Take each cell from a group whose tie wire leaves it without M4. The
  stage's reach table (``1_window.reach``) lists, for every spare, whether
  its inputs hang on M4: in the slice every flop but ``spare_busy0_ff`` and
  ``spare_spread2_ff`` (now used) reaches its D over a short M4 bridge, as
  do every cell of ``spare_ageing1`` and the flop, both inverters, NAND and
  XOR of ``spare_busy1`` (21 of 96 cells). Taking one of these costs a
  change of M4 and V3.
- Give the new logic's nets by function in the plan and let the stage find
  the existing nets by query, as it finds the tick, the reset and the scan
  enable here. It cuts each changed net back to the pins it keeps, routes
  only the new wires on M2 and M3 with every other wire held, and splices
  them back, so the router touches nothing else.
- A new flop joins the chain of the nearest link of a shorter chain by its
  SI, SE and QN. Chain 0 of the slice is now the only one of 886 flops.
- Gates inserted into a path cost more than the specification's first
  estimate when the inserted inverter drives an existing long wire: the new
  tick cost 67.5 ps at SS (release 1.4 +175.7 ps, release 1.5 +108.2 ps on
  the same path), about the estimate for a gate pair with 17.5 um of wire.
- Run the whole sign-off of the slice and of the top, flat timing, the scan
  shift and the floorplan check with the plan's used cells afterwards.

Power recovery (release 1.6)
============================

Release 1.6 (commit ``1065bfa``, signed off by the release run
release16-1) is release 1.5 with a clock gate in front of each of the
slice's four way SRAMs, so that a way macro is clocked only in a cycle in
which it is read or written. It brings the block back under the power that
release 1.2 drew at 0.9 GHz on the workload. The function, the ports, the
pins, the pin order and the outlines of both levels are release 1.5's, so
the chip can take either release in the same strip. The plan is in
"Ulysses-DIR specification", section "Power recovery (release 1.6)", and
the run record is "Power recovery (release 1.6)" in ``runs/``.

``make views`` builds release 1.6 under ``build/grade_1100/``:

======================================================  =================================
Folder                                                  Level and layout
======================================================  =================================
``build/grade_1100/ulysses_slice_r16/views/``           slice: release 1.5's slice with
                                                        the way clock gates
``build/grade_1100/ulysses_dir_r16/views/``             top: release 1.5's top, with the
                                                        release 1.6 slice's views
======================================================  =================================

Power at the workload (sign-off in the release runs, 909 ps):

=========  ===========  ===========  ====================
Level      Release 1.5  Release 1.6  Bound (release 1.2)
=========  ===========  ===========  ====================
slice      28.84 mW     21.68 mW     23.46 mW
block      141.7 mW     113.05 mW    115.16 mW
=========  ===========  ===========  ====================

Each figure counts the SRAMs at their typical-only Liberty power plus the
fixed part that the limits give them, so each is an estimate (see
"Estimates" below). A real SRAM draws less while it is not enabled, so the
real saving is smaller.

What changed at the macros' clocks. Release 1.4's flow gave each way macro
a clock buffer of its own beside its clock pin. In release 1.6 an
integrated clock gate takes that buffer's place on the same branch of the
slice's tree, with the way's own chip enable as its enable and
``test_mode`` as its test enable, as at every other gate of the slice. Its
size was chosen to keep the macro's clock arrival: the way macros' clocks
moved by -4.1 to +13.9 ps at SS. In scan (``test_mode`` high) every gate
is open and the macros are clocked in every cycle, as before. The
data-buffer banks of the top are not gated.

Pins and outline. The slice's LEF has release 1.5's pins and outline. The
top's DEF is release 1.5's, byte for byte, which ``make r16-top-same``
compares. The slice's chains are release 1.5's, since no flop was added.

Utilization. The gates are wider than the buffers that they replaced, and
14 cells on paths with slack were given a smaller cell of a faster flavour
to keep the slice at 53.999% of the 54% bound.

After scan. In shift every way macro is clocked on every edge and written
whenever the chains put its chip and write enables high, as in every
earlier release, so the directory's contents are lost after any scan use.
A main reset, whose init sweep writes every set, must follow scan before
traffic.

Estimates
=========

The SRAMs are the kit's ``fakeram7_256x34`` and ``fakeram7_64x256``. Their
views are abstracts for flow development, with a LEF, a single Liberty view
at the typical corner (0.7 V, 25 C) and no layout. The simulation models were
written in this project. The figures that rest on these views are estimates:

* The timing of every path into and out of an SRAM, at all corners, and the
  Liberty arcs of both levels that pass through one. The constraints give the
  SRAMs twice the OCV derate (0.90 and 1.10) because their view is typical
  only. The DRAM data bus ends at the banks' write data with no register, so
  its slacks in "Ulysses-DIR bus plan" are among them.
* The hold buffers in front of the SRAM inputs, most of them on the DRAM
  data bus, which were sized against the typical view.
* Power and IR drop. Each SRAM is taken at its Liberty power (2.6 mW) plus
  the specification's 3 mW for a ``fakeram7_256x34`` and 6 mW for a
  ``fakeram7_64x256``.
* DRC and LVS, which cannot see inside the SRAMs, whose cells stay empty in
  the GDS.

The chip must put the real memories' views in their place, and rerun timing,
IR drop, DRC and LVS with them.

Top-level repairs (release 1.6.1)
=================================

Release 1.6.1 (commit ``5063c34``, signed off by the release run
release161-1) is release 1.6 with the top level's data-buffer drain and
control bridge repaired. The slice is release 1.6's, byte for byte. The top
is a new layout with release 1.6's ports, pins, pin order and outline, so
the chip can take either release in the same strip. Inside the strip the
channels between the partitions are 6.804 um instead of 9.828 um and the
slices stand up to 9.072 um further east, which the chip never sees. The
plan is in "Ulysses-DIR specification", section "Top-level repairs
(release 1.6.1)", and the run record is "Top-level repairs (release 1.6.1)"
in ``runs/``.

``make views`` builds release 1.6.1 under ``build/grade_1100/``:

======================================================  =================================
Folder                                                  Level and layout
======================================================  =================================
``build/grade_1100/ulysses_slice_r16/views/``           slice: release 1.6's
``build/grade_1100/ulysses_dir_r161/views/``            top: the repaired top, laid out
                                                        again, with the release 1.6
                                                        slice's views
======================================================  =================================

What the chip sees change:

- ``rsp_data`` comes from a select of six beat registers, itself a
  register, and is 0 while no data beat is shown. It is don't-care with a
  header-only response, as before.
- With every response carrying data, lines leave at one per two cycles up
  to a DRAM latency of about 120 cycles while the two beats of each read
  arrive in consecutive cycles, in either order ("Ulysses-DIR interface",
  section "DRAM port"). Beats interleaved with other reads' beats can lower
  the rate, and that section gives figures.
- A host that drops ``cfg_req`` after its request has crossed may start
  its next access as soon as ``cfg_ack`` is low.
- An access that the main side made before a main reset is not made again.
  Its acknowledge stays high until ``cfg_req`` falls, through the reset and
  the slices' initialization.

Power at the workload is 113.13 mW for the block and 21.68 mW for a slice
(sign-off in top-r161-record-1 and slice-r161-record-1), under the bound of
115.16 mW. The figures rest on the SRAMs' typical-only views and are
estimates.
