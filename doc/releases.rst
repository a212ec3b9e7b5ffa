====================
Ulysses-DIR releases
====================

Ulysses-DIR has seven releases. Releases 1.0 to 1.2 run at the
specification's 0.9 GHz (1,111 ps). Releases 1.3 and 1.4 are a 1.1 GHz
grade (909 ps) of release 1.2, on its RTL, pins, pin order and outlines,
release 1.5 is release 1.4 with a metal-only ECO of the slice, and release
1.6 is release 1.5 with a clock gate in front of each way SRAM, put in by
an ECO on its routed slice.
Each release after 1.0 starts from an earlier one's routed database or
RTL, and the earlier releases still rebuild byte for byte beside it.

A release is a commit that one ``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone has signed off. That run rebuilds the earlier releases,
builds the new one, runs the sign-off command with the release bars on its
slice and its top, and then the project's own checks on the same layouts:
flat timing of both levels, check-targets, the scan shift through every
chain and the four-state check. Every figure below names the run that gave
it. The runs are listed in ``runs/runs.csv`` and recorded in ``runs/``, and
the report excerpts of the release runs are in ``signoff/excerpts/``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 34 30

   * - Release
     - Commit
     - Command
     - Sign-off configurations
     - Project's checks
   * - 1.6
     - ``1065bfa``
     - ``make signoff``
     - ``ulysses_slice_r16.toml``, ``ulysses_dir_r16.toml``
     - ``r16-top-same``, ``power-checks`` (flat timing and
       check-targets), ``power-gate-check`` and
       ``power-gate-check-old``, ``power-gate-netlist-check``,
       ``power-scan-check``, ``power-xcheck``, ``power-reset-check``,
       ``power-floorplan-checks``
   * - 1.5
     - ``7774e6d``
     - ``make signoff-1.5``
     - ``ulysses_slice_r15.toml``, ``ulysses_dir_r15.toml``
     - ``r15-top-same``, ``window-checks`` (flat timing and
       check-targets), ``window-scan-check``, ``window-xcheck``,
       ``window-reset-check`` and its bad cases,
       ``window-floorplan-checks``
   * - 1.4
     - ``9511966``
     - ``make signoff-1.4``
     - ``ulysses_slice_r14.toml``, ``ulysses_dir_r14.toml``
     - ``spare-checks`` (flat timing and check-targets),
       ``spare-scan-check``, ``grade-xcheck``, ``spare-floorplan-checks``
   * - 1.3
     - ``53b6050``
     - ``make signoff-1.3``
     - ``ulysses_slice_1100.toml``, ``ulysses_dir_1100.toml``
     - ``grade-checks`` (flat timing and check-targets),
       ``grade-scan-check``, ``grade-xcheck``
   * - 1.2
     - ``3498f78``
     - ``make signoff-1.2``
     - ``ulysses_slice_eco.toml``, ``ulysses_dir_r12.toml``
     - ``FLAT_INPUTS=ageing_eco``, ``ageing-scan-check``,
       ``ageing-xcheck``
   * - 1.1
     - ``ef40853``
     - ``make signoff-1.1``
     - ``ulysses_slice.toml``, ``ulysses_dir_eco.toml``
     - ``FLAT_INPUTS=budget_eco``, ``scan-check-final``, ``xcheck``
   * - 1.0
     - ``34150ef``
     - ``make signoff-1.0``
     - ``ulysses_slice.toml``, ``ulysses_dir.toml``
     - ``FLAT_INPUTS=final``, ``scan-check-final`` on the release 1.0
       top, ``xcheck``

