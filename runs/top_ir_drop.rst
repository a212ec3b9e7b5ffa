Top: static IR drop
===================

The top's second and third whole sign-off runs (top-signoff-2 and -3, on
top-final-2) failed only the static drop, against the specification's 1.5%
for the top::

    fail drop/VDD: 1.6507 % (at most 1.5), 11.6 mV at u_slice3 (426.87, 39.96)
    fail drop/VSS: 1.8207 % (at most 1.5), 12.7 mV at u_slice3 (426.862, 39.96)

Where the drop was taken
------------------------

The analysis puts each slice's 23.4 mW (33.4 mA) on the slice's M5 straps
in its centre row, y = 39.96 um, which is about 1.4 mA on each of the 24
straps of a net. The current files of that run show how it leaves. In
``u_slice3`` the VDD strap at x = 425.39 um carries 1.25 mA down 0.43 um
to the M6 strap at y = 39.53 um and 0.35 mA up 5 um to the next one. The
nearest VSS crossing is 0.81 um away. Further up, a single M9 strap under
a bump carries 2.3 mA towards the slice::

    M5,425.3880,39.5340,M5,425.3880,39.9600,1.248e-03
    M5,425.3880,39.5340,M6,425.3880,39.5340,1.035e-03
    M5,425.3880,39.9600,M5,425.3880,44.9340,3.523e-04
    M9,426.4690,46.4120,M9,426.4690,54.5880,2.262e-03

The estimate sums current times resistance along one path from that strap to its
nearest bump, with the run's sheet resistances and V5 at 11.8 ohm per cut.
Each 0.288 um V5 bar counts as the eight cuts of its LEF cut class, and
only then do the currents around the centre row agree with each other.
The path sums come within 0.4 and 0.7 mV of the reported drops.

===============================================  =====  =====
Part of the path (top-final-2)                   VDD    VSS
===============================================  =====  =====
M5 strap to the nearest M6 crossing (mV)         2.05   3.52
V5 and M6 to the M7 strap                        1.69   2.05
V6                                               0.54   0.52
M7 to an M8 strap of its net (10 um pitch)       3.09   1.68
M8, V7, V8                                       0.03   0.31
M9 from the bump to the M8 strap                 3.81   3.98
sum along the path                               11.2   12.1
sign-off at the slice's centre                   11.56  12.75
===============================================  =====  =====

So the drop was spread over three places. About a third (VDD) to almost
half (VSS) lay in the slice's M5, its vias and M6 next to the centre row,
where M6 crossed each strap every 5.4 um. M7 ran up to 5 um to the M8
straps, which stood every 10 um. The largest single part was M9, because
each bump fed only the one 2.0 um strap of its net under its 16 um pad,
and that strap carried the current 12 um from the pad's edge to the
slice's centre row. The bumps themselves stand densely enough (each rail
has one every 40 um in both rows). All four slices read 10.6 to 11.6 mV
(VDD) and 11.5 to 12.8 mV (VSS), so the far slice was not a special case.
The slice's M5 straps and via cuts were left alone: a 0.12 um strap takes
two V5 bars at most, and a change there means a new slice run.

Fix
---

The first attempt (top-ir-final-1, built from the grid stage on with the
comments of the grid script not yet rewritten) changed the top's grid in
three places:

- Over each slice, M6 straps every 2.7 um instead of 5.4 um, as stripes
  of the slices' macro grid with their own M6 to M7 vias. They replace
  the core's M6 over the slice and its halo, so each slice M5 strap now
  has 29 or 30 V5 vias of its net instead of 15.
- M8 and M9 as 1.5 um straps every 5 um, instead of 2.0 um every 10 um.
  M7 now meets an M8 strap of its net within 2.5 um.
- The bump sources in signoff/ulysses_dir.toml: each bump stays where it
  was, in the same two rows on the same 40 um pitch, and is now five
  points on each M9 strap of its net under its pad (three straps, two at
  the west edge). VSS bumps moved 0.5 um east to sit on their straps.

Sign-off's ir check alone on top-ir-final-1 (``signoff run
signoff/ulysses_dir.toml --only ir``, top-ir-1) passed both rails at the
same 115.1 mW, with every slice at its full 23.4 mW::

    pass drop/VDD: 1.0639 % (at most 1.5), 7.45 mV at u_slice3 (426.87, 39.96)
    pass drop/VSS: 1.215 % (at most 1.5), 8.51 mV at u_slice3 (426.862, 39.96)

=================================  ============  ============
Drop (mV)                          top-final-2   top-ir-final-1
=================================  ============  ============
u_slice0 to u_slice3 centre, VDD   10.6 - 11.6   6.95 - 7.45
u_slice0 to u_slice3 centre, VSS   11.5 - 12.8   8.02 - 8.51
data-buffer banks, VDD and VSS     4.0 - 4.6     2.9 - 3.4
top's own cells, worst VDD         4.9           1.7
top's own cells, worst VSS         4.2           2.0
worst, % of 0.7 V                  1.82          1.22
with the slice's 0.21%             2.03          1.43
=================================  ============  ============

The first attempt met the limit, so the second and third were not used.
How much each of the three changes gave on its own was not measured.

Routing, timing and DRC after the change
----------------------------------------

The denser M6 took M6 resources at global route from 656,910 to 588,097
(usage 27.4% to 30.1%). A slice's 1,250 M6 tracks now lose about 390 to
the straps instead of about 195, which leaves some 860 for the 290 bus
wires over ``u_slice0``. The global router left 12 gcell edges over their
adjusted capacity, all with free tracks, in the top region between the
banks as before, and none over the slices. Detailed routing ended with no
violation. The signal wiring on M6 over the slices is 46,898 um on 651
nets in both final DEFs, so the buses kept their M6 runs. In the flat run
every bus segment keeps positive slack (setup at least 226 ps, hold at
least 7.4 ps). Segments moved by up to 55 ps against the bus plan's
tables, which were not rewritten.

===============================  ============  ============
Figure                           top-final-2   top-ir-final-1
===============================  ============  ============
flow setup, final (ps)           12.0          28.4
flow hold, final (ps)            2.6           3.0
sign-off setup / hold (ps)       20.1 / 1.2    34.5 / 1.3
sign-off electrical              pass          pass
sign-off DRC                     pass          pass
DRC markers in stock rules       103,781       121,503
top region utilization           53.2%         52.7%
flat hold at FF (ps)             -1.9          -6.7
===============================  ============  ============

Sign-off's slack and electrical checks (top-ir-1) and its drc check passed
on top-ir-final-1. The deck ran on its usual 76 of 376 windows. The stock-rule
markers grew mostly in V7.M8.AUX.2 (40,820 to 56,951), which follows the
doubled M7 to M8 crossings and is a rule that stock blocks break too.

The rebuild from the grid stage on also gave a new tree and new repairs.
The project's flat timing on top-ir-final-1 misses hold at FF by 6.7 ps (TNS
-478 ps) on the banks' write data from ``mem_rsp_data``, which top-final-2
missed by 1.9 ps on two ends. The clock alignment at SS reads -7 to
-65 ps. Both stay listed in signoff/pending with these figures. The target
check reads the top's 1.22% and the slice's 0.21% as passing.

Not run on top-ir-final-1: a whole sign-off run (so lvs, routing, grid,
levels and the other checks), and the bumps' own current and density,
which sign-off does not judge. Pads of the two rails in one row stand
17.5 um apart, which leaves 1.5 um between 16 um pads, and the chip's
package must confirm that pitch.
