Top: clock tree, routing and the routed ECO
============================================

The top was taken from placement to GDS on the slice's own hand-off views
(slice-final-4), which landed while the clock tree was being built. Their
timing view gives the slice's internal clock tree as 246 ps at SS and
154 ps at FF (the mean of ``min_`` and ``max_clock_tree_path`` at a 20 ps
input slew), so each slice's ``clk`` pin must be clocked that much before
the top's registers.

Clock tree
----------

Run top-cts-1 let the tree builder take the slices and the data-buffer
banks as sinks. It balanced the registers to the slices' latest internal
register over slow branches to the far slices, so the registers came at
681 ps at SS. In trial runs of the stage before it, with the banks on the
nearest leaf, hold repair stopped at its buffer limit::

    CTS-0901  Latency 334.0 - 698.1 ps, skew 364.1 ps
    RSZ-0508  Max buffer count reached: hold repair stopped after inserting 4838 buffers

Most of those hold ends were the banks' write data, which comes from
``mem_rsp_data`` with no register, against a bank pin clocked 60 to 90 ps
after the registers, and the banks want 50 ps of hold. A bank hung on the
nearest leaf also landed once on a gated branch.

From top-cts-3 on, the slices and banks come off before the tree is built.
The tree builder makes the register tree alone (mean 341 ps at SS). The
slices get a trunk of their own: a BUFx16f by the clock pin and one in the
channels west of ``u_slice0`` and ``u_slice2``, each driving two slices and
the next stop on M6. The register root is then delayed, one BUFx4 at a
time, until the latest slice can be aimed early enough, and every slice pin
gets the delay cells that bring it within 15 ps of its aim. Each bank gets
a BUFx4 of its own, fed from the ungated register-tree net within 120 um
that brings it nearest 50 ps before the registers at FF.

==========================  ===========  ===========
Figure (SS)                 top-cts-1    top-cts-4
==========================  ===========  ===========
register mean arrival (ps)  681          560
delay cells at the root     0            7
slices off their aim (ps)   -12 to +2    -6 to +1
banks off their aim (ps)    -2, 0        -1, -1
hold buffers (both modes)   3,725        2,168
top region utilization (%)  55.0         52.6
==========================  ===========  ===========

Top-cts-1 also put the top region at 55.0%, so the region was widened from
133.5 to 136.3 um for the plan's 54% (top-cts-3 on).

The shift mode's hold ends are mostly scan paths between header-table rows
whose clock gates stand on different branches. A hold margin of 3 ps made
the repair pad every end that met hold narrowly as well (2,500 to 3,800
buffers, and the count moved from run to run), so the tree and
global-route stages now repair hold to -0.5 ps and the routed ECO mends
what extraction leaves.

Global route
------------

The repair of slew and load on global routes buffered every net into or
over the slices for sharper edges (2,839 buffers, four points of
utilization), though ``report_check_types`` found no violator before it.
The stage no longer runs it.

The last setup miss was the scan input of the far slice::

    scan_in[18] -> u_slice3/scan_in[1]   -39.1 ps   (13 buffers, 358 ps)

The repairs had strung the net's buffers along the top region. A stage
script now takes the buffers out of the 32 nets between the west edge and
the slices' scan ports and gives each one repeater in the middle of the
top region and one in every channel that it passes. The same path then
met with 14 ps before any repair.

==========================  ==========  ==========  ==========  ==========
Figure                      top-grt-1   top-grt-2   top-grt-3   top-grt-4
==========================  ==========  ==========  ==========  ==========
electrical repair           yes         no          no          no
scan port repeaters         no          no          yes         yes
hold margin, tree (ps)      3           3           3           -0.5
setup WNS (ps)              -14.6       -39.1       41.6        28.9
hold WNS (ps)               4.4         -0.1        3.5         4.9
overflow (gcell edges)      0           0           0           0
top region utilization (%)  58.2        53.2        55.4        53.7
==========================  ==========  ==========  ==========  ==========

The global router reports 25 gcell edges over their adjusted capacity,
all with free tracks, and no edge short of tracks.

Routing, ECO and final timing
-----------------------------

Detailed routing (top-route-2) ended with no violation, no antenna
violation (ASAP7 has no rules) and no wiring fault. Its extraction left
two ends of the return bus from ``u_slice1`` at -0.2 ps of hold at FF. The
ECO stage puts a BUFx2 before each end under 2 ps and routes the touched
nets again. The repair's own hold pass had put in 2,933 buffers for the
same two ends (top-eco-1, not kept).

=============  ==========  ==========  ==========  ==========
top-final-1    func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
setup WNS      36.4        286.6       4,911.2     5,171.4
hold WNS       3.6         2.1         3.6         2.1
=============  ==========  ==========  ==========  ==========

The first whole sign-off run read this layout (see the record of the top's
sign-off runs). The layout was then built again from the power grid on,
with a denser grid, new reset synchronizers in the RTL and buffers at seven
ports (top-final-2):

=============  ==========  ==========  ==========  ==========
top-final-2    func SS     func FF     shift SS    shift FF
=============  ==========  ==========  ==========  ==========
setup WNS      12.0        265.3       4,901.0     5,154.3
hold WNS       5.5         2.6         5.5         2.6
=============  ==========  ==========  ==========  ==========

The figures come from the flow's own extraction, one session for each
mode and corner. Paths through the SRAMs rest on their typical-only views
and are estimates. The tree builder and the repairs are not repeatable
from run to run (the tree stage's setup before repair varied from -69 to
-156 ps), and one tree-stage session ended without a message in
``repair_design``, so that step was taken out of the stage.
