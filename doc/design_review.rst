=========================
Ulysses-DIR design review
=========================

Before design work the plan was reviewed by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it, recomputed its budgets and reported only faults that they could
show with a failing case. The plan was then fixed, and "Ulysses-DIR
specification" carries the fixes. A second round on the same terms reviewed
the revised plan, and its six cases are DR-11 to DR-16 below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The first slot rule let an idle slice read at three edges in a row.
       The third request read its set before the first one's write landed,
       while the write register already held the second request's entry for
       another set, so it saw the old head and a sharer dropped off the list.
       Two-slice traffic A A B B did this about 1,300 times in 4,000 cycles.
     - high
     - A read starts only at an edge with no write that follows an edge
       with no read. At most one write is then pending, and the single
       write-register bypass covers it.
     - pipeline model, hazards run (three back-to-back requests to one set,
       A A B B and A4 B4 bursts)
   * - DR-2
     - STORE_COND won on any set reservation bit. B LL, A LL, A SC wins, C LL
       sets the bit again, then B's late SC wins as well, and two nodes hold
       the lock.
     - high
     - A success, and every write to the line, removes all reservations on
       it. The first fix tied the reservation to the head, which DR-11
       showed to livelock, and the reservation table replaced it.
     - messages model (LL/SC property), llsc run (LL1 LL2 SC2 wins, LL3,
       SC1 fails, and LL1 LL2 SC1 wins, SC2 fails)
   * - DR-3
     - A purge sent for an eviction right behind an allocation reached the
       new head before its data. The node answered PURGE_DONE, the line went
       HOME, and the data then left the node with a copy that no entry
       recorded. A model of two nodes and one line could never evict.
     - high
     - Node rule 1 makes a node hold a purge or forwarded request for a
       line until its own response for that line has arrived. The messages
       model has two lines in one set of one way and lets data be overtaken.
     - messages model (``HOLD_RULE`` variant), eviction run (eviction right
       after allocation, slow DRAM). The run shows the PURGE passing the data
       at the ports. The node's part is covered by the model alone.
   * - DR-4
     - ``req_ready`` came from a flop with synchronous reset and stayed high
       for one edge after reset asserted. The router handed over a request
       that the reset then discarded, and it was never answered.
       ``mem_req_valid`` and ``cfg_ack`` did the same.
     - high
     - The handshake outputs are ANDed at the port with their domain's
       internal reset, in the form that DR-14 settled. The reset
       synchronizers stay out of the scan chains.
     - main_reset and control_reset runs (reset with valid high, no
       handshake while in reset, an access in the first cycle after each
       reset)
   * - DR-5
     - The blanket rule "a busy line gets RETRY" caught PURGE_DONE, which
       only ever comes for a busy line, so no entry was freed. A head's
       WRITEBACK racing the eviction of its line was retried and then landed
       on HOME as a protocol error.
     - high
     - PURGE_DONE frees its entry on a busy hit. WRITEBACK from anyone but
       the head of a GONE entry, busy lines included, gets WB_STALE.
       Protocol errors are only PURGE_DONE without its entry and unknown
       opcodes.
     - messages model, eviction run (writeback racing the purge)
   * - DR-6
     - Flops behind a clock gate enabled by "allocate or free" got no clock
       edge in reset, so a busy entry survived a mid-traffic reset. Its
       PURGE was lost, no PURGE_DONE could come, and the line answered RETRY
       for good.
     - medium
     - Every clock-gate enable includes its domain's synchronous reset.
     - main_reset run (busy entries allocated, then requests to those lines)
   * - DR-7
     - A ``rst_n`` pulse shorter than a clock period reset the top at edges 1
       and 2 but the slices, two registers later, at 3 and 4. A stale credit
       and ``slice_init_done`` crossed into the freshly reset top, which then
       overran a slice FIFO.
     - medium
     - The internal reset lasts at least 16 cycles. The top trusts a
       slice's credits and init-done only after it has seen init-done low.
       The minimum reset pulse is specified.
     - main_reset run (pulse shorter than a clock period, mid-traffic).
       Only in part: every run starts with a power-up reset of 25 cycles in
       four-state simulation, so the 20-cycle minimum itself is not tested.
   * - DR-8
     - With four request credits behind the in-order ingress, random
       four-slice traffic gave 957 to 997 requests per 1,000 cycles, and A4
       B4 two-slice bursts with second stations gave 0.86 per cycle.
     - medium
     - Eight request credits and an eight-entry request FIFO in each slice,
       six return credits. Throughput is measured on A4 B4 traffic.
     - workload run (``req_per_kcycle``). Only in part: the RTL has one
       station on each bus, so the case with second stations rests on the
       credit arithmetic of the specification.
   * - DR-9
     - The slice's output FIFO and output station made the GONE latency 9,
       not 8, and 11 with second stations. Without FIFO pass-through it was
       12, over the limit.
     - medium
     - Every FIFO on the path passes through when empty, and the response
       register loads the output station directly.
     - latency run (``gone_latency_max``, ``gone_latency_spread``). Only in
       part: the latency with second stations is not simulated.
   * - DR-10
     - The plan's 54% utilization (cells over core less macros) reads 64%
       in sign-off's figure, which counts macros as cells, so the README
       would have shown a miss.
     - medium
     - The target is defined as cell area over core less macro footprints,
       our floorplan check measures it, and the README gives sign-off's
       figure beside it.
     - floorplan check (CI), which measures this utilization, beside
       sign-off's figure
   * - DR-11
     - Two nodes spin on one lock with the head's reservation. A LL, B LL
       takes the reservation, A SC fails, A LL takes it back, B SC fails,
       and so on, so neither store ever succeeds.
     - high
     - A reservation table of eight (line, node) entries per slice. A
       LOAD_LINKED from another node no longer cancels a reservation, so
       the first STORE_COND to arrive wins.
     - messages model (LL/SC property), llsc run, random run
   * - DR-12
     - A head with successors sends WRITEBACK. The entry is freed while the
       successors still hold copies that nothing records, and a later
       READ_OWNED gets DATA while they keep reading theirs.
     - high
     - Node rule 2 lets a head send WRITEBACK or PURGE_DONE only after its
       successors are purged and its dirty data is ordered at the DRAM
       controller.
     - messages model (``PURGE_FIRST_RULE`` and ``DRAM_FIRST_RULE``
       variants). Only in part at the ports: the hazards run checks the
       directory's side of these traces, but the bench cannot see a node's
       successors or its writes to DRAM.
   * - DR-13
     - The router holds ``rsp_*`` until it can hand over a request, while
       ``req_ready`` is low because the slices' credits wait on responses
       that cannot leave. A head that must answer a PURGE cannot send its
       PURGE_DONE, and neither path moves.
     - high
     - Node rule 3 makes the router drain ``rsp_*`` without waiting for
       ``req_*``, with room for 4 x ``BUSY_DEPTH`` purges.
     - messages model (``DRAIN_RULE`` and ``PURGE_ROOM_RULE`` variants),
       backpressure run (responses drain while the request port is full)
   * - DR-14
     - The fix of DR-4 ANDed the handshake outputs with the reset as it fell
       at the pin, so ``req_ready`` could fall between clock edges, inside
       the router's setup window, and the two sides could disagree on
       whether a request was taken.
     - medium
     - ``reset_sync`` catches the pin's fall in a flop with asynchronous
       set and passes it through one plain flop and a hold counter, so the internal reset
       asserts only at clock edges, and the handshake outputs are ANDed with
       that register output.
     - main_reset and control_reset runs, and the crossings check at
       sign-off, which allows the raw resets to reach only their
       synchronizers
   * - DR-15
     - The top's IR-drop analysis took the top's own cells and SRAMs only.
       The slices draw their current through the top's M6 to M9, so the
       top's 1.5% share was checked against a fraction of its real current.
     - medium
     - The top's analysis carries each slice's full power, cells and SRAMs,
       at the slice's power pins.
     - the top's static IR check at sign-off
   * - DR-16
     - The plan stored parity without saying what a bad word does, so a
       request could update or allocate over a corrupt entry and lose a
       sharing list unseen.
     - medium
     - The request gets ERROR with code 1, the set is left unchanged, and
       the error is counted in ``PARITY_ERRORS``.
     - errors run

