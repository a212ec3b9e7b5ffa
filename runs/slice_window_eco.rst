Metal-only ECO (release 1.5)
============================

Release 1.5 gives the slice's reservation age counter a twelfth bit, so
that an entry ages no sooner in time at 909 ps than release 1.2's did at
1,111 ps (review DR-43; specification, "Metal-only ECO (release 1.5)").
The change is one line of RTL, a patch on top of release 1.2's, and it was
made on release 1.4's routed slice in metal and vias alone, from the spare
cells that release 1.4 placed. The top is release 1.4's layout with the new
slice in its four places. This record covers the bench, the ECO stage, both
sign-offs and the project's checks, with release 1.4 beside release 1.5.

The bench
---------

The bench and reference model patch (``eco/window/tb.patch``) sets the
model's period to 4,096 cycles, adds the test ``ageing_ticks`` (entries
written in the cycle of the old tick, where the low 11 bits are all ones,
and of the new tick), widens ``ageing_reset`` to a main reset with bit 11
set and to entries written around the first tick after it, and gives every
ageing test a probe just before its entry ages. Each ageing test records,
at the ports, the cycle of the LOAD_LINKED that last entered the entry and
of the later LOAD_LINKED that took it, shown by the responses (the holder's
STORE_COND failing or the taker's winning), and the run prints the least
difference as ``FIGURE age_window_min_cycles``. It is printed only by a run
whose ageing tests passed.

=====================================  =========================  =========================
Run                                    Patched RTL (release 1.5)  Release 1.4's RTL
=====================================  =========================  =========================
llsc run (ageing_dr25, ageing_honest,  pass, figure 4,101          FAIL (33, 19 and 6 errors;
ageing_ticks, ageing_model)                                       ageing_model stalls)
main_reset run (ageing_reset,          pass, figure 4,100          FAIL (7 and 12 errors)
ageing_wrap)
the other ten runs                     pass                       pass
=====================================  =========================  =========================

Each ageing test was also run alone on release 1.4's RTL and failed there.
``make window-bench-old-check`` repeats the comparison and fails unless
exactly the two ageing runs fail. 4,100 cycles are 3,727 ns at 909 ps,
against the 2,275 ns that release 1.2 gave (window-bench-1,
window-bench-old-1).

Which spares, and why
---------------------

The stage first traces every spare's tie wire (``1_window.reach``). 21 of
the slice's 96 spare cells hang on their tie by a short M4 bridge: every
flop but ``spare_busy0_ff`` and ``spare_spread2_ff``, whose D pin shares
the M2 track with the flop's own pins, all of ``spare_ageing1`` and five
cells of ``spare_busy1``. Cutting such a cell loose would remove M4 and V3
shapes, so the stage takes for each role the nearest cell that hangs on
M1 to M3 alone. The gates come from ``spare_ageing0``, 1.7 to 2.6 um from
the old tick's driver, and the flop from ``spare_spread2``, 10.3 um away
and on the same free-running leaf as ``age_count[0]``. The first choice,
``spare_ageing0_ff``, was dropped for this reason: its cut stopped on a
held layer, and keeping its M4 bridge as a dangling stub failed the
router's dead-end check.

The old tick's net keeps its name, its long wire to the entries and the
entries' three loads, and takes the new tick's inverter as its driver. The
old driver and the counter's own load move to a new net, so the 17 um run
to the entries, which used M4, stays as it was.

The ECO stage
-------------

``make window-r15-slice-eco`` ran the stage's six steps in 8 s
(window-eco-1):

- 12 nets changed: 6 new (``age_bit11_*``), 4 that gain a pin (the reset
  net ``net180``, the scan enable ``net156``, the chain link ``_02742_``
  and the old tick ``_05206_``, which gains the new tick's driver), and the
  two groups' tie nets.
- The cut-back removed 30 wire elements of 4 nets (the old tick, the chain
  link and both tie nets), all M2 and M3 segments and V1 and V2 vias, and
  left no open end.
- The scratch routing held 12,347 nets as fixed wire and routed 10: the 6
  new nets and 4 branches to taps on M3, 0.25 to 1.60 um from their new
  pins. Its markers were all between a tap and its own branch or on held
  metal alone, as expected.
- The read-back found 0 router violations, 0 wiring faults and 0 antenna
  violations, and the grid intact.

=====================================  ===================  ===================
Figure                                 Release 1.4          Release 1.5
=====================================  ===================  ===================
cells added, removed, resized, moved   -                    0, 0, 0, 0
nets whose wires changed               -                    12 (6 new)
layers changed                         -                    M1 (V1 pads), V1,
                                                            M2, V2, M3
layers kept shape for shape            -                    V3, M4, V4, M5 and
                                                            above
spare cells used / free, slice         0 / 96               6 / 90  
complete groups, slice / top           12 / 20              10 / 20
scan chains of the slice               886, 887, 886, 887   886, 887, 887, 887
=====================================  ===================  ===================

Spare cells are counted without the tie cells: the slice's 12 groups
hold one flop and seven gates each.

The layer comparison is sign-off's ``frozen`` check against release 1.4's
final DEF (slice-r15-record-1), which passed with ``base_layers`` and V3,
M4, V4, M5 to M9 named, and ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` all 0.

The new paths against the estimates
-----------------------------------

Measured on the final layouts, one corner per session, slack at SS (setup)
and FF (hold) in the functional mode:

=====================================  ============  ============  =================
Path                                   Release 1.4   Release 1.5   Estimate
=====================================  ============  ============  =================
old tick to the entries' age bits      +175.7 ps     +108.2 ps     40 ps for a gate
(through ``_11225_``), setup                                       pair beside its
                                                                   group, 80 ps at
                                                                   17.5 um
the same, hold                         +57.1 ps      +62.1 ps
next state into the new flop's D,      -             +270.8 ps
setup
new flop's QN to the gates, hold       -             +20.3 ps
new flop's SI (from ``_02742_``),      -             +12.2 ps
hold
least setup slack of an age bit's D    +117.1 ps     +108.2 ps
=====================================  ============  ============  =================

The new tick cost 67.5 ps at SS: the NOR2xp33 takes 34.4 ps and the INVx1
52.4 ps, because the inverter drives the old tick's 17 um wire to the
entries and a BUFx2 there, which the OR3x1 drove before. That is about the
specification's 80 ps for a gate pair with 17.5 um of wire, not its 40 ps
for a pair beside its group, so the estimate for a gate that drives an
existing long wire should be the longer one. The next-state cone had the
whole period and cost nothing that matters.

Sign-off and the project's checks
---------------------------------

Both levels were signed off in the working build with ``--record``
(slice-r15-record-1, then top-r15-record-1, whose ``levels`` check reads the
slice's run), and the project's checks ran on the same layouts (flat-r15-1,
targets-r15-1, scan-r15-1, spare-check-r15-1).

======================================  ======================  ======================
Figure                                  Release 1.4             Release 1.5
======================================  ======================  ======================
slice sign-off                          PASS, 30 checks         PASS, 29 checks
top sign-off                            PASS, 31 checks         PASS, 30 checks
slice setup SS / hold FF                +4.9 / +9.9 ps          +4.9 / +9.9 ps
top setup SS / hold FF                  +19.6 / +3.2 ps         +19.6 / +3.2 ps
flat setup SS / hold FF, both modes     +13.9 / +4.2 ps         +13.9 / +4.2 ps
budget margins, setup / hold            12.6 / 4.9 ps           12.6 / 4.9 ps
clock alignment SS; FF                  -20.5..-6.5;            -20.5..-6.5;
                                        +13.2..+17.9 ps         +13.2..+17.9 ps
IR drop slice / top (sum)               0.26% / 1.50% (1.76%)   0.26% / 1.50% (1.76%)
power slice / whole block               28.84 / 141.7 mW        28.84 / 141.71 mW
utilization slice / top region          54.000% / 53.1%         54.000% / 53.1%
scan chains, all 21 shifted             pass                    pass, 4 one flop
                                                                longer
four-state check                        pass                    pass (patched RTL)
age counter from power-up, netlist      -                       pass
age window, least at the ports          -                       4,100 cycles,
                                                                3,727 ns
======================================  ======================  ======================

The slice counts one check fewer than release 1.4 at sign-off because
``record`` is not applicable in a ``--record`` run, and the top likewise.
No margin got thinner. The new paths are not the worst of either level, and
the cells and the clock tree are release 1.4's, so every block figure
stands. The ECO's own read-back timed the slice at +5.4 ps setup and
+10.3 ps hold on its own extraction, against sign-off's +4.9 and +9.9 ps
for both releases.

What sign-off showed about the change itself:

- ``frozen`` (19 of 19): ports, pins, pin order, outline, base layers,
  placement and clock tree unchanged, and 0 changes on V3, M4, V4 and M5
  to M9. ``cells_added``, ``cells_removed``, ``cells_resized`` and
  ``cells_moved`` are 0, and ``nets_rerouted`` is 12.
- ``equiv`` and ``rtl`` pair all 3,547 registers, the new bit's
  ``spare_spread2_ff`` with the RTL's ``age_count[11]``, with no setting
  needed. The project's own proof of the ECO'd netlist against the patched
  RTL (``make window-r15-slice-equivalence``) is EQUIVALENT in 27 s.
- The goals ``age_window_min_ns`` (3,727.8 ns, from the first run that
  prints the figure) and ``age_window_min_ns_all_runs`` (3,726.9 ns, the
  least over the runs) are both over 2,275 ns.
- The top's ``frozen`` could not start from release 1.4's final DEF:
  sign-off refuses a start equal to the final layout ("frozen.start is the
  final layout itself", top-r15-frozen-1), and the release 1.5 top's DEF is
  release 1.4's byte for byte (ba226434). Its start is therefore release
  1.4's final netlist, keeping ports, netlist, clock tree and logic, and
  ``make r15-top-same`` compares the two DEFs byte for byte. That compare
  fails on release 1.3's top DEF, as it must.

The release run
---------------

Release 1.5 is commit ``7774e6d``. One ``make -j 3 signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it, from an empty build
folder and with an empty HOME, took 43 minutes (release15-1: build 7,
slice sign-off 6, top sign-off 30). It rebuilt releases 1.0 to 1.4 byte
for byte (final DEFs b6e7b592, b2cbbb99, c653fb69, de9678fa, d570df81,
3132fbf1, 103228ff and ba226434, by MD5), and its release 1.5 slice DEF,
e4af79b0, equals the ECO stage's in the clone of CI run ci-r15-2. Both
release 1.5 levels read SIGNOFF PASS with ``lock`` compared:

- slice-r15-release-1, 30 checks, ``frozen`` 19 of 19 and ``goals`` 8 of
  8 among them (cells added, removed, resized and moved 0; nets rerouted
  12; least ageing window 4,101 cycles, 3,727.8 ns, and 3,726.9 ns over all
  runs); setup +4.9 ps, hold +9.9 ps, 28.84 mW, IR 0.26%;
- top-r15-release-1, 31 checks, ``frozen``, ``levels`` and ``record``
  among them; setup +19.6 ps, hold +3.2 ps, 141.7 mW, IR 1.50%.

The project's checks in the same run gave the working build's figures:
flat timing and check-targets 17 of 17 (targets-r15-2), the scan shift and
the four-state run on the patched RTL (scan-r15-2), the age counter's
four-state run on the ECO'd netlist with both bad cases failing
(window-reset-1), the floorplan check with the used spares
(spare-check-r15-2) and ``r15-top-same``. Two earlier attempts on
``412774c`` gave no verdict: the first was cut off when the machine
stopped, and the second was stopped by hand to add the netlist check.
Short excerpts of both reports are in ``signoff/excerpts/``
(``ulysses_slice_r15.txt``, ``ulysses_dir_r15.txt``).

Not checked
-----------

- Antenna rules: the kit has none, so neither the router nor sign-off
  judged the new wires. The kit's LEFs carry no antenna values, and the
  text of its design rule manual (9,298 words, read with pdftotext) never
  names antenna, so there is no limit that an own check could hold them
  to. The longest new nets are about 13 um of M2 and M3 into one gate.
- The four-state check of the whole bench runs on the patched RTL, not on
  the ECO'd netlist. The netlist's own four-state run covers the age
  counter alone: ``make window-reset-check`` (``eco/window/age_reset_tb.sv``)
  holds the twelve bits known after a 20-cycle reset from power-up and
  bit 11 set and cleared at the counts 2,048 and 4,096, with every other
  input held low (window-reset-1). Its bad cases, release 1.4's netlist and
  the new bit with its reset held off, fail by name
  (``window-reset-check-bad``).
- The figure ``age_window_min_cycles`` is the least window among the
  bench's planned cases, measured at the ports, and not a search for the
  least possible one. An entry that aged early fails the tests' probes.
