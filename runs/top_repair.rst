Top-level repairs (release 1.6.1)
=================================

Release 1.6.1 repairs the top level's data-buffer drain and two faults of
its control bridge (specification, "Top-level repairs (release 1.6.1)"). The
slice is release 1.6's. The top is laid out again, since the drain needs
more registers than release 1.6's top region had room for. This record
covers the bench runs that show the faults, the drain's three designs, its
line rate in return patterns outside the bench's own, the layouts, both
sign-offs and the project's checks.

The bench runs
--------------

The bench patch (``eco/repair/tb.patch``) adds nine runs, listed in the
specification. On release 1.6's RTL (bench-old-r161-1, ``make
repair-bench-old``) every run but ``drain_paced100`` fails by its own check:
the drain runs by their line rate (below), ``ID`` read back as
``0x00000010`` after a dropped write, and ``CONTROL`` read back as ``0x2A``
after a main reset under an acknowledged write. Release 1.6 reaches 500 in
``drain_paced100``, so that run is not held against it.

The drain runs on both releases, in lines per 1,000 cycles. All send
READ_SHARED to HOME and FRESH lines over the four slices with ``rsp_ready``
and ``mem_req_ready`` high. "Arrived" is what the bench logged for the
measured cycles' beats, from the read to the beat's cycle on ``mem_rsp_*``.
Release 1.6 fell behind, so its port was never full and its beats came as
planned, but for up to 3 cycles of queueing in ``drain_dram40_44``. On
release 1.6.1 the port was full in every run.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 30 7 7

   * - Run
     - Requests
     - Beats as planned, after the read
     - Arrived on release 1.6.1
     - 1.6
     - 1.6.1
   * - ``drain_dram40_41``
     - one per cycle
     - 40 and 41 cycles, either first
     - back to back, 118 to 119 cycles, queued in the model
     - 401.25
     - 500.00
   * - ``drain_dram40_44``
     - one per cycle
     - first 40 to 42 cycles, second 1 or 2 cycles later, either first
     - back to back, 118 to 119 cycles, queued in the model
     - 364.75
     - 500.00
   * - ``drain_dram100``
     - one per cycle
     - 100 and 101 cycles, beat 0 first (40 and 41 for the first 600
       cycles)
     - back to back, 118 to 119 cycles, queued in the model
     - 471.50
     - 500.00
   * - ``drain_paced40_41``
     - one per two cycles
     - 40 and 41 cycles, either first
     - as planned, back to back
     - 400.50
     - 500.00
   * - ``drain_paced40_44``
     - one per two cycles
     - each beat in a free port cycle 40 to 44 cycles, either first; other
       reads' beats may come between
     - as planned
     - 367.75
     - 500.00
   * - ``drain_paced100``
     - one per two cycles
     - 100 and 101 cycles, beat 0 first
     - as planned, back to back
     - 500.00
     - 500.00

Release 1.6's figures are from bench-old-r161-1 and release 1.6.1's from
bench-r161-2. With requests at one per cycle on release 1.6.1 the model's
queue holds the beats until 118 to 119 cycles after their read, whatever
latency is planned, so those three runs test the drain with the port full
and do not measure the planned latencies (DR-69). The paced runs book every
beat into a free port cycle in the planned range and fail on any beat
outside it. Release 1.6 gave 400.50 to 500.00 in the four runs whose beats
came back to back, the pattern that the interface's "DRAM port" section
promises. The specification's release 1.6.1 section gave this table until
the interface stated the promise in port terms; its rows had named the
runs' plans alone ("beats 40 to 44 cycles"), which read as each beat
anywhere in that range.

The drain
---------

Release 1.6 read bank 1 only for the head line and bank 0 for the next one
only in the cycle in which the line before offered its beat 1. A DRAM beat
into that bank in that cycle cost a cycle that never came back, since at
one line per two cycles every bank cycle is a fill or a read.

=======================================  =================  ==============
Design                                   drain_paced40_44   Run
=======================================  =================  ==============
release 1.6                              367.75             bench-old-r161-1
three registers, one shared by banks     424 (workload)     bench-r161-0
four registers in two pairs, queue 3     474.00             bench-r161-1
six registers in three pairs, queue 4    500.00             bench-r161-2
=======================================  =================  ==============