A third round, on the same terms, reviewed the parts of the architecture
that changed after the second: the reservation table, the reset
synchronizer and the node rules taken from the protocol models. Its
reviewers had no part in those changes and had only the requirements and
the plan. Its eight cases are DR-17 to DR-24.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - A plain store by an owner never reached the home, so reservations
       outlived it. With X GONE at node 0, node 1's LL enters (X, 1) and
       takes data and ownership from node 0, node 2's READ_SHARED takes them
       from node 1, and node 2 invalidates both and stores. Node 1's
       STORE_COND, still on its way, then gets SC_OK and the store is lost.
     - high
     - Node rule 8 lets a node store only while it is the head with no
       successors, after its own READ_OWNED or SC_OK. A head with
       successors sends READ_OWNED first, which removes every reservation
       on the line.
     - Messages model, LL/SC property "a winning STORE_COND stores onto
       the value its LOAD_LINKED read": passes, and fails in the
       ``STORE_RULE`` variant. With two nodes the owner's LOAD_LINKED from
       the head stands in for the third node. Directed case
       ``tests/cases/model_forwarded_owner_store.txt``.
   * - DR-18
     - Rule 7 with rule 1 deadlocked. N is the GONE head of X. H sends
       LOAD_LINKED, gets HEAD(N) and forwards to N. Before that forward
       arrives N, still in the list, sends LOAD_LINKED, gets HEAD(H) and
       forwards to H. Each holds the other's forward under rule 1.
     - high
     - A rejoining node takes the exemption of rule 6. It answers a held
       forward at once from its copy at its old place, without ownership,
       and its own forward only links it into the list.
     - Messages model with LOAD_LINKED from list members: passes, and
       deadlocks in the ``REJOIN_RULE`` variant. Members' requests that
       cross a STORE_COND or another member's request are left out (open).
       Directed case ``tests/cases/model_rejoin_crossing_forwards.txt``.
   * - DR-19
     - Nine or more LL contenders in one slice can livelock through the
       round-robin replacement of the eight-entry reservation table, since
       each LL can evict the entry of the next node to store.
     - medium
     - Fixed in the RTL. A LOAD_LINKED that finds the table full (no free
       entry and none of its own node, on the plain and the evicting path)
       and an entry for its own line already there enters nothing, and the
       pointer stays, so a holder of that line still wins. Progress now
       holds for any number of nodes on at most eight lines of a slice.
       With nine or more lines an adversarial order can still livelock,
       as the specification states.
     - llsc run: ``llsc_nine`` (nine contenders on one line, one winner in
       every round, and the entry rule step by step) and ``llsc_sixteen``
       (16 contenders on one to eight lines, a winner in every round).
       Nine or more lines are not run.
   * - DR-20
     - The catch flop lets go at the first edge after the pin rises whether
       or not the synchronizer flop has taken its output. A pulse that falls
       and rises between two edges and ends inside the synchronizer's setup
       window can be lost.
     - medium
     - The minimum reset pulse in operation is 0.35 ns, with edges under
       320 ps. That covers the catch's SETN-to-QN delay plus the
       synchronizer's setup, well under 0.35 ns at the slow corner. Shorter
       pulses are not guaranteed to be taken.
     - main_reset run (a pulse of 0.4 ns, shorter than a clock period). RTL
       simulation has no setup window, so the margin itself rests on the
       library figures.
   * - DR-21
     - A control reset early in a four-phase write can let the main side
       sample ``cfg_addr`` and ``cfg_wdata`` while the host resets its pins,
       so a wrong value can be written (for example a slot limit of 0 in
       ``CONTROL``).
     - medium
     - Fixed in the RTL. The bridge registered the three fields on the
       ``cfg_clk`` side at the edge that takes the request, and the main
       side used only that copy, but the request crossed at that same edge,
       so a host reset landing on it could still pass on a wrong value. The
       request now crosses one edge later and only if ``cfg_req`` is still
       high, so fields caught in a host reset are never written. The host
       holds the fields until ``cfg_ack`` rises and drops ``cfg_req`` when
       it is reset. ``cfg_ack`` rises one ``cfg_clk`` cycle later.
     - control_reset run: ``control_reset_fields`` (a host reset at the
       edge that takes a write, control resets early in writes while the
       fields change, every register read back)
   * - DR-22
     - The interface said that the internal reset asserts at the second
       edge. In silicon it can be the third, and ``mem_req_valid`` stays
       high until then, so the controller can accept a read after
       ``rst_n`` fell.
     - low
     - The interface says "second or third edge", and the DRAM rule asks
       for no beat for any read accepted before ``rst_n`` rose.
     - main_reset run for the second edge, with the bench's DRAM model
       dropping every read accepted up to it. The third edge is not
       simulated.
   * - DR-23
     - The interface said that a LOAD_LINKED drops the node's reservation on
       another line. That holds only within one slice, since each slice has
       its own table.
     - low
     - The interface says "another line of the same slice".
     - llsc run (a reservation moves with the node's latest LL in one
       slice), random run against a reference with one table per slice
   * - DR-24
     - A purged head spinning on its busy line keeps its PURGE held under
       rule 1, because its resent request is always outstanding, while rule
       4 makes it resend. The PURGE is never answered and the line stays
       busy.
     - low
     - Rule 4 has a node that holds a PURGE for the line answer it before
       it resends.
     - Messages model, liveness property "every purge can be answered",
       with nodes that resend at once after RETRY: passes, and fails in the
       ``RESEND_RULE`` variant (run without members' requests). The model
       widened rule 4 to a held invalidate or forward
       (``RESEND_HELD_RULE`` variant). Directed cases
       ``tests/cases/model_resend_with_purge.txt`` and
       ``tests/cases/model_resend_with_invalidate.txt``.

A fourth round, on the same terms, reviewed the changes of the closure
work: the reservation rule of DR-19, the control bridge of DR-21, the
clock plan across the levels and the power grid. Its six cases are DR-25
to DR-30. It found the IR split sound, and the bridge sound at a control
reset in every phase of a write and a read.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - A node that reserves X with an LL and never sends its STORE_COND
       keeps its entry. With the table full of entries of lines that nobody
       writes, every other node's LL on X enters nothing under the DR-19
       rule, so every STORE_COND on X fails, even with a single contender.
     - medium
     - Fixed in release 1.2 by reservation ageing, a functional ECO on the
       released slice: an entry that no LL has written for 2,048 to 4,096
       cycles is aged, and an LL that does not evict and finds no free
       entry takes the lowest aged entry before the DR-19 rule. The
       specification derives the period from the honest round trip.
     - Messages model: ``messages_ageing`` proves that some STORE_COND can
       win with a node that gives up, and ``messages_no_ageing`` fails it
       (``tests/cases/model_ageing_stale_holder.txt``). Bench runs
       ``ageing_dr25`` (31 failing rounds, then the win 4,097 cycles after
       the stale entry was written) and ``ageing_model``, both failing on
       the release 1.1 RTL.
   * - DR-26
     - Five nodes on five lines of one set: LL1 to LL4 fill the four ways,
       then LL5 evicts L1 and SC1 fails, LL1 evicts L2 and SC2 fails, and
       so on. No STORE_COND wins, though the specification promised
       progress for up to eight lines.
     - low
     - The specification limits the guarantee to four contended lines in
       any one set.
     - The rule only. ``llsc_sixteen`` keeps to that limit.
   * - DR-27
     - W and H both win on one lock value. W LLs X (HOME) and gets DATA, H
       LLs and gets DATA_HEAD(W), W's SC wins and removes both entries.
       Before W's invalidate reaches H, H, still in the list, LLs again
       under rule 7, enters (X, H), takes its value 0 from its own copy, and
       its SC wins as well.
     - high
     - Node rule 7 now has a rejoining member's link answered with the
       head's data, so H reads W's stored value, as the messages model
       showed when list members' LOAD_LINKED was added for DR-18. Holding
       forwards at an SC winner until its store is done is not specified.
     - Messages model, LL/SC invariant with members' LOAD_LINKED (two
       nodes). A member's request while the other node's STORE_COND or
       member request is open is not modelled (open).
   * - DR-28
     - The slices' minimum delays of 0 ps assume the slice and the station
       see one clock. With a slice 30 ps early, a slice output flop right at
       its pin reaches the merge's capture flop about 1 ps after its clock,
       against about 11 ps of hold and uncertainty.
     - medium
     - The specification now states the clock plan and that the top pads
       these paths on its side. The budget ECO on the released top pads
       every slice output under 5 ps of budget margin (50 delay cells) and
       speeds up the far slice's scan inputs, whose functional-mode setup
       margin was also negative, so the slice's one budget holds at all four
       placements; the slice is unchanged.
     - check-targets holds every budget margin of the flat run to 0 or
       more, setup and hold, both corners, both modes, every placement. It
       failed on the released top (four margins, down to -48.1 ps) and
       passes on the ECO'd top, least hold margin +4.8 ps and least setup
       margin +12.0 ps (flat-eco-1, bus plan, ``runs/top_budget_eco.rst``).
       A -50 ps output budget inside the slice holds at SS and fails 53
       outputs at FF (output-hold-probe-1).
   * - DR-29
     - An acknowledge that the main side gave just before ``rst_n`` fell is
       still in the synchronizer and reaches ``cfg_ack`` about 20 ns into
       the main reset, though the interface said it stays low.
     - low
     - The interface says it can rise within three ``cfg_clk`` edges after
       ``rst_n`` falls.
     - The rule only.
   * - DR-30
     - Two places in the interface still had the host hold the fields
       across a control reset, against the DR-21 rule.
     - low
     - Both say the fields registered when the write was taken.
     - The text only.

