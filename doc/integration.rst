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

.. figure:: images/ulysses_dir_placed.png
   :alt: Placed top, with the two data-buffer banks at the west end and the
         four slices to the east

   The placed top, with the data-buffer banks in the top region at the west
   end and ``u_slice0`` to ``u_slice3`` to the east.

The ports, messages and registers are specified in "Ulysses-DIR interface",
and the design and its budgets in "Ulysses-DIR specification".

Outline and pins
================

The figures below are those of the routed top (top-final-2), whose LEF
view is the reference.

==========================  ===========================================
Item                        Value
==========================  ===========================================
outline                     462.78 x 79.92 um
top region                  x = 0 to 136.19 um
channels                    9.83 um, one west of each slice
slices                      71.82 x 79.92 um each, in R0, at x = 146.02,
                            227.66, 309.31 and 390.96 um
SRAM macros                 2 ``fakeram7_64x256`` in the top region, 4
                            ``fakeram7_256x34`` in each slice
==========================  ===========================================

Every signal pin is on the west edge or on the north edge, and the south and
east edges carry none. The pins stand in the order of
``flow/pins/ulysses_dir.pins``, which is the router's order, spread evenly
over their span and placed on tracks.

=====  ===================  =====  =====  ======================================
Edge   Span                 Layer  Pins   Ports, in order
=====  ===================  =====  =====  ======================================
west   y = 1 to 78.9 um     M4     575    from north to south: ``rsp_data``,
                                          ``rsp_hdr``, ``rsp_valid``,
                                          ``rsp_ready``, ``req_ready``,
                                          ``req_valid``, ``req_data``,
                                          ``cfg_req`` to ``cfg_rdata``,
                                          ``cfg_clk``, ``cfg_rst_n``,
                                          ``clk``, ``rst_n``,
                                          ``test_mode``, ``scan_en``,
                                          ``scan_in``, ``scan_out``
north  x = 5 to 100 um      M5     304    from west to east:
                                          ``mem_req_valid``, ``mem_req_ready``,
                                          ``mem_req_addr``, ``mem_req_id``,
                                          ``mem_rsp_valid``, ``mem_rsp_id``,
                                          ``mem_rsp_beat``, ``mem_rsp_data``
=====  ===================  =====  =====  ======================================

Signals inside the block route on layers up to M7, and over the slices the
top uses only M6 and M7. M8 and M9 carry the power mesh, and the supply pins
are the M9 straps. The top's LEF view blocks M1 to M9 over the whole
outline, so the chip routes around the block and reaches it only at its
pins.

The slices have separate views, which the chip needs for the top's
netlist, flat timing and the GDS merge. A slice is 71.82 x 79.92 um, has its
135 signal pins on M4 along its west edge and its supply pins on M5 straps,
and blocks M1 to M5 over its outline.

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

The block's port budgets count from the mean clock arrival at its registers,
not from the clock pin. The chip's tree must therefore clock the router's
and the DRAM controller's flops in step with the block's registers, which
means balancing them against the block's insertion delay.

The slice's figures at sign-off are 243.6 ps of clock latency, 38.8 ps of
skew and 28.4 ps of skew at its port registers. Its timing view gives its
internal tree as 246 ps at SS and 154 ps at FF. The top's tree reaches each
slice's ``clk`` pin early by that much, through a separate trunk on M6.

At sign-off the top's registers have a mean clock arrival of 577 ps at SS
from the ``clk`` pin, with 34.3 ps of skew and 12.8 ps of skew at its port
registers. ``make top-reports``
writes the final figures for each mode and corner next to the final timing
reports, and the top's Liberty views are written with propagated clocks, so
their arcs include the tree.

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
``cfg_ack``        low until the slices are initialized, then  low until the control domain's
                   a pending access completes                  reset ends, and the access in
                                                               progress is dropped
=================  ==========================================  ===================================

A main reset loses every request that had not been answered, and also those
taken at the first two edges after ``rst_n`` falls. A data response whose
first beat had left loses its second beat. The router must expect both. It
may offer a request in the first cycle in which ``req_ready`` is high again.

The DRAM controller must be reset with ``rst_n``. After ``rst_n`` rises it
must deliver no beat for a read that it accepted before ``rst_n`` fell,
because that read's slot may by then belong to a new read.

Note that the directory leaves a main reset with every line HOME and no
sharing list, so a main reset is only coherent when the nodes drop their
copies of this channel's lines with it.

Port timing
===========

