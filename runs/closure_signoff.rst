Closure: sign-off from a clean checkout
=======================================

With the balanced slice trunk, the flat ECO stage, the denser top grid and
the RTL changes of DR-19, DR-21 and the shared FIFO in place, both levels
were built and signed off from clean clones of the repository, each in an
empty build folder, with ``make signoff``.

First clone (``f0ce577``)
-------------------------

The slice's run failed ``electrical`` on the changed RTL, with eight pins
over the slow corner's slew limit::

    fail slew/func/SS: 8 pins over; worst hold2719/A 0.3505 ns (at most 0.32)

Each was a hold buffer on a net into three SRAMs' write data, behind a weak
driver over a long wire. The slice's flow repaired timing after the tree
and at global route, but never slew and load. Its global-route stage now
runs the electrical repair after the hold buffers (``e283d75``); the
flow's final report then lists no slew miss, for 1 um2 more cells.

Second clone (``e283d75``)
--------------------------

The sign-off command refuses ``--record`` and ``--release`` in one run
("CI and releases compare figures with the record; write it in a run of
your own"), so ``make signoff`` ran with ``--record`` alone, after the
build of 9 minutes.

The slice (slice-signoff-6) read SIGNOFF PASS: setup +45.2 ps at SS, hold
+11.1 ps at FF, 23.4 mW, IR drop 0.21%, die area 5,739.9 um2 against the
goal of 5,740. The project's target check on the same layout (the working
build, identical to the byte) read its utilization at 54.4% against 54%.
The hold repair's margin of 10 ps had padded every end under it, in both
modes, and the changed RTL needed more of that padding.

The top (top-signoff-4) failed ``slack`` by 0.05 ps at one end::

    fail hold/func/FF: -5.3e-05 ns (at least 0), mem_rsp_data[74] to u_buffer.u_bank0.u_macro/wd_in[74]

The ECO stage buffers ends under 2 ps of hold on the flow's own
extraction, and this end had more than 2 ps there.

Fix (``b201870``)
-----------------

The slice's hold margin went from 10 to 6 ps, which still covers the 4 to
6 ps that paths inside a block lose in a flat run against the block alone,
and the top's ECO margin from 2 to 5 ps (149 buffers).

=================================  ===============  ===============
Figure                             e283d75          b201870
=================================  ===============  ===============
slice utilization (plan's)         54.4%            54.0%
slice setup / hold, flow (ps)      43.3 / 11.7      45.3 / 11.1
top setup / hold, flow (ps)        7.1 / 2.1        7.1 / 5.0
top setup / hold, sign-off (ps)    -- / -0.05       +11.4 / +3.2
flat setup SS / hold FF (ps)       23.0 / 2.1       6.1 / 2.1
slices against the station, SS     -12.5 to +4.2    -9.6 to +1.0
slices against the station, FF     +7.7 to +15.4    +10.1 to +20.4
=================================  ===============  ===============

The top's sign-off figures for b201870 are from ``--only slack,electrical``
(top-check-2). The flat run's setup at SS fell to 6.1 ps, on the DRAM
port's input ``mem_rsp_beat`` into ``u_buffer.in_use_q``, whose budget
counts from a reference register that the tree clocks about 80 ps after
this end's.

Release runs (clean clone of ``c5a03ee``)
-----------------------------------------

A second clone, built by ``make views`` to slice-final-8 and top-final-5
(the same bytes as the working build), ran ``make signoff`` with
``--release``. Its clone had no copy of the lock folder, so ``lock`` read
N/A there; it passed in the record runs and in CI.

The slice (slice-release-1) read SIGNOFF PASS: setup +46.2 ps at SS, hold
+10.3 ps at FF, 23.4 mW, IR drop 0.21%, 9,583 cells.

The top (top-release-1) passed 28 checks, among them slack (setup
+11.4 ps, hold +3.2 ps), IR drop, DRC, LVS, levels and goals, and failed
``record`` alone::

    fail cell_area_um2: 4220.9, recorded as 4319.8 (within 86.4)
    fail wire_length_um: 2.6635e+05, recorded as 2.7723e+05 (within 5.54e+03)

The record held top-final-4's figures, and the hold margins of ``b201870``
moved these two by 2.3% and 3.9%. We had expected them within the 2% that
the check allows and ran the release without a new record. The placement
and routing checks were run again with ``--record`` on top-final-5
(``9804d29``), and the release run of the top was repeated on it.

The repeat (top-release-2) ran on a clean clone of ``9804d29`` that had no
copy of the locked limits. It was stopped, with every other run, before it
finished: it had passed every check up to ``drc`` and gave no verdict.

Release run (clean clone of ``34150ef``)
----------------------------------------

A fresh clone of ``34150ef``, with the specification's locked limits beside
it, ran ``make -j 3 signoff SIGNOFF_FLAGS=--release`` from an empty build
folder (69 minutes). It rebuilt both levels from synthesis to GDS; the
final DEFs had the checksums of slice-final-8 and top-final-5
(``b6e7b592…`` and ``b2cbbb99…``).

=================  =========================================================
Run                Verdict
=================  =========================================================
slice-release-2    SIGNOFF PASS, 29 checks passed (``lock`` compared);
                   setup +46.2 ps at SS, hold +10.3 ps at FF, 23.4 mW,
                   IR drop 0.21%, sign-off utilization 66.0%
top-release-3      SIGNOFF PASS, 30 checks passed (``lock``, ``levels`` and
                   ``record`` among them); setup +11.4 ps at SS, hold
                   +3.2 ps at FF, 115.0 mW, IR drop 1.07% VDD and 1.22% VSS,
                   sign-off utilization 97.8%
=================  =========================================================

In the same run the project's checks passed: flat timing of both levels in
both modes (setup +6.1 ps at SS and +259.4 ps at FF, hold +18.3 ps at SS
and +2.1 ps at FF, the figures of flat-final-3), check-targets 13 of 13,
the scan shift through all 21 chains, and the four-state check (2,613
``clk`` and 290 ``cfg_clk`` cycles). The top's run took 52 minutes: ``drc``
ended 38 minutes in, and the port audit (``clocks``, ``sdc``,
``constrained``, ``exceptions``), which ran beside it, 52 minutes in. This is release
1.0; the excerpts in ``signoff/excerpts/`` come from these two runs.