``make views`` builds all seven. Releases 1.0 to 1.2 go to
``build/ulysses_slice/``, ``build/ulysses_dir/`` (release 1.0's top),
``build/ulysses_dir_eco/`` (release 1.1's top), ``build/ulysses_slice_eco/``
and ``build/ulysses_dir_r12/`` (release 1.2). The grade is the released
flow called again with its own constraints and settings in
``build/grade_1100/``, where ``make grade-TARGET`` makes any stage target
of it (``grade-slice-place``, ``grade-top-final``). Release 1.3's hand-off
set is ``build/grade_1100/ulysses_slice/views/`` and
``build/grade_1100/ulysses_dir_eco/views/``, and release 1.4's
``build/grade_1100/ulysses_slice_r14/views/`` and
``build/grade_1100/ulysses_dir_r14/views/``, and release 1.5's
``build/grade_1100/ulysses_slice_r15/views/`` and
``build/grade_1100/ulysses_dir_r15/views/``, and release 1.6's
``build/grade_1100/ulysses_slice_r16/views/`` and
``build/grade_1100/ulysses_dir_r16/views/``. Release 1.6's patched RTL and
bench are made under ``build/power/src/`` (``make power-sources``), and
``make power-TARGET`` makes a target of its rules in the grade's build
folder (``power-r16-slice-eco``). Release 1.5's patched RTL and
bench are made under ``build/window/src/`` (``make window-sources``), and
``make window-TARGET`` makes a target of its rules in the grade's build
folder (``window-r15-slice-eco``). Release 1.2's patched RTL and
bench are made under ``build/ageing/src/`` (``make ageing-sources``), and
the grade's design descriptions, with ``clk`` at 909 ps, under
``build/grade_1100/src/``. Targets that belong to one release include
``ageing-bench`` (the bench on release 1.2's patched RTL), ``r12-final``,
``eco-picture``, ``spare-picture`` and the spare checks
``r14-slice-spare-check``, ``r14-top-spare-check`` and
``r14-spare-check-bad``.

Release 1.6: power recovery at 1.1 GHz
======================================

Release 1.6 is commit ``1065bfa``. It puts a clock gate in front of each of
the slice's four way SRAMs, enabled by the way's own chip enable, so that a
way macro is clocked only in a cycle with an access, and brings the block
back under the power that release 1.2 drew at 0.9 GHz on the workload. It
was made as an ECO on release 1.5's routed slice: each way macro's own
clock buffer gave way to a gate on the same branch, and 14 cells took a
smaller cell of a faster flavour to keep the slice under 54%. The top is
release 1.5's layout with the new slice in its four places (specification,
"Power recovery (release 1.6)"; run record ``runs/slice_power_eco.rst``;
integration notes, "Power recovery (release 1.6)"). A new layout of both
levels from the patched RTL was tried first and dropped, because the slice
came out at 54.48% with its spares.

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it
(release16-1) rebuilt releases 1.0 to 1.5 byte for byte, built release 1.6
and read SIGNOFF PASS for its slice (slice-r16-release-1) and its top
(top-r16-release-1, ``levels`` among the checks), both power goals met.
The slice's ``frozen`` check holds ports, pins, pin order and outline
against release 1.5's final DEF, and its goals record 4 cells added, 4
removed and 14 resized. The top's ``frozen`` starts from release 1.5's
final netlist, since its DEF is release 1.5's byte for byte, which ``make
r16-top-same`` compares. Flat timing, check-targets (17 of 17), the way
clock check on both RTLs and on the routed netlists, the scan shift
through all 21 chains held to release 1.5's chain table, the four-state
check, the age counter's four-state run on the new netlist and the
floorplan check with the used spares and both bad cases passed in the same
run. A ninth review round (DR-59 to DR-67) was worked through the plan, and
its fixes are in.

============================  ======================  ======================
Figure                        Release 1.5             Release 1.6
============================  ======================  ======================
power, slice / block          28.84 / 141.7 mW        21.68 / 113.05 mW
ways' Liberty power, slice    12.42 mW                5.28 mW
slice setup SS / hold FF      +4.9 / +9.9 ps          +4.3 / +6.9 ps
top setup SS / hold FF        +19.6 / +3.2 ps         +19.6 / +3.2 ps
flat setup SS / hold FF       +13.9 / +4.2 ps         +13.9 / +4.2 ps
budget margins setup / hold   12.6 / 4.9 ps           12.5 / 5.0 ps
IR drop slice / top           0.26% / 1.50%           0.21% / 1.13%
slice utilization             54.000%                 53.999%
final DEF slice / top         e4af79b0 / ba226434     6552eae3 / ba226434
GDS slice / top               a2848432 / 50a72340     f73151df / ec6703bc
============================  ======================  ======================

The figures are those of the release runs (release15-1, release16-1).

Release 1.5: metal-only ECO of the ageing window
================================================

Release 1.5 is commit ``7774e6d``. It gives the slice's reservation age
counter a twelfth bit, so that an entry ages 4,097 to 8,192 cycles (3.72 to
7.45 us at 909 ps) after its LOAD_LINKED, again no sooner in time than
release 1.2's 2.28 us (DR-43). The change was made on release 1.4's routed
slice in M1 to M3 and their vias alone, from six spare cells
(``spare_spread2_ff`` and five gates of ``spare_ageing0``), and the top is
release 1.4's layout with the new slice in its four places (specification,
"Metal-only ECO (release 1.5)"; run record ``runs/slice_window_eco.rst``;
integration notes, "Metal-only ECO (release 1.5)").

One ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of it
(release15-1) rebuilt releases 1.0 to 1.4 byte for byte, built release 1.5
and read SIGNOFF PASS for its slice (slice-r15-release-1) and its top
(top-r15-release-1, ``levels`` among the checks). The slice's ``frozen``
check holds ports, pins, pin order, outline, base layers, placement, clock
tree and every shape on V3, M4, V4 and M5 and above against release 1.4's
final DEF. Its goals hold 0 cells added, removed, resized or moved, record
12 nets rerouted, and hold the least ageing window at the ports, 4,101
cycles or 3,727.8 ns, over 2,275 ns. The top's ``frozen`` starts from
release 1.4's final netlist, because sign-off takes no start equal to the
final layout and the top's DEF is release 1.4's byte for byte, which
``make r15-top-same`` compares. Flat timing, check-targets (17 of 17), the
floorplan check with the used spares and both bad cases, the scan shift
through all 21 chains, held to the plan's chain table, the four-state
check on the patched RTL, and the age counter's four-state run on the
ECO'd netlist (window-reset-1, which also saw its two bad cases fail)
passed in the same run. The run took 43 minutes, and its release 1.5
slice DEF equals the ECO stage's in a CI clone (e4af79b0). An eighth
review round (DR-53 to DR-58) was worked through the plan, and its fixes
are in.

.. image:: images/ulysses_slice_eco.png
   :alt: The release 1.5 slice around the ECO: the used spares, the free spares and the new wires on M2 and M3

============================  ======================  ======================
Figure                        Release 1.4             Release 1.5
============================  ======================  ======================
slice setup SS / hold FF      +4.9 / +9.9 ps          +4.9 / +9.9 ps
top setup SS / hold FF        +19.6 / +3.2 ps         +19.6 / +3.2 ps
flat setup SS / hold FF       +13.9 / +4.2 ps         +13.9 / +4.2 ps
budget margins setup / hold   12.6 / 4.9 ps           12.6 / 4.9 ps
IR drop slice / top           0.26% / 1.50%           0.26% / 1.50%
power, whole block            141.7 mW                141.7 mW
ageing window at 909 ps       1.86 to 3.72 us         3.72 to 7.45 us
tick path setup at SS         +175.7 ps               +108.2 ps
spare cells used, slice       0 of 96                 6 of 96
============================  ======================  ======================

The block figures are those of the release run (slice-r15-release-1,
top-r15-release-1, targets-r15-2) and equal the working build's
(slice-r15-record-1, top-r15-record-1, targets-r15-1). The tick path's
slack comes from the run record's one-corner sessions on both final
layouts. Spare cells are counted without the groups' tie cells: the
slice has 12 groups of one flop and seven gates.

Release 1.4: spare cells
========================

Release 1.4 is release 1.3 with spare cells, so that a small functional fix
can be made in metal alone. It has release 1.3's RTL, function, ports, pins,
pin order and outlines, and release 1.3's layouts with the spares placed,
tied and routed among their cells by a stage of its own. The plan is in the
specification, section "Spare cells", the hand-off in the integration
notes, section "Spare cells (release 1.4)", and the runs in
``runs/spare_cells.rst``. The stage's targets are ``grade-r14-slice-spare``
and ``grade-r14-top-spare``, and ``make spare-views`` runs them with their
final stages, reports and views in order.

Each slice has 12 logic groups, each of a scan flop, two inverters, NAND2,
NOR2, XOR2, AOI22, OAI22 and a tie cell. Two sit at each of the pipeline,
the busy table, the reservation table and the ageing logic, and four are
spread over the slice. The top has 12 logic groups, two at each of the bus
station, the data buffer's control and the control registers and six spread
over the top region, and two repeater groups in each channel (spare stage in
spare-slice-9 and spare-top-6, floorplan check in spare-check-3). The slice
gives back the spares' area with 147 smaller LVT and SLVT cells
(slice-r14-release-1) and stands at 54.000% of its 54% (targets-r14-3).

.. figure:: images/ulysses_slice_spares.png
   :alt: Release 1.4 slice with its spare groups boxed

   The release 1.4 slice with its 12 spare groups boxed: flops green, gates
   yellow.

A seventh review round (DR-46 to DR-52) was worked through the spare
plan, and its faults are fixed or stated ("Ulysses-DIR design review").
The release run (release14-1, 39 minutes, of which the build took 5)
rebuilt releases 1.0
to 1.3 byte for byte, built release 1.4 and read SIGNOFF PASS for its slice
(slice-r14-release-1, 30 checks) and its top (top-r14-release-1, 31
checks, ``levels`` among them). Both ``frozen`` checks compare against
release 1.3 with placement, logic and clock tree kept but the spares
(excerpts ``ulysses_*_r14.txt``). Flat timing in both modes at SS and FF
and check-targets 17 of 17 (targets-r14-3), the floorplan check with its
spare items (spare-check-3), the scan shift through all 21 chains and the
four-state check (scan-r14-3) passed in the same run.

Release 1.3: 1.1 GHz grade
==========================

Release 1.3 is a 1.1 GHz speed grade of release 1.2. It has release 1.2's
RTL, function, ports, pins, pin order and outline at both levels, and new
layouts of both at 909 ps. Its targets and levers are in the specification,
section "Speed grade 1.1 GHz", the hand-off in the integration notes,
section "Speed grade 1.1 GHz (release 1.3)", and the runs in
``runs/speed_grade_1100.rst``. Both levels were synthesized again at the new
period to RVT and LVT. An ECO stage on the routed slice makes cells smaller
in place to keep it within 54%, and gives SLVT to the 11 cells of its last
miss. An ECO stage on the routed top gives SLVT to 313 cells on paths that
missed setup or a slice input budget, where hold slack is 20 ps or more.
Both counts are grade-build-7's. Release 1.1's budget ECO then runs on the
new top. No RTL change was needed, because the DRAM data input closed with
cells. The slice's port budget is 68% of the period outside the slice (70%
for the scan inputs), one set for all four placements. The grade's
constraints and settings stand beside the released ones
(``constraints/*_1100.sdc``, ``flow/grade_1100/``, ``eco/grade_1100/``,
``flow/grade_1100.mk``).

.. figure:: images/ulysses_dir_1100_strip.png
   :alt: Routed strip of the 1.1 GHz grade

   The routed strip of the 1.1 GHz grade (grade-build-7), drawn as the
   released one.

On a build of every release and the grade from an empty folder at
``87dc278`` (views-1100-1), the grade passed every part of its sign-off as
separate commands. The 2 h 45 min recorded for that build is not quoted as
a build time, because at ``87dc278`` the grade's targets still ran three
makes of one build folder side by side (fixed in ``53b6050``) and the time
was never broken down. The build of every release took 5 minutes in
release14-1.

The first release run, on ``74e016f`` (release13-attempt-1), stopped in the
build on that make race. Two makes ran the top's flat stage side by side,
and one read the other's half-written figures (run record, "Release run on a
clean clone"). The release run on a fresh clone of ``53b6050``, with an
empty build folder and an empty HOME (release13-1, 35 minutes), rebuilt
releases 1.0 to 1.2 byte for byte and built the grade to the same final DEFs
as views-1100-1. It read SIGNOFF PASS for the grade slice
(slice-1100-release-2, 30 checks, ``lock``, ``frozen`` and ``record`` among
them) and the grade top (top-1100-release-2, 31 checks, ``lock``,
``frozen``, ``levels`` and ``record`` among them, excerpts
``ulysses_*_1100.txt``). In the same run the grade's own checks passed: flat
timing in both modes at SS and FF and check-targets 17 of 17
(targets-1100-3, with the budget items, utilization, an IR sum of 1.76%, the
SLVT share and the clock alignment), and the scan shift through all 21
chains at 100 MHz and the four-state check at 909 ps (scan-1100-3).

Release 1.2: reservation ageing
===============================

Release 1.2 adds reservation ageing to the slice (DR-25) as a functional
ECO on the released slice's routed database (``eco/ageing/``, run record
``runs/slice_ageing_eco.rst``). An entry that no LOAD_LINKED has written
for 2,048 to 4,096 cycles is aged, and a LOAD_LINKED that does not evict
and finds no free entry takes the lowest aged one. A node that gives up
after its LOAD_LINKED then no longer blocks its line. The specification
derives the period of 2,048 cycles from an honest round trip of 2,000
cycles and restates the progress guarantees with the DR-25 case among
them.

The RTL and bench changes are patches that make applies to copies, so the
released RTL, bench, flow and configurations stand. The messages model
proves that some STORE_COND can win with a node that gives up, and fails
without ageing. Its counterexample is a bench case. Five new bench runs
cover the DR-25 case before and after the period, an honest holder at its
edge, a main reset in mid-age, the counter's wraps and the model's case,
and all of them fail on the release 1.1 RTL. A fifth review round found
DR-31 to DR-36, all fixed or stated ("Ulysses-DIR design review").

The ECO stage (ageing-eco-3) adds 120 cells to slice-final-8, 27 of them
scan flops on leaves of the existing tree stitched into one chain, and
makes 667 cells smaller on paths with slack, so the slice stays at 53.990%
of its 54%. The top's layout is release 1.1's (top-eco-1), with the new
slice in all four places. The release 1.2 top's ``frozen`` table starts
from top-eco-1's netlist, because its DEF is top-eco-1's byte for byte and
the sign-off command refuses a start that equals the final layout.

The release run on a clean clone, with the locked limits compared, rebuilt
releases 1.0 and 1.1 byte for byte, applied the ECO and read SIGNOFF PASS
for the slice (slice-eco-release-1, 30 checks with ``frozen``, the ECO's
goals and ``record``) and the top (top-r12-release-1, 31 checks with
``frozen``, ``levels`` and ``record``). Flat timing, check-targets (17 of
17, the slice's utilization and port budgets included), the scan shift
through all 21 chains and the four-state check passed in the same run
(flat-ageing-2), which took 58 minutes.

Two changes landed between releases 1.1 and 1.2. The flat run takes the
top's port reference from the top's own registers, so a change inside a
slice cannot move it (``runs/flat_reference.rst`` and the integration notes,
section "Flat timing"). With it the ``scan_out`` hold margins of
``u_slice0`` read 20.6 ps again, not 84.4 ps (flat-eco-2). ``make
strip-picture`` draws a legible picture of the whole strip, 2,022 pixels
wide.

Release 1.2 is the last release at 0.9 GHz. The table gives those of its
figures against the specification that the comparison at the end leaves
out.

.. list-table::
   :header-rows: 1
   :widths: 30 16 30 24

   * - Target
     - Limit
     - Release 1.2
     - Run
   * - Flat timing of both levels, extracted parasitics, both modes
     - >= 0
     - setup +2.4 ps (SS), +269.7 ps (FF), hold +18.3 ps (SS), +5.0 ps
       (FF)
     - flat-ageing-1, again in flat-ageing-2
   * - Port delays: router 445 ps, DRAM 500 ps, control 45%
     - held
     - as specified at the top, slice split 70/30 (778 ps outside)
     - slice-eco-release-1, top-r12-release-1 (``sdc``)
   * - Utilization, the plan's definition (cells over core less macros)
     - <= 54%
     - 53.99% slice, 51.2% top region. Sign-off's ``utilisation_pct``
       reads 66.0% and 97.8%, with the slices counted as macros.
     - flat-ageing-2 (check-targets), slice-eco-release-1 and
       top-r12-release-1 (sign-off)
   * - Die area at the freeze outline
     - <= 5,740 / 36,990 um²
     - 5,739.9 um² (71.82 x 79.92 um), 36,985 um² (462.78 x 79.92 um)
     - slice-eco-release-1, top-r12-release-1 (``goals``)
   * - Layers
     - slice M1 to M5, top to M7
     - slice M2 to M5, top M2 to M7, pins on M9
     - slice-eco-release-1, top-r12-release-1 (``routing``)
   * - Static IR drop, 1.5% per level, 3% in all
     - <= 1.5%, 3%
     - 0.21% slice, top 1.07% VDD and 1.22% VSS (1.43% with the slice's)
     - slice-eco-release-1, top-r12-release-1 (``ir``), flat-ageing-2
       (check-targets)
   * - Requests and lines per 1,000 cycles, two-slice A4 B4 traffic
     - >= 1000, 500
     - 1000, 500
     - bench workload run in top-r12-release-1 (``bench``)
   * - GONE latency, most and spread over slices
     - <= 11, 0
     - 8, 0
     - bench latency run in top-r12-release-1 (``bench``)

The slice's planned estimate of 22,000 cells was high. With ``BUSY_DEPTH``
at 48, the top of its accepted range, synthesis gives 9,583 (release 1.0's
slice, slice-release-2) and 9,627 with the ageing (slice-eco-release-1). The
top's estimate of 15,000 was close (14,900, top-r12-release-1). Power on the
bench's workload is 23.5 mW per slice and 115.2 mW for the whole block
(slice-eco-release-1, top-r12-release-1), each SRAM at its Liberty figure
plus the specification's 3 mW or 6 mW. The SRAM abstracts have typical-only
timing views and no layout, so every figure that involves an SRAM is an
estimate.

Release 1.1: slice port budget ECO
==================================

Release 1.1 is release 1.0 with a budget ECO on the top (``eco/``, run
record ``runs/top_budget_eco.rst``), so that the slice's one set of port
budgets holds at all four placements (DR-28). A budget inside the slice was
tried first and does not fit (output-hold-probe-1).

On top-final-5, check-targets' new budget check failed with four negative
margins (targets-final-1): hold on the return bus of ``u_slice0``
(-48.1 ps) and ``u_slice1`` (-1.9 ps) and on the request credit of
``u_slice0`` (-20.1 ps), and setup on the scan inputs of ``u_slice3`` in
the functional mode (-15.7 ps). The bus plan had not shown the last one,
since it took the scan wires from the shift mode alone. The station
registers' late clock at SS lies some 40 ps after the slice's mean register
arrival, and the slice's budget promises only that mean.

The ECO (top-eco-1) pads the 50 outputs under 5 ps of margin with HB1xp67 to
HB3xp67 cells and upsizes 11 repeaters in place. Nothing moved (``frozen``
in top-eco-release-1). Every margin is now 0 or more, the least +4.8 ps hold
and +12.0 ps setup (flat-eco-1, targets-eco-1). Release 1.1's release run
read SIGNOFF PASS for both levels (slice-release-3, top-eco-release-1) and
passed flat timing, check-targets (17 of 17), the scan shift through all 21
chains and the four-state check. The `picture of the ECO's cells
<images/ulysses_dir_budget_eco.png>`__ is drawn by ``make eco-picture``.

Release 1.0
===========

The release run of release 1.0 gave SIGNOFF PASS for the slice
(slice-release-2) and the top (top-release-3), then passed flat timing,
check-targets, the scan shift and the four-state check
(``runs/closure_signoff.rst``). The top's first release run (top-release-1)
had failed only ``record``, whose figures came from the previous top
layout.

Release 1.0 closed these items:

- Flat timing of both levels with extracted parasitics meets setup and hold
  at SS and FF in both modes (flat-final-3, and flat-eco-1 on release 1.1).
  A flat ECO stage buffers the top's ends that the flat run finds within
  2 ps of hold (``runs/top_flat_hold.rst``).
- Clock alignment across the levels comes from a balanced slice trunk,
  aimed with the routed slice's own insertion delay at both corners and
  again on the routed top's extraction (``runs/top_clock_alignment.rst``).
- Static IR drop is held by a denser M6 over the slices and an M8/M9 mesh
  of 1.5 um straps every 5 um (``runs/top_ir_drop.rst``).
- RTL changes from the review: DR-19 (a full reservation table that holds
  the LL's line enters nothing), DR-21 (the control bridge forwards the
  registered fields one edge after the take), and one pass-through FIFO
  module for the four copies, proved equal to the earlier RTL
  (``runs/fifo_refactor.rst``). The bench runs ``llsc_nine``,
  ``llsc_sixteen``, ``control_reset_fields`` and the protocol model's cases
  for node rules 4, 7 and 8 cover them.
- Protocol models: owners' stores (rule 8, DR-17), members' LOAD_LINKED
  (rule 7, DR-18) and a liveness property that a resending node breaks
  (rule 4, DR-24), each failing without its rule ("Protocol models").

Releases 1.2 to 1.4 side by side
================================

The last column names the run of each release in turn.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 17 27

   * - Figure
     - Release 1.2, 1,111 ps
     - Release 1.3, 909 ps
     - Release 1.4, 909 ps
     - Runs (1.2; 1.3; 1.4)
   * - Spare groups, slice; top
     - none
     - none
     - 12; 12 and 8 repeater
     - spare-check-3
   * - Slice setup at SS / hold at FF, sign-off
     - +33.2 / +7.1 ps
     - +4.6 / +9.9 ps
     - +4.9 / +9.9 ps
     - slice-eco-release-1; slice-1100-release-2; slice-r14-release-1
   * - Top setup at SS / hold at FF, sign-off
     - +12.7 / +3.2 ps
     - +21.6 / +2.5 ps
     - +19.6 / +3.2 ps
     - top-r12-release-1; top-1100-release-2; top-r14-release-1
   * - Flat timing, setup SS / hold FF, both modes
     - +2.4 / +5.0 ps
     - +14.0 / +4.2 ps
     - +13.9 / +4.2 ps
     - flat-ageing-2; targets-1100-3; targets-r14-3
   * - Slice port budget margins, least setup / hold
     - 10.7 / 5.5 ps
     - 12.6 / 4.8 ps
     - 12.6 / 4.9 ps
     - targets-ageing-1; targets-1100-3; targets-r14-3
   * - Clock alignment of the slices to the station, SS; FF (limit 30 ps)
     - -9.0 to +1.7; +10.4 to +20.7 ps
     - -20.5 to -6.6; +13.2 to +17.9 ps
     - -20.5 to -6.5; +13.2 to +17.9 ps
     - flat-ageing-2; targets-1100-3; targets-r14-3
   * - Top insertion delay SS / FF
     - 600 / 313 ps
     - 623 / 324 ps
     - 623 / 324 ps
     - flat-ageing-2; targets-1100-3; targets-r14-3
   * - Slice cells RVT / LVT / SLVT
     - 13,235 / 386 / 0
     - 11,456 / 2,036 / 11
     - 11,417 / 2,161 / 33
     - final DEFs of ageing-eco-3; grade-build-7; spare-slice-9
   * - Top cells RVT / LVT / SLVT
     - 21,880 / 3,573 / 0
     - 20,795 / 4,640 / 313
     - 20,927 / 4,640 / 313
     - final DEFs of top-eco-1; grade-build-7; spare-top-6
   * - SLVT share (limit 28%)
     - 0%
     - 0.1% slice, 1.2% top, 0.4% in all
     - 0.2% slice, 1.2% top, 0.5% in all
     - flat-ageing-2; targets-1100-3; targets-r14-3
   * - Utilization, slice / top region (limit 54%)
     - 53.990% / 51.2%
     - 53.805% / 52.9%
     - 54.000% / 53.1%
     - flat-ageing-2; targets-1100-3; targets-r14-3
   * - Power, slice / whole block
     - 23.5 / 115.2 mW
     - 28.8 / 141.6 mW
     - 28.8 / 141.7 mW
     - the sign-off runs above (``power``)
   * - IR drop, slice / top (limits 1.5% / 1.5% at 0.9 GHz, 1.0% / 2.0% at
       1.1 GHz)
     - 0.21% / 1.22%
     - 0.26% / 1.50% (1.76% together)
     - 0.26% / 1.50% (1.76% together)
     - the sign-off runs above (``ir``)
   * - Scan chains, slice; top
     - 880, 906, 880, 880; 1,813 x 3, 1,812, 53
     - 886, 887, 886, 887; 1,813 x 3, 1,812, 53
     - the same as release 1.3
     - flat-ageing-2; scan-1100-3; scan-r14-2
   * - Requests and lines per 1,000 cycles, GONE latency
     - 1000, 500, 8
     - 1000, 500, 8
     - 1000, 500, 8
     - the sign-off runs above (``bench``)
   * - Die area, outline
     - 462.78 x 79.92 um
     - the same
     - the same
     - the sign-off runs above (``frozen``)

Release 1.6.1
=============

Release 1.6.1 repairs the top level's data-buffer drain and control bridge
on a new top layout with release 1.6's slice (specification, "Top-level
repairs (release 1.6.1)"). It is commit ``5063c34``, signed off by the
release run release161-1 (a clean clone, an empty HOME, 49 minutes), which
rebuilt releases 1.0 to 1.6 byte for byte and gave the same top DEF
(``9e515408``) and GDS (``348b320d``) as the working build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.6
     - Release 1.6.1
     - Runs (1.6; 1.6.1)
   * - Top setup at SS / hold at FF, sign-off
     - +19.6 / +3.2 ps
     - +21.7 / +3.9 ps
     - top-r16-release-1; top-r161-record-1
   * - Power at the workload, block
     - 113.05 mW
     - 113.13 mW
     - the same
   * - Flat timing, setup SS / hold FF, both modes
     - +13.9 / +4.2 ps
     - +16.4 / +4.9 ps
     - targets-r16-2; checks-r161-1
   * - Slice port budget margins, least setup / hold
     - 12.5 / 5.0 ps
     - 9.1 / 4.9 ps
     - targets-r16-2; checks-r161-1
   * - Clock alignment of the slices to the station, SS; FF
     - -20.3 to -6.4; +13.3 to +18.0 ps
     - -6.7 to +6.7; +13.4 to +16.9 ps
     - targets-r16-2; checks-r161-1
   * - Top region utilization; channels
     - 53.1%; 9.828 um
     - 52.9%; 6.804 um
     - targets-r16-2; checks-r161-1
   * - Top cells after synthesis
     - 14,865
     - 16,283
     - top-r16-release-1; top-r161-record-1
   * - Lines per 1,000 cycles, requests one per two cycles, each DRAM
       beat in a free port cycle 40 to 44 cycles after its read, the port
       full on release 1.6.1 (``drain_paced40_44``)
     - 367.75
     - 500.00
     - bench-old-r161-1; bench-r161-2
   * - Die area, outline
     - 462.78 x 79.92 um
     - the same
     - the sign-off runs above (``frozen``)
