=========================
Ulysses-DIR specification
=========================

The design
==========

Ulysses-DIR is the home directory of one memory channel of the NUMA memory
node chip. For every line of its channel that some node caches, it keeps the
line's state and the node at the head of the line's sharing list. A request
makes its sender the new head and tells it who the old head was. When memory
is current the response also carries the line, and when it is not the old head
alone goes back, so the new head fetches the data from it. The block is built
in ASAP7 for 0.9 GHz as a top level, ``ulysses_dir``, and four copies of one
hardened slice, ``ulysses_slice`` (instances ``u_slice0`` to ``u_slice3``).
The requirements are the Ulysses-DIR block implementation specification. The
ports, message formats and registers are given bit by bit in "Ulysses-DIR
interface".

A request enters on ``req_*`` at the west edge. The ingress decodes its slice
from address bits 7:6 and, once that slice has a credit, launches it on the
request bus that runs east over the strip. The slice queues the request, reads
its set in all four ways, decides, writes back the entry if it changed, and
sends one response on its own return bus. The merge at the top collects the
four return buses. A header-only response goes straight to the egress. A
response that carries data first takes one of 64 data-buffer slots, sends a
read for the line to the DRAM controller with the slot number as its id and
parks its header. When both beats of the line are in, the egress sends the
header with beat 0 and then with beat 1 on ``rsp_*``. Every request gets
exactly one response. An eviction adds a PURGE to the evicted line's head.

Take line X at byte address ``0x12_3456_7A40``, which falls in slice 1, set
``0x7A``, with directory tag ``0x123456``. Node 3 read it earlier with
READ_SHARED, so slice 1 holds X as FRESH with head 3. Node 7 now sends
READ_SHARED for X. Slice 1 finds the hit, writes head 7 and keeps the line
FRESH, and answers DATA_HEAD with old head 3. The merge gives the response a
slot, asks the DRAM controller for line ``0x48D1_59E9``, and sends both beats
to node 7 once they are back. Node 7 is now the head, node 3 is next in its
list, and both hold clean copies.

Had node 3 taken X with READ_OWNED, the entry would be GONE with head 3 and
memory would be stale. Node 7's READ_SHARED then writes head 7, leaves the line
GONE and gets a header-only HEAD response with old head 3, eight cycles after
the request was accepted. Node 7 gets the data from node 3 by a forwarded
request, which the directory never sees.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Job
   * - ``request_ingress``
     - registered ``req_ready``, two-entry skid buffer, slice decode, eight
       request credits per slice
   * - ``bus_station``
     - launch register at the east edge of the top region, one valid per
       slice and a shared payload
   * - ``response_merge``
     - four return FIFOs of six entries, round-robin pick, header-only
       responses to the egress, slots, DRAM reads and the header table for
       data responses
   * - ``data_buffer``
     - 64 slots in two ``sram_64x256`` banks, fill, drain queue, and the
       four beat registers that drive ``rsp_data``
   * - ``memory_port``
     - read queue on ``mem_req_*``, beats from ``mem_rsp_*``
   * - ``response_egress``
     - output registers of ``rsp_valid`` and ``rsp_hdr``
   * - ``config_bridge``, ``config_regs``
     - control port crossing, registers and error counters
   * - ``slice_ingress``
     - input station, eight-entry request FIFO, credit return
   * - ``slice_pipeline``
     - slot control, set read, bypass, decision, write, response
   * - ``busy_table``, ``reservation_table``
     - lines awaiting PURGE_DONE, LL reservations
   * - ``slice_init``
     - writes HOME into every set after reset
   * - ``slice_egress``
     - output FIFO, output station, return credits
   * - ``pass_fifo``
     - the FIFO of ``slice_ingress``, ``slice_egress``, ``memory_port`` and
       ``response_egress``, passed through when empty
   * - ``sram_256x34``, ``sram_64x256``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``
     - wrappers for the SRAM macros, the clock gate cell, two-flop
       synchronizers and reset synchronizers

The directory entry
===================

A request carries a 38-bit byte address, and the line is bits 37:6. Bits 7:6
pick the slice, so consecutive lines go to consecutive slices. Bits 15:8 pick
one of 256 sets, and bits 37:16 are the 22-bit directory tag. Each slice is
4-way set associative with one ``sram_256x34`` per way, and an entry is one
34-bit word.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
21:0       tag     address bits 37:16
23:22      state   0 HOME (free way), 1 FRESH, 2 GONE, 3 is never written
31:24      head    node at the head of the sharing list
32         res     a LOAD_LINKED reached the line since its last write
33         parity  even parity over bits 32:0
=========  ======  ==========================================================

A line with no entry is HOME. A freed entry is written as all zeros, which has
good parity. A lookup hits a way whose state is not HOME and whose tag equals
the request's.

Requests and their outcome
==========================

The slice decides in its C stage. For a request on line X from node N the
first rule that applies wins:

1. Opcode 6 or 7 gets ERROR with code 2 (protocol) and changes nothing.
2. PURGE_DONE frees the busy-table entry that holds (X, N) and gets DONE_ACK.
   Without such an entry it gets ERROR with code 2. PURGE_DONE never reads the
   set, so it is not checked for parity.
3. If any way of the set, after the bypass, has bad parity or state 3, the
   request gets ERROR with code 1 (parity) and nothing changes.
4. If X is in the busy table, WRITEBACK gets WB_STALE and every other opcode
   gets RETRY. Nothing changes.
5. Otherwise the directory lookup decides, as in the table below.

A protocol or parity error also sends a one-cycle pulse to the top, which
counts it. In the table, "old" is the entry's head before the request and
"removed" means that every reservation-table entry for X is dropped.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Opcode
     - Miss (HOME)
     - FRESH hit
     - GONE hit
   * - READ_SHARED (0)
     - DATA. Allocate FRESH, head N, res 0.
     - DATA_HEAD(old). Head N.
     - HEAD(old). Head N.
   * - READ_OWNED (1)
     - DATA. Allocate GONE, head N, res 0.
     - DATA_HEAD(old). GONE, head N, res 0, removed.
     - HEAD(old). Head N, res 0, removed.
   * - LOAD_LINKED (2)
     - DATA. Allocate FRESH, head N, res 1. Enter (X, N).
     - DATA_HEAD(old). Head N, res 1. Enter (X, N).
     - HEAD(old). Head N, res 1. Enter (X, N).
   * - STORE_COND (3)
     - SC_FAIL.
     - If res is 1 and the table holds (X, N): SC_OK(old), GONE, head N,
       res 0, removed. Otherwise SC_FAIL.
     - As for FRESH.
   * - WRITEBACK (4)
     - WB_STALE.
     - WB_STALE.
     - From the head: WB_ACK, entry freed (HOME), removed. From any other
       node: WB_STALE.

READ_SHARED keeps the res bit on a hit. SC_OK carries N itself as old head
when N was already the head. A request writes its way only when the entry
changes (allocation, head, state, res bit or freeing). RETRY, WB_STALE,
SC_FAIL, ERROR and DONE_ACK never write, and neither does a hit that leaves
every field as it was, such as READ_SHARED from the current head.

Reservations and conditional stores
===================================

We follow the conditional-store rule of TSAR wiki page "Atomic Operations",
section 2. Each slice keeps a reservation table of ``RES_DEPTH`` = 8 entries
in flops, each a slice line (address bits 37:8), a node and two age bits. A
LOAD_LINKED by N on X that is answered with data or a head (not RETRY or
ERROR) enters (X, N). A node holds one reservation at a time in each slice,
and the entry is chosen by the first of these rules that applies:

1. If N already has an entry, for any line of the slice, that entry is
   overwritten.
2. Otherwise the lowest free entry is used.
3. Otherwise, unless the LOAD_LINKED evicts, the lowest aged entry is
   used, whatever its line.
4. Otherwise, if the table holds an entry for X, the LOAD_LINKED enters
   nothing (the DR-19 rule).
5. Otherwise (X, N) replaces the entry at a 3-bit round-robin pointer.

The pointer resets to 0 and advances by one on each replacement under rule
5 only. All entries for X are removed by READ_OWNED on X, a successful
STORE_COND on X, a WRITEBACK that frees X and the eviction of X. When a
LOAD_LINKED evicts, the victim line's entries are removed before (X, N) is
entered, so they count as free under rule 2 and (X, N) can take one of them
rather than replace a live reservation. An evicting LOAD_LINKED skips rule
3. Its own line misses in the directory and so has no entry, and rule 4
never applies to it either, so with no entry free it replaces at the
pointer exactly as in release 1.1. This keeps the ageing logic off the
evict choice, which is the latest signal of the Q stage, and costs nothing
in the DR-25 case, whose line is in the directory. Release 1.2 added rule 3
and the age bits. In release 1.1 a full table went from rule 2 straight to
rule 4.

A STORE_COND succeeds only when the entry's res bit is set and the table
still holds (X, N), aged or not. The first STORE_COND to reach the slice
from a node with a live reservation therefore wins, and any write to the
line ends every reservation on it. The slice sees every write, because a
node stores only after its own READ_OWNED or SC_OK (node rule 8). A
LOAD_LINKED from another node does not cancel a reservation unless the
table is full. The first plan kept a single reservation with the head, so
two nodes spinning on one lock took it from each other with every
LOAD_LINKED and neither STORE_COND could ever succeed.

For example, with nodes 1, 2 and 3 on one line: LL1, LL2, SC2 succeeds, LL3,
SC1 fails, because SC2 removed every entry for the line. With LL1, LL2, SC1
succeeds and SC2 fails.

Ageing
------

A node that gives up after its LOAD_LINKED, as a failed compare-and-swap
does, never sends its STORE_COND and would keep its entry until the line is
written. In release 1.1, while the table was full of entries of lines that
nobody writes, every other node's LOAD_LINKED on that line entered nothing
under rule 4, and every STORE_COND on it failed, even with a single
contender (review DR-25). Release 1.2 therefore lets an entry that nobody has
refreshed for a long time give way to a LOAD_LINKED that finds the table
full.

Each slice has one age counter, ``age_count``, in the reservation table, of
``AGE_COUNT_W`` bits: 11 in releases 1.2 to 1.4 and 12 from release 1.5
("Metal-only ECO (release 1.5)"). It counts every cycle of ``clk`` and
wraps from all ones to 0. The cycle in which it holds all ones is the age
tick (``age_tick``), so a tick comes every P = 2^AGE_COUNT_W cycles: 2,048
cycles (2.28 us at 0.9 GHz, 1.86 us at 1.1 GHz) up to release 1.4, and
4,096 cycles (3.72 us at 1.1 GHz) in release 1.5. The wrap is not an error
and repeats for as long as the clock runs. The figures below are release
1.2's, for P = 2,048 at 0.9 GHz. The rules and the edges scale with P, and
the honest holder's margin in the round-trip example below is release
1.2's. At release 1.5's P = 4,096 and 909 ps, the same 2.22 us round trip
is about 2,444 cycles, so the margin is about 1,630 cycles. Each entry has two bits on the
ungated clock, ``entry_mark`` and ``entry_aged``, which change at each edge
as the first matching row below says.

==========================  ==============  ==========================
Event at the edge           ``entry_mark``  ``entry_aged``
==========================  ==============  ==========================
main reset                  0               0
a LOAD_LINKED enters it     0               0
age tick                    1               ``entry_aged | entry_mark``
none of these               unchanged       unchanged
==========================  ==============  ==========================

A LOAD_LINKED that enters at the edge of a tick therefore wins over the
tick. A node's LOAD_LINKED that overwrites its own entry counts as entering,
so a node that repeats its LOAD_LINKED refreshes its entry. One that enters
nothing under rule 4 changes no age bit. An entry is aged when it is valid
and its ``entry_aged`` bit is set. The age bits of a free entry do not
matter, because they are cleared when it is next written. Only the age
saturates. An aged entry stays aged until it is written or removed.

