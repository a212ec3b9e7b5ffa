Speed grade 1.1 GHz: the gap of release 1.2
===========================================

Before new layouts are made for the grade, we timed release 1.2's routed
layouts at 909 ps, to see which paths the grade must close and by how much.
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
