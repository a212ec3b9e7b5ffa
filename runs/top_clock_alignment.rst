Top: clock alignment across the levels
======================================

The one-cycle crossings between the bus station and the slices need the
slices' registers to see the clock when the top's registers do. The flat run
of the first closed layout (flat-final-1, top-final-2) had the slices'
registers 16 to 71 ps early at SS, against our limit of 30 ps.

Cause
-----

Two faults added up. The old trunk reached the slices through one, two and
three buffers, so each slice needed its own delay cells, and the trunk aimed
each slice pin early by the slice's insertion delay as its Liberty view gives
it (mean of ``min_clock_tree_path`` and ``max_clock_tree_path``, 246 ps at
SS). The routed slice's own registers see 230.5 ps at a pin slew of 20 ps,
since that mean is taken over the earliest and the latest register only.

The larger part came from the estimates. The trunk of top-final-2 was timed
again with the placement estimates and with the extraction::

    pin          tree stage (estimate)   routed (extraction)
    u_slice0/clk     348.1 ps                320.9 ps
    u_slice3/clk     345.7 ps                273.6 ps

The plain estimates price a long clock wire well above what the extraction
gives (root to the first channel buffer, 139 um on M6: 31.7 ps against
about 20 ps), so the far slices, behind the most wire, came out earliest.

Fix
---

The trunk is now balanced: root, three repeaters, a centre buffer in the
channel west of ``u_slice2``, then one branch buffer in each of the channels
west of ``u_slice1`` and ``u_slice3``, each driving the slice east of it and
the one west of it. Every slice pin is six buffers from the port, and no
wire runs more than a slice pitch between cells.

The routed slice now hands the top a table of its insertion delay against
the pin slew at SS and FF (``ulysses_slice_clock_SS.txt``, ``_FF.txt``, from
its own database and extraction). The tree stage aims every slice pin with
it, at both corners, and counts the larger offset. Its estimates foretell
the extraction from the kit's rules, where the router can. The routed ECO
stage aims the pins once more, against its own extraction.

A trunk wire's delay is the same at both corners, while the cells' halves
at FF, so a slice that meets the top at SS comes out later at FF. With the
trunk's wire at about 70 ps the two corners' offsets lie about 24 ps apart,
and the aim puts the slices a little early at SS and a little late at FF.

Trials
------

All from the same placed top (5_place of top-final-2), judged at the ECO
stage's extraction. Offsets are the mean arrival at each slice's registers
less the top's.

=================================  ============  ============  ============
Figure                             plain         rules         rules, also
                                   estimates     at the tree   at global
                                                               route
=================================  ============  ============  ============
delay cells at the register root   10            7             7
slices at SS before the ECO aim    -57 to -84    -12 to -25    -13 to -24
slices at FF before the ECO aim    -18 to -33    -1 to +9      +1 to +10
setup after the ECO, flow (ps)     31.4          26.7          16.4
top region utilization             52.4%         51.8%         51.8%
=================================  ============  ============  ============

The second column was kept. Estimates from the rules at global route as well
repaired less there and left 10 ps less setup after routing.

Result
------

Flat run flat-final-2 on top-final-3 (commit ``99bf886``) against
flat-final-1 on top-final-2, mean clk arrival at each slice's registers less
that at the bus station's:

=========  ===========  ===========  ===========  ===========
Slice      SS before    SS after     FF before    FF after
=========  ===========  ===========  ===========  ===========
u_slice0   -16.4 ps     -13.8 ps     -14.8 ps     +9.2 ps
u_slice1   -61.5 ps     -2.0 ps      -26.0 ps     +11.9 ps
u_slice2   -60.2 ps     -14.1 ps     -20.8 ps     +9.7 ps
u_slice3   -70.5 ps     -9.5 ps      -22.2 ps     +7.8 ps
=========  ===========  ===========  ===========  ===========

The top's registers sit at 548.7 ps at SS (578.3 before), with seven delay
cells at their root. The check ``make check-targets`` passes both clock
items. These layouts still carry the RTL of the first freeze; the layout
built on the changed RTL is in the README's table.