Each interface gets the share of the cycle below outside the block. An input
must settle at its pin within that time after the clock edge as it arrives
at the block's registers, and an output is valid at its pin in time to leave the
neighbour the same share before the next edge. The minimum input and output
delay is 0 on every port. The budgets are derived in "Ulysses-DIR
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
internal reset, and the inputs of the router, DRAM and control ports go to
registers near their pins, so no path runs from an input to an output.
``rst_n`` reaches only its reset synchronizer. Its deassertion is bounded to
two ``clk`` periods from the pin and has no hold check. The control port's
crossings are bounded to one ``clk`` period, also with no hold check. The
functional constraints hold no other timing exception.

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
``mem_rsp_*``, no bound on latency) is given in "Ulysses-DIR interface",
section "DRAM port", and the control port's four-phase handshake in section
"Control port". The host there must drop ``cfg_req`` whenever its reset
changes the fields of an access that has not been acknowledged.

Test
====

The block has full scan and clock gating. ``test_mode`` and ``scan_en`` are
static. Both are low in functional mode, and both are high in shift mode,
where ``test_mode`` opens every clock gate and both clocks run at 10 ns.
Every flop is a scan flop except those of the two reset synchronizers.

The chains are stitched by location after the first global placement, one
clock per chain, so they exist only in the netlists. The RTL ties ``scan_out``
low. ``scan_in`` and ``scan_out`` bits 3:0 are the top's ``clk`` chains, bit 4
is its ``cfg_clk`` chain, and bit 5 + 4s + c is chain c of slice s (s and c
from 0 to 3). ASAP7's scan flop has only an inverted output, so a chain
inverts at each stage. The table gives each chain's length and whether it
inverts from end to end, as the scan check traced them on the placed netlists
(``make scan-check-top``).

==========================  =======  ======  ============
Bits                        Clock    Flops   End to end
==========================  =======  ======  ============
0, 1, 3                     clk      1,816   not inverting
2                           clk      1,817   inverting
4                           cfg_clk  66      not inverting
5 + 4s, 7 + 4s, 8 + 4s      clk      880     not inverting
6 + 4s                      clk      879     inverting
==========================  =======  ======  ============

That makes 7,331 scan flops in the top region and 3,519 in each slice. The
longest chain takes 1,817 shift cycles, or 18.2 us at 10 ns. The scan check
shifted a pattern through all 21 chains of the placed top and slice netlists
in simulation with no wrong bit. It has not yet been run on the routed
netlists.

The constraints define the functional and the shift mode only, so a capture
cycle is not timed as a mode of its own. No test patterns are delivered.

Power
=====

The block has one supply domain, VDD and VSS, shared by both clock domains.
A slice has M1 and M2 rails and M5 straps, and its M5 straps are its supply
pins. The top uses the same rails and M5 straps in the top region and the
channels, and adds M6 and M7 straps over the whole strip and an M8 and M9
mesh.

=====  ========  ========  ==========================================
Layer  Width     Pitch     Use
=====  ========  ========  ==========================================
M1/M2  rail      row       standard-cell rails
M5     0.12 um   2.976 um  straps, the slices' supply pins
M6     0.288 um  5.4 um    straps over the strip, fed to the slices' M5
M7     0.544 um  12.96 um  straps over the strip
M8     1.6 um    20 um     mesh
M9     1.6 um    20 um     mesh and the block's supply pins, full height
=====  ========  ========  ==========================================

The specification's limit of 3% static IR drop per rail is split between the
levels, because their drops add: 1.5% for the top and 1.5% for a slice. The
top's analysis carries each slice's full power at the slice's supply pins.
It feeds the grid from one row of bumps along the middle of the strip
(y = 40 um), with each rail's bumps 40 um apart and alternating with the
other rail's. The chip must feed the M9 straps at least that densely, or the
top's share of the drop no longer holds.

The slice's power and IR drop at sign-off are given under "Sign-off" below,
with power taken from ``u_slice0`` in the testbench's workload run. The top
has no sign-off power or IR figure yet. The slice's figures take the SRAMs
at the specification's 3 mW for each ``fakeram7_256x34``, and the top will
take 6 mW for each ``fakeram7_64x256``, so both are estimates.

Hand-off views
==============

Build the slice's views first, in a make run of their own, and the top's
after it. The top reads the slice's views when make starts, and from a clean
checkout it would otherwise be built on abstracts of the placed slice.

.. code-block:: sh

   make slice-final slice-views
   make top-final top-views

