Top: slice port budget ECO (release 1.1)
=========================================

The slice has one set of port budgets for its four placements (bus plan,
"The slice port budgets"). On the released top, top-final-5, the budget did
not hold at every placement (DR-28): the top met hold at the slices' outputs
only because the released slice's clock-to-output is longer than its budget
promises. This ECO mends the top's side so that every budget margin is 0 or
more, at SS and FF, in both modes, at all four placements, and leaves the
slice (slice-final-8) as it is.

Runs
----

===================  ==================================================================
Run                  What was run
===================  ==================================================================
targets-final-1      ``make check-targets FLAT_INPUTS=final``: flat runs flat-final-4
                     and check-targets with the new budget check on top-final-5 and
                     slice-final-8
hold-eco-trial-1     a first version of the ECO stage that padded the outputs only
                     (the same 50 cells), with its flat run; a sign-off of it was
                     stopped once the flat run showed the fourth margin, after its
                     frozen, slack, routing and lvs checks had passed; not committed
                     as a stage
budget-eco-1         ``make eco-final``: ``eco/budget.tcl`` on top-final-5, then
                     ``eco/final.tcl`` and the GDS; the layout is top-eco-1
flat-eco-1           ``make flat-figures FLAT_INPUTS=budget_eco`` on top-eco-1 and
                     slice-final-8, and ``make bus-plan`` from it
top-eco-signoff-1    ``signoff run signoff/ulysses_dir_eco.toml --record`` on top-eco-1:
                     29 checks passed, ``frozen`` and ``levels`` among them; ``goals``
                     failed on ``cells_resized`` (11, at most 0), since the
                     configuration's goal was raised from 0 to 11 while the run was
                     going and the run had read it at its start
top-eco-goals-1      ``signoff run ... --only goals,frozen`` with the goal at 11:
                     frozen passes, and the four ECO goals pass (the specification's
                     goals are not measured by such a run and show as errors)
targets-eco-1        ``make check-targets FLAT_INPUTS=budget_eco``
slice-release-3      ``make -j 3 signoff SIGNOFF_FLAGS=--release`` on a clean clone of
                     ``ef40853`` (release 1.1), with the locked limits beside it: the
                     slice's sign-off, SIGNOFF PASS
top-eco-release-1    the ECO'd top's sign-off in the same run, SIGNOFF PASS
===================  ==================================================================

The failing check
-----------------

check-targets now holds every margin of the flat run's ``budget`` figures to
0 or more: setup and hold, each of the ten bus segments at each of the four
slices, in both modes at both corners (items ``budget_func_SS``,
``budget_func_FF``, ``budget_shift_SS`` and ``budget_shift_FF``). A run,
segment or slice that is missing, or a margin that is not a number, fails
the item. The bad case of ``make check-targets-bad`` carries a negative
margin at SS, a missing segment and a margin that is not a number at FF, a
run with ideal clocks in the shift mode at SS and no shift run at FF, and each of
the four items fails there.

On top-final-5 (targets-final-1) the four items failed, with four margins
below 0 where the bus plan had listed three:

======================================  =========  =====================
Margin                                  Mode, SS   Worst at FF
======================================  =========  =====================
hold, return bus of ``u_slice0``        -48.1 ps   -3.9 ps
hold, request credit of ``u_slice0``    -20.1 ps   +3.7 ps
hold, return bus of ``u_slice1``        -1.9 ps    +15.7 ps
setup, scan in of ``u_slice3``          -15.7 ps   +140.9 ps
======================================  =========  =====================

The first three are alike in both modes. The fourth is in the functional mode
only: the bus plan had given the scan wires' margins from the shift mode
alone, and now gives every margin over both modes. In the functional mode
the slice's constraints give ``scan_in`` the same 777.7 ps as every other
input, and the top's give the tester 40% of the period ahead of its
``scan_in`` pins, which leaves the top's wire to the far slice 333 ps; it
took 349 ps at SS.

Why the outputs missed
----------------------