A fifth round, on the same terms, reviewed release 1.2: the reservation
ageing in the specification, the RTL patch, the ECO's logic and its stage
script. Its six cases are DR-31 to DR-36. It worked through an honest
holder at the edge of the period, the age state across a main reset in
mid-traffic and in the first cycle after it, writes and evictions of aged
lines, the counter's wrap with an insert in the tick cycle, scan and clock
gating of the new flops, the pipeline between an LL's Q-stage choice and
another request's C stage, and the added area, and found those sound.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The specification and the interface let an LL that evicts take an
       aged entry, but the RTL keeps release 1.1's evict choice. Table
       full, entry 3 aged, pointer on entry 0 (an honest holder H0): N's
       LL on a line that misses evicts a line without reservations. By the
       text N takes entry 3 and H0 wins; by the RTL N replaces entry 0 and
       H0's STORE_COND fails.
     - medium
     - The specification and the interface now say that an evicting LL
       skips the aged step and replaces at the pointer as in release 1.1.
       Its line has no entry, so the DR-19 rule never applies to it, and
       the DR-25 case is unaffected.
     - The eviction part of ``ageing_dr25``, which also fails a mutant that
       moves the pointer on an aged take.
   * - DR-32
     - The ECO resized 663 cells against its own sign-off goal of at most
       520, so the ECO slice's sign-off fails ``goals``.
     - medium
     - The goals are the recorded counts of the final stage (120 cells
       added, 667 resized, none moved or removed), with the reason in the
       configuration.
     - Sign-off ``goals`` in slice-eco-record-1 (failed in
       slice-eco-signoff-2).
   * - DR-33
     - Only leaves 19 to 24 of the free-running clock drive flops. With
       four new sinks a leaf allowed, the last three new flops found no
       leaf with room, fell through to the farthest candidate's leaf
       without a message, and that leaf took seven, 30 to 43 um from its
       driver.
     - low
     - Five a leaf, and the stage stops with an error when no leaf has
       room. It prints each leaf's sinks and its farthest new flop.
     - ``1_ageing.log`` (at most five new sinks a leaf, 36 um at most), and
       sign-off ``electrical`` and ``clocks``.
   * - DR-34
     - The text said that an honest holder keeps its entry and its win
       exactly as in release 1.1. Table full, pointer on entry 0, entry 0
       aged, entries 1 to 7 honest: LL A takes entry 0 under the aged rule
       and the pointer stays, then LL B on a new line replaces entry 0, so
       A loses. In release 1.1 A would have replaced entry 0 and moved the
       pointer, and B would have replaced H1's entry.
     - low
     - The specification now states that a run in which no entry ages is
       answered exactly as in release 1.1, and that after an aged take the
       pointer can land on another entry than in release 1.1. The pointer
       is not advanced on an aged take: that would need the ECO to change
       the pointer's enable, and it would not make the two releases agree
       in general, since the aged rule takes the lowest aged entry, not the
       pointer's.
     - The rule only.
   * - DR-35
     - The ECO stage checked its setup floor of 20 ps only before routing.
       After routing the least slack was 17.0 ps and the stage passed.
     - low
     - The stage checks setup (at least 5 ps) and hold (at least 0) again
       on its own extraction after routing and stops if either misses.
     - ``1_ageing.log`` (21.1 ps and 8.0 ps after routing), sign-off
       ``slack`` (+33.2 ps, +7.1 ps).
   * - DR-36
     - The round-trip table's column with full FIFOs is not a worst case:
       if the router holds back the top's responses, both waits in the
       slice grow without a fixed bound.
     - low
     - The specification states that the figures assume no back-pressure
       and that under it a prompt node can fall outside the period.
     - The text only.