A cycle model of the drain with the bench's beat booking gave 473 lines
for four registers and 500 for six with a four-line queue, matching the
RTL. The cause with four: runs of four fills to one bank occur when each
beat may come anywhere from 40 to 44 cycles after its read, and two pairs
kept a bank at most one line ahead of the head. The three-register design
with one shared register failed because a bank's lone beat could sit in the
shared register while the other bank needed it. bench-r161-2 passes all 12
entries of the bench (21 runs) on the repaired sources.

Return patterns
---------------

The bench's drain runs answer each read either with both beats back to
back or with beats booked into free cycles of the port, and all give 500
lines per 1,000 cycles. The DRAM port also allows beats of different reads
to interleave in any way. probe-r161-1 (``make repair-pattern-probe``, the
bench patch ``eco/repair/pattern_probe.patch`` on top of the release's
bench) measures the rate in three more return patterns, on the
repaired RTL and the drain runs' traffic: 3,000 READ_SHARED to HOME and
FRESH lines over the four slices, offered one per cycle unless stated, 600
cycles to start and 4,000 measured. Its model plans each beat's cycle and
sends at most one beat a cycle, the earliest planned first. It draws from
the run's seed, and the first six patterns ran with seeds 1 to 4. The probe
checks nothing beyond the bench's own checks of the data, which passed in
all 28 runs.

===============================================  ================  ==========  ==========  ==========
Pattern                                          Lines per 1,000   Arrived     Longest     Read's
                                                 cycles            (cycles)    run         beats apart
===============================================  ================  ==========  ==========  ==========
pairs, planned 40 to 44                          500.00            116 to 121  2           1
pairs, planned 40 to 120                         500.00            66 to 171   2           1
each beat 40 to 44, equal plans oldest first     500.00            110 to 118  4           5
the same, equal plans at random                  498.50 to 499.25  93 to 118   5           7 to 8
the same, equal plans newest first               497.00 to 498.25  84 to 116   5 to 6      7 to 8
at random, requests one per two cycles           498.25 to 499.25  40 to 49    5           6 to 8
windows of 8 cycles, beats 0 first               500.00            77 to 84    4           4
windows of 16 cycles                             437.50            46 to 59    7           7
windows of 32 cycles                             343.75            46 to 85    15          15
windows of 64 cycles                             297.00            57 to 122   22          20
===============================================  ================  ==========  ==========  ==========

"Pairs" are both beats of a read back to back in either order, planned
together. "Each beat" plans the two beats on their own. "Windows" answer
the reads of each window together, 40 cycles after it ends, every beat 0
before the beats 1. "Arrived" counts from the read to the beat's cycle on
``mem_rsp_*``, time queued in the model included; "longest run" is the
longest run of beats to one bank in consecutive cycles, and the last column
the most cycles between a read's two beats, both in the measured cycles.

In these runs the rate held at 500 wherever the longest run was four or
less, and fell where it was five or more. A bank cannot be read in a cycle
in which it is filled, and at one line per two cycles it reads one beat for
every fill, so a run of fills must be covered by beats it has already read.
Six beat registers hold three lines counted from the beat shown on
``rsp_*``, and a cycle lost then is not made up while the port stays full.
With windows of 16 cycles and more the drain falls behind, the slots fill,
and fewer reads are made (1,750 to 1,188 in the measured cycles, against
2,000). The interface's "DRAM port" section therefore promises one line per
two cycles only for beats that arrive back to back, and gives these figures
for the rest.

The layouts
-----------

=========  ==============================  ============  ==============  ==========
Run        RTL and floorplan                setup (ps)    hold (ps)       top region
=========  ==============================  ============  ==============  ==========
top161-4   four registers, release 1.6's   +6.9 (9_eco)  +4.7            55.0%
top161-5   the same, spare stage            +6.9          +3.8            54.75% after recovery
top161-6   four registers, cut 2            -3.5          +4.3            53.2%
top161-7   six registers, cut 5             +4.6          +3.8            54.09%
top161-9   six registers, cut 6             +3.7          +4.2            54.06%
top161-10  six registers, cut 7             +22.6 final   +0.8 final      52.85%
=========  ==============================  ============  ==============  ==========