The worst hold path on top-final-5 at SS, in the top's own session with the
slice's views, is from ``u_slice0/bus_ret_data[9]`` to
``u_station.g_return[0].ret_data_q[9]``. The wire between them is 0.2 ps.
The station's return register is clocked behind its slice's clock gate
(``g_return[0].u_gate.u_icg``) and then a sub-tree of two buffers, and its
late clock arrival at SS is 640.3 ps, with 8 ps of uncertainty and 7.1 ps of
hold time: the top needs the data held until 655.3 ps. The slice's budget
lets the output change at the slice's mean register arrival, 599.2 ps (its
clock pin at 335.1 ps plus the 264.1 ps of insertion that its views give),
plus 8 ps of uncertainty: 607.2 ps. The margin is -48 ps.

Two causes add up. The hold check takes the capture clock's late arrival,
which is 5% over its mean along some 600 ps of tree that the slice's trunk
shares with it only at the ``clk`` port, about 30 ps at SS and 15 ps at FF;
and the return registers' clock gate and sub-tree make them some 10 ps later
than the station's mean. The request credit's register is not behind a gate
(its late arrival is 637.5 ps), and misses by 20 ps all the same. That is why
the margins are so much worse at SS than at FF.

Bringing the return registers' clock forward was considered and not taken:
it would change the top's clock tree, which the ECO keeps, it leaves the
credit register's 20 ps, and the same registers start the merge, whose hold
slack at FF (20.6 ps) would shrink by as much as their clock moved. Padding
between the slice's pins and the station registers costs setup only, and
these crossings have 552 ps and more of setup margin at SS.

The ECO stage
-------------

``eco/budget.tcl`` (``make eco-budget``, 4 threads) opens top-final-5's
routed database with its extraction at both corners and computes every
margin in the top's own session, with the procedures in ``eco/margins.tcl``:
the slice's mean register arrival from its clock pin and the insertion table
of its views, the budget from the slice's functional and shift constraints,
and the top's side from the worst path through each slice pin. These margins
agree with the flat run's to 0.1 ps on the outputs (-48.0 against -48.1 ps)
and to 0.7 ps on the inputs (-16.4 against -15.7 ps). Each slice's
``scan_en`` and ``test_mode`` carry no timed path in either mode, since both
modes hold them by case analysis, so they have no margin; the stage names
them in its log and the flat run's segments leave them out.

- Outputs under 5 ps of hold margin in either corner or mode (50 of them)
  each get the smallest delay cell, of HB1xp67, HB2xp67, HB3xp67 and
  HB4xp67, that brings both corners to 5 ps, inserted before the output's
  loads in the top. It took 38 HB1xp67, 6 HB2xp67 and 6 HB3xp67: 42 return
  bus bits and the valid of ``u_slice0``, five return bus bits of
  ``u_slice1``, and both slices' request credit.
- Inputs under 15 ps of setup margin (the four scan inputs of ``u_slice3``)
  have the repeaters on their worst path upsized from the start on, each to
  the largest buffer of its flavour that fits where it stands on sites that
  fill held, until the input reaches 15 ps. Eleven repeaters went from
  BUFx3, BUFx4f or BUFx5 to BUFx12f or BUFx6f (``1_budget.resized.txt``).
  The inputs' target is 10 ps above the outputs', since on the first
  versions of this stage the flat run read those inputs up to 6 ps later
  than the top's session.
- Of the 50 new cells, 42 stand in the channels beside the slices' pins
  (channel 0 for ``u_slice0``, channel 1 for ``u_slice1``) and 8 in the top
  region. The top region's cells grew by 0.5 um2 and the channels' by
  4.2 um2, the resized repeaters included.
- Fill comes out, every cell of the start database is locked where it
  stands, and only the new cells are legalized. The nets of new and resized
  cells (115) lose their wires and are routed again incrementally; then fill,
  the router's check (0 violations, 0 wiring faults), the grid check,
  extraction, and the margins again on the new extraction. ``eco/final.tcl``
  writes the final database, DEF, netlist, constraints and extraction, and
  the GDS is merged with the slice's as for the released top.

The stage took about 5 minutes and gave the same DEF twice (the build
folder and a scratch folder, md5 c653fb69...).

