Ageing ECO on the released slice (release 1.2)
==============================================

Release 1.2 adds reservation ageing (DR-25) to the slice as a functional ECO
on slice-final-8's routed database. The RTL change is ``eco/ageing/rtl.patch``
and the bench change ``eco/ageing/tb.patch``; make applies both to copies
under ``build/ageing/src``. The ECO stage (``eco/ageing/ageing.tcl``, four
threads) places the logic that synthesis maps from
``eco/ageing/ageing_logic.sv``: an 11-bit age counter, two age bits per
entry, and a multiplexer in front of the lookup registers ``keep_sel_q`` and
``keep_replace_q`` that picks the lowest aged entry where the released logic
chose the pointer or nothing. Its inputs tap released nets (the entries'
valid flops, their clock-gate enables, the lookup results at the registers'
D pins and the synchronous reset flop), so no released cell changes its
function.

The 27 new flops are scan flops on the six leaves of the free-running clock
that drive flops (the other leaves drive clock gates), at most five new sinks
a leaf. They are stitched into slice chain 1 just ahead of
``u_reservation.replace_ptr[2]``. Only the new cells are legalized, and only
the nets of new and resized cells are routed again (1,380 nets, no router
violation).

What failed on the way
----------------------

The first placements missed setup at the lookup registers. With the ECO
logic also in front of ``evict_sel_q``, whose released slack was 96 ps, the
least slack before routing was -12.2 ps, then -0.2, 3.3 and 7.9 ps as the
logic was restructured and the cells on the worst path upsized. The late
signal is the OR of the released choice, which tells whether the LOAD_LINKED
found a free entry. The aged step is left out of the evicting LOAD_LINKED's
choice: its line misses in the directory, so it never meets the DR-19 rule,
and the DR-25 case is a LOAD_LINKED on a line that is in the directory. The
evict choice is now release 1.1's, the ECO logic fell from 129 to 119 cells,
and the least slack before routing is 28.5 ps at ``keep_sel_q[7]``.

The first sign-off run (slice-eco-signoff-1, ``--only`` the layout, timing
and logic checks) failed four checks:

.. code-block:: text

   FAIL  frozen       fail clock_tree: 4 changes: sram_clock_buffer_0 (was BUFx8_ASAP7_75t_R ... is BUFx4f_ASAP7_75t_R ...
   FAIL  parasitics   fail SS: 62 of 12456 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_19_clk, ...
   FAIL  electrical   fail slew/func/SS: 534 pins over; worst u_reservation.g_entry[0].u_gate.u_icg/SE 0.5089 ns (at most 0.32)
   FAIL  equiv        fail registers: 8 of 3546 registers' next states differ from the synthesised netlist: u_reservation.evict_sel_q[0], ...

- The area recovery had made the SRAMs' clock buffers smaller, since their
  loads' clock pins are named ``clk``. Cells on any net named for a clock, or
  driving a clock pin in either case, are now left alone.
- It had also made the buffers of the ``test_mode`` and ``scan_en`` trees
  smaller. The functional mode holds those nets constant, so they had no
  slack and no slew to refuse the change. Cells whose output has no slack
  are now left alone.
- The new flops' names carried bare brackets, and the DEF gave them so, while
  every released name has escaped ones. The extraction then could not join
  their pins to the netlist's. The stage now escapes them.
- The equivalence check compared against a synthesis of the RTL patch from
  before the evict change. Resynthesis mended it; the failure showed that the
  check tells a changed evict choice from the patched RTL.

The second run (slice-eco-signoff-2, whole) passed every check but the goals
(663 cells resized against the configuration's first guess of 520) and
``record``, which had no row yet. A review of the change then found that the
last three new flops had fallen through the leaf search onto one leaf (seven
new sinks), that the stage checked setup only before routing, and the goal
miss. The stage now stops when no leaf has room, takes five a leaf, and
checks setup (5 ps floor) and hold after routing. The goals are the recorded
counts.

Area
----

The plan's utilization (``scripts/check_targets.tcl``) was 53.965% and may
not exceed 54%, which leaves 1.5 um2. The ECO logic maps to 16.6 um2, and
swapping its flops to scan flops adds 2.0 um2. The stage therefore makes
cells smaller in place where their output keeps at least 40 ps of setup slack
and 180 ps of slew, the largest savings first, until the utilization is back
under 53.99%. It resized 667 cells and recovered 17.6 um2:

.. code-block:: text

   165 BUFx3 -> BUFx2       53 BUFx4 -> BUFx2       49 AO32x2 -> AO32x1
    58 XOR2x1 -> XOR2x2     44 INVx2 -> INVx1       35 BUFx6f -> BUFx2
    32 XNOR2x1 -> XNOR2x2   32 INVx3 -> INVx2       20 OR5x2 -> OR5x1

(XOR2x2 and XNOR2x2 are smaller than their x1 twins in the kit.) The full
list is ``build/ulysses_slice_eco/1_ageing.resized.txt``.

Before and after
----------------

Sign-off figures are from slice-release-3 (release 1.0's slice, clean clone
of ef40853) and slice-eco-record-1 (this ECO, ``--record``, SIGNOFF PASS with
29 checks, ``frozen`` and the four goals among them).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-final-8
     - after the ECO
   * - cells added / removed / resized / moved
     - 
     - 120 / 0 / 667 / 0
   * - flops (scan)
     - 3,519
     - 3,546
   * - scan chain lengths (chains 0 to 3)
     - 880, 879, 880, 880
     - 880, 906, 880, 880
   * - utilization, plan's definition
     - 53.965%
     - 53.990%
   * - utilization, sign-off's (``utilisation_pct``)
     - 66.00%
     - 66.02%
   * - setup, SS (sign-off)
     - +46.2 ps
     - +33.2 ps (``u_pipeline.q_line[17]`` to ``keep_sel_q[7]``)
   * - hold, FF (sign-off)
     - +10.3 ps
     - +7.1 ps
   * - static IR drop
     - 0.21%
     - 0.21%
   * - power (workload, TT)
     - 23.42 mW
     - 23.46 mW
   * - wire length
     - 88,427 um
     - 89,638 um

The ECO stage's own timing after routing (its extraction, both corners):
setup 21.1 ps, hold 8.0 ps in the shift mode and 8.2 ps in the functional
mode.

The release 1.2 top
-------------------

The top's layout is top-eco-1 as it stands, and only the GDS merge and the
timing views take the new slice. Its first sign-off run with ``--record``
(top-r12-record-1) passed 28 checks, ``levels`` among them, which read
slice-eco-record-1, and gave setup +12.7 ps at SS, hold +3.2 ps at FF,
1.07% and 1.22% of IR drop and 115.2 mW, the same as release 1.1's top within
0.2 mW. ``frozen`` failed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 35 s
           error run: frozen.start is the final layout itself

The start was top-eco-1's DEF, and the top's DEF is the same file, byte for
byte. The sign-off command refuses such a start, so the configuration now
starts from top-eco-1's routed netlist and keeps every kind that a netlist
start allows (ports, netlist, clock tree, logic). That passed
(top-r12-frozen-1), with no cell added, removed or resized. Placement, pins
and outline are the same because the DEF is the same file.

Flat timing on the release 1.2 layouts (flat-ageing-1) equals flat-eco-2
(+2.4 ps setup at SS, +5.0 ps hold at FF), and check-targets passes all 17
items (targets-ageing-1), the slice's utilization at 53.99% and the least
budget margins at 10.7 ps setup and 5.5 ps hold. The scan shift passes
through all 21 chains, the slice's chain 1 now 906 flops, and the four-state
run passes on the patched RTL.

The release run
---------------

The first three ``make signoff SIGNOFF_FLAGS=--release`` runs on clean clones
stopped on rules that the working build never needed, since it already held
the files: the ECO slice's view files had no rule of their own, the release
1.2 top's GDS merge did not wait for the new slice's LEF, and ``make views``
did not make the patched sources and their synthesis, which the slice's
sign-off reads. Each attempt had rebuilt every layout byte for byte up to
where it stopped (releases 1.0 and 1.1 at DEF b6e7b592, b2cbbb99 and
c653fb69, the ECO slice at de9678fa, the release 1.2 top's GDS at ef4dbf3b).
The fourth, on commit 3498f78 with the locked limits beside it, took 58
minutes:

.. code-block:: text

   SIGNOFF PASS ulysses_slice-ageing_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ulysses_dir-release_1_2: 31 passed; not applicable: antenna, rebuilt, faults
   flat timing on ageing_eco inputs: setup_func.SS 2.4 ps, hold_func.FF 5.0 ps, all eight PASS
   target check: 17 passed, 0 failed (ageing_eco inputs)
   scan check ulysses_dir: pass (21 chains, chains 6, 10, 14 and 18 at 906 flops)
   xcheck: pass

Not checked here
----------------

The bench's mutants drew only two mutants in the age logic. Twelve
hand-written mutants of it were run against the ageing runs, and all twelve
were caught once the eviction part of ``ageing_dr25`` had been extended. The
reset of the age bits cannot be seen at the ports, since every insert clears
them too. Every SRAM figure is an estimate, as before.