An entry written at edge E sees its first tick at edge E + 1 at the earliest
and E + 2,048 at the latest, and it becomes aged at the second tick. Its
aged bit is therefore set at an edge between E + 2,049 and E + 4,096, and
every lookup in the 2,048 cycles after edge E finds it not aged. In short,
an entry ages between P and 2P after its last LOAD_LINKED, as the phase of
the counter falls. A LOAD_LINKED chooses its entry from the ages as its
Q-stage lookup sees them, one edge before its C stage writes the entry. A
tick at that edge is seen only by later requests, and no other request's
C stage falls in between.

An aged entry is otherwise a normal entry. Its holder's STORE_COND gets
SC_OK while the entry stands, and SC_FAIL once another node's LOAD_LINKED
has taken it under rule 3. A write to its line removes it like any other
entry. Time alone never removes an entry. Only a LOAD_LINKED that does not
evict and finds no free entry takes an aged one, and that does not move the
pointer.

We call a holder honest when the reservation lookup of its STORE_COND, in
the Q stage, comes within P cycles of the C-stage edge that wrote its
entry. No LOAD_LINKED can find an honest holder's entry aged before its
STORE_COND has looked it up, so rule 3 never takes it. In any run in which
no entry ages, release 1.2 answers every request exactly as release 1.1.
An honest holder keeps its entry and its win as release 1.1 gives them, and
can lose them only to a write or to the pointer, as it could there. Note
that where rule 3 has taken an aged entry the pointer has not moved, so a
later replacement at the pointer can fall on another entry than it would
have in release 1.1 (review DR-34). P follows from the longest honest round
trip that we assume, 2,000 cycles (2.22 us) from the LOAD_LINKED's answer leaving the
slice to the STORE_COND entering it. That covers the top, the DRAM read, the
router and the node. The slice adds its own latency on both sides.

============================================  ===========  ==========
Part of the round trip, in cycles             FIFOs empty  FIFOs full
============================================  ===========  ==========
C edge of the LL to its answer leaving        1            7
answer leaving to the STORE_COND entering     2,000        2,000
STORE_COND entering to its Q-stage lookup     2            16
total                                         2,003        2,023
============================================  ===========  ==========

With full FIFOs the answer waits behind six responses in the output FIFO,
which leave one per cycle, and the STORE_COND behind seven requests in the
request FIFO, which are read one per two cycles. Both assume that the top
takes the slice's responses as they come. While the router holds back the
top's responses, both waits grow without a fixed bound, and a holder can
fall outside P although the node itself was prompt. P = 2,048, the next power
of two, leaves 25 cycles of margin and keeps the counter a plain wrap. A
slower holder is still served correctly but is no longer protected. If
another LOAD_LINKED has taken its aged entry, its STORE_COND fails and it
goes round its LL/SC loop again, which node rule 7 allows.

A main reset empties the table, clears the counter and every mark and aged
bit, and sets the pointer to 0. The counter runs from the end of the
slice's reset, through the init sweep, so the first request that the top
accepts, when ``req_ready`` rises 259 edges later, finds it at 259. The
first tick comes at the 2,048th edge after the slice's reset ends. A
control reset changes none of them. The slice's reset ends at the first
edge at which it samples ``rst_n`` high, and a request's C edge is two
edges after the edge at which ``bus_req_credit`` rises for it.

Here is the DR-25 case in slice 0. Edges count from the end of the slice's
reset, so ticks fall on edges 2,048, 4,096, 6,144 and so on. Nodes 2 to 8
took entries 0 to 6 with LOAD_LINKED on seven other lines of the slice
between edges 2,100 and 2,900 and never store. Node 1 takes entry 7 with a
LOAD_LINKED on X at edge 3,000 and then gives up. Node 0 runs LL/SC on X,
and the slice decides each of its requests 200 cycles after the one
before.

======  =============  =====================================================
Edge    Request        Outcome
======  =============  =====================================================
3,200   LL X, node 0   enters nothing, since X has an entry and none is aged
3,400   SC X, node 0   SC_FAIL
4,096                  tick, every entry marked
6,000   LL X, node 0   enters nothing, as at edge 3,200
6,144                  tick, every entry aged
6,200   SC X, node 0   SC_FAIL
6,400   LL X, node 0   takes entry 0, the lowest aged (line L1 of node 2)
6,600   SC X, node 0   SC_OK, entries 0 and 7 removed
======  =============  =====================================================

Node 0 wins 3,600 cycles after node 1's last LOAD_LINKED, within 2P plus
one LL/SC round. Node 2's STORE_COND on L1 would now fail, and node 3's on
L2 would still succeed, although its entry is aged. In release 1.1 every
STORE_COND of node 0 on X would have failed for as long as node 1's entry
stood.

Limits and progress
-------------------

Two false conflicts are accepted. A reservation covers the whole line, so a
store to another word of the line ends it. And the table holds eight
entries, so while none is aged a ninth node's LOAD_LINKED in one slice
either enters nothing, when its line already has an entry, or replaces
another node's entry at the pointer. The STORE_COND of the node left without
an entry fails. The loser retries its LL/SC loop, which node rule 7 allows
even while it keeps its copy.

An entry thus leaves the table only through a write to its line, a later
LOAD_LINKED of its own node in the slice, a replacement at the pointer by a
LOAD_LINKED for a line that has no entry, or, once aged, a LOAD_LINKED that
finds no free entry. A contender's entry lives only from its LOAD_LINKED to
its STORE_COND, because that STORE_COND either wins and removes every entry
of the line, or fails because the node had no entry. An honest contender's
entry is never aged in that span, so aged entries belong only to holders
that have stopped or are slower than P, and contenders for one line never
take each other's entries.

Take progress to mean that some contender's STORE_COND succeeds, with each
contender honest and repeating LL/SC on one line, and no other request
writing or evicting these lines. A node that has stopped is not a
contender, even while it holds an entry. Progress is guaranteed in these
cases:

- At most eight nodes reserve lines of the slice at once, stopped holders
  included. No LOAD_LINKED then finds the table full, so no entry is
  replaced or taken.
- Any number of contenders on at most eight different lines of the slice,
  with any number of stopped holders. A stopped holder's entry is aged at
  most 2P after its last LOAD_LINKED. From then on a LOAD_LINKED that finds
  the table full and does not evict takes such an entry before rules 4 and
  5 can apply (a contender's first LOAD_LINKED, which may evict to allocate
  its line, replaces at the pointer instead and counts among the
  replacements below), and
  each is taken only once, since its holder sends no more LOAD_LINKED. Once
  they are gone, the table holds only contenders' entries, as in release
  1.1. Each replacement then brings in a line that had no entry, so the
  number of lines with an entry never falls, and it can stay the same for
  at most seven replacements in a row, because the pointer would otherwise
  have passed eight entries of eight different lines. After a bounded
  number of replacements every contended line has an entry and none is
  replaced any more, so the first STORE_COND from a node with an entry
  wins.
- The DR-25 case, a full table in which a stopped holder keeps the entry of
  contended line X. A contender's STORE_COND on X wins at most about 2P
  cycles plus its own LL/SC round after the holder's last LOAD_LINKED, as
  long as no other request writes or evicts X and no LOAD_LINKED for a line
  without an entry replaces the contender's entry at the pointer. By then
  the stale entry is aged, so the contender's next LOAD_LINKED takes it or
  a lower aged entry, and its honest STORE_COND finds its own entry.

With nine nodes on X, for example, LL1 to LL8 enter, LL9 enters nothing,
SC9 fails and SC1 succeeds. The guarantee is for the group, not for each
node. A node that finds the table full at every LOAD_LINKED can keep
failing while the others win.

Progress is still not guaranteed when nine or more different lines of one
slice are contended. Each LOAD_LINKED for a line without an entry then
replaces, at the pointer, the only entry of another line, and an adversarial
order can make that the entry of the node whose STORE_COND comes next. With
nodes 1 to 9 on lines L1 to L9, entries (L1, 1) to (L8, 8) and the pointer
at (L1, 1), LL9 replaces it and SC1 fails, LL1 replaces (L2, 2) and SC2
fails, and so on without end. Ageing does not help here, because every
entry is refreshed within P. Progress is also not guaranteed when
contenders move to other lines, since a node's LOAD_LINKED on another line
gives up its own entry. And a node that keeps sending LOAD_LINKED on X
within every period but never its STORE_COND refreshes its entry each
time, so it blocks X as a stopped holder did in release 1.1. The next write
to the line, or that node's LOAD_LINKED on another line of the slice, ends
it.

The directory's own way replacement can defeat progress as well. Five nodes
on five lines of one set (the same address bits 15:6) in a slice of four
ways: LL1 to LL4 fill the set, then LL5 evicts L1 and SC1 fails, LL1
evicts L2 and SC2 fails, and so on. The guarantees above therefore hold
for at most four contended lines in any one set.

Eviction and the busy table
===========================

A miss that allocates (READ_SHARED, READ_OWNED, LOAD_LINKED) takes the
lowest-numbered way in HOME state. When all four ways are in use, the victim
is the way named by the slice's 2-bit victim pointer, which resets to 0 and
advances by one on every eviction in that slice, so the reference model can
predict it. The victim's line and head go into the busy table, the
reservations on the victim's line are removed, the new entry overwrites the
victim's way, and a PURGE to the victim's head follows the requester's
response in the slice's output order.

The busy table holds ``BUSY_DEPTH`` entries of line and purged head, with a
CAM lookup. ``BUSY_DEPTH`` is 48, set from trial synthesis (see
"Floorplan"). If the busy table is full, a miss that needs a victim gets
RETRY and nothing changes, the victim pointer included. A hit, or a miss that
finds a free way, goes ahead as usual.

Once the PURGE has reached the head, the head purges its list and answers
PURGE_DONE, which frees the entry. Until then every request to the line gets
RETRY, except WRITEBACK, which gets WB_STALE.

Parity errors
=============

Every word read is checked in all four ways after the bypass. A word with odd
parity, or with state 3, makes the request an ERROR with code 1. The set is
left unchanged and the slice's parity counter in the control registers counts
the error. We never write over a bad word, because its tag and head cannot be
trusted. The bad word therefore stays until the next main reset rewrites the
directory, and every later request that reads the set gets ERROR too.
PURGE_DONE and unknown opcodes do not read the set.

A parity error can be injected for test. A pulse on ``slice_inject_parity``
arms a flag in the slice, and the next directory write made by a request (not
by the init sweep) is written with its parity bit inverted. The first write
whose C edge is at least two edges after the edge that samples
``slice_inject_parity`` high is spoiled. An earlier write is not. The bypass
forwards the same word, so a request right behind it to the same set also
sees the error.

Races and node rules
====================

The directory answers requests one at a time in each slice, in the order the
ingress accepted them. Responses that carry data wait for DRAM, though, and
the nodes talk to each other directly, so messages about one line can pass
each other outside the block. The nodes and the router keep eight rules,
listed in "Ulysses-DIR interface", section "Node rules". The messages model
and the pipeline model in "Protocol models" settle the races below, and its
section "Counterexamples" gives the traces behind rules 1 to 8.

A purge can overtake the new head's data. Node 7 allocates X with READ_OWNED
and waits for DATA, and node 9 then allocates another line of the same full
set, which evicts X when the victim pointer names its way. The PURGE to node
7 is header-only and can reach it before its DATA, so node 7 holds it until
the DATA has arrived (rule 1).

A forwarded request can overtake data in the same way. With node 7's DATA
still on its way, node 9's READ_SHARED gets HEAD with old head 7 after eight
cycles and forwards its request to node 7, which holds it under rule 1. Node
9 in turn waits for data from node 7, and a PURGE that reaches node 9 then
must wait too, because a purged head without its data has nothing to write
back, and a line that node 7 had made dirty would be lost.