The cut is the number of 0.432 um grid steps that each channel gives to the
top region. The four-register layouts first missed setup by up to 76.5 ps at
global route on ``mem_rsp_valid`` to the egress's header registers, through
the offer of a line whose beat 1 a DRAM beat could block. Keeping the head
line's state in registers of its own took that to -18.9 ps at global route,
and opening the header registers for every offer, with the DRAM beat
selecting last, took the six-register layouts to -15.9 to -20.2 ps there
and to +5 ps and more after the SLVT stage. The spare stage's buffer group
and one grid group found no leaf within 12 um that keeps 6 ps of hold, since
the beat registers' leaves keep 4.8 to 5.6 ps, so the new top's stage takes
a reach of 30 um and a floor of 4.5 ps.

top161-10 is the release's layout (final DEF ``9e515408``). Its flow report
gives +0.8 ps of hold at FF on ``mem_rsp_data`` into bank 0's
``wd_in[230]``, the write data whose bank clock is aimed early. Sign-off's
own slack check on the same layout (slack-r161-1) read +21.7 ps of setup at
SS and +3.9 ps of hold at FF, on a scan path of the merge's FIFO.

Sign-off and the project's checks
---------------------------------

================================  ===================  ====================
Figure                            Release 1.6          Release 1.6.1
================================  ===================  ====================
slice sign-off                    SIGNOFF PASS         SIGNOFF PASS (29)
top sign-off                      SIGNOFF PASS         SIGNOFF PASS (30)
top setup SS / hold FF            +19.6 / +3.2 ps      +21.7 / +3.9 ps
block power at the workload       113.05 mW            113.13 mW
top IR drop (sum with slice)      1.13% (1.34%)        1.13% (1.34%)
top cells after synthesis         14,865               16,283
flat timing setup SS / hold FF    +13.9 / +4.2 ps      +16.4 / +4.9 ps
budget margins setup / hold       12.5 / 5.0 ps        9.1 / 4.9 ps
top region utilization            53.1%                52.9%
================================  ===================  ====================

Release 1.6 from its release run (release16-1), release 1.6.1 from
slice-r161-record-1, top-r161-record-1 and checks-r161-1 in the working
build. The top's sign-off passed lock, frozen (ports, pins, pin order and
outline of release 1.6's top), levels (the slice's run on the same RTL and
GDS) and 14 goals, the six drain figures among them. Mutants: one survivor
at the top, 108 (a reset value of ``wr_go`` in the slice's pipeline), the
known one. check-targets passed 17 of 17, the floorplan check 12 of 12, the
scan shift all 21 chains (scan-r161-1, new table for the top's chains), the
four-state run, and the proof of the new top's placed netlist against the
repaired RTL.

The release run
---------------

release161-1 ran ``make -j 3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``
on a clean clone of ``5063c34`` with an empty HOME and an empty build
folder, beside a CI run, in 49 minutes, rc 0. It rebuilt releases 1.0 to 1.6
byte for byte (final DEFs b6e7b592 b2cbbb99 c653fb69 d570df81 3132fbf1
103228ff ba226434 e4af79b0 6552eae3), and gave release 1.6.1's top DEF
9e515408 and GDS 348b320d, those of the working build. slice-r161-release-1
and top-r161-release-1 read SIGNOFF PASS with 30 and 31 checks, record
among them, with the figures of the working build, and the release 1.6.1
checks (checks-r161-2) passed as in checks-r161-1.

The bus plan
------------

busplan-r161-2 (``make repair-bus-plan``) ran flat timing on the release's
final layouts again and read the routed layers of the new top, and wrote
the bus plan's section "Release 1.6.1". Its flat timing equals
checks-r161-1: setup +16.4 ps at SS and hold +4.9 ps at FF, budget margins
9.1 ps (scan out of ``u_slice3``) and 4.9 ps (request bus of
``u_slice0``). The least setup slack of a bus crossing is 59.6 ps, on the
request bus of ``u_slice3``, and the least hold slack 26.5 ps, on that of
``u_slice0``. busplan-r161-1 wrote the same tables with the grade's make
target named in their heading.
