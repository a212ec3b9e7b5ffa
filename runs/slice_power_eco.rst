Power recovery (release 1.6)
============================

Release 1.6 puts a clock gate in front of each of the slice's four way
SRAMs, so that the block draws no more at 909 ps on the workload than
release 1.2 did at 1,111 ps (specification, "Power recovery (release
1.6)"). The RTL change is a patch on top of release 1.5's. It was made as an
ECO on release 1.5's routed slice, after a new layout from the patched RTL
missed the slice's 54% bound. The top is release 1.5's layout with the new
slice in its four places. This record covers the bench check, the new
layout that was dropped, the ECO stage, both sign-offs and the project's
checks, with release 1.5 beside release 1.6.

The way clock check
-------------------

A gate held open cannot be seen at the ports, so the bench patch
(``eco/power/tb.patch``) adds ``tb/way_clock_check.sv``, a checker bound to
every ``fakeram7_256x34`` instance. It fails the run on a rising edge of the
macro's clock while ``ce_in``, sampled before the edge, is low, and prints
``FIGURE way_clock_pct``, the share of ``clk`` cycles in which a way macro
was clocked. Sign-off's design check bars a bench that reaches inside the
design (its first run, slice-r16-signoff-1, failed ``bench/inside`` on the
bind), so the check runs beside sign-off's bench, with every run of it:
``make power-gate-check`` and ``make power-gate-check-old``.

============================  ======================  =========================
Bench runs with the check     Patched RTL (1.6)       Release 1.5's RTL
============================  ======================  =========================
all 12 runs                   pass                    FAIL, each by the check
way clocks, workload run      26.0% of cycles         100.0% of cycles
============================  ======================  =========================

On release 1.5's RTL all 16 way macros fail in every run, first in the
first idle cycle after the init sweep (523.6 ns in the workload run). The
same check was run by hand on the synthesized and final slice netlists in
the top's RTL, where it passed, and with one gate's enable or test enable
tied high, where it failed by name in all four slices. Its known blind
spots: it sees only edges without an access, not an access without an
edge, which the functional checks see; it does not look at cycles with
``test_mode`` high, where every gate is open by design, so a mutant that
adds ``test_mode`` to the enable is equivalent; and it skips an edge while
``ce_in`` is unknown, before the slice's reset reaches it, which is left to
the four-state run (power-gate-1, power-gate-old-1).

A new layout, dropped
---------------------