A writeback can race a purge. If the head's WRITEBACK is accepted before the
eviction, it gets WB_ACK and frees the way, so the eviction takes that way
instead and sends no purge for X. If it comes after, it gets WB_STALE, and
the head answers the PURGE that is on its way with PURGE_DONE. Rule 2 puts
the purge of a head's successors and the write of its dirty data ahead of its
WRITEBACK or PURGE_DONE, so a line never goes HOME while copies remain, and
the next DATA is current.

A writeback can race a new head. A prepend accepted before the WRITEBACK makes
the writer a successor, so its WRITEBACK gets WB_STALE and the entry keeps the
new head. The writer then stays in the list with a clean copy, because the
new head's forward, an invalidate or a PURGE is already on its way to it. A
prepend accepted after the WRITEBACK finds HOME and gets DATA from memory,
which rule 2 has made current.

PURGE_DONE can meet a new request for the same line. Requests accepted before
the PURGE_DONE get RETRY, and those accepted after it find the line HOME and
allocate. A node answers RETRY by sending the request again later (rule 4).
A purged head can meet its own busy line this way. It holds the PURGE under
rule 1 while its request is out, and if it resent at once after every RETRY
it would never answer the PURGE, and the line would stay busy. Rule 4
therefore has a node answer a PURGE that it holds for the line before it
resends. The messages model found that an invalidate or a forward held the
same way blocks the line too. Node 1 holds node 0's invalidate while its
STORE_COND is out, node 0 is the purged head and waits for the acknowledge
before its PURGE_DONE, and node 1 resends after every RETRY. Rule 4 covers
all three.

Purges and responses share ``rsp_*``, while PURGE_DONE comes back on
``req_*``. If the router held responses until a request was taken, a full
request path and a full response path could wait on each other. Rule 3 has
the router drain ``rsp_*`` without waiting for ``req_*``, with room for every
purge that can be outstanding.

A node can leave a list and join it again while an older message is still
on the way. Node 0 wins READ_OWNED over node 1 and invalidates it. Node 1
acknowledges, joins again behind node 0 and forwards its request to node 0.
If the forward overtook the acknowledge, node 0 would serve it as a forward
from the old list, and both nodes would end up holding the line exclusive.
Rule 5 keeps messages between two nodes in order.

A STORE_COND can win from behind the head, since the reservation no longer
belongs to the head. The winner becomes head and must invalidate the old
list, which still holds its own old place, before it stores. On the way it
can meet a forward that it holds, or an invalidate from a node that had just
taken ownership ahead of it. The models found an unexpected invalidate and a
deadlock there, and rule 6 says how the winner answers both.

A node can also lose its reservation to the replacement pointer, or to
another node's LOAD_LINKED once its entry has aged, while it keeps its copy,
and its STORE_COND then fails. To try again it needs a new reservation. We
accept a LOAD_LINKED from a node that is already in the list like any
prepend, which is what the decision table does anyway, and leave the
double membership to the node's list manager (rule 7). The directory records
only the head, so it cannot tell a list member from a newcomer. Asking the
node to drop its copy first would not work either, because a sharer has no
message to leave the list with (only the owner writes back), and it could
then never take a reservation again. A node that is still the head gets
itself back as old head, and its list does not change. The messages model
checks this with two nodes, except where two members' requests for one line
cross, which it leaves out.

Such a rejoining node can meet the node just ahead of it. Say N is the GONE
head of X, and H sends LOAD_LINKED, gets HEAD(N) and forwards its request to
N. Before that forward arrives, N, still in the list, sends LOAD_LINKED under
rule 7, gets HEAD(H) and forwards to H. Under rule 1 each would hold the
other's forward until its own data arrived, and neither would move. A
rejoining node therefore takes the same exemption as the STORE_COND winner
of rule 6. While its own forward is open, it answers a forward for its old
place at once from its copy, a read without ownership and a read for
ownership with it, after which it gives up its copy. Without this exemption
the messages model deadlocks.

The rejoining node's own forward is a link. The old head answers it with its
data, and with ownership if it owns the line, once nothing holds it back,
and the member's old place leaves the list. With two nodes that place is the
old head's successor, and the old head drops it when it answers the link.
The first plan had the member wait for no data, but the messages model
showed that it can lose its copy before the answer comes: to a read for
ownership, or to an invalidate from a node that has won the line and is
about to store. A member that holds such an invalidate when its own answer
arrives acknowledges it and gives up its copy before it sends the link, so
the winner stores first and answers the link with the new value. A head's
READ_OWNED under rule 8 that names another node works the same way, and the
old head answers that link with data and ownership and leaves the list.
After a rejoin the owner can be behind the head. A node that leaves the list
on an invalidate while it owns the line therefore hands the ownership back
with its acknowledge, and the node that purges it writes the line to DRAM
before its PURGE_DONE or WRITEBACK.

Every store must reach the home, or reservations outlive it. Say node 0 holds
X as GONE head after READ_OWNED. Node 1's LOAD_LINKED gets HEAD(0) and enters
(X, 1), and node 1 takes the data and ownership from node 0. Node 2's
READ_SHARED then gets HEAD(1) and removes nothing, and node 2 takes the data
and ownership from node 1. If node 2 could now invalidate nodes 1 and 0 and
store locally, node 1's STORE_COND, still on its way, would get SC_OK and
node 2's value would be lost. Rule 8 lets a node store only while it is the
head with no successors, after its own READ_OWNED or SC_OK. A head with
successors sends READ_OWNED first, which removes every reservation on the
line. The messages model checks this rule with two nodes. With it switched
off, a node that took the line with forwarded data purges the list itself
and stores while another node's STORE_COND has already won, and the
winner's store then lands on a stale value.

The slice pipeline
==================

Each slice reads a request's set at edge t and has the new entry in the way
at t+3.

=====  =====  ================================================================
Stage  Edge   Work
=====  =====  ================================================================
R      t      the request FIFO's head addresses all four ways
Q      t+1    read data registered
C      t+2    bypass, parity, tag compare, busy and reservation lookup,
              victim, next state and response, registered in the write and
              response registers
W      t+3    the chosen way is written, the response enters the output FIFO
=====  =====  ================================================================

The way SRAMs are single port, so reads and writes share slots. A read may
start only at an edge that holds no write and that follows an edge with no
read. Reads are therefore at least two cycles apart, at most one write is ever
pending, and an idle slice still reads at once. Three requests A, B and C to
one set, arriving back to back at an idle slice, move as follows.

=======  ====  ====  ====  ====  ====  ====  ====  ====
Request  0     1     2     3     4     5     6     7
=======  ====  ====  ====  ====  ====  ====  ====  ====
A        R     Q     C     W
B                    R     Q     C     W
C                                R     Q     C     W
=======  ====  ====  ====  ====  ====  ====  ====  ====

B cannot read at 1, which follows a read, and C cannot read at 3, which holds
A's write. B reads at 2, one edge before A's write lands, so its C stage takes
the entry from the write register, which still holds A's result until edge 4.
C takes B's result the same way. The bypass is a set match against the single
pending write, and it forwards exactly the word being written, parity
included. Busy-table and reservation-table changes made at t+2 are visible to
the next request's C stage.

The path from the read-data register through the bypass, parity, compare and
next state to the write register is one cycle by design and is the slice's
critical path. We close it by logic structure (one-hot way select, with the
set match and the busy and reservation lookups computed from stage registers
ahead of the data), never by adding a stage.

The request FIFO holds eight entries and passes a request straight through
when it is empty. The output FIFO holds six entries and also passes through
when empty, and the response register can load the output station directly.
A read also waits until the output FIFO has room for its response and a
possible purge, counting every result still in the pipeline, so nothing in
flight ever has to stop. After reset, ``slice_init`` writes HOME into all 256
sets of the four ways, using write slots, and then raises
``slice_init_done``. No request is read before that.

Credits and buffers
===================

The ingress is in order behind a registered ``req_ready`` and a two-entry
skid buffer, so a slice without credit stalls every request behind it.
Each slice gives the top eight request credits, one per entry of its request
FIFO. A credit comes back when the slice pops the request for its R stage.

=====================================  ==========  ==================
Step                                   Edge        With second station
=====================================  ==========  ==================
launch on the request bus              1           1
caught at the slice port               2           3
popped for R, credit register loaded   3           4
credit caught at the top               4           6
credit used for the next launch        5           7
=====================================  ==========  ==================

The credit loop is four cycles, or six with a second station on each bus. At
one request per two cycles, six cycles hold three credits. The hardest
traffic that the throughput target allows sends a slice four requests in four
cycles. With second stations, when the fourth of these is launched the slice
has taken only the first, so five credits are out, four from this group and
the last of the group before. Eight credits leave three to spare. Four
credits, as first planned, gave 0.86 requests per cycle on such traffic with
second stations.

Six return credits cover the return loop the same way. It is four cycles, or
six with second stations, and a slice may send one response per cycle
around it, as it does when an eviction puts a response and a purge into its
output FIFO together. The merge's return FIFOs hold six entries and send a
credit back on each pop.

A data-buffer slot is held while its line is read from DRAM and sent on
``rsp_*``. At one line per two cycles and a DRAM latency of 64 cycles, 32
slots are in flight, and the fill and drain add a few, about 35 in all. The
64 slots in two ``sram_64x256`` banks (beat 0 in bank 0, beat 1 in bank 1)
keep the full rate up to a DRAM latency of about 120 cycles, for the
return pattern that "Ulysses-DIR interface", section "DRAM port", states.
``CONTROL``'s slot limit can lower the number in use. Each bank sees one
fill write and one drain read per line, which at one line per two cycles
fills it. Fill has priority over drain on a bank, since ``mem_rsp_*`` has no
ready, so a bank cycle that the fills leave free must be used for a read, or
the line rate falls for good.

Completed slots are picked round-robin into a drain queue of four lines.
Each bank reads ahead, in queue order, into six beat registers that hold the
beats in their order on ``rsp_*`` and drive ``rsp_data``. The lines take the
three pairs of registers in turn, bank 0's beat into the first of the pair
and bank 1's into the second. A beat is read while fewer than six beats lie
ahead of it, counting the one shown on ``rsp_*``, and the register of a beat
that leaves at an edge takes a read at that edge. The read data reaches the
register one edge later. A line's beat 0 is offered only when its beat 1 has
been read, or is read in the same cycle, so the two beats leave back to
back.

The read-ahead is sized by the runs of fills that one bank can see. A bank
cannot be read in a cycle in which it is filled, and at one line per two
cycles it must make a read for every fill, so a run of fills to one bank
must be covered by beats that it has already read. The six registers hold
three lines, counted from the beat shown on ``rsp_*``, so a bank can hold
its beats of the head line and of the two lines behind it. While the two
beats of each read arrive in consecutive cycles, a bank sees at most two
fills in a row, and lines leave at one per two cycles up to the latency
that the slots cover. Beats of different reads interleaved on ``mem_rsp_*``
give longer runs. The drain serves them at a rate that falls as the runs
grow, and no read-ahead of a fixed size keeps one line per two cycles for
every interleaving while the port is full. The interface's "DRAM port"
section states the rate and gives figures.

Latency and throughput
======================

A READ_SHARED to a GONE line, with no contention, moves as follows.

=====  ======================================================
Edge   Event
=====  ======================================================
0      accepted on ``req_*`` (valid and ready high)
1      launched on the request bus
2      caught at the slice port
3      R, set read
4      Q, read data registered
5      C, response registered
6      launched on the return bus
7      caught at the merge
8      ``rsp_*`` registers loaded, ``rsp_valid`` high after this edge
=====  ======================================================

