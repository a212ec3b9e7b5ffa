Slice: second sign-off run
==========================

The second whole sign-off run read the layout of slice-final-4, with the
SRAM clock buffers, the port buffers and the HB hold buffers. It ended in
``SIGNOFF PASS ulysses_slice``, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. It was run with
``--record``, which wrote runs/signoff.csv.

=========================  ==========  ==========  ==========
Slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
func setup                 48.1        130.3       174.5
func hold                  35.8        21.2        10.9
shift setup                2,714.8     2,797.0     2,841.2
shift hold                 35.8        21.2        10.9
=========================  ==========  ==========  ==========

=================================  ====================
Figure                             Value
=================================  ====================
router violations, DRC markers     0, 0
clock skew, port skew              38.8 ps, 28.4 ps
clock slew (worst register pin)    26.6 ps
power (workload, u_slice0)         23.4 mW
static IR drop                     0.21% (1.48 mV)
cells placed                       12,143
utilization, the plan's            53.8%
utilization, sign-off's            65.8%
=================================  ====================

The flow's own final reports, one session for each mode and corner on its
extraction, read 44.1 ps of setup at SS and 11.6 ps of hold at FF, within
4 ps and 1 ps of the sign-off figures.

IR drop is computed with the slice fed only where the top's M6 straps
cross its M5 straps (every 5.4 um in height), and with the SRAMs at the
specification's 3 mW each, so it rests on those estimates. The SRAM timing
views are typical only, so the figures of paths through the SRAMs are
estimates too.

Afterwards the GDS step moved into its own make step. A rerun of the route
and final stages gave a DEF, GDS and netlist with the same checksums as the
run that was signed off.

Third run
---------

slice-final-5 freed the HB hold buffers in the tree stage too, which took
utilization from 53.8% to 53.5%. Its sign-off run failed the slew limit at
the slow corner on two hold buffers, so it was stopped after that check::

    FAIL  electrical   11 of 13 items passed, 73 s
            fail slew/func/SS: 2 pins over; worst hold2623/A 0.3288 ns (at most 0.32), hold2624/A 0.3269 ns (at most 0.32)

Both pins are inputs of hold buffers added in that run. Which cells drove
them was not traced; the flow went back to the tree stage of slice-final-4. Its rerun (slice-final-6)
gave a DEF, GDS and netlist with the same checksums as slice-final-4, and
the fourth whole run was made on it. The utilization margin stays at
0.2 points.

Fourth run
----------

The fourth whole run, on slice-final-6, ended in ``SIGNOFF PASS
ulysses_slice`` with 29 checks passed, the record among them: every
figure lay within 2% of the row that the second run wrote.
