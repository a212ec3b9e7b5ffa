Slice: test modes and the clock tree
====================================

The functional constraints of the slice used to leave ``scan_en`` and
``test_mode`` free, with a multicycle path of nine periods from both. We
replaced that exception by case analysis: the functional mode holds both
inputs at 0 and the shift mode holds them at 1, so no exception inside
``clk`` is left to prove.

The shift paths still need hold repair. The clock tree stage now repairs
setup and hold in the functional mode, then reads the shift constraints in
the same session and repairs hold again. Sessions from the tree on hold two
corners, slow for setup and fast for hold, with the SRAM views in both.
Placement frees the two test inputs while it repairs slew and load, so that
both nets get buffer trees.

Run slice-tree-1
----------------

Before repair, over the built tree::

    6_cts.tree: setup -15.4 ps (total -21.1), hold -68.6 ps (total -3843.7)

The worst hold paths come from input ports. Their budget starts at the
tree's mean arrival, and a port flop near the west edge is clocked up to
55 ps later than that at the late derate::

    scan_in[2] -> u_ingress.g_entry[1].data[46]$_DFF_P_/SI   -68.6 ps

Of the 633 ends within 10 ps of the hold margin, 57 were port to D pins
(55 of them below -30 ps), 520 were scan chain SI pins (3 below -30 ps) and
52 were SRAM inputs. Repair met both modes.

==================  =========  =======  =========
Figure              placement  tree     repaired
==================  =========  =======  =========
setup WNS (ps)      34.1       -15.4    29.7
hold WNS (ps)       -7.1       -68.6    10.0
shift hold (ps)                         10.0
hold buffers                            946
==================  =========  =======  =========

Run slice-grt-1
---------------

The first global route stopped while the constraints were read over the
tree, because the flow counts every warning of an SDC read as an error.
The warnings were STA-1122, from arcs that the fast libraries have and the
slow ones lack, reported at the first timing update that
``at_mean_arrival`` makes. Reading a mode over another one also defines the
clock anew (STA-9735). Both are now let through in ``read_mode`` alone, and
every other warning still stops the flow.