The first attempt ran the grade's flow and the spare stage of release 1.4
on the patched RTL (r16-layout-1). Both levels routed with timing met
(slice +13.1 / +9.1 ps, top +5.7 / +5.0 ps at the flow's own reports), but
the slice stood at 54.264% before its spares, against release 1.3's
53.805%, and the spare stage stopped at 54.479% of 54%. Of the 19.4 um²,
11.1 were clock buffers, 63 more under the busy table's entry gates. The
placement had spread each busy entry's 44 registers over 63 um of mean
half-perimeter, against 43 um in release 1.3. Its timing at global
placement read -56 ps on the path from ``u_pipeline.rd_data[127]``, placed
beside way 3's pin edge, through the parity tree into every entry's
``entry_valid``, and the timing-driven placer then pulled the entries
apart.

Four probes looked for the cause at placement (r16-layout-probe-1 to -4).
Release 1.5's RTL through the same flow spread the entries over 45.5 um,
and the patched RTL with the gates' enables tied high over 39.2 um, with
placement slack +46 and +50 ps, so the perturbation came with the enables.
Fixing each gate beside its macro's clock pin before placement kept the
entries at 43.4 um but cost more clock buffers later (396) and 21 router
violations at the macros' edge. Wider sink clusters in the clock tree
saved nothing (362 buffers). One more probe of the tree's slew aim, at
45 ps, gave 476 buffers. The gates themselves need no new layout, since
release 1.4's flow had already given each way macro a clock buffer of its
own beside its clock pin, so we made release 1.6 as an ECO there.

The ECO stage
-------------

``eco/power/gates.tcl`` reads release 1.5's routed slice and its SPEF. For
each way macro it takes out the macro's own clock buffer, puts a clock gate
named as in the RTL (``u_wayN.u_gate.u_icg``) in its place on the same
branch, joins its enable to the macro's ``ce_in`` net and its test enable
to that of the nearest gate, and keeps the size that brings the macro's
clock nearest its old arrival at SS:

=====  ============  =========  ===================  ===================
Way    Old buffer    Gate       Clock at SS (ps)     Clock at FF (ps)
=====  ============  =========  ===================  ===================
0      BUFx4         ICGx3      +3.8                 +0.0
1      BUFx8         ICGx5      +13.9                +5.3
2      BUFx4         ICGx4      -4.1                 -2.7
3      BUFx4         ICGx4      +1.1                 +0.3
=====  ============  =========  ===================  ===================

The gates add 0.74 um² and took the slice from 54.000% to 54.017%. Cells
on paths with slack then took a smaller cell of a faster flavour, as in the
spare stage, with 5 ps of setup, 10 ps of hold and 180 ps of slew left. Of
194 candidates only 6 passed in the functional mode, since the grade's
power recovery and the spare stage had left most paths near 10 ps, and
159 are untimed in that mode. Those are the scan enable's buffers, which
neither mode times because both hold the enable by case analysis. A first
pass took 7 of them from BUFx8 to BUFx2 on a slew check that read no slew
on the held net (review DR-59). The stage now lets the scan enable go in
that pass, and 8 of them took a BUFx3 or BUFx4 within 180 ps, so the slice
ended at 53.999% (2,289.35 um²). The 4 gates and 14 resized cells were
legalized with every other cell locked, and their 45 nets routed again
with 0 router violations (sign-off counts the nets whose wires changed).

Enables. The macro's ``ce_in`` reaches ways 2 and 3 through hold buffers
built for the macros' late clocks, which the gates, clocked about 80 ps
earlier, do not need (review DR-64). Each gate takes its enable as far up
that chain as keeps 10 ps of hold at FF, five buffers up for way 2 and four
for way 3. From the stage's ``1_power.gates.txt`` (setup at SS, hold at
FF), beside the macros' ``ce_in`` setup in release 1.5's sign-off
(release15-rebuild-1):

=========  ==================  ==================  =======================
Way gate   Enable setup (ps)   Enable hold (ps)    ``ce_in`` setup in 1.5
=========  ==================  ==================  =======================
0          +183.4              +148.6              +308.8
1          +177.0              +139.3              +277.1
2          +226.4              +64.5               +120.2
3          +204.5              +82.3               +131.3
=========  ==================  ==================  =======================

Before the taps, ways 2 and 3 kept +29.4 and +35.2 ps. The routed macro
clocks came 5 to 16 ps later at SS than release 1.5's, a little more than
the placement estimate that chose the sizes. That cost the macros' read
data 5 to 18 ps of setup at SS and hold into way 3's write data 7 ps at
FF, now the slice's worst hold (+6.9 ps at sign-off, review DR-60). The
stage stops unless hold keeps the slice's 6 ps margin in both modes.

Power by group
--------------

From ``scripts/power_groups.py`` on the sign-off runs (release 1.5 in
release15-rebuild-1, release 1.6 in slice-r16-record-2 and again in
slice-r16-release-1), at the workload:

======================================  =============  =============
Slice, mW                               Release 1.5    Release 1.6
======================================  =============  =============
way macros, Liberty                     12.42          5.28
way macros, fixed part                  14.68          14.68
clock tree                              0.95           0.91
registers                               0.56           0.56
combinational                           0.24           0.24
total                                   28.84          21.68
======================================  =============  =============

The gates saved 7.14 mW of the ways' Liberty power, against the 8.2 mW
estimated before layout, and the clock tree 0.04 mW more, since four
buffers went. The estimate took each way to be accessed in 5 of 16
cycles. The check measured 26.0% at the workload on average, but not
evenly: allocation takes the lowest free way, so way 0 is written far more
than the others, and its macro draws 1.94 mW against 1.11 mW for each of
the other three.

The block, from top-r16-release-1 against release 1.5's top in
release15-rebuild-1:

======================================  =============  =============
Block, mW                               Release 1.5    Release 1.6
======================================  =============  =============
four slices, by their own runs          115.38         86.71
data-buffer banks, Liberty              6.27           6.27
data-buffer banks, fixed part           14.66          14.66
top's clock tree                        1.47           1.47
top's registers                         1.91           1.91
top's combinational logic               2.02           2.02
total                                   141.7          113.05
======================================  =============  =============