Paths after the ECO
-------------------

The same path at SS now runs through ``budget_hold10`` (HB3xp67, 68.9 ps):
the data reaches the register's pin at 760.3 ps against a requirement of
652.6 ps, and the margin from the slice's budget is +21.7 ps. The scan input
of ``u_slice3`` with the least margin, ``scan_in[19]``, reaches the slice's
pin at 1353.9 ps in the flat run at SS, where its two middle repeaters are
now BUFx12f (46.1 and 39.2 ps, against 48.8 and 47.1 ps before).

Before and after
----------------

Margins from the flat runs of both levels, least over both corners and both
modes, in ps (flat-final-4 on top-final-5, flat-eco-1 on top-eco-1):

======================================  ===========  ===========
Margin                                  top-final-5  top-eco-1
======================================  ===========  ===========
hold, return bus of ``u_slice0``        -48.1 SS     +6.2 SS
hold, request credit of ``u_slice0``    -20.1 SS     +6.4 SS
hold, return bus of ``u_slice1``        -1.9 SS      +4.8 SS
hold, request credit of ``u_slice1``    +2.2 SS      +25.4 FF
setup, scan in of ``u_slice3``          -15.7 SS     +12.0 SS
setup, scan in of ``u_slice2``          +28.3 SS     +19.4 SS
least hold margin of any crossing       -48.1        +4.8
least setup margin of any crossing      -15.7        +12.0
======================================  ===========  ===========

The scan input of ``u_slice2`` lost 8.9 ps, though its repeaters did not
change: 1.7 ps of it is the move of the flat run's port reference below, and
the rest comes from the rerouted scan wires of ``u_slice3``, which run beside
it along the north rows.

Sign-off figures: top-release-3 for top-final-5, top-eco-signoff-1 for
top-eco-1.