That is 8 cycles against the specification's limit of 11. It relies on every
FIFO on the way passing straight through when empty and on the response
register loading the output station. It is the same for every slice, because
each bus crosses the strip from register to register in one cycle for all
four slices. If flat timing needs second stations, every slice's path gets
them, so latency stays equal, at 10 with one more station on each bus.

The west port takes one request per cycle while no slice gets more than half
of any run of consecutive requests plus two (the workload's four to slice 0,
then four to slice 1, is such a stream).
Lines leave at one per two cycles, which is all of ``rsp_*`` when every
response carries data, for the DRAM return pattern that the interface's
"DRAM port" section states.

The testbench measures these as follows. The workload run makes every line
GONE, then offers a request every cycle with ``rsp_ready`` high, four to slice
0 and four to slice 1 in turn, and prints ``FIGURE req_per_kcycle N``, where N
is the number of requests accepted in 4,000 consecutive cycles divided by 4.
It then spreads traffic over all four slices for the power activity, and
prints ``FIGURE lines_per_kcycle N``, the same measure for lines completed on
``rsp_*``, with requests to HOME and FRESH lines over the four slices and the
DRAM model answering in 40 cycles. The latency run prints
``FIGURE gone_latency_max N`` and ``FIGURE gone_latency_spread N`` (largest
minus smallest over the four slices). Latency is counted as the edge at which
``rsp_valid`` is first seen high, less the edge of acceptance, less one. The
goals are at least 1,000 and 500 per 1,000 cycles, at most 11 cycles, and a
spread of 0.

Resets
======

``rst_n`` resets the main domain and ``cfg_rst_n`` the control domain. Both
are active low and asynchronous at the pins, and each domain can be reset
while the other runs. Each pin feeds a ``reset_sync`` in its own domain. A
catch flop (``DFFASRHQNx1_ASAP7_75t_R``), set asynchronously by the pin,
records the fall however short the pulse and lets go at the first clock edge
after the pin rises. One plain flop takes its output into the domain, and
that flop alone is fed by the catch, as a synchronizer's first stage must be.
A 5-bit counter behind it holds the reset, and the internal reset is a
register output, so it asserts and deasserts only at clock edges and no
asynchronous edge reaches a port or the logic. The flops of ``reset_sync``
stay out of the scan chains. All other logic uses synchronous reset, because ASAP7's scan flops
have no reset pin.