A sixth round, on the same terms, reviewed the 1.1 GHz grade before its
layouts, from the requirements, the grade's section of the specification and
the record of release 1.2's gap at 909 ps. Its nine cases are DR-37 to
DR-45. It found the IR drop at the grade's power sound (0.26% in a slice,
1.31% and 1.49% at the top by scaling release 1.2's figures), the clock
alignment sound if no clock cell changes flavour, the DRAM data input
closable by SLVT (some 325 ps of hold slack on that path at FF), the near
slice's setup sound, scan shift at 100 MHz sound, and the control crossings
and reset bound still met at 909 ps.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - The SLVT rule was stated for one cell at a time, but swaps along a
       path add up: from RVT a flop and a buffer at FF get about 30%
       faster (43.3 to 30.5 ps, 18.0 to 12.7 ps). A path with 20 ps of
       hold slack and an RVT flop and two buffers would end at -3.4 ps,
       and a swapped flop also speeds the next scan flop's input in the
       shift mode.
     - medium
     - The rule takes each cell's worst hold slack through it over both
       corners, flops are never swapped, and the stage times hold in both
       modes afterwards and stops if any end misses. Most swaps are from
       LVT, which gains 14%.
     - The top's SLVT stage (``9_eco.log``), sign-off ``slack`` at FF in
       both modes, flat hold at FF.
   * - DR-38
     - With the slices up to 30 ps off the station and their minimum port
       delays of 0 ps, a swap next to a slice port can break hold across
       it unseen if the slice's views come from before its ECO. The plan
       gave no order between the two levels' ECO stages.
     - medium
     - The specification states the order: the slice's ECO, its views,
       the top on those views, the top's SLVT stage, then the budget ECO,
       and the flat run of the final layouts judges every port.
     - The make order of the grade, flat hold at FF in both modes,
       check-targets' budget items.
   * - DR-39
     - At 68% outside the release 1.2 top left the far slice's return,
       error and scan inputs short by 58 to 80 ps, and the station's clock
       gate inside the slice allows at most about 68%. No single share
       served both.
     - high
     - The grade's top is laid out anew at 909 ps, and release 1.1's
       budget ECO runs on it. The scan inputs, which only cross the strip
       from the tester's pins, get a budget of their own (70% outside),
       and the check scripts read a port's own budget.
     - check-targets' budget items on the grade's final layouts, all four
       placements, both modes and corners.
   * - DR-40
     - The slice had 0.4 um² left under 54% in release 1.2, and synthesis
       at 909 ps alone adds some 19 um². The plan's only lever, smaller
       cells, was not sized, and the outline is fixed.
     - high
     - Area recovery in the flow and an ECO stage on the routed slice that
       makes cells on paths with slack smaller in place, setup closed by
       Vt rather than size where possible, and utilization measured on the
       routed layout.
     - check-targets' ``utilization_slice`` on the final slice.
   * - DR-41
     - Nothing kept the Vt ECO off the clock network. The slice's tree
       buffers in SLVT would move its registers some 90 ps, three times the
       alignment limit.
     - medium
     - The SLVT stage changes only the data cells of failing paths; no
       flop, clock gate or tree cell is swapped, and the alignment is
       measured on the final layouts at both corners.
     - The stage's list of swapped cells (``9_eco.slvt.txt``), sign-off
       ``clocks``, check-targets' ``clock_skew`` items.
   * - DR-42
     - "Without a change around it" overstated the drop-in: the router and
       the DRAM controller must meet 364 ps and 409 ps in place of 445 ps
       and 500 ps, and the DRAM latency that the 64 slots cover is less in
       time.
     - medium
     - The specification and the integration notes state both grades'
       port timing and that the slots cover the same latency in cycles.
     - The text only.
   * - DR-43
     - The ageing period counts cycles, so at 1.1 GHz an entry ages after
       1.86 us rather than 2.28 us. A node whose round trip is 2.0 us in
       time kept its reservation under release 1.2 and can lose it under
       the grade.
     - medium
     - Fixed in release 1.5. A metal-only ECO on release 1.4's slice gives
       the age counter a twelfth bit from spare cells, so an entry ages
       4,097 to 8,192 cycles (3.72 to 7.45 us at 909 ps) after its
       LOAD_LINKED, at least release 1.2's 2,275 ns. Releases 1.3 and 1.4
       keep release 1.2's RTL and the shorter window, which the
       specification states.
     - The bench's ageing runs with the release 1.5 patch, which measure
       ``age_window_min_cycles`` at the ports (4,100 cycles) and fail on
       release 1.4's RTL, and the release 1.5 slice's sign-off goals
       ``age_window_min_ns`` and ``age_window_min_ns_all_runs`` (at least
       2,275 ns).
   * - DR-44
     - The chains are stitched anew, and every ASAP7 scan flop inverts, so
       the expected shift pattern depends on each chain's length.
     - low
     - The shift test reads the chains' order and length from the grade's
       own netlists, and hold is repaired in the shift mode at every stage.
     - The grade's scan shift through all 21 chains.
   * - DR-45
     - The section said the IR budget moved a third of a point (it is
       half, 1.5% to 1.0%), and gave the clock gate's setup as 62 ps where
       the gap record read 64.5 ps.
     - low
     - Both figures corrected.
     - The text only.

