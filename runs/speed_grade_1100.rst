Speed grade 1.1 GHz
===================

Before new layouts were made for the grade, release 1.2's routed layouts
were timed at 909 ps, to see which paths the grade must close and by how much.
The layouts are the slice after its ageing ECO and the top of release 1.1
(which release 1.2 uses unchanged). Nothing was rebuilt or repaired, so
every figure below is the release's own layout at the grade's clock.

What was timed (gap-1)
----------------------

=============  ===============================================================
Item           Value
=============  ===============================================================
slice          ECO slice's final database and extraction
top            release 1.1 top's final database and extraction, with the ECO
               slice's abstract and Liberty view of each corner
flat           both netlists and extractions, as in release 1.2's own flat run
               (inputs ``ageing_eco``, propagated clocks, port budgets from the
               top's registers)
functional     ``constraints/ulysses_slice_1100.sdc`` and
               ``constraints/ulysses_dir_1100.sdc`` (909 ps, slice outside
               share 0.70, router 40.05%, DRAM 45%)
scan shift     the released shift constraints, 100 MHz
corners        SS for setup and FF for hold, each with its own libraries
=============  ===============================================================

The run is one command, which writes only under ``GAP_OUTPUT``. It ran on
the constraints and scripts of ``9ca5d92``, with ``flow/grade_1100_gap.mk``
and the two scripts named below::

    make grade-gap GAP_OUTPUT=<folder>

Each session runs the released timing script of its level
(``flow/stages/report.tcl``, ``flow/ulysses_dir/timing.tcl`` or
``scripts/flat_timing.tcl``) through ``scripts/failing_endpoints.tcl``,
which then lists every failing endpoint with its start, end and clocks, and
the worst path in full for each pair of start register and end module. The
released reports keep ten endpoints a path group, so we count from the
lists. Each list's count matched the timer's own count of violating
endpoints in all 12 runs, so no count below is a lower bound.
``scripts/timing_classes.py`` sorts the lists into classes. It stops on any
line it cannot read, and on a list whose worst slack differs from the run's
own report. A copy of the slice's list with one line cut short made it stop
with ``cannot parse`` and exit status 1.

Gap by class
------------

Setup at SS in the functional mode is the whole gap. Hold at FF passes in
both modes at every level (slice 9.1 ps, top 5.0 ps, flat 5.0 ps, the
top and flat figures being those of release 1.2's own runs), and the shift mode passes setup and hold everywhere. No
control crossing fails. The deficit is the negative slack, in ps.

==========================  =====  ====  ======  =========  =======
Class                       Level  Mode  Corner  Endpoints  Deficit
==========================  =====  ====  ======  =========  =======
lookup registers            slice  func  SS             31    180.9
lookup registers            flat   func  SS            124    180.9
C stage (one-cycle path)    slice  func  SS            493    167.9
C stage (one-cycle path)    flat   func  SS           1972    167.9
SRAM paths                  slice  func  SS              6     32.5
SRAM paths                  flat   func  SS             24     32.5
bus crossings, slice ports  slice  func  SS              3     15.7
bus crossings, slice ports  top    func  SS              5     22.3
bus crossings, slice ports  flat   func  SS              4     27.1
DRAM data input             top    func  SS            126    103.9
DRAM data input             flat   func  SS            133    108.6
other                       slice  func  SS             20    147.6
other                       top    func  SS           3736    136.0
other                       flat   func  SS           3811    147.6
**all**                     slice  func  SS            553    180.9
**all**                     top    func  SS           3867    136.0
**all**                     flat   func  SS           6068    180.9
==========================  =====  ====  ======  =========  =======

Against release 1.2 at 1,111 ps the worst setup slack moved from 21.1 to
-180.9 ps in the slice, from 7.1 to -136.0 ps at the top, and from 2.4 to
-180.9 ps flat. The slice loses exactly the 202 ps of the period. The
classes that fail at the slice fail in each of the four slices of the flat
run, which is why the flat counts are four times the slice's.

What the worst paths are made of
--------------------------------

Lookup registers. The worst path of the slice runs from ``q_line[9]`` of
the request register into the reservation table's ``keep_sel_q[7]``. Its
data take 988 ps: 104 ps from clock to output, 294 ps in three rebuffers
that carry the line to both tables' CAMs (slews up to 134 ps), 467 ps of
compare and OR trees, and 124 ps of the ECO's aged-entry select. The launch register's clock passes
the Q-stage gate and arrives at 296 ps, the lookup register's at 248 ps,
so the tree also costs 47 ps, of which CRPR gives back 11.5 ps. The busy
table's ``done_index_q`` (-164.1 ps) is the same path without the ECO.

C stage. The worst C-stage end is a reservation entry's clock gate enable
(``g_entry[6].u_gate``), reached from ``bypass_sel`` through the compare,
the LOAD_LINKED insert and the entry select in 826 ps. The gate's clock
pin sits at 151 ps in the tree and the launch register at 300 ps, and the
gate needs 80 ps of setup. The path to the write register itself
(``q_line`` through the tag compare and next state to ``wr_entry``) fails
by 148.4 ps, and ``bypass_sel`` to ``wr_entry`` by 150.1 ps. The eviction
path from ``victim_ptr`` to the busy table's new entry (``entry_line``,
``entry_head``) gives 356 of the 493 failing ends, with at most 72.1 ps.

SRAM paths. Only the slice's way SRAMs fail, at their inputs:
``purge_valid`` and the request FIFO's ``count`` decide the read slot and
reach the SRAM's enable and address 32.5 ps late. The SRAM's clock pin
arrives at 311 ps and its setup is 50 ps with the doubled derate. No path
out of an SRAM fails, and neither data-buffer bank fails as a start.

Bus crossings. Most of these are scan ports, timed in the functional mode.
Three scan inputs into ``u_slice3`` take the router budget of 364 ps plus
the repeater chain across the strip and fail by up to 22.3 ps at the top
and 27.1 ps flat, and ``u_slice3``'s last scan output misses by 0.2 ps at
the top. The one functional failure is a return bus bit, ``u_slice3`` to
``u_station.g_return[3]``, 0.8 ps short on the abstract and 0.3 ps flat.
The return bus crosses the strip from register to register, so the flat
path nearly holds, and the slices' budgets are what is short (see below).
In the slice alone, ``bus_req_valid`` reaches the station's clock gate
15.7 ps late. It arrives 636.3 ps after the reference register, takes
46 ps inside the slice, and the clock gate needs 64.5 ps of setup. Two of the
station's registers feed the scan outputs 13.5 ps late.

DRAM data input. ``mem_rsp_beat`` reaches ``u_buffer.in_use_q`` 103.9 ps
late at the top and 108.6 ps flat (+2.4 ps at 1,111 ps). The DRAM budget
shrinks by 91 ps (409 ps against 500) while the period shrinks by 202 ps,
so the port's 467 ps of fanout to the 64 slot bits lose 111 ps.

Other. At the top these are the data buffer's own paths: the slot pick
(``pick_turn_q`` to ``seen0_q`` and ``seen1_q``, 972 ps of logic, at most
136.0 ps) and the merge FIFOs' read pointers into the header table rows
(``read_ptr_q`` to ``g_row.row_q``, 2,345 ends, at most 84.9 ps), with the
header table's clock gates and the egress and DRAM request FIFOs behind
them. Launch clocks arrive near 640 ps and captures near 555 ps, a spread
of 85 ps that CRPR brings back to 11 to 38 ps. In the slice they are the read slot
control (``purge_valid`` into the request FIFO's clock gates, 147.6 ps,
with the gates 158 ps early in the tree) and the output FIFO count into
the output station (8.1 ps).

Slice port budgets
------------------

The flat run's budget figures at the grade's constraints (functional mode,
worst slice) give the margin that the top's side leaves of the slice
budget. Three segments break it at SS.

==========  ================  ===============
Segment     Setup at SS (ps)  Hold at FF (ps)
==========  ================  ===============
request     119.0             11.8
return      -61.9             18.7
credit      314.9             16.0
ret_credit  122.1             11.0
error       -39.6             44.7
init_done   282.1             39.3
inject      89.3              56.3
reset       182.8             8.6
scan_in     -49.8             34.8
scan_out    3.4               37.6
==========  ================  ===============

Inside the slice the port paths are short, but the share of 0.70 leaves
them 239.7 ps after the setup uncertainty. At SS the worst input path,
``bus_req_valid`` to the station's clock gate, takes 46 ps and fails by
15.7 ps. The worst output path, ``station_data[46]`` to ``scan_out[3]``,
takes 121 ps from the register and fails by 13.5 ps. At FF the least hold
slack is 10.0 ps at an input (``bus_req_data[27]``) and 30.4 ps at an
output (``bus_ret_data[58]``).

Clock insertion
---------------

The top's ``clk`` tree reaches its registers at 600.1 ps on average at SS
and 313.1 ps at FF. At SS it runs from 465.6 ps (early, at a bank) to
694.8 ps (late, at ``u_slice0``, whose figure holds the slice's own
insertion). The 5% derate on that insertion is 30 ps each way at SS, so a path whose launch and capture share little of
the tree pays up to 60 ps, or 6.6% of the period. At FF the same is 31 ps
against hold.

Not done and open
-----------------

The sign-off command was not run at 909 ps, so these are the flow's timing
figures, not sign-off's. The top was timed on the ECO slice's Liberty views
as released, which were made with the 1,111 ps constraints. A second run of
the same command on the same inputs gave the same classes, counts and
slacks.

The layouts
-----------

Both levels were laid out anew from release 1.2's RTL with the grade's
constraints, by the released flow in a build folder of its own (``make
grade-TARGET``). The settings that differ are in ``flow/grade_1100/`` and
the plan per class is in the specification, "Speed grade 1.1 GHz". The runs
that decided the flow were these.

=============  ==============================================================
Run            What it showed
=============  ==============================================================
grade-build-1  RVT and LVT, released settings, slice share 70%: the slice
               routed at 55.03% (2,333 um² of cells, 44 over the 54%) with
               one miss of 13.9 ps, ``bus_req_valid`` into the station's
               clock gate. The top reached -31.3 ps, every miss but a few
               from the DRAM pins into the egress.
grade-build-b  setup margin 10 ps and a 68% share: 54.11%, setup +16.0 ps.
               The flow's own area recovery did nothing, because it gives
               away only slack beyond the margin and the worst end sat
               under it.
grade-build-3  an area ECO on the routed slice (53.85%) and SLVT on the
               top's 64 failing ends (232 cells): top +5.6 ps. Flat timing
               passed, but the budget check failed: hold on the return bus
               and credit of ``u_slice0`` (-56.1 ps at SS) and setup on the
               scan inputs of ``u_slice1`` to ``u_slice3`` in the
               functional mode (-43.4 ps).
grade-build-4  release 1.1's budget ECO on that top mended the outputs'
               hold (+5.1 ps) but left the scan inputs at -37.3 ps: the
               wire to the far slice takes some 270 ps after the tester's
               364 ps.
grade-build-5  a budget of their own for the scan inputs, 75% outside:
               the slice then missed by 28.8 ps on the scan inputs, whose
               shift-mode hold buffers sit inside it. Some of those were
               SLVT hold buffers, which the flow had freed by a wildcard.
grade-build-7  scan inputs at 70%, hold buffers kept to RVT and LVT, SLVT
               also on the top's paths into slice inputs under 15 ps of
               budget margin, and SLVT on the slice's last misses after its
               area ECO. This is the grade.
=============  ==============================================================

Run grade-build-6 was stopped by a settings error (a kit table read where only the
slice outline is read) and rerun as 7. In grade-build-7 the slice's ECO
stage made 307 cells smaller or moved them (53.880% to 53.805%, plan's
definition), rerouted 508 nets with no router violation, and gave SLVT to 11
cells on the one end that the new wires left under 5 ps. The top's SLVT
stage swapped 287 cells on 85 ends under 5 ps and 26 more on the paths into
seven scan inputs of ``u_slice2`` and ``u_slice3`` (budget margins -14.0 to
+13.8 ps before, +12.6 to +25.0 ps after). Hold at FF stayed at +5.0 ps.
The budget ECO then put delay cells before the outputs under 5 ps of hold
margin (least +5.2 ps after routing) and needed nothing at the inputs
(least +17.7 ps).

By class
--------

Slacks in ps at SS, functional mode. The final figures are the flow's on
the final layouts of grade-build-7 (each level alone) and flat-1100-1 (both
levels), except where sign-off is named.

==========================  ==============  =========================================  ===========
Class                       Gap (gap-1)     Levers                                     Final
==========================  ==============  =========================================  ===========
lookup registers            -180.9          synthesis at 909 ps, LVT, repair           +20.6
C stage, read data to       -167.9          the same                                   +33.0
write
SRAM paths                  -32.5           the same                                   +36.6 slice,
                                                                                       +20.3 top
bus crossings, slice ports  -27.1 flat      new top, budget 68% and 70% for scan       flat budget
                                            inputs, SLVT on late inputs, budget ECO    margins
                                                                                       +12.6 setup,
                                                                                       +4.8 hold
DRAM data input             -108.6 flat     LVT, SLVT on 85 ends (most of the 313      +18.5 top
                                            top cells), no RTL change
other (top data buffer,     -147.6          synthesis at 909 ps, repair, SLVT           +17.1 top
merge, egress)
control crossings           none            none                                       met
hold at FF                  none            hold margins of 0.9 GHz, SLVT only above   +4.2 flat,
                                            20 ps of hold slack                        +9.9 slice
                                                                                       sign-off
==========================  ==============  =========================================  ===========

The DRAM data input closed with cells alone, so no RTL patch was made and
the interface is unchanged. The least slack of the whole slice at sign-off
is +4.6 ps, on a scan input into ``u_ingress.station_data`` (+5.5 ps in the
flow); of the top, see below.

0.9 GHz and 1.1 GHz
-------------------

Release 1.2's figures come from its release runs (slice-eco-release-1,
top-r12-release-1, flat-ageing-2); the grade's from slice-1100-record-1,
flat-1100-1 and targets-1100-1. Cells count every standard cell but fill and
decap, as check-targets does.