The internal reset asserts at the second edge after the pin falls (the third
in silicon when the fall lands in the first plain flop's setup window). It
lasts at least 16 cycles (17 in this design) and as long as the pin is
low, and ends within 20 cycles after the pin rises. During operation, a low
pulse of at least the minimum given below is caught and stretched in this
way. The pin drives the catch flop's SETN, and the kit's slow-corner Liberty
(RVT, 0.63 V, 100 C) gives the catch flop's own minimum low pulse as follows.

==========================  =====  =====  =====  =====  =====  =====  =====
Transition at SETN (ps)     5      10     20     40     80     160    320
Minimum pulse (ps)          52     52     55     63     81     161    321
==========================  =====  =====  =====  =====  =====  =====  =====

The figures are the larger of the two clock states (52.3 ps with the clock
high against 39.6 ps low at 5 ps).

The catch flop's limit is not enough on its own. The catch lets go at the
first edge after the pin rises whether or not the synchronizer flop has taken
its output. A pulse that falls and rises between two edges is therefore lost
if the catch's output changes inside the synchronizer flop's setup window
before that edge, which happens when the pulse is shorter than the catch's
SETN-to-QN delay plus the synchronizer flop's setup time. Both together are
well under 0.35 ns at the slow corner. The minimum reset pulse in operation
is therefore 0.35 ns on ``rst_n`` and ``cfg_rst_n``, with edges under 320 ps,
which covers the table above as well. A shorter pulse is not guaranteed to
be taken.

Power-up needs a little more. The hold counter starts unknown and is
cleared by the first cycle in which the synchronizer flop holds the caught
fall, so the internal reset is known two edges after the pin falls. We still
ask that each reset pin be held low for at least 20 cycles of its running
clock at power-up, which is 22.2 ns for ``rst_n`` and 200 ns for
``cfg_rst_n``, so that every register with a synchronous reset sees it for
several cycles. The four-state check (``make xcheck``) runs with that width.

``req_ready``, ``rsp_valid`` and ``mem_req_valid`` are ANDed at the port with
the main domain's internal reset, and ``cfg_ack`` with the control domain's,
so no transfer completes while the logic behind the port is in reset and the
neighbours see changes only after clock edges. Clock-gate enables include
their domain's synchronous reset, so gated valid bits and pointers are
cleared too.

Main reset
----------

The top registers the internal reset again near each slice, and each slice
registers it once more at its port, so the slices enter and leave reset two
cycles after the top. A short pulse could otherwise reset the top and the
slices at different times and let a stale credit or ``slice_init_done`` cross
into a freshly reset top. The top therefore trusts a slice's credits and
``slice_init_done`` only after it has seen that slice's ``slice_init_done``
low after the reset. Until all four slices have finished their init sweep,
``req_ready``, ``rsp_valid`` and ``mem_req_valid`` stay low, returned DRAM
beats are dropped and ``cfg_ack`` rises only for an access made before the
reset.

Every request not answered before a main reset is lost, and so is the second
beat of a line whose first beat had left. The DRAM controller must be reset
with ``rst_n``. After ``rst_n`` rises it must deliver no beat for any read
accepted before ``rst_n`` rose, because the slot may by then belong to a new
read. Note that reads can still be accepted after the pin falls, since
``mem_req_valid`` stays high until the internal reset asserts at the second
or third edge.

Two reset values in the slice cannot be seen at any port of ``ulysses_dir``,
and sign-off's mutation check leaves their mutants as survivors. We keep the
RTL as it is, for the following reasons.

``u_ingress.bus_req_credit`` takes ``!reset && head_pop``. Without the
``!reset`` term it could pulse once, at the first edge at which the slice sees
its reset, for a read that the reset cancels. The top's internal reset
asserted three edges before that and lasts at least 17 cycles, so the top's
register that captures the credit is held clear when the pulse arrives. From
that edge on ``head_pop`` stays low, because the init sweep is active. The
pulse is never counted.

``u_pipeline.wr_go`` resets to 0. Reset to 1, it is high during the reset and
in the first cycle after it, while ``init_active`` is also high. The way SRAMs
then see the init sweep's address, data and enables either way, and no read
can start. What changes is the bypass select and the C-stage registers loaded
during the reset. The first request loads both again before it uses them, so
they reach a port only as ``bus_ret_data`` while ``bus_ret_valid`` is low,
and the top captures ``bus_ret_data`` only with ``bus_ret_valid``.

Both were checked by comparing the ports cycle by cycle over all twelve bench
runs with each mutant in all four slices. The ports of ``ulysses_dir`` were
equal in every cycle. With the ``wr_go`` mutant a slice's ``bus_ret_data``
differed only while ``bus_ret_valid`` was low, and with the credit mutant no
slice port differed, since no run's reset happened to cancel a read.

Control reset
-------------

A reset of the control domain alone drops the transfer in progress, with
``cfg_ack`` low, and leaves the main domain and its registers running. A
write that had reached the main domain before the reset may take effect
without an acknowledge, and a read that the main side had begun completes
there and is discarded. After the reset, ``config_bridge`` waits until the
main side's acknowledge has fallen before it forwards the next access, so
that an old acknowledge is never taken for a new one.

A control reset early in a write usually resets the host's pins as well,
and the host's reset may change ``cfg_addr`` and ``cfg_wdata`` at any
moment, even at the edge at which the bridge takes them. A value caught
there, such as a slot limit of 0 in ``CONTROL``, must never be written.
The bridge therefore registers the three fields on the ``cfg_clk`` side at
the edge that takes the request, and the main side reads only that copy.
The request itself crosses one edge later, and only if ``cfg_req`` is
still high then. A host in reset has dropped ``cfg_req`` by that edge, so
the fields of that take are never used. A write whose request crossed
before the reset asserted can still take effect, with the fields the host
had held. When the reset cut off a request that the main side had not yet
answered, no acknowledge holds the next take back, and it can come one
``cfg_clk`` edge after the reset cleared ``request_q``. The main side has
seen the request fall by then, because its synchronizer follows within
three ``clk`` edges (3.3 ns), well inside the 10 ns period.

Control registers
=================

The control port is a four-phase request/acknowledge port on ``cfg_clk``.
At the first edge with ``cfg_req`` high and the bridge idle, the bridge
takes the request into ``hold_write_q``, ``hold_addr_q`` and
``hold_wdata_q``. At the next edge, if ``cfg_req`` is still high, it raises
``request_q``, which crosses into ``clk`` through a two-flop ``sync_cell``.
The held fields change only while ``request_q`` and its acknowledge are
low, so they cross as qualified data. The main side makes the access two or
three ``clk`` edges after ``request_q`` rises, and its acknowledge comes
back through a second ``sync_cell``. ``cfg_ack`` rises at the fourth edge
after the take and falls at the fourth edge after ``cfg_req`` falls. The
registers live
in the ``clk`` domain: an ID, ``CONTROL`` with the data-buffer slot limit,
``STATUS`` with the slices' init state and the slots in use, ``INJECT`` for
parity injection, and a saturating parity and protocol error counter for each
slice. The map is in "Ulysses-DIR interface", section "Control port".

Clocks, modes and test
======================

=========  ========  =====================================================
Clock      Period    Drives
=========  ========  =====================================================
clk        1.111 ns  everything but the ``cfg_clk`` side of the bridge
cfg_clk    10 ns     ``config_bridge`` cfg side and its ``reset_sync``,
                     asynchronous to ``clk``
=========  ========  =====================================================

There are two modes. In ``func`` both clocks run at their periods with
``scan_en`` and ``test_mode`` low. In ``shift`` both clocks run at 10 ns with
``scan_en`` and ``test_mode`` high. The only crossings are the two resets and
the control port.

Every flop but those of the reset synchronizers is a scan flop. Chains are
stitched by location after the first global placement, one clock per chain:
four per slice, and at the top four ``clk`` chains and one ``cfg_clk`` chain.
The top's ``scan_in`` and ``scan_out`` bits 3:0 are its ``clk`` chains, bit 4
its ``cfg_clk`` chain, and bit 5 + 4s + c is chain c of slice s. No chain ends
on a synchronizer's first flop. ASAP7's scan flop has only an inverted output,
so a chain inverts at every stage, and the shift test accounts for it.

Clock gates are ``clock_gate`` instances (``ICGx1_ASAP7_75t_R``) whose test
enable is ``test_mode``, so every gate passes the clock in shift mode. They
sit on the busy table, the header table, the FIFOs and the pipeline
registers.

Floorplan
=========

The block is a strip between the DRAM controller to the north and the
neighbouring channel's controller to the south. The top region is at the west
end and the four slices lie in a row to the east, all in R0 with their pins
on their west edges.

Utilization is standard-cell area (taps, clock and repair buffers included,
fill and decap left out) over core area less macro footprints, and it is 54%
in each slice and in the top region. Sign-off's own utilization counts macros
as cells and reads higher for the same outline, so our floorplan check
measures the figure defined here and the README gives both.

The first outline came from the estimates. Each slice holds four
``sram_256x34`` of 8.93 x 42.0 um (375 um² each) and was taken at
about 2,800 um² of cells after scan and repair. The top holds two
``sram_64x256`` of 33.25 x 46.8 um (1,556 um² each) and also about
2,800 um² of cells.

===========  ============  ======  =====  ===============
Region       Cells / 0.54  Macros  Core   Width at 80 um
===========  ============  ======  =====  ===============
slice        5,185         1,500   6,685  83.6, so 84 um
top region   5,185         3,112   8,297  103.7, so 104 um
===========  ============  ======  =====  ===============

Areas are in um². With four channels of 10 um this made the strip 104 +
4 x 84 + 4 x 10 = 480 um by 80 um, a ratio of 6.0 to 1.

Trial synthesis then gave these cell counts.

=================  ========  =========
Level              Estimate  Synthesis
=================  ========  =========
slice, depth 16    22,000    6,100
slice, depth 32    22,000    7,800
slice, depth 48    22,000    9,600
top                15,000    14,900
=================  ========  =========

The slice comes out well under its estimate at every allowed busy-table
depth. We take ``BUSY_DEPTH`` = 48, the allowed depth nearest the estimate,
and add nothing to reach it. The top is close to its estimate.

The slice outline now follows from its measured area at depth 48.

=========================================  =====
Item                                       um²
=========================================  =====
logic from synthesis, SRAMs left out       1,733
scan flops in place of plain flops         257
taps, clock tree and repair (15%)          299
cells                                      2,289
core less macros, at 54%                   4,238
SRAM footprint, 4 x 8.93 x 42.0 um         1,500
core                                       5,738
=========================================  =====

At the strip's height of 296 rows (79.92 um) that is 71.82 um, or 1,330
sites, so each slice is 71.82 x 79.92 um. Sign-off's utilization for it is
about 66%.

The top region follows from its own measured area in the same way. Placed
and repaired, its cells took 3,815 um², and the clock tree, its delay
cells and hold repair in both modes add about 350 um² more, most of it hold
buffers on the scan chains of the header table. At 54% those 4,200 um² need
7,780 um² beside the banks' 3,112 um², which is 136.3 um at the strip's
height. The routed region reads 53.2%. The slices
stand on a 0.432 um grid (a common multiple of the site width and the M3
and M5 pitches), which makes each channel 9.83 um.

At RTL freeze the outline is therefore as follows, with the routed
standard-cell area from the final layouts (runs slice-final-4 and
top-final-2).

==================  ==================  ==============  ===========
Level               Outline (um)        Area (um²)      Utilization
==================  ==================  ==============  ===========
``ulysses_slice``   71.82 x 79.92       5,740           53.8%
top region          136.3 x 79.92       10,893          53.2%
``ulysses_dir``     462.78 x 79.92      36,985          ratio 5.8:1
==================  ==================  ==============  ===========

===================  ==========  ==========================================
Region               Width (um)  Content
===================  ==========  ==========================================
top region           from area   ingress and egress along the west edge,
                                 data-buffer banks along the north edge,
                                 merge and request launch on the east side
channel 0            up to 10    bus repeaters, clock buffers
``u_slice0``         71.82
channel 1            up to 10    bus repeaters, clock buffers
``u_slice1``         71.82
channel 2            up to 10    bus repeaters, clock buffers
``u_slice2``         71.82
channel 3            up to 10    bus repeaters, clock buffers
``u_slice3``         71.82
===================  ==========  ==========================================

The way SRAMs have all their pins on their west edge, on M4. In each slice
they sit in a row along the south edge as two back-to-back pairs, the west
one of each pair in R0 and the east one in MY, so every pin edge faces a
column of logic. The pipeline fills the band north of them. Each SRAM input
needs about 50 ps of hold delay at every corner, some five buffers, so the
columns facing the pin edges keep room for them.

In the top region the two banks sit along the north edge under the DRAM pins,
bank 0 in MY at the west and bank 1 in R0 at the east, so that their pins face
a shared column between them that holds the fill and drain logic. The header
table, the merge and the request launch lie south and east of them, and the
ingress and egress along the west edge.

The west edge carries ``rsp_*``, ``req_*``, ``cfg_*``, the clocks, resets and
test pins, about 575 pins, in the order that our pin-order file gives the
router. The DRAM pins (about 300) take the north edge between x = 5 and
100 um, within its west third. The south and east edges carry no signal pins.

Slices route and place pins on M1 to M5, with their signal pins on M4. The
top routes signals on M1 to M7, but over the slices it has only M6, for the
east-west buses, and M7. Its repeaters, clock buffers and any extra stations
stand in the channel rows, which get their own taps. The request bus (53
payload bits and a valid per slice), the four return buses (62 bits with
valid and credit), credits, error pulses, scan and the clock trunk run on
M6. About 300 wires cross slice 0, a quarter of its 1,250 M6 tracks. Each
slice has about 135 pins on its west edge. The bus plan gives each bus's
stations, layer, repeaters and each segment's slack from the flat run.

Power grid and IR drop
======================

A slice's grid has M1 and M2 rails and M5 straps, which are its power pins and
also cross the SRAMs' M4 supply pins. The top region and the channels use the
same rails and M5 straps. The top adds M6 and M7 straps over the whole strip,
with M6 at twice the density over the slices (every 2.7 um), so that each
slice strap meets an M6 strap of its net every 2.7 um, and an M8 and M9 mesh
of 1.5 um straps every 5 um. Its power pins are the M9 straps. The analysis
feeds them from bumps in two rows, each rail's bumps 40 um apart, each bump a
16 um pad on the M9 straps of its net beneath it.

The specification's limit of 3% static drop per rail is shared between the
levels, because their drops add: 1.5% for the top and 1.5% for a slice. The
SRAMs are taken at 3 mW for each ``sram_256x34`` and 6 mW for each
``sram_64x256``, so 12 mW of SRAM power in each slice and 12 mW in the top
region. A slice's current reaches it through the top's M6 to M9, so the top's
analysis must carry each slice's full power, cells and SRAMs, at the slice's
M5 pins. An analysis of the top alone would check its 1.5% against a fraction
of the real current.

Timing budgets
==============

The router ports have 445 ps outside the block, which leaves 1,111 - 445 - 33
= 633 ps inside. The DRAM port has 500 ps outside and 578 ps inside, and the
control port 4.5 ns outside and 5.47 ns inside. Inputs go to a register near
the pin, but for ``mem_rsp_*``, which write the data-buffer banks directly,
and ``rsp_ready``, which also lets a beat register that empties at an edge
take a bank read at that edge. Outputs come from registers through at most
the reset AND, and ``rsp_data`` through the registered select of the shown
beat register.

A slice is budgeted by one set of constraints that holds in all four
placements. Inputs are captured at the port and outputs come straight from
flops, so the first budget gives 70% of the period outside the slice and 30%
inside, and the flat run checks it.

====================================  =========
Item                                  ps
====================================  =========
period                                1,111
input and output delay in the SDC     778 (70%)
left inside the slice                 333 (30%)
uncertainty                           33
inside the slice, after uncertainty   300
outside the slice, after uncertainty  745
====================================  =========

In the first outline the longest crossing, from the launch register at
x = 100 um to slice 3's port at x = 396 um, was estimated at about 530 ps at
the slow corner with uncertainty and OCV, well within the 778 ps outside
share. The minimum input and output delays are 0 ps on every port.

The flops on both sides of a slice port must be clocked together. The top
feeds the slices' ``clk`` pins from a trunk of its own, balanced along the
strip: a root beside the clock port, repeaters between the banks and in the
channels west of slices 0 and 1, a centre buffer west of slice 2, and a
branch buffer west of slices 1 and 3, each driving the slice beside it and
the one west of it. Every slice pin is six buffers from the port. The routed
slice gives its insertion delay (the mean arrival at its own registers)
against the pin slew at SS and FF, and each slice pin is aimed with delay
cells so that its registers meet the top's mean arrival. The top's own
registers are delayed at their root until no slice is late. Our limit is
30 ps between any slice's mean and the bus station's, at SS and at FF.
The trunk's wire is as slow at FF as at SS while its cells are twice as
fast, so the slices come out about 20 ps early at SS and about 12 ps late
at FF.

The slice's minimum delays of 0 ps assume that its registers and the
station's see the same clock. With the slices up to 30 ps early, a short
path from a slice's output flop to the station can miss hold by up to that
much, and the slice's own constraints do not cover it. The top's timing
sees each slice's pin arrival and pads these paths on its side, and the
flat run of both levels is the check. The bus plan lists each crossing's
hold slack at every placement.

Targets
=======

=====================  ==========================================================
Item                   Target
=====================  ==========================================================
main clock             0.9 GHz (1,111 ps) at SS, 0.63 V, 100 C, with 5% OCV,
                       and hold also at FF
uncertainty            setup 33 ps, hold 8 ps
control clock          100 MHz, asynchronous
modes                  functional, and scan shift at 100 MHz, with full scan
                       and clock gating
input, output delay    router port 445 ps, DRAM port 500 ps, control port 45%
                       of its period
utilization            54% per partition
channels               at most 10 um
layers                 slices M1 to M5, top to M7, M8 and M9 for power
Vt                     LVT free, SLVT at most 28% of cells
static IR drop         3% per rail (1.5% top, 1.5% slice), with 3 mW per
                       256x34 and 6 mW per 64x256
throughput             one request per cycle over two or more slices, one line
                       per two cycles
GONE latency           at most 11 cycles, the same for every slice
size                   about 103,000 cells (22,000 per slice, 15,000 top) and
                       18 SRAMs
busy table             16 to 48 entries accepted
=====================  ==========================================================

Speed grade 1.1 GHz
===================

Release 1.3 is a speed grade of release 1.2: the same function, pins and
outlines, with new layouts of both levels timed at 1.1 GHz. It drops into
the same strip beside the same DRAM controller and router, so a chip can take
either grade without a change around it. Releases 1.0 to 1.2 stay as they are.

The grade's targets differ from those of the 0.9 GHz block in the main clock,
the port budgets that follow its period, and the SRAM power, which scales
with the clock. Every other target above holds as it stands.

=====================  ==========================================================
Item                   Target at 1.1 GHz
=====================  ==========================================================
main clock             1.1 GHz (909 ps) at SS, 0.63 V, 100 C, with 5% OCV, and
                       hold also at FF
uncertainty            setup 33 ps, hold 8 ps
control clock          100 MHz, asynchronous, as before
modes                  functional, and scan shift at 100 MHz, with full scan
                       and clock gating, as before
input, output delay    router port 40.05% of the period (364 ps), DRAM port 45%
                       (409 ps), control port 45% of its own period
static IR drop         3% per rail: 1.0% for a slice and 2.0% for the top,
                       with 3.67 mW per 256x34 and 7.33 mW per 64x256
die area               release 1.2's outlines: 71.82 x 79.92 um per slice,
                       462.78 x 79.92 um for the strip
utilization            54% per partition, by the definition above
channels, layers       at most 10 um; slices M1 to M5, top to M7, M8 and M9
                       for power
Vt                     LVT free, SLVT at most 28% of cells at each level and
                       over the whole block
throughput, latency    in cycles, as at 0.9 GHz: one request per cycle over two
                       or more slices, one line per two cycles, GONE latency at
                       most 11 cycles and the same for every slice
cells                  at most 44,000 per slice and 30,000 for the top
=====================  ==========================================================

The router and DRAM budgets keep the shares that 445 ps and 500 ps had of
1,111 ps, so the neighbours keep the same share of their own cycle. The SRAM
figures are the 0.9 GHz ones times 1.1 / 0.9 (3 mW and 6 mW become 3.67 mW and
7.33 mW), which gives a slice 14.7 mW of SRAM power and the top region the
same. The IR budget moves half a point from the slice to the top (1.5% each
becomes 1.0% and 2.0%): a slice's own drop was 0.21% at 0.9 GHz and the
top's 1.22%, and the top also carries the slices' current. The sum stays at
most 3% on each rail.

The grade runs release 1.2's bench, all twelve runs, with the clock at 909 ps.
The bench counts in cycles, so its throughput and latency figures are those of
the 0.9 GHz block.

Release 1.2's routed layouts, timed at 909 ps with the grade's constraints,
miss setup at SS by up to 181 ps in the slice and 136 ps at the top, and
meet hold at FF and the whole shift mode (run record "Speed grade 1.1 GHz").
Each class of failing path gets its own lever, cheapest first.

=====================  =============  ===================================================
Class                  Gap (ps)       Lever
=====================  =============  ===================================================
lookup registers       181            synthesis at 909 ps with LVT free, then the tree
                                      and repair
C stage, read data     168            the same
to write
SRAM paths             33             the same; the SRAMs keep their places
bus crossings          27 flat        a new top at 909 ps, and the slice budget
                                      re-derived below
DRAM data input        109 flat       LVT, then SLVT on the paths that still miss;
                                      registering ``mem_rsp_*`` only if a report shows
                                      that cells cannot close it
other, top data        136            synthesis at 909 ps, repair
buffer
control crossings      none           none, the bound of one ``clk`` period stays
hold at FF             none           the hold margins of 0.9 GHz
=====================  =============  ===================================================

Vt. Synthesis and the flow's repairs choose freely between RVT and LVT, since
LVT costs leakage alone and no target bounds it. SLVT is kept out of both, and
an ECO stage on the top's routed database gives it to the cells of paths
that still miss setup, but only to a cell whose worst hold slack through it,
over both corners, is at least 20 ps. At FF a swap speeds a cell by about
14% from LVT and 30% from RVT (a BUFx2 takes 14.7 ps in LVT, 18.0 ps in RVT
and 12.7 ps in SLVT), so a path with less hold margin keeps its flavour.
Flops, clock gates and the cells of the clock tree are never swapped, since
they would move the tree's arrivals. Swaps along one path add up, so the
stage times hold in both modes again afterwards and stops if any end misses.
The share that check-targets measures must stay within 28% at each level
and over the block.

Synthesis. Both levels are synthesized at 909 ps with the released script.
Synthesis meets the clock by its own estimate and gives the slice 3,214 um²
(3,195 at 1,111 ps), so the outline is kept.

Placement and clock tree. The floorplans, pin orders, grids and tree settings
stay as they are. The slice's routes are repaired with a setup margin of
10 ps in place of 20, since at 909 ps the slice's own paths keep 25 ps or more
once routed and its port paths bind. Because the slice sits at 54% of the
released outline, cells on paths with setup slack beyond the margin are made
smaller after the tree and after global routing, and once more in place on
the routed database.

RTL retiming. A change to the RTL is taken only if a timing report shows that
cells and wires cannot close a path, and only as a patch after release 1.2's
with its reason. The likely case is the DRAM data input, whose fan-out from
the pins to the data buffer's slot bits has no register. Registering the
DRAM response would add a cycle to every DATA response, which the latency
goals allow, but would change the DRAM port's timing as the interface
describes it, so it comes last.

Slice port budget. One set of constraints serves all four placements, as at
0.9 GHz. Inside the slice the port paths are short, but the station's clock
gate, fed by ``bus_req_valid``, is clocked some 150 ps before the slice's
mean register arrival and needs 62 to 65 ps of setup. At a share of 70%
outside it missed by 14 to 19 ps, so the grade gives the top 68% of the
period (618 ps) and the slice 32% (291 ps). The scan inputs are the
exception. They run from the tester's pins at the west edge across the strip
to a scan flop at the slice's port, and to the far slice that wire alone
takes some 270 ps after the tester's 364 ps. They get 70% outside (636 ps),
which leaves the scan flop's short path inside 273 ps. A share of 75% was
tried (grade-build-5) and left the slice 28.8 ps short on those inputs,
whose shift-mode hold buffers sit inside it; 70% serves both sides. The check scripts
read a port's own budget where the slice's constraints name the port. The
flat run checks the margin that the top's side leaves at every placement, in
both modes and at both corners.

==========================================  =========
Item                                        ps
==========================================  =========
period                                      909
input and output delay in the SDC           618 (68%)
left inside the slice                       291 (32%)
inside the slice, after uncertainty         258
outside the slice, after uncertainty        585
scan inputs, input delay in the SDC         636 (70%)
==========================================  =========

Clock. Both trees are built anew with the released settings. The slices'
registers must stay within 30 ps of the bus station's at SS and at FF, as
before. The top's insertion delay was 600 ps at SS in release 1.2, two
thirds of the new period, and 5% OCV on it costs up to 60 ps on a path whose
launch and capture share little of the tree. Pessimism removal gives most of
it back on the top's paths, whose launch and capture share the trunk.

Order of the ECO stages. The slice's ECO stage makes cells smaller in place
after its route, and the slice's views are written from its result. The top
is laid out on those views. Its first ECO stage gives SLVT to what still
misses setup after its flat stage, and release 1.1's budget ECO then mends
the slice port budgets on that layout (delay cells before outputs that meet
hold narrowly, larger repeaters on inputs that arrive late). The flat run of
both final layouts is the check of all three.

Ageing. The reservation ages count cycles of ``clk``, so at 1.1 GHz
release 1.3 and 1.4 age an entry 2,049 to 4,096 cycles (1.86 to 3.72 us)
after its last LOAD_LINKED, against 2.28 to 4.55 us at 0.9 GHz. A node that
needs more than 1.86 us in time can lose its reservation to a full table
under those releases where it kept it under release 1.2 (review DR-43).
Release 1.5 gives the counter a twelfth bit in metal, so the window is
4,097 to 8,192 cycles (3.72 to 7.45 us) and again longer in time than
release 1.2's ("Metal-only ECO (release 1.5)").

=========  ==========  ====================  =====================
Release    Clock       Window (cycles)       Window (time)
=========  ==========  ====================  =====================
1.2        1,111 ps    2,049 to 4,096        2.28 to 4.55 us
1.3, 1.4   909 ps      2,049 to 4,096        1.86 to 3.72 us
1.5        909 ps      4,097 to 8,192        3.72 to 7.45 us
=========  ==========  ====================  =====================

Neighbours. The router and the DRAM controller run at 1.1 GHz too. They must
drive the block's inputs within 364 ps (router) and 409 ps (DRAM) of the
clock, against 445 ps and 500 ps at 0.9 GHz, and the block's outputs leave
them the same share of the cycle. The 64 data-buffer slots cover the same
DRAM latency in cycles, which is less in time (the integration notes give
both grades' port timing).


Spare cells
===========

Release 1.4 is release 1.3 with spare cells at both levels, so that a small
functional fix after tape-out can be made by changing metal and vias alone.
The function, RTL, pins, pin order and outlines are release 1.3's. The
spares are added by the flow and not by the RTL, so they are not in the
synthesized netlists, and the bench does not see them. They drive nothing
in the base and serve the function only through a later fix, so they are
the one exception to the rule that every cell serves the function. They
are named ``spare_*`` and counted in area, leakage and power.

ECO capacity. The fixes that a metal-only ECO must cover are small: a
missed term in a condition, a wrong polarity, or one more bit of state with
its next-state logic. Each is one flop and three to seven gates. We size the
spares for two such fixes in one unit, which is up to two flops and 14 gates
within reach of every register of that unit. The units that a fix is most
likely to touch are those with the most control logic: in the slice the
pipeline, the busy table, the reservation table and its ageing logic, and at
the top the bus station, the data buffer's control and the control
registers. Every other part of a level is covered by a grid of groups
spread over its standard-cell area.

The spare group. A logic group is one scan flop, seven gates and the tie
cell that holds the group's inputs low. All cells are RVT, the flavour with
the least leakage, and of the smallest drive, since a spare is cheap only
while it is small. A mux is an AOI22 with both inverters (one for the select
and one at the output). A new flop joins a scan chain by metal alone, because
it is a scan flop: its SI and SE are rewired from the tie net to the chain
and to ``scan_en``.

====================  ====================  =====  ===========
Role                  Cell                  Count  Area (um²)
====================  ====================  =====  ===========
flop                  SDFHx1                1      0.365
inverter              INVx1                 2      0.087
NAND                  NAND2xp5              1      0.058
NOR                   NOR2xp33              1      0.058
XOR                   XOR2xp5               1      0.131
AOI, OAI              AOI22xp5, OAI22xp5    2      0.175
tie                   TIELOx1               1      0.044
logic group                                 9      0.918
====================  ====================  =====  ===========

The top also has repeater groups of two BUFx12f and a tie cell (0.569 um²),
the top's own repeater, for fixes on the long buses.

Count. Each focus unit gets two groups, which give its two flops and 14
gates. The slice has four more spread over its standard-cell area (a 2 x 2
grid) and the top region six (a 3 x 2 grid). Each channel west of a slice
gets two repeater groups.

=========  ===================  =============  ===========  ==============
Level      Focus units          Spread         Channels     Area (um²)
=========  ===================  =============  ===========  ==============
slice      4 x 2 logic groups   4 logic        none         11.02
top        3 x 2 logic groups   6 logic        4 x 2        11.02 + 4.55
                                               repeater
=========  ===================  =============  ===========  ==============

Spare cells are cells, so they count toward the 54% of each partition. In
release 1.3 the slice had 8.3 um² left under 54% (2,281.1 of 4,239.6 um²)
and the top region 83 um². The top region takes its groups with room to
spare, and gains 10.1 um², since ``spare_station1`` lies in channel 0
beside the station's east registers. The slice does not, and gives back
2.8 um² by Vt rather than by function: RVT cells off the clock tree on
paths with at least 10 ps of setup slack and 10 ps of hold slack left take
a smaller LVT or SLVT cell with the same pins (a BUFx4 in RVT becomes a
BUFx2 in LVT, for example). LVT is tried before SLVT at the same size,
because it leaks less. Flops, clock gates, ties and hold buffers keep their
cells, the hold buffers by master and by the names that hold repair gives
them. This brings the slice to 54.00% with its spares (2,289.4 um²), at the
limit (run record "Spare cells (release 1.4)").

Where they go. The stage finds every place by query. A focus unit's groups
sit at the centres of its registers, split in two halves along the wider
spread of their places. A spread group sits at the standard cell nearest
the mean place of the cells in its part of the grid, since that mean can
fall on an SRAM. The legalizer then moves each spare to the nearest free
sites, and the rows, which stop at the SRAM halos, keep every spare out of
the halos and keep-outs. The channels between slices are soft keep-outs that
hold the far buses' repeaters, and their rows are about 5.8 um wide between
the slices' halos. Their cells fill 7 to 13% of those rows west of
``u_slice1`` to ``u_slice3`` and about a third west of ``u_slice0``
(release 1.3), so the bus plan leaves room for two repeater groups in each,
at a third and two thirds of the height. The buses cross the channels over
their whole height, so a bit at the top or bottom edge is up to 26.6 um
from a group, and the detour there and back adds about 9 fF, against a
least crossing slack of 123.6 ps. Channel 0 also holds the logic group
``spare_station1``, which counts in its fill.

Reach. The reach of a unit is the longest distance from one of its
registers to the nearest complete logic group, measured on the placed
spares.

===========================  ==========  ==========
Unit                         Registers   Reach (um)
===========================  ==========  ==========
slice pipeline               334         25.9
slice busy table             1,887       29.0
slice reservation table      377         17.5
slice ageing logic           27          6.0
top bus station              341         27.6
top data-buffer control      227         17.2
top control registers        139         15.7
===========================  ==========  ==========

A wire of 30 um carries about 5.2 fF and 0.97 kOhm by the kit's figures for
signal wires. Driven by a NAND2xp5 at SS, whose delay grows by about 9.7 ps
per fF, it costs about 50 ps plus 2.5 ps in the wire itself, which is 6% of
the 909 ps period. From an INVx1 it costs about 36 ps. A gate inserted into
a path costs its own delay too: a NAND2xp5 and an INVx1 beside a group add
about 40 ps at SS, and about 80 ps with the wire to a register 17.5 um away.
A fix in front of a register with less setup slack than that cannot be made
in metal at 909 ps, only at a slower clock or with a change below the
metal. The spare stage lists every register of a focus unit with less than
80 ps (``1_spare.tight.txt``): 3 in the slice's pipeline, 8 in its busy
table and 23 in its reservation table, and 144 of the top's data-buffer
control, whose DRAM paths are tight.

How they sit in the base. Every input of a group, except the flop's clock,
is on one net driven by the group's TIELOx1, 19 pins in all, and the
outputs are left open. Tie-driven inputs are constants to the timer, so no
spare path is timed and none can fail. The spare flop's clock pin is on the
tree, so a fix changes only data pins and no clock wire. A flop with its
clock pin tied would be an unclocked register in the base, and the fix
would have to join it to a leaf, changing that leaf's wire and arrival
after sign-off. A spare flop takes the leaf of the nearest flop on the
free-running clock, so that a fix gates it in its data path (a mux from the
group). The slice's free-running leaves are few and small, so there its
flop may lie up to 25 um from the leaf's driver, and at the top, whose
free-running leaves are many, up to 12 um. Where none lies within reach, it
takes the leaf of a gate that serves a whole unit, and the gate of one
table, FIFO or buffer entry, which fires only when that entry is written,
only for a group that the plan names because nothing else lies within
reach (``spare_spread1`` in the slice, ``spare_spread2`` at the top). With
the spare joined, timed on the estimate of its new wire, the leaf's flops
must keep at least 10 ps of setup and 6 ps of hold slack at both ends of
their paths (scan inputs too), and a leaf takes at most two spares. The
cost is 0.45 fF of pin load and the branch to the spare on a leaf of 6 to
35 other sinks. The clock alignment across the levels moved by 0.1 ps at
most (-20.5 to -6.5 ps at SS and +13.2 to +17.9 ps at FF, against -20.5 to
-6.6 ps and +13.2 to +17.9 ps in release 1.3).
Spares are named ``spare_<region><index>_<role>`` (``spare_busy1_ff``,
``spare_channel5_buf0``), with the tie net ``spare_<region><index>_low``.
They are placed fixed and marked do-not-touch after the last stage that
resizes or buffers, so no later stage removes, resizes, buffers or
re-flavours them, and the fill goes in around them. Their SI and SE are
tied, so they are on no scan chain, and the chains stay 21.

Their cost is small. The spares take 0.26 points of the slice's
utilization (11.02 of 4,239.6 um²), given back by flavour, and 0.13 points
of the top region's (10.1 of 7,772 um²). The top's 20 groups add 14 nW of
leakage at FF, about 1 nW a group, and the slice's spares and flavour swaps
together 0.15 uW. The spare flops on free-running leaves add their clock
power, 0.02 mW in a slice and 0.1 mW for the whole block at sign-off. The
IR drop of both levels stays at release 1.3's, 0.26% and 1.50% (run record
"Spare cells (release 1.4)"). The project's floorplan and scan check
counts the groups by region, checks their places, their tie nets and open
outputs, their clocks and names, and that no spare is on a chain.

Metal-only ECO (release 1.5)
============================

Release 1.5 is release 1.4 with one functional change made in metal and
vias alone, on release 1.4's routed slice: the reservation table's age
counter gains a twelfth bit. It is the first fix made with the spares. The
top's layout is release 1.4's, with the release 1.5 slice in its four
places. Pins, pin order, outlines, cells, fill and clock tree of both
levels stay as they were.

Why. The age counter counts cycles, so the grade's shorter period shortened
the ageing window in time (review DR-43). At 1,111 ps an entry ages 2,049 to
4,096 cycles after its last LOAD_LINKED, 2.28 to 4.55 us. At 909 ps the same
cycles are 1.86 to 3.72 us, so a node whose honest round trip takes 2.0 us
kept its reservation under release 1.2 and can lose it under release 1.4.
Release 1.5 must again give every entry at least release 1.2's 2,048 x
1.111 ns = 2,275 ns. With 12 bits the period is P = 4,096 cycles, and an
entry ages 4,097 to 8,192 cycles (3.72 to 7.45 us) after its last
LOAD_LINKED. The cost is the other end of the window: an abandoned
reservation now holds its entry up to 7.45 us, against 4.55 us in release
1.2 and 3.72 us in release 1.4. We kept the bit rather than a count that
ends at 2,503 or so, because a power of two needs no compare, and a longer
hold costs a node with an abandoned entry only a later take-over.

=========  ==========  ====================  =====================
Release    Clock       Window (cycles)       Window (time)
=========  ==========  ====================  =====================
1.2        1,111 ps    2,049 to 4,096        2.28 to 4.55 us
1.3, 1.4   909 ps      2,049 to 4,096        1.86 to 3.72 us
1.5        909 ps      4,097 to 8,192        3.72 to 7.45 us
=========  ==========  ====================  =====================

The RTL. The change is one line of the reservation table, ``AGE_COUNT_W``
from 11 to 12, applied as a patch on top of release 1.2's. The counter still
counts every cycle and wraps through zero, and the tick is still the cycle
in which every bit is one. The new top bit toggles at the old tick (the low
11 bits all ones) and is cleared by the main reset like the rest of the
counter, so it is known one edge after reset and the first tick after
reset comes 4,096 cycles after it, as before with 2,048. ``make
window-reset-check`` runs the routed slice netlist in four states from
power-up, with the kit's cell models, and holds all twelve bits known at
the end of a 20-cycle reset and in each of the next 6,200 cycles, and bit
11 first set 2,047 cycles after bit 0 first changes and cleared 2,048
cycles later. It fails on release 1.4's netlist, whose spare flop never
changes, and on a copy of release 1.5's with the NAND's reset input held
high, whose bit 11 stays unknown.

The logic that the ECO maps. Every register of the slice stores the value
on its D and gives it out inverted (SDFHx1 has only QN), so the new flop
takes bit 11's next value on D, its QN is ``count_n``, the inverse of bit
11, and the old tick's net ``tick_n`` is low in the tick cycle. Two small cones do the job:

* next state, ``next = reset_n & (count_n ^ tick_n)``: an XOR, a NAND2 with
  the slice's synchronous reset and an inverter. Bit 11 toggles when the old
  tick is low and is cleared in reset.
* new tick, ``tick_new_n = tick_n | count_n``: a NOR2 and an inverter, low
  only in the old tick with bit 11 set.

The new tick drives the entries' age bits. The old tick net keeps its
driver's loads that serve the counter itself (the low 11 bits wrap the same
way), and every load that serves the age bits moves to the new tick.