================================================  =====================  =====================
Figure                                            top-final-5            top-eco-1
================================================  =====================  =====================
cells added / resized / moved / removed           -                      50 / 11 / 0 / 0
top region utilization (plan's definition)        51.1%                  51.2%
top region cells (``report_utilization``)         3,974.9 um2            3,975.4 um2
channel cells                                     347.4 um2              351.6 um2
top's setup slack at SS, sign-off                 +11.4 ps               +12.7 ps
top's hold slack at FF, sign-off                  +3.2 ps                +3.2 ps
static IR drop, VDD / VSS, sign-off               1.07% / 1.22%          1.07% / 1.22%
power on the workload, sign-off                   115.0 mW               115.0 mW
flat setup at SS / FF                             +6.1 / +259.4 ps       +4.5 / +259.5 ps
flat hold at SS / FF                              +18.3 / +2.1 ps        +18.3 / +2.1 ps
================================================  =====================  =====================

Flat setup at SS fell by 1.6 ps on the DRAM port's ``mem_rsp_beat`` path,
whose cells and wires did not change. The top's port budgets in the flat run
count from the register whose clock arrival lies nearest the mean over all
registers, slices' included. On top-final-5 that was
``u_merge.g_fifo[0].g_entry[0].entry_q[61]`` (early 550.8, late 640.7 ps at
SS); after the ECO it is a register inside ``u_slice0``,
``u_busy.g_entry[25].entry_line[24]`` (early 549.1, late 642.4 ps). Every
input path moved by the 1.7 ps between the late arrivals.

The same change has a larger effect on the scan outputs, whose paths end at
the top's ``scan_out`` ports and so at that reference. With the reference
inside ``u_slice0``, the path from a chain's last flop in ``u_slice0`` to its
port shares the slice's clock trunk and tree with it and gets that common
path's pessimism back: the hold slack of ``u_slice0/scan_out[0]`` to
``scan_out[5]`` read 100.1 ps before and 160.2 ps after, with the same
arrival at the pin. The scan-out hold margins in flat-eco-1 (84.4 ps at SS
for ``u_slice0``, against 24.3 ps before) therefore rest on that reference;
the ECO changed none of those wires, and against the top's own registers
they stay as before, 24.3 ps at the least. This is a weakness of the flat
run's port reference, which the project's check takes as it is; it is not
mended here.

The budget items of check-targets, as printed (targets-final-1, then
targets-eco-1, where every other item passed too, 17 of 17):

.. code-block:: text

   FAIL budget_func_SS: least setup margin -15.7 ps (scan_in u_slice3), least hold margin -48.1 ps (return u_slice0); 4 negative: hold return u_slice0 -48.1 ps, hold return u_slice1 -1.9 ps, hold credit u_slice0 -20.1 ps, setup scan_in u_slice3 -15.7 ps
   FAIL budget_func_FF: least setup margin 140.9 ps (scan_in u_slice3), least hold margin -3.9 ps (return u_slice0); 1 negative: hold return u_slice0 -3.9 ps
   FAIL budget_shift_SS: least setup margin 2151.6 ps (scan_in u_slice3), least hold margin -48.1 ps (return u_slice0); 3 negative: hold return u_slice0 -48.1 ps, hold return u_slice1 -1.9 ps, hold credit u_slice0 -20.1 ps
   FAIL budget_shift_FF: least setup margin 2308.2 ps (scan_in u_slice3), least hold margin -3.9 ps (return u_slice0); 1 negative: hold return u_slice0 -3.9 ps

   PASS budget_func_SS: least setup margin 12.0 ps (scan_in u_slice3), least hold margin 4.8 ps (return u_slice1)
   PASS budget_func_FF: least setup margin 147.8 ps (scan_in u_slice3), least hold margin 9.0 ps (reset u_slice0)
   PASS budget_shift_SS: least setup margin 2179.3 ps (scan_in u_slice3), least hold margin 4.8 ps (return u_slice1)
   PASS budget_shift_FF: least setup margin 2315.1 ps (scan_in u_slice3), least hold margin 9.0 ps (reset u_slice0)

In targets-final-1 ``ir_top`` failed as well: this build folder's sign-off
report of the released top was older than top-release-3 (1.82% against
1.07%), and the run is kept for its budget items alone.

What the ECO keeps
------------------

``signoff/ulysses_dir_eco.toml`` (name ``ulysses_dir-budget_eco``) signs off
top-eco-1 with the same locked limits and the same settings as the released
top (``signoff/ulysses_dir.common.toml``). Its ``[frozen]`` table starts from
top-final-5's DEF and keeps ports, pins, pin order, outline, logic, the clock
tree and the placement of every cell, with nothing under ``except``; its
goals hold the cells moved, removed and resized and the cells added to what
this record gives (0, 0, 11 and 50). The slice is not touched, and the top's
``levels`` check reads slice-final-8's own sign-off.

Release run
-----------

One ``make -j 3 signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``ef40853``, from an empty build folder, took 53 minutes. It rebuilt release
1.0 with the same final DEF checksums as before (slice-final-8 b6e7b592...,
top-final-5 b2cbbb99...), applied the ECO with the same DEF as the working
build (c653fb69...), and then:

- slice-release-3: SIGNOFF PASS, 29 checks passed, ``lock`` compared;
- top-eco-release-1: SIGNOFF PASS, 31 checks passed, among them ``lock``,
  ``frozen`` (no change to ports, pins, pin order, outline, logic, clock
  tree or placement), ``levels`` (the slice's own run in the same build),
  ``goals`` (cells moved 0, removed 0, resized 11, added 50) and ``record``
  against the figures that top-eco-signoff-1 wrote; setup +12.7 ps at SS,
  hold +3.2 ps at FF, IR drop 1.07% / 1.22%, 115.0 mW;
- flat timing in both modes at SS and FF, all pass (setup +4.5 ps at SS,
  hold +2.1 ps at FF);
- check-targets, 17 of 17, the four budget items among them, with the
  margins of targets-eco-1;
- the scan shift through all 21 chains of top-eco-1's netlist and the
  four-state check.

The excerpts of both reports are in ``signoff/excerpts/ulysses_slice.txt``
and ``signoff/excerpts/ulysses_dir_eco.txt``.