A seventh round, on the same terms, reviewed release 1.4's spare-cell plan
from the requirements and the specification's "Spare cells" section, and
measured its figures on the spare stage's logs and on the routed layouts of
releases 1.3 and 1.4. Its seven cases are DR-46 to DR-52. It worked through
the slice's utilization with its spares, a fix of one flop and three gates
in the reservation table, a spare flop on the tree against one with its
clock tied, the equivalence, RTL and structure checks with spares in the
final netlist, the spares under the later stages and the fill, the scan
chains, the tie cells, the channel groups, power, IR drop and the SLVT
share, and found the following sound. The slice holds 2,288.96 of
4,239.61 um² of cells, 53.990% with 11.02 um² of spares. The farthest
register of the reservation table, ``u_reservation.g_entry[5].entry_line[13]``,
lies 17.5 um from ``spare_reservation0``. That wire of 3.0 fF and 0.57 kOhm
costs about 34 ps from the group's NAND2xp5 and 22 ps from its INVx1 at SS,
and the paths of that register have the slack for it. A new state bit with
a set, a clear and one use maps onto the group's NAND2, OAI22, the AOI22 as
a second NAND and one inverter. A flop with its clock pin tied is an
unclocked register to the timer, so sign-off's ``constrained`` check would
fail. The clocked spares move the slice's mean clock arrival by 0.03 ps and
leave the slack of both levels as it was (5.6 ps and 10.0 ps in the slice,
12.3 ps and 5.0 ps at the top). The spares drive nothing and their inputs
are constants, so the equivalence and RTL checks need no entry for them,
and the structure check's constant outputs and unread inputs are ports. No
stage after the spare stage resizes or buffers, and the fill is placed
around the fixed spares. The spare flops are on no chain, the 21 chains
stand, and a free-running spare joined behind a neighbour on its leaf keeps
27.6 ps of shift-mode hold at FF. Each tie drives 19 pins within about
3 um, and no Liberty or constraint limit binds it. The stage's power figure
rises by 0.08% in the slice, so the IR drop keeps its release 1.3 figure,
and SLVT is 0.26% of the slice's cells.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-46
     - The area recovery keeps hold buffers only by their HB masters. The
       flow's hold repair also used BUFx4 and BUFx4f, and 23 of those 24
       (``hold1666`` to ``hold1869``) became a BUFx2 in LVT, 0.69 of the
       3.21 um² given back. Hold slack at FF through 22 of them fell by 7
       to 26 ps, through ``hold1758`` (``scan_in[0]`` to
       ``u_egress.bus_ret_data[53]``) from 18.1 to 9.8 ps, under the
       stage's own floor of 10 ps.
     - medium
     - The recovery skips every cell that hold repair inserted, by its
       name (``hold*``, ``budget_hold*``) as well as by master. Without
       them the candidates give back at most 2.9 um², so the stage's target is now
       the plan's 54.0% rather than 53.99%. The stage reports the least
       hold slack through a swapped cell on its own extraction after
       routing (32.9 ps).
     - ``1_spare.resized.txt`` (147 cells, no hold buffer) and that line
       of ``1_spare.log``, sign-off ``slack``, flat hold at FF.
   * - DR-47
     - Eleven of the slice's 12 spare flops, and 7 of the top's, are
       clocked behind a clock gate, 8 in the slice behind the gate of one
       table entry (busy entries 2, 3, 9, 29 and 46, reservation entries 0
       and 3, egress FIFO entry 1). A new age bit on ``spare_ageing0_ff``
       gets an edge only when an LL writes reservation entry 3, never at
       the age tick. Such a fix must move the clock pin to a free-running
       leaf, 14.5 to 38.1 um away for six of them, which is the change
       after sign-off that the plan meant to avoid.
     - medium
     - A spare flop takes the nearest free-running leaf whose driver lies
       within reach (25 um in the slice, 12 um at the top), otherwise the
       leaf of a gate that serves a whole unit, and the gate of one entry
       only for a group that the plan names, where nothing else lies
       within reach (``spare_spread1`` in the slice, ``spare_spread2`` at
       the top). The slice now has 9 spare flops on free-running leaves,
       2 behind unit gates and 1 behind an entry gate, the top 8, 3 and 1.
       A free-running spare takes any enable as a mux in its data. The log
       names each spare's gate.
     - The floorplan check's ``spare_clock`` item, which fails on a spare
       behind the gate of an entry that the plan does not name (seen in
       its bad case).
   * - DR-48
     - A missed term in the reservation table's evict choice
       (``u_reservation.evict_sel_q[0]``, 28.8 ps of setup slack at SS)
       needs an AND in its last stage. With ``spare_reservation0`` 3 um
       from that gate, its NAND2xp5 and INVx1 add about 40 ps by the kit's
       tables, and at the reach of 17.5 um about 80 ps. The plan's
       remedies, the inverters as a repeater pair or a nearer group,
       recover no gate delay, and the AND already takes one inverter.
     - medium
     - The specification gives the cost of an inserted gate (about 40 ps
       beside a group, 80 ps at 17.5 um) and says that a register with
       less setup slack than that takes a fix in front of it only at a
       slower clock or with a change below the metal. The stage lists the
       registers of each unit with less than 80 ps (slice: 3 of the
       pipeline's, 8 of the busy table's, 23 of the reservation table's;
       top: 144 of the data buffer's control).
     - ``1_spare.tight.txt`` and its counts in ``1_spare.log``, and
       sign-off ``slack`` on the layout of any fix.
   * - DR-49
     - The channel groups sit at a third and two thirds of the height,
       said to be where the buses cross. The 298 M6 wires over
       ``u_slice0`` are spread over the whole height (20 to 52 in each
       10 um band), as are the channels' repeaters, so a bit at the bottom
       edge detours 53 um to a group and back. Channel 0 also holds the
       logic group ``spare_station1`` (x = 140.7 um), east of the top
       region.
     - low
     - The specification drops the claim and gives the channel groups'
       reach in height (26.6 um, about 9 fF of detour) against the least
       crossing slack of 123.6 ps, and counts ``spare_station1`` in
       channel 0's fill.
     - The text only.
   * - DR-50
     - The release 1.4 sign-off's [frozen] table keeps only ports, pins,
       pin order and outline. A stage fault that moved or rewired a
       release 1.3 cell would pass, although the legalizer ran on the
       routed layouts (at the top it moved five spares over 12 rows,
       DPL-9537).
     - low
     - [frozen] also keeps ``placement``, ``logic`` and ``clock_tree``,
       with ``except = ["spare*"]`` and its reason, so that only spares
       and size swaps of like pins may differ. Its first run failed the
       slice's placement on 52 cells: a swap keeps a cell's origin, which
       in a flipped row is its east edge, so the smaller cell's lower left
       corner moved by one to five sites. The stage now puts it back.
     - Sign-off ``frozen`` (8 of 8) on both release 1.4 levels.
   * - DR-51
     - The requirements ask that every cell serve the function. In the
       base, 108 cells in each slice and 132 at the top drive nothing, and
       the section gives no reason for them against that rule.
     - low
     - The specification and the README state that spares are the means
       of a metal-only fix and not logic of the function, named
       ``spare_*`` and counted in area and power.
     - The text only.
   * - DR-52
     - The section gives a spare flop's cost as 0.45 fF on a leaf of 8 to
       41 sinks. The log's counts include the leaf driver's pin, so the
       leaves hold 7 to 40 sinks with the spare, and the added leaf wire,
       up to 5.9 um (``spare_spread2_ff`` at the top), adds up to 0.9 fF
       beside the pin. The slice's free area is 4,239.6 um², not 4,239.7.
     - low
     - Figures corrected, and the log now counts a leaf's sinks without
       its driver.
     - The text only.

An eighth round, on the same terms, reviewed release 1.5's metal-only ECO
plan from the requirements and the specification's "Metal-only ECO (release
1.5)" section, and worked its cases on the ECO stage's logs, the bench's
logs on both RTLs and the release 1.5 slice's sign-off. Its six cases are
DR-53 to DR-58. It worked through a main reset in mid-count with bit 11
set and the first tick after it, entries written in the cycle of the old
tick and of the new one, the tick path's setup at SS and hold at FF, the new
flop in scan shift and its chain, the equivalence of the ECO'd netlist with
the resynthesized patched RTL under the spare's name, antenna rules on the
new wires, the held layers, the cut-back and splice, the bench's figure,
the four-state behaviour after reset and the choice of spares, and found
the following sound. In reset the NAND's ``reset_n`` input is the same net
(``net180``) that clears the counter's low bits, so bit 11 is cleared at the
first edge in reset, and the bench's reset at count 2,747 put the first tick
after it at count 4,095 as planned. An entry written at count 2,047 is still
young 6,144 cycles later, and one written in the new tick's cycle wins over
the tick and ages 8,194 cycles later. The tick path keeps +108.2 ps of setup
at SS and +65.5 ps of hold at FF, and the slice's worst figures are
unchanged. Sign-off's equivalence check pairs all 3,547 registers, and the
project's own proof is EQUIVALENT with registers left unpaired. A mutant
whose new tick equals the old one (the new bit left dangling) did not pass
that proof: it ended undecided after 878 s, which is not a pass. A diff of
the two releases' DEFs changes 12 nets, only in V1, M2, V2 and M3 shapes,
and nothing on V3 or above. The figure ``age_window_min_cycles`` comes from
passing tests only, and an entry that aged early fails their probes.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-53
     - The plan listed the router's antenna check as cover for the new
       wires, but the kit's LEFs hold no antenna rules, so that check and
       sign-off's (not applicable) judge nothing, and no diode may be
       added. The longest new nets are about 13 um of M2 and M3 into one
       gate.
     - medium
     - The specification and the run record state that antenna is not
       checked on this kit and give the longest new wires.
     - The text only. Not checked.
   * - DR-54
     - The plan said the top's chains each cross one slice chain and "some
       grow by a flop". Chains 7, 11, 15 and 19 grow from 886 to 887 flops
       and flip their end-to-end polarity, the integration notes' chain
       table still gave release 1.2's lengths, and the shift check takes
       lengths and polarity from the netlists, so it passes for any chain.
     - medium
     - The plan names the four chains and the polarity flip, the
       integration notes give the chains of releases 1.1 to 1.5, and
       ``window-scan-check`` holds both levels' chains to a committed
       table (``tests/cases/scan_chains_r15_*.txt``). On release 1.4's
       netlists it fails on chain 2 of the slice and on chains 7, 11, 15
       and 19 of the top.
     - ``make window-scan-check`` in CI's release runs and the release
       run.
   * - DR-55
     - The plan said hold is met by the gates' own delay, but the two new
       SI links are wires alone. Their hold at FF comes from the clock
       arrivals (+12.2 ps into the new flop from a gated busy-table leaf,
       +20.3 ps out of it), and the stage chooses the link by wire length
       alone.
     - low
     - The plan says where the links' hold comes from, and the stage's
       read-back and the run record give both links' hold slack.
     - ``1_window.paths.txt``, sign-off ``slack`` in the shift mode.
   * - DR-56
     - The plan's estimate of about 40 ps for the gate pair missed that the
       inverter now drives the old tick's 17 um wire: the pair costs
       34.4 ps and 52.4 ps, and the path's slack fell from 175.7 ps to
       108.2 ps.
     - low
     - The plan gives the measured figures and that the estimate for a
       gate pair with 17.5 um of wire applies.
     - The run record's path table.
   * - DR-57
     - "Every register of the slice holds its value inverted" is wrong:
       a flop stores its D and gives it out inverted on QN. The stage and
       the logic follow the right reading, but the sentence invites an
       inverted D in the next fix.
     - low
     - The sentence corrected.
     - The text only.
   * - DR-58
     - The Ageing section said its figures scale with P, but the honest
       holder's margin in its round-trip example does not: it is release
       1.2's at 0.9 GHz.
     - low
     - The section marks its figures as release 1.2's and gives release
       1.5's margin (about 1,630 cycles at 909 ps).
     - The text only.