Which spares. The stage takes, for each role, the nearest free spare to the
old tick's driver whose tie wire reaches its inputs without M4 or above.
Most groups reach their flop's D pin over a short M4 bridge, because the
flop's own M2 pins crowd the M2 track beside it, and a flop from such a
group would change M4 when it leaves its tie. So the gates come from
``spare_ageing0`` (XOR, NAND, both inverters and NOR, 2 um from the old
tick's driver) and the flop from ``spare_spread2``, 10 um north, one of the
two groups whose tie wires stay below M4. Its clock pin is already on the
free-running leaf of ``age_count[0]``. ``spare_ageing0``'s flop, AOI and OAI
and ``spare_spread2``'s gates stay free on their tie nets.

=======================  ===================  =================================
Cell                     Role                 Inputs
=======================  ===================  =================================
``spare_ageing0_xor``    count_n ^ tick_n     ``count_n``, old tick
``spare_ageing0_nand``   reset                ``reset_n``, the XOR
``spare_ageing0_inv0``   next state           the NAND
``spare_spread2_ff``     bit 11, QN inverted  D from the inverter, SE, SI
``spare_ageing0_nor``    new tick             old tick, ``count_n``
``spare_ageing0_inv1``   new tick, low        the NOR
=======================  ===================  =================================

The new bit's register keeps its spare's name, ``spare_spread2_ff``, and
sign-off's equivalence check pairs it with the resynthesized RTL's
``age_count[11]`` by its function.

Scan. The flop is a scan flop, so it joins a chain by metal: its SE goes on
the nearest wire of ``scan_en``'s tree, and it takes the place between two
neighbouring flops of a chain of 886, the shorter kind, at the link with
the least new wire. The earlier flop's QN then drives its SI, and its QN
drives the later flop's SI, besides the logic. The slice's chains become
886, 887, 887 and 887 flops long. Every scan flop inverts, so chain 2 now
inverts from end to end where it did not. At the top, chains 0 to 4 are the
top's own and chain 5 + 4s + c runs through chain c of slice s, so chains
7, 11, 15 and 19 grow from 886 flops to 887 and flip their polarity (table
in "Ulysses-DIR integration notes", section "Scan chains"). The link's two
SI connections are wires alone, so their hold comes from the clock
arrivals at the flops on either side, and the stage's timing reports both.

Timing. The new tick adds a NOR2 and an inverter to the path from the
counter to the age bits. No register of the ageing logic had less than
80 ps of setup slack at SS in release 1.4 (the spare stage's list), and the
estimate for a gate pair beside its group is about 40 ps ("Spare cells").
The wire from the inverter to the entries is the old tick's own, and that
is what the first estimate leaves out: measured, the NOR2xp33 takes 34.4 ps
and the INVx1, which now drives the 17 um wire and the BUFx2 at its end,
52.4 ps, so the tick path's slack at SS fell from 175.7 ps to 108.2 ps. That
is about the estimate for a gate pair with 17.5 um of wire (run record
"Metal-only ECO (release 1.5)"). The next-state cone has its whole period,
less the tick's arrival, and the new flop's output reaches the gates over
about 10 um. On the gates' paths hold is met at FF by their own delay. On
the two new SI links it comes from the clock arrivals alone (+12.2 and
+20.3 ps at FF). No cell may be added, so a path that missed would take
another group or a spare inverter pair as delay, not a buffer.

Antenna. The kit's LEFs carry no antenna rules, so neither the router nor
sign-off can check the new wires for them, and no diode may be added in
any case. The longest new wires are about 13 um of M2 and M3 into a single
gate (``age_bit11_next`` to the flop's D, ``age_bit11_count_n`` to the
gates), shorter than many wires of the base layout. This is stated, not
checked.

Which layers change. No cell is added, removed, moved, resized or given
another flavour, and the fill stays, so the base layers are release 1.4's.
The changed nets are cut back to the pins they keep, and only their new
wires are routed, on M2 and M3, with every other wire of the slice held as
fixed metal. M1 changes only by the pads of the new V1 vias. M4, M5, V3,
V4 and everything above them are kept shape for shape, and sign-off's
``frozen`` check holds them by name. A stub of a cut net is removed back to
its first junction, except where the cut would reach a held layer, in which
case the stage stops and says so.

The stage, step by step (``eco/window``): a table of which spare cells
leave their tie without a held layer (``reach.py``); the connections
(``connect.tcl``), which find the tick, the reset, the scan enable and the
chain link by query on release 1.4's routed database; the cut-back of each
changed net's wires (``prune.py``); the routing of the new wires alone in a
scratch database read from the DEF, where a net that gains a pin is routed
as a branch to a tap, the nearest segment of its kept wire on M2 or M3
(``route.tcl``); the splice of the new wires into their nets
(``splice.py``); and the read-back, with the router's DRC, antenna and
wiring checks and the timing of both modes (``finish.tcl``). The final
stage and the views are then made as for release 1.4.

Power recovery (release 1.6)
============================

Release 1.6 brings the 1.1 GHz block back to the power that release 1.2
drew at 0.9 GHz on the workload: at most 115.16 mW for the block and
23.46 mW for a slice, against release 1.5's 141.7 mW and 28.84 mW. The
function, the pins, the pin order and both outlines stay release 1.5's, so a
chip can take either release. Every power figure here rests on the SRAMs'
abstract views, which are typical only, and on the fixed power that the
limits add for each macro, so each is an estimate. A real SRAM draws less
than its view says while it is not enabled, so the real saving of the
measures below is smaller than the figures show.

Where the power goes. Sign-off counts a macro as its Liberty power on the
workload's activity plus a fixed part from the grade's limits (3.67 mW a
way, 7.33 mW a data-buffer bank), which no design change can move. Release
1.5 at the workload, from the sign-off power reports of release 1.5 built
again from its sources (run release15-rebuild-1, whose figures equal
its release run's):

==========================================  =========  =========
Group                                        Slice mW   Block mW
==========================================  =========  =========
way macros, fixed part (4 a slice)           14.68      58.72
way macros, Liberty (clock 2.97 of 3.10)     12.42      49.68
data-buffer banks, fixed part                           14.66
data-buffer banks, Liberty                              6.27
clock tree of the logic                      0.95       3.80 + 1.47
registers                                    0.56       2.24 + 1.91
combinational logic                          0.24       0.96 + 2.02
total                                        28.84      141.7
==========================================  =========  =========

The block's column counts the four slices' own figures plus the top's own
logic after the plus sign. Leakage (0.52 mW a slice) is almost all the way
macros' and is counted in their rows. The way macro's view charges 1.345 per
edge of ``clk``, rising and falling, whether ``ce_in`` is set or not, and
``sram_256x34`` clocked the macro in every cycle. At the workload a slice
takes one request in four cycles: every request reads all four ways in its
R cycle, and writes one way in its W cycle, so a way sees an access in about
5 of 16 cycles.

The measure. A clock gate (``clock_gate``, the same wrapper and test enable
as every other gate) now stands inside each way's SRAM wrapper, in front of
the macro's clock, with the macro's own ``ce`` as its enable. With ``ce``
low the macro neither reads nor writes and its output holds, so a cycle
without a clock edge does exactly what a cycle with ``ce`` low did before.
The estimate before layout was 2.97 mW x 11/16 = 2.04 mW a way, 8.2 mW a
slice, 20.7 mW for the slice and 109 mW for the block. Signed off, the
slice draws 21.68 mW and the block 113.05 mW (runs slice-r16-release-1 and
top-r16-release-1). The ways' Liberty part fell from 12.42 to 5.28 mW, less
than estimated, because allocation writes the lowest free way: at the
workload way 0 is enabled in 61% of the cycles and the others in 33%.

Which enable. The write way is chosen from the tag compare in the C cycle,
on the slice's one-cycle path, but the pipeline registers it (``wr_way``,
with ``wr_go``) before the W cycle in which the macro is written. So the
per-way enable, ``sram_ce[w] = init_active | read_go | (wr_way[w] &
wr_go)``, comes from registers and the R cycle's slot logic, the same
signal that the macro already takes as ``ce_in``, and needs no path
shortened. An enable from the slot alone (every way on a write) would open
each way in about 8 of 16 cycles, save 1.49 mW a way, and leave the block
near 118 mW, over its bound. The gate's enable must meet the gate's own
setup against the gate's clock, which comes earlier than the macro's by the
gate's delay. Where the macro's clock comes late, its ``ce_in`` passes hold
buffers, which the earlier gate does not need, so each gate takes its
enable as far up that chain as keeps 10 ps of hold at FF (five buffers up
for way 2 and four for way 3). In release 1.5 the ways' ``ce_in`` had 120
to 309 ps of setup at SS (sign-off, release15-rebuild-1). The enables
keep 177.0 to 226.4 ps of setup at SS and 64.5 to 148.6 ps of hold at FF
(stage record ``1_power.gates.txt``).

The data-buffer banks are not gated. Each bank is written by the DRAM port
with no register in between (``fill0`` and ``fill1`` from ``mem_rsp_valid``
and ``mem_rsp_beat``), and its clock is aimed 50 ps early at FF for the hold
of that write data. In release 1.5 the banks' ``ce_in`` kept only 35.7 and
45.0 ps of setup at SS from ``mem_rsp_valid`` (sign-off,
release15-rebuild-1). A gate in front of a bank
would need the same enable earlier still, before an early-aimed clock, on
the port that already has the block's least setup margin, so it would mean
moving the bank's clock aim and its hold with it. The block meets its bound
without it (113.05 mW), so we left the banks as they are. Their Liberty
part is 6.27 mW, of which a gate could save at most about half.

Registers and the clock tree. The slice's own clock tree, registers and
logic draw 1.75 mW together, under a tenth of the slice, and were already
gated by entry and by stage in release 1.0. No further measure was taken
there.

How it is built. The change is small and sits where release 1.4's flow had
already put each way macro's own clock buffer, beside its clock pin, so we
made release 1.6 as an ECO on release 1.5's routed slice rather than a new
layout. A new layout was tried first, from the patched RTL with the grade's
flow, and missed the 54% bound: its placement spread the busy table's
entries (63 um of mean half-perimeter, against 43 um in release 1.3), which
cost 63 more clock buffers under their gates, and the slice stood at
54.26% before its spares and 54.48% with them. The ECO stage
(``eco/power/gates.tcl``) takes each way macro's clock buffer out, puts the
gate in its place on the same branch of the tree, and keeps of the gate
sizes (x2 to x5) the one that brings the macro's clock nearest its old
arrival at SS by the placement estimate. Routed, the macros' clocks came 5
to 16 ps later than in release 1.5, which cost the read data 5 to 18 ps of
setup at SS and hold into way 3's macro 7 ps, and both stay met. The gates
are wider than the buffers, 0.74 um² in all, and the slice stood at
54.000% already, so cells on paths with slack take a smaller cell of the
faster flavour, as in the spare stage, until the slice is back under its
start. Most paths sat at 10 ps after the grade's own recovery, so this
stage takes cells that keep 5 ps of setup. It judges the scan enable's
buffers, which both modes hold by case analysis, with the enable let go,
by their real slews. Only the gates and the resized cells move, and only
their nets are routed again, with 0 router violations. The stage stops
unless hold keeps the slice's 6 ps margin in both modes. The top's layout
is release 1.5's, byte for byte, with the new slice in its four places.

Test. A gate held open cannot be seen at the ports, so the bench patch of
release 1.6 adds a check (``tb/way_clock_check.sv``) bound to each way
macro: a rising edge of the macro's clock while its ``ce_in`` is low fails
the run. Sign-off's bench may not reach inside the design, so the check
runs beside it, with every run of the bench (``make power-gate-check``). It
passes on release 1.6's RTL and fails every run on release 1.5's. It also
runs on the routed slice netlists, where the gates are the ECO's, and holds
the workload's share of cycles with a way clock edge to 5 in 16, so that an
enable wider than the access fails too. An edge while ``ce_in`` is unknown
is not judged. Each macro takes five such edges after power-up, before the
slice's reset reaches the enable, and the init sweep then writes every set
before any read.

Top-level repairs (release 1.6.1)
=================================

Release 1.6.1 is release 1.6 with three repairs in the top level. The slice
is release 1.6's, byte for byte, and the top keeps release 1.6's ports,
pins, pin order and outline, so a chip can take either release. The RTL
change is a patch in ``eco/repair/`` on top of release 1.6's, and the
sign-off configurations are ``ulysses_slice_r161`` and ``ulysses_dir_r161``,
with the grade's limits unchanged.

The drain. Its queue and beat registers are described in "Credits and
buffers". The egress keeps the header registers of ``rsp_*`` and no longer
holds the beat, which the shown beat register drives. A line whose beat 0
is offered can still be withdrawn in the same cycle by a DRAM beat to bank
1, so the header registers open for every offer and that beat selects the
header queue's head only at the last step.

The control bridge. ``request_q`` falls whenever ``cfg_req`` is low at a
``cfg_clk`` edge, so a request that the host drops after it has crossed,
acknowledged or not, leaves the bridge free for the next one. The main
side's ``done_q`` has no reset. It falls only when the synchronized request
falls, so a main reset does not let an access be made again while its
request is still held. It is known once the control domain's reset has
reached the main side, three ``clk`` edges after ``request_q`` clears.

Floorplan. The six beat registers and their selects take about 500 um² more
than release 1.6's three, which would put the top region near 59%. Each
channel gives seven steps of the 0.432 um grid to the top region, on the
same outline.

==================  ================  ================
Item                Release 1.6       Release 1.6.1
==================  ================  ================
top region width    136.188 um        148.284 um
channel width       9.828 um          6.804 um
slice pitch         81.648 um         78.624 um
top region, routed  53.1%             52.9%
==================  ================  ================

Each of the four slices moves east by at most 21 grid steps, and the last
still ends at the strip's east edge. The channels hold the repeaters, clock
buffers and spare repeater groups, 11.2% of their area. The layout is the
grade's flow, its budget ECO and release 1.4's spare stage, run on the
release 1.6 slice's views (``make repair-views``).

Line rate. With the repair the drain keeps the line rate that the
interface's "DRAM port" section states, and the bench's six drain runs
give 500.00 lines per 1,000 cycles each on release 1.6.1 (bench-r161-2).
Release 1.6 gave 400.50 to 500.00 in the runs whose beats arrived in that
pattern and 364.75 and 367.75 in the two whose beats did not
(bench-old-r161-1). The run record ("Top-level repairs (release 1.6.1)",
section "The bench runs") gives each run's figure on both releases.

Test. The bench patch of release 1.6.1 adds six drain runs and three
control-bridge runs. The drain runs send READ_SHARED to HOME and FRESH
lines over the four slices, so every response carries data, with
``rsp_ready`` and ``mem_req_ready`` high, and each fails below 500 lines
per 1,000 cycles over its 4,000 measured cycles. The DRAM model plans the
cycles of each read's two beats and sends at most one beat per cycle, of
the beats due the oldest read's first. In port terms:

- ``drain_dram40_41``, ``drain_dram40_44`` and ``drain_dram100`` offer a
  request every cycle. The model plans a read's beats 40 and 41 cycles
  after it, either first; the first 40 to 42 cycles after it and the
  second 1 or 2 cycles later, either first; or, after 600 cycles planned as
  in the first run, 100 and 101 cycles after it, beat 0 first. On release
  1.6.1 the port is full, beats wait in the model's queue, and the two
  beats of each read arrive back to back, 118 to 119 cycles after it, in
  the planned order. These runs test the drain with the port full and do
  not measure the planned latencies.
- ``drain_paced40_41`` and ``drain_paced100`` offer a request every two
  cycles, and the two beats of each read arrive back to back 40 and 41
  cycles after it, either first, or 100 and 101 cycles after it, beat 0
  first. The port is full and no beat waits; a beat outside those cycles
  fails the run.
- ``drain_paced40_44`` offers a request every two cycles and puts each beat
  of a read into a free port cycle 40 to 44 cycles after it, either first,
  so a read's two beats may be up to four cycles apart with other reads'
  beats between them. The port is full and no beat waits. This pattern is
  outside the one that the interface promises.

The control-bridge runs: ``bridge_drop`` and ``bridge_drop_control_reset``
drop a ``CONTROL`` write between its crossing and ``cfg_ack``, with and
without a control reset, and check the next accesses; ``bridge_main_reset``
pulses ``rst_n`` for 0.35 ns to 200 cycles under an acknowledged write that
the host still holds, and checks that ``cfg_ack`` stays high until
``cfg_req`` falls and that ``CONTROL`` reads its reset value. Every drain
and control-bridge run but ``drain_paced100`` fails on release 1.6 by its
own check (``make repair-bench-old``). A return-pattern probe (``make
repair-pattern-probe``, a further bench patch) measures the line rate in
return patterns that the bench does not use. It checks nothing beyond the
bench's own checks of the data, and the interface's "DRAM port" section
gives its figures.