The block's bound is 115.16 mW, so 2.1 mW is left. The estimate before
layout was 109 mW. Every figure rests on the SRAMs' typical-only views and
on the fixed parts of the limits, and a real SRAM draws less while it is
not enabled, so the real saving is smaller.

Sign-off and the project's checks
---------------------------------

=================================  =======================  =======================
Figure                             Release 1.5              Release 1.6
=================================  =======================  =======================
slice setup SS / hold FF           +4.9 / +9.9 ps           +4.3 / +6.9 ps
top setup SS / hold FF             +19.6 / +3.2 ps          +19.6 / +3.2 ps
flat setup SS / hold FF            +13.9 / +4.2 ps          +13.9 / +4.2 ps
budget margins setup / hold        12.6 / 4.9 ps            12.5 / 5.0 ps
alignment SS / FF                  -20.5..-6.5 /            -20.3..-6.4 /
                                   +13.2..+17.9 ps          +13.3..+18.0 ps
IR drop slice / top (sum)          0.26% / 1.50% (1.76%)    0.21% / 1.13% (1.34%)
utilization slice / top region     54.000% / 53.1%          53.999% / 53.1%
SLVT share                         0.6%                     0.6%
cells after synthesis, slice/top   9,685 / 14,865           9,690 / 14,865
cells changed by the ECO, slice    (metal only)             4 added, 4 removed,
                                                            14 resized
slice chains                       886, 887, 887, 887       886, 887, 887, 887
power slice / block                28.84 / 141.7 mW         21.68 / 113.05 mW
final DEF slice / top (MD5)        e4af79b0 / ba226434      6552eae3 / ba226434
GDS slice / top (MD5)              a2848432 / 50a72340      f73151df / ec6703bc
=================================  =======================  =======================

Release 1.5's figures are those of its release run (release15-1), release
1.6's of its release run (release16-1: slice-r16-release-1,
top-r16-release-1, targets-r16-2), which repeated those of the working
build (slice-r16-record-2, top-r16-record-1, targets-r16-1). The top's DEF is release 1.5's byte for byte
(``make r16-top-same``), and its chains, release 1.5's, are held to the
same table. The age counter's four-state run on the release 1.6 netlist,
the floorplan check with release 1.5's used spares and both its bad cases,
the scan shift through all 21 chains and the four-state run on the RTL
passed (checks-r16-1). The ECO'd netlist proves equal to the patched RTL
(power-equiv-1), and sign-off's ``equiv`` and ``rtl`` checks passed. CI
built the same ECO DEF in a clean clone (ci-r16-1).

The release run
---------------

Release 1.6 is commit ``1065bfa``. One ``make -j 3 signoff
SIGNOFF_FLAGS=--release`` on a clean clone of it, from an empty build
folder and with an empty HOME (release16-1, 35 minutes), rebuilt releases
1.0 to 1.5 byte for byte, with release 1.5's final DEFs e4af79b0 (slice)
and ba226434 (top) and GDS a2848432 and 50a72340. It built release 1.6's
slice DEF 6552eae3 and GDS f73151df, the same as the working build and as
CI's ECO stage, and its top DEF ba226434 (``r16-top-same``) and GDS
ec6703bc. Both levels read SIGNOFF PASS with the release bars
(slice-r16-release-1, 30 checks, and top-r16-release-1, 31 checks, with
``lock``, ``frozen``, ``goals``, ``levels`` and ``record`` among them),
and both power goals were met: 21.68 mW for the slice and 113.05 mW for
the block. Flat timing, check-targets, the way clock checks, the scan
shift, the four-state run, the age counter's run and the floorplan check
passed in the same run with the figures above (targets-r16-2,
checks-r16-2). The sign-off excerpts are
``signoff/excerpts/ulysses_slice_r16.txt`` and ``ulysses_dir_r16.txt``.

Not checked
-----------

* Sign-off's bench does not carry the way clock check, so its mutants of
  the gate wrapper are judged without it. The check runs beside it on the
  RTL and on the routed netlists, and sign-off's mutant bars passed.
* An edge of a way macro's clock while its ``ce_in`` is unknown is not
  judged. There are five after power-up, before the slice's reset reaches
  the enable, and the init sweep writes every set after them.
* Antenna rules on the new wires: the kit has none.
* The data-buffer banks are not gated (specification, "Power recovery
  (release 1.6)").