Not tried in this round: the floorplan check's spare items with the used
cells were read and not run by the reviewer (they run in CI). No four-state
run exists on the ECO'd netlist; sign-off's gate simulation from random and
all-ones starts covers it in two states. Since this round, ``make
window-reset-check`` runs the age counter of the ECO'd netlist in four
states from power-up (run record of the ECO, "Not checked").

A ninth round, on the same terms, reviewed release 1.6's power plan from
the requirements and the specification's "Power recovery (release 1.6)"
section, on the patched RTL, the ECO stage's record and the final netlist,
and ran its own simulations and timing queries. Its cases are DR-59 to
DR-67. It worked through the first access after reset and after a long
idle run, the init sweep's writes to every set, a read whose data is used
in the cycle after the gate closes, scan shift and capture through the
gates, the enables' setup at SS and hold at FF, the four-state run with the
gates, glitches on the gated clock and on its enable, a read and a write in
one cycle, the scan enable's resized buffers, the bench check's blind spots
and the power estimate, and found the following sound. The enable comes
from registers and the request FIFO's head, and the gate's latch follows it
while ``clk`` is low, so the first edge after any idle run is a clean one.
Every way is enabled on every write of the init sweep, and after each of
the three sweeps of the four-state run all 256 sets of all 16 ways read
back as HOME, none unknown, on the RTL and on the routed netlist. The
design never uses the macro's held output: ``sram_rdata`` is read only in
the Q cycle and ``rd_data`` captures it at the next edge, where the only
possible edge of that way is a write, which the bypass covers. In shift
every gate is open and each macro took all 951 shift edges. The latch is
closed while ``clk`` is high and the enable meets setup and hold, so
neither the gated clock nor a glitch of the enable can make an extra edge,
and a read and a write never share a cycle (``read_go`` has ``!wr_go``).
In all 12 RTL runs and 7 netlist runs no macro edge came with ``ce_in``
low and no access lacked an edge.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-59
     - The ECO's second area pass gave seven BUFx8 buffers of the scan
       enable's tree, each driving 22 to 44 scan enables, a BUFx2. It
       judged them on a slew of 180 ps, but on a net held by case analysis
       the timer gives no slew, and timed with the enable free they reached
       205 to 317 ps, against the kit's 320 ps.
     - medium
     - That pass now lets the scan enable go before it judges a cell, so
       its buffers are held to their real slews and paths. Eight of them
       took a BUFx3 or BUFx4 (``1_power.resized.txt``).
     - The stage's record, and sign-off ``electrical`` on the shift mode.
   * - DR-60
     - The gates' sizes were chosen on placement estimates, and the routed
       macro clocks came 5 to 16 ps later at SS than release 1.5's. Hold
       into way 3's macro fell from 14.0 to 8.1 ps in the flow (6.9 ps at
       sign-off), now the slice's worst, on a typical-only view, while the
       stage asked only for hold above zero.
     - medium
     - The stage now stops unless hold in both modes keeps the slice's
       6 ps margin. The later clock is kept, since hold stays above that
       margin at sign-off, and the plan says so.
     - The stage's check, and sign-off ``slack`` at FF.
   * - DR-61
     - The check compares a macro's edges with its own ``ce``, so it cannot
       see a ``ce`` wider than the access. A mutant that reads whenever a
       request waits passed the bench and the check, while the workload's
       way clock share rose from 26.0% to 61.0%.
     - medium
     - ``power-gate-check`` holds the workload's share to the plan's 5 in
       16 (31.25%). It reads 26.0%, and fails with the bound set to 20%.
     - ``make power-gate-check`` in CI and the release run.
   * - DR-62
     - The check ran on the RTL alone, outside sign-off's bench, so the
       gates that the ECO put in by hand were never simulated with it, and
       a mutant of them in the netlist would survive sign-off.
     - medium
     - ``power-gate-netlist-check`` runs the smoke and workload runs with
       the check on the routed release 1.6 slice netlist (both pass), and
       the smoke run on release 1.5's, which fails by the check. Sign-off's
       mutants stay on the RTL, where the gate is the wrapper.
     - ``make power-gate-netlist-check`` in the release run.
   * - DR-63
     - The plan took every way to be accessed in 5 of 16 cycles. The
       workload's activity gives a ``ce`` duty of 0.61 for way 0 and 0.33
       for the others, since allocation writes the lowest free way, and the
       slice comes to 21.68 mW against the 20.7 mW estimated.
     - low
     - The plan and the run record give the measured duty and power.
     - The run record's power table.
   * - DR-64
     - The enables of ways 2 and 3 were the macros' ``ce_in`` nets after
       the hold buffers built for the macros' later clock, which left them
       29.4 and 35.2 ps of setup, while the gate, clocked earlier, needs no
       such delay.
     - low
     - Each gate now takes its enable as far up that chain as keeps 10 ps
       of hold at FF: five and four buffers up, with +226.4 and +204.5 ps
       of setup and +64.5 and +82.3 ps of hold.
     - ``1_power.gates.txt`` and sign-off ``slack``.
   * - DR-65
     - The check leaves an edge with ``ce_in`` unknown to the four-state
       check, which looks only at the ports. Each macro takes five such
       edges before the slice's reset reaches its enable, and none after.
     - low
     - The plan says so: those edges come before the init sweep, which
       writes every set, and the bench's four-state run then reads nothing
       unknown at the ports.
     - The text, and the four-state run.
   * - DR-66
     - Some of the plan's figures did not say where they came from, and the
       macros' read-data setup at SS fell with their later clocks (way 1 by
       17.7 ps, way 3 by 9.9 ps), which the plan did not mention.
     - low
     - The plan names the sign-off runs behind its figures and gives the
       read-data change.
     - The text, and the run record.
   * - DR-67
     - In shift every way macro is clocked on every edge and written
       whenever the chains put ``ce`` and ``we`` high, so the directory
       holds garbage after any scan use. This is not new in release 1.6,
       but no document said so.
     - low
     - The integration notes say that a main reset, with its sweep, must
       follow any scan use before traffic.
     - The text only.