=================================  ======================  ======================
Item                               Release 1.2, 0.9 GHz    Grade, 1.1 GHz
=================================  ======================  ======================
slice cells, RVT / LVT / SLVT      13,235 / 386 / 0        11,456 / 2,036 / 11
top cells, RVT / LVT / SLVT        21,880 / 3,573 / 0      20,795 / 4,640 / 313
SLVT share (check-targets)         0%                      0.1% slice, 1.2% top,
                                                           0.4% in all
slice cells, synthesized           9,627                   9,631
slice utilization (plan's)         53.990%                 53.805%
top region utilization             51.2%                   52.9%
slice power (workload)             23.46 mW                28.82 mW
slice IR drop                      0.21%                   0.26%
block power (workload)             115.2 mW                141.6 mW
top IR drop                        1.22%                   1.50%
slice setup / hold, sign-off       +33.2 / +7.1 ps         +4.6 / +9.9 ps
top setup / hold, sign-off         +12.7 / +3.2 ps         +21.6 / +2.5 ps
flat setup SS / hold FF            +2.4 / +5.0 ps          +14.0 / +4.2 ps
top insertion delay, SS / FF       600 / 313 ps            623 / 324 ps
slices against the station, SS     -9.0 to +1.7 ps         -20.5 to -6.6 ps
slices against the station, FF     +10.4 to +20.7 ps       +13.2 to +17.9 ps
slice clock skew (sign-off)        42 ps                   37 ps
slice chains                       880, 906, 880, 880      886, 887, 886, 887
top chains                         1,813 x 3, 1,812, 53    1,813 x 3, 1,812, 53
=================================  ======================  ======================

The slice's power rises with the clock and the SRAMs' scaled figures
(27.1 of its 28.8 mW are the four SRAMs). The insertion delay of the top
rose by 23 ps. At 5% OCV it costs up to 62 ps on a path whose launch and
capture share little of the tree, which the classes above absorb.

Checks of the grade
-------------------

- Flat timing (flat-1100-1, ``make grade-checks``): setup +14.0 ps at SS and
  +197.6 ps at FF, hold +17.0 ps at SS and +4.2 ps at FF, both modes.
- check-targets (targets-1100-1): utilization, channels (9.83 um), SLVT
  share, clock alignment at both corners and all four budget items pass.
  The IR items need both levels' sign-off reports and were read in the
  release run.
- Scan shift through all 21 chains at 100 MHz (scan-1100-1) and the
  four-state check at 909 ps (xcheck-1100-1) pass.
- The locked bench, all twelve runs at 909 ps: sign-off ``bench`` passes in
  slice-1100-record-1 (throughput 1,000 requests and 500 lines per 1,000
  cycles, GONE latency 8 cycles, spread 0).

Releases 1.0 to 1.2
-------------------

Two clean rebuilds of the releases in folders of their own reproduced every
final DEF and the release 1.2 GDS byte for byte (slice b6e7b592, top
b2cbbb99, top ECO c653fb69, ECO slice de9678fa, release 1.2 GDS ef4dbf3b)
and the Liberty views of the ECO slice and of both ECO tops: fold-1 on
``9ca5d92``, after the settings hook and the folding of three near-copies
of stage scripts in ``eco/ageing/`` back into the released ones (the
settings folder and the routed stage are parameters now), and fold-2 on
``c8bdcdd``, after the per-port budgets in the check scripts and the
routed-stage parameter of the final stages.


Rebuild from an empty folder and sign-off
-----------------------------------------

views-1100-1 built every release and the grade with ``make -j 3 views`` in
an empty build folder, from commit ``87dc278`` (2 h 45 min). Releases 1.0
to 1.2 came out byte for byte as before (final DEFs b6e7b592, b2cbbb99,
c653fb69 and de9678fa, release 1.2 GDS ef4dbf3b). The grade's flat run,
scan shift, four-state check and bus plan tables on that build
(flat-1100-2, scan-1100-2) gave the same figures as flat-1100-1 and
scan-1100-1.

On that build the grade slice's sign-off with the release bars
(slice-1100-release-1, ``signoff run signoff/ulysses_slice_1100.toml
--release``) read SIGNOFF PASS with 30 checks, ``frozen`` against the ECO
slice of release 1.2 and ``record`` against slice-1100-record-1's row among
them (``signoff/excerpts/ulysses_slice_1100.txt``).

The top's first whole run there (top-1100-signoff-1, ``--record``) passed
29 checks and failed ``levels``, since no run of the grade slice stood in
that build yet: the slice's run had been lost with the earlier build
folder. It read setup +21.6 ps at SS and hold +2.5 ps at FF. Without the
slice's run beside it, its power (26.3 mW) and IR drop leave out the four
slices, so its row was not committed. The top's run is repeated after the
slice's.

The repeat (top-1100-record-1, ``--record``) read SIGNOFF PASS with 30
checks, ``levels`` on slice-1100-release-1 and ``frozen`` against the
release 1.2 top among them: setup +21.6 ps at SS, hold +2.5 ps at FF,
141.6 mW on the workload with the four slices, IR drop 1.50% (limit 2.0%;
1.76% with the slice's 0.26%, against 3%), clock latency 621 ps and skew
20 ps. Its figures are the top's row in ``runs/signoff.csv``. Against
release 1.2's top (115.2 mW, 1.22%) the power rises by 23%, about the
clock's ratio.

Then, on the same build, the top's sign-off with the release bars
(top-1100-release-1) read SIGNOFF PASS with 31 checks, ``record`` against
that row among them (``signoff/excerpts/ulysses_dir_1100.txt``), and
``make grade-checks`` (targets-1100-2) passed flat timing and check-targets
17 of 17: utilization 53.8% in the slice and 52.9% in the top region, IR
drop 0.26% and 1.50% (1.76% together), SLVT 0.4% in all, the slices
-20.5 to -6.6 ps from the station at SS and +13.2 to +17.9 ps at FF, least
budget margins 12.6 ps (setup) and 4.8 ps (hold). A first check-targets
run during the top's release run failed its two IR items, because that
run had emptied the top's report folder; it was repeated after the run.

These were separate commands on a build from an empty folder, not the one
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone that the release
asks for; that run follows.


Release run on a clean clone
----------------------------

The first attempt (release13-attempt-1), ``make -j 3 signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of ``74e016f`` with an empty
build folder and an empty HOME, stopped in ``make views`` after five
minutes. ``grade-views`` called the grade's targets three to a make, and
each is a make of the grade's build folder of its own, so with ``-j 3`` two
of them built the same stages side by side: both ran the top's flat stage,
and one read the other's half-written figures (``flat_eco.tcl``: the figures
were not timed on ``8_eco.v``). The working build had not met it, since its
stages ran at other times. Commit ``53b6050`` makes release 1.2's patched
sources once, before both views targets, and calls the grade's targets one
make at a time.

The same command on a fresh clone of ``53b6050`` (release13-1) passed, in
35 minutes:

- Releases 1.0 to 1.2 were rebuilt byte for byte: final DEFs b6e7b592
  (slice), b2cbbb99 (top), c653fb69 (top after the budget ECO) and
  de9678fa (slice after the ageing ECO), release 1.2 GDS ef4dbf3b.
- The grade's final DEFs came out as in views-1100-1: d570df81 (slice) and
  3132fbf1 (top after its ECO stages).
- Grade slice (slice-1100-release-2): SIGNOFF PASS, 30 checks, ``lock``,
  ``frozen`` (4 of 4) and ``record`` among them; setup +4.6 ps at SS, hold
  +9.9 ps at FF, 28.82 mW.
- Grade top (top-1100-release-2): SIGNOFF PASS, 31 checks, ``lock``,
  ``frozen`` (4 of 4), ``levels`` (on slice-1100-release-2) and ``record``
  among them; setup +21.6 ps at SS, hold +2.5 ps at FF, 141.6 mW.
- ``make grade-checks`` (targets-1100-3): flat timing passes in both modes
  at SS and FF (setup +14.0 ps at SS, hold +4.2 ps at FF) and check-targets
  17 of 17, with the same figures as targets-1100-2 (utilization 53.8% and
  52.9%, IR drop 1.76% over both levels, SLVT 0.4% in all, clock alignment
  -20.5 to -6.6 ps at SS and +13.2 to +17.9 ps at FF, least budget margins
  12.6 ps setup and 4.8 ps hold).
- The scan shift through all 21 chains at 100 MHz and the four-state check
  at 909 ps pass (scan-1100-3).

The excerpts in ``signoff/excerpts/ulysses_*_1100.txt`` are taken from this
run's two reports; their lines equal those of the working build's runs.
The build of every release and the grade took 5 minutes of the 35 here
(18:23 to 18:28 by the files' times), where views-1100-1 took 2 h 45 min
on the same stages; the cause of that difference was not looked into. The
two sign-off runs took about 5 and 25 minutes, and the grade's checks the
rest.