Outputs go under ``build/``, and the paths below are relative to it. The
slice's views are copied to ``ulysses_slice/views/``, where the top reads
them.

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - File
     - Target
     - Content
   * - ``ulysses_dir/final/final.gds``
     - ``top-final``
     - layout, with the slices' GDS and the kit's cells merged in
   * - ``ulysses_dir/final/final.def``
     - ``top-final``
     - routed design
   * - ``ulysses_dir/views/ulysses_dir.lef``
     - ``top-views``
     - abstract with pins, supply straps and blockages on M1 to M9
   * - ``ulysses_dir/views/ulysses_dir_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - ``top-views``
     - timing models at the slow, fast and typical corners
   * - ``ulysses_dir/views/ulysses_dir.v``
     - ``top-views``
     - routed netlist, without tap, fill and decap cells
   * - ``ulysses_dir/views/ulysses_dir.spef``
     - ``top-views``
     - parasitics of the routed top
   * - ``ulysses_dir/views/ulysses_dir.sdc``
     - ``top-views``
     - functional constraints
   * - ``ulysses_slice/final/final.gds``
     - ``slice-final``
     - slice layout
   * - ``ulysses_slice/views/ulysses_slice.lef``, ``.v``, ``.spef``,
       ``.sdc``, ``_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - ``slice-views``
     - the slice's abstract, netlist, parasitics, constraints and timing
       models

The top's netlist instantiates ``ulysses_slice`` four times without defining
it, so simulation, flat timing and LVS of the block need the slice's netlist
and SPEF beside the top's. Each Liberty view is written in a session with
that corner's libraries alone, from the final database and its extraction,
with the constraints less their driving cells. The SDC view is the
functional constraints file as written. It sources the sign-off command's
SDC helper for the registers' mean clock arrival, so it reads only where that
command is installed. ``ulysses_dir/final/final.sdc``, written by the layout
flow, holds the same constraints resolved to reference pins and needs no
helper. The shift-mode constraints are in ``constraints/``.
``make top-final-picture`` draws the routed top.

The programs that run each step, and their versions, are listed in "Tools",
section "Steps".

Sign-off
========

The slice has passed sign-off (SIGNOFF PASS, sign-off command 1.6d, run
slice-signoff-5 on the RTL frozen at commit 7dc3de8). Five checks do not
apply to it (frozen, rebuilt, levels, faults, and antenna, since the kit has
no antenna rules), and all others passed. The top's last whole run
(top-signoff-3) reads SIGNOFF OPEN: every check passes but the static IR
drop, which stands in ``signoff/pending`` with its figure.

============================  ==================  ==================
Figure                        Slice               Top
============================  ==================  ==================
setup slack                   48.1 ps             20.1 ps
hold slack                    10.9 ps             1.2 ps
power                         23.37 mW            115.1 mW
static IR drop                0.21%               1.65% VDD, 1.82% VSS
utilization (sign-off's)      65.85%              98.4%
routing violations            0                   0
============================  ==================  ==================

Utilization as the plan defines it, cells over core less the macro
footprints, is 53.8% in the slice and 53.2% in the top region. The bench
gives 1,000 requests and 500 lines per 1,000 cycles and a GONE latency of
8 cycles on every slice.

The project's own checks on the final layouts:

* Flat timing of both levels with extracted parasitics (``make
  flat-timing``) meets setup (+28.9 ps at SS) and misses hold by 1.9 ps at
  FF at two top endpoints that the top's own sign-off reads met. The cause
  is the reference of the port budgets in a flat run (run record "Top: flat
  hold after routing").
* The target check (``make check-targets``) passes utilization, channels
  and the SLVT share, and the IR drop summed over both levels (2.03%
  against 3%). It fails the top's own IR drop and the clock alignment across
  the levels at SS, where the slices' registers arrive 16 to 71 ps before
  the bus station's.
* The scan shift through all 21 chains of the routed netlists (``make
  scan-check-final``) and the four-state reset check (``make xcheck``)
  pass.

Model limits
============

The SRAMs are the kit's ``fakeram7_256x34`` and ``fakeram7_64x256``. Their
views are abstracts for flow development, with a LEF, a single Liberty view
at the typical corner (0.7 V, 25 C) without power data, and no layout. The
simulation models were written in this project.

Several figures therefore rest on these views and are estimates:

* The timing of paths into and out of the SRAMs, at all corners, the hold
  buffers in front of the SRAM inputs, and the Liberty arcs of both levels
  that pass through an SRAM. The constraints give the SRAMs twice the OCV
  derate (0.90 and 1.10) because their view is typical only.
* Power and IR drop, which take the specification's 3 mW and 6 mW per SRAM.
* DRC and LVS, which cannot see inside the SRAMs, whose cells stay empty in
  the GDS.

The chip must put the real memories' views in their place, and rerun timing,
IR drop, DRC and LVS with them.