Not tried in this round: the whole sign-off, flat timing, the top's timing,
IR drop, DRC and the equivalence check were not run by the reviewer, who
read their reports or ran equivalent queries of its own.

A tenth round, on the same terms, reviewed release 1.6.1's top-level
repairs from the requirements, the interface, the specification's "Credits
and buffers" and the patched RTL of the first repair (four beat registers,
a three-line queue), and ran a bench of its own around ``data_buffer`` and
``response_egress`` and one around ``config_bridge``. Its cases are DR-68
to DR-70. It worked through ``rsp_ready`` low at every cycle around a line,
a fill to each bank at each of those cycles, a full queue with a take and a
pick at the same edge, slot reuse while a beat still sits in a register,
header-only responses at the egress, a main reset in every cycle of a line,
slot limits of 1, 2 and 64, STATUS's slot count, drops of ``cfg_req`` up to
60 ns after the take, control resets, ``cfg_clk`` stopped after a drop, and
``done_q`` at power-up in each reset order, and found those sound: every
beat's data, both beats back to back, header order, ``rsp_*`` held while
stalled, no slot given out while in use, no field change while the main
side may sample it, no access made twice and no acknowledge without an
access.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-68
     - With each beat anywhere from 40 to 44 cycles after its read, runs of
       four fills to one bank occur. Four registers kept a bank at most one
       line ahead of the head, and a take at a full queue left it two lines
       deep, so a lost bank cycle was never made up: 474 lines per 1,000
       cycles in ``drain_paced40_44`` and 483 in the reviewer's bench.
     - high
     - Fixed in the RTL. Six registers in three pairs and a four-line queue
       (the reviewer's variant, which gave 500 and no errors in its bench).
       The extra area is taken from the channels (section "Top-level
       repairs (release 1.6.1)").
     - ``drain_paced40_44``, bench-r161-2.
   * - DR-69
     - The runs with requests at one per cycle keep the DRAM model's port
       full, and its queue sets the beats at 118 to 119 cycles after their
       read, so they do not measure the latencies that they name.
     - medium
     - The paced runs measure the stated latencies and fail on any beat
       outside them. The saturation runs stay, and their logs and the
       specification say what they measure.
     - The paced runs, bench-r161-2.
   * - DR-70
     - The interface, the specification and the integration notes said that
       every output comes from a register and every input goes to one,
       while ``rsp_data`` is a select of the beat registers and ``rsp_ready``
       reaches the banks' read controls in the same cycle.
     - low
     - The three documents state both, with the reason.
     - The text, and the sign-off's port budgets.

Not tried in this round: gate-level and four-state runs of the new
registers, the scan chains through them, equivalence and a crossing check
were not run by the reviewer. The project ran them later (section
"Top-level repairs (release 1.6.1)").

After the tenth round, a return-pattern probe of release 1.6.1 (probe-r161-1,
run record "Top-level repairs (release 1.6.1)", section "Return patterns")
tried DRAM return patterns that the bench does not use. It gave DR-71.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 31 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-71
     - The interface promised one line per two cycles up to a latency of
       about 120 cycles for every return pattern that the DRAM port allows.
       With the port full and beats of different reads interleaved, runs of
       five or more beats to one bank cost lines: 497.00 to 499.25 per
       1,000 cycles with each beat drawn on its own 40 to 44 cycles after
       its read and equal draws sent in a random or newest-first order
       (500.00 oldest first), and 437.50 to 297.00 with the beats 0 of 16-
       to 64-cycle windows ahead of their beats 1.
     - medium
     - Documents only; the protocol and the RTL are unchanged. The
       interface's "DRAM port" section promises the rate while the two
       beats of each read arrive in consecutive cycles, in either order,
       and gives the probe's figures for the rest; the integration notes,
       the specification and the README refer to it. No read-ahead of a
       fixed size holds the rate for every interleaving while the port is
       full.
     - probe-r161-1, and the bench's drain runs for back-to-back beats.

The models are described in "Protocol models". The first round also checked
and found sound the address split and the 34-bit entry, the SRAM footprints,
the 480 x 80 um outline under our definition of utilization, the one-cycle
bus crossing at the slow corner, the sharing of the data-buffer banks at one
line per two cycles, 64 slots against about 35 needed, the pin counts on the
west and north edges, M6 track use over the slices, hold from the top to
slice 0 at the fast corner, and the IR split.
