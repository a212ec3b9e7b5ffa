=====================
Ulysses-DIR interface
=====================

Seen from its ports, Ulysses-DIR takes requests from the router, answers each
with exactly one response, and sends a PURGE to a node whose line it had to
evict. It reads lines from the DRAM controller for responses that carry data.
A slow control port on its own clock gives configuration, status and error
counts. What the directory does with each request is given in "Ulysses-DIR
specification", section "Requests and their outcome", and this document gives
what verification needs at the ports.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 11 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - control clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``req_valid``
     - in
     - 1
     - clk
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - clk
     - the block takes a request
   * - ``req_data``
     - in
     - 96
     - clk
     - request header
   * - ``rsp_valid``
     - out
     - 1
     - clk
     - a response transfer is offered
   * - ``rsp_ready``
     - in
     - 1
     - clk
     - the router takes it
   * - ``rsp_hdr``
     - out
     - 96
     - clk
     - response header
   * - ``rsp_data``
     - out
     - 256
     - clk
     - data beat, valid when ``rsp_hdr`` bit 68 is set
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - a DRAM read is offered
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - the DRAM controller takes it
   * - ``mem_req_addr``
     - out
     - 32
     - clk
     - line address (byte address bits 37:6)
   * - ``mem_req_id``
     - out
     - 6
     - clk
     - data-buffer slot of the read
   * - ``mem_rsp_valid``
     - in
     - 1
     - clk
     - a beat is delivered (no ready)
   * - ``mem_rsp_id``
     - in
     - 6
     - clk
     - slot of the beat
   * - ``mem_rsp_beat``
     - in
     - 1
     - clk
     - beat number
   * - ``mem_rsp_data``
     - in
     - 256
     - clk
     - beat data
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - access request, four-phase
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - register byte address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - access acknowledge, four-phase
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function and 1 in shift mode, where it opens every clock gate
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in function, 1 to shift
   * - ``scan_in``
     - in
     - 21
     - see below
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - see below
     - scan chain outputs, tied low in the RTL

Every output comes from a register, through at most an AND with the
domain's internal reset, and ``rsp_data`` through a select of the data
buffer's beat registers that is itself a register. No output depends on an
input in the same cycle.
The timing budgets of the ports are in "Ulysses-DIR specification", section
"Timing budgets".

Transfers
=========

On ``req_*``, ``rsp_*`` and ``mem_req_*`` a transfer takes place at each
rising edge of ``clk`` at which valid and ready are both high. The block holds
``rsp_valid`` with ``rsp_hdr`` and ``rsp_data``, and ``mem_req_valid`` with
its address and id, unchanged until the transfer, except that a reset drops
valid. The block needs nothing more of ``req_valid`` and ``req_data`` than
the transfer rule, so the router may withdraw a request that has not been
taken. ``mem_rsp_*`` has no ready, and the block takes every beat.

Requests
========

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
37:0        address     byte address, whose bits 5:0 are ignored
40:38       opcode      see below
48:41       node        requester
58:49       tag         returned in the response
95:59                   ignored
==========  ==========  =====================================================

=======  ==============================================
Opcode   Request
=======  ==============================================
0        READ_SHARED
1        READ_OWNED
2        LOAD_LINKED
3        STORE_COND
4        WRITEBACK
5        PURGE_DONE
6, 7     unknown, answered with ERROR code 2
=======  ==============================================

Address bits 7:6 select the slice, bits 15:8 the set and bits 37:16 are the
directory tag.

Responses
=========

==========  ==========  =====================================================
Bits        Field       Meaning
==========  ==========  =====================================================
37:0        address     line address, bits 5:0 zero
41:38       kind        see below
49:42       node        destination: the requester, or the purged head for
                        PURGE
59:50       tag         the request's tag, 0 for PURGE
67:60       head        old head, purged head or error code, as the kind
                        says, else 0
68          data        1 on both transfers of a data response, else 0
69          beat        beat number of a data transfer, else 0
95:70                   zero
==========  ==========  =====================================================

.. list-table::
   :header-rows: 1
   :widths: 8 14 48 20 10

   * - Kind
     - Name
     - Meaning
     - Head field
     - Transfers
   * - 0
     - DATA
     - memory data, no old head
     - 0
     - 2
   * - 1
     - DATA_HEAD
     - memory data and the old head
     - old head
     - 2
   * - 2
     - HEAD
     - old head only, memory is stale
     - old head
     - 1
   * - 3
     - SC_OK
     - the conditional store succeeded
     - old head
     - 1
   * - 4
     - SC_FAIL
     - the conditional store failed, nothing changed
     - 0
     - 1
   * - 5
     - WB_ACK
     - the writeback freed the entry
     - 0
     - 1
   * - 6
     - WB_STALE
     - the writeback is acknowledged, nothing changed
     - 0
     - 1
   * - 7
     - RETRY
     - nothing changed, send the request again later
     - 0
     - 1
   * - 8
     - PURGE
     - purge the sharing list of this line, then answer PURGE_DONE
     - purged head
     - 1
   * - 9
     - DONE_ACK
     - PURGE_DONE freed its busy entry
     - 0
     - 1
   * - 10
     - ERROR
     - the request failed, nothing changed
     - 1 parity, 2 protocol
     - 1

Kinds 11 to 15 are never sent. A data response is two consecutive transfers
on ``rsp_*``, beat 0 and then beat 1, with no other transfer between them.
Both carry the same header except bit 69, and ``rsp_data`` holds the beat
that the DRAM controller returned with the same beat number. A header-only
response is one transfer with bits 68 and 69 zero, and ``rsp_data`` is then
don't-care.

For example, node 7 sends READ_SHARED with tag ``0x015`` for byte address
``0x12_3456_7A40`` (slice 1, set ``0x7A``), which node 3 holds as FRESH.

=======================  ==================================
Transfer                 Value
=======================  ==================================
``req_data``             ``0x0000_0000_002A_0E12_3456_7A40``
``mem_req_addr``         ``0x48D1_59E9``
``rsp_hdr``, beat 0      ``0x0000_0010_3054_1C52_3456_7A40``
``rsp_hdr``, beat 1      ``0x0000_0030_3054_1C52_3456_7A40``
=======================  ==================================

Had node 3 held the line as GONE, the answer would be the single header
``0x0000_0000_3054_1C92_3456_7A40`` (HEAD, old head 3).

Order of responses
==================

Header-only responses from one slice, purges included, leave in the order the
slice produced them, which is the order their requests were accepted. A
PURGE is produced right after the response of the request that caused it.
Every other order is free: responses of different slices, data responses
against header-only ones, and data responses among themselves, since each
waits for its own DRAM read. A PURGE can therefore leave before the DATA
response that it follows.

The two beats of a line leave back to back, so at the ``rsp_*`` registers a
drained line has priority over a header-only response. A header-only response
leaves at the first load of the registers at which no line is offered. If no
further data response takes a slot meanwhile, it waits at most for the lines
of the slots in use when it reached the egress, two transfers each, which is
128 transfers with all 64 slots in use. Data responses that keep taking slots
while lines leave at the full rate of one per two cycles can hold it back
longer. Lines never wait for header-only responses.

DRAM port
=========

The block sends one read on ``mem_req_*`` for every data response, with the
line address and the response's slot (0 to 63) as id. A slot has at most one
read outstanding, and its id is sent again only after both beats of its
previous read have arrived. ``mem_req_ready`` may be low at any time, and the
reads then wait in order.

The DRAM controller answers each read with exactly two beats, one with
``mem_rsp_beat`` = 0 and one with 1, in either order, in any cycle after the
edge at which the read was transferred, and freely interleaved with other
slots' beats. A beat is one cycle with ``mem_rsp_valid`` high and its slot on
``mem_rsp_id``. There is no bound on the latency. A beat for a slot that is
not in use is written to its bank and otherwise ignored. A third beat for a
slot in use is outside the protocol, and its outcome is not defined.

Line rate. With ``rsp_ready`` and ``mem_req_ready`` high and every response
carrying data, the block keeps one line per two cycles up to a latency of
about 120 cycles while the two beats of each read arrive in consecutive
cycles, in either order. Beats interleaved with other reads' beats are
served as well, but the rate then depends on how many beats in a row carry
the same ``mem_rsp_beat``: each value fills one bank, and a bank cannot be
read in a cycle in which it is filled. Outside the back-to-back pattern the
block promises no rate. With the port full it gave the following (run
probe-r161-1, requests to HOME and FRESH lines over the four slices, one per
cycle unless stated, four seeds where the model draws). The model plans each
beat's cycle and sends at most one beat a cycle, the earliest planned first,
so with the port full beats arrive later than planned.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Return pattern
     - Lines per 1,000 cycles
   * - both beats of a read back to back, in either order, planned 40 to
       120 cycles after the read (arrived 66 to 171 cycles after it)
     - 500.00 in every run
   * - each beat planned on its own 40 to 44 cycles after its read (a
       read's beats up to 8 cycles apart, up to 6 beats in a row of one
       value); equal plans sent oldest read first
     - 500.00
   * - the same, equal plans sent in a random order
     - 498.50 to 499.25
   * - the same, equal plans sent newest read first
     - 497.00 to 498.25
   * - the same in a random order, requests one per two cycles
     - 498.25 to 499.25
   * - the reads of each window of 8 cycles answered together, every
       beat 0 before the beats 1 (4 beats in a row of one value)
     - 500.00
   * - the same with windows of 16 cycles (7 in a row)
     - 437.50
   * - the same with windows of 32 cycles (15 in a row)
     - 343.75
   * - the same with windows of 64 cycles (22 in a row)
     - 297.00

A slot is in use from the edge at which the merge gives it to a data response
until the edge at which the line's second beat is loaded into the ``rsp_*``
registers, which is the edge at which its first beat is transferred.
``STATUS`` bits 14:8 count the slots in use.

The controller must be reset with ``rst_n``. After ``rst_n`` rises it must
deliver no beat for any read accepted before ``rst_n`` rose. Beats that
arrive while the block is in reset or initializing are dropped.

Control port
============

An access is a four-phase handshake on ``cfg_clk``.

1. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` no later than
   the edge at which it raises ``cfg_req``, and holds them stable from then
   until it drops ``cfg_req``. The block registers them at the edge at which
   it takes the request, which is the first edge with ``cfg_req`` high
   unless a control reset has just ended (see "Resets").
2. The block raises ``cfg_ack``, and only while ``cfg_req`` is still high.
   After a read, ``cfg_rdata`` is valid from then until ``cfg_ack`` falls.
   After a write it is don't-care.
3. The host drops ``cfg_req``.
4. The block drops ``cfg_ack``. The host starts the next access only after it
   has seen ``cfg_ack`` low.

While both domains are out of reset and the slices are initialized,
``cfg_ack`` rises within 8 ``cfg_clk`` cycles of ``cfg_req`` rising, and
falls within 8 cycles of ``cfg_req`` falling. ``cfg_addr`` is a byte address.
``cfg_clk`` may stop between accesses, while ``cfg_req`` and ``cfg_ack`` are
low.

A host that is reset drops ``cfg_req`` no later than it changes the fields,
and may do both at once, asynchronously, even at the edge at which the
block takes the request. The block passes a request on to the registers
only if ``cfg_req`` is still high at the next edge, so fields caught during
the host's reset are never written.

.. list-table::
   :header-rows: 1
   :widths: 10 20 16 14 40

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - read only
     - 0x554C0001
     -
   * - 0x04
     - CONTROL
     - read, write
     - 0x40
     - [6:0] slot limit. A data response takes a slot only while fewer than
       this many are in use. 0 holds every data response, and values above
       64 act as 64.
   * - 0x08
     - STATUS
     - read only
     -
     - [3:0] slice s initialized, [4] 1 once all four slices have finished
       their init sweep, [14:8] slots in use
   * - 0x0C
     - INJECT
     - write only, reads 0
     -
     - writing 1 to bit s gives the next directory write of slice s bad
       parity. A main reset clears an INJECT that no write has used.
   * - 0x10 + 4s
     - PARITY_ERRORS[s]
     - read, any write clears
     - 0
     - [15:0] parity errors of slice s, saturating at 0xFFFF
   * - 0x20 + 4s
     - PROTOCOL_ERRORS[s]
     - read, any write clears
     - 0
     - [15:0] protocol errors of slice s, saturating at 0xFFFF

Bits not listed read 0. Other addresses read 0 and ignore writes, and so do
writes to ID and STATUS. The registers are in the ``clk`` domain and are reset
by ``rst_n`` only. Since the port answers only once every slice is
initialized, a read of STATUS always finds bits 4:0 set. The next directory
write after an INJECT is the next write made by a request, as listed in
"Ulysses-DIR specification", section "Requests and their outcome". Several
INJECT writes before that write still spoil only that one word.

Resets
======

Each domain's internal reset asserts at the second or third edge of its
clock after the pin falls and ends within 20 cycles after the pin rises. In
operation a reset pulse must be at least 0.35 ns low, with edges under
320 ps, and a shorter pulse is not guaranteed to be taken. The exact timing
and the width needed at power-up are given in "Ulysses-DIR specification",
section "Resets". At the ports this gives the following.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - Port
     - Main reset (``rst_n``)
     - Control reset (``cfg_rst_n``)
   * - ``req_ready``
     - Falls at the second or third edge after ``rst_n`` falls and stays
       low until all four slices are initialized. Requests taken after
       ``rst_n`` fell, up to and including that edge, are lost.
     - unaffected
   * - ``rsp_valid``
     - Low over the same span. Responses not yet completed are lost, the
       second beat of a started line too.
     - unaffected
   * - ``mem_req_valid``
     - Low over the same span. Reads not yet taken are dropped.
     - unaffected
   * - ``mem_rsp_*``
     - Beats are dropped over the same span.
     - unaffected
   * - ``cfg_ack``
     - An access that the main side made before the reset is not made
       again. Its acknowledge stays high until ``cfg_req`` falls, and if it
       had not yet been given, it comes within three ``cfg_clk`` edges of the
       access, in the reset too. Otherwise ``cfg_ack`` is low from the reset
       until all four slices are initialized, and a pending access waits and
       completes afterwards, on the reset register values.
     - Falls at the second or third ``cfg_clk`` edge after ``cfg_rst_n``
       falls and stays low until the internal reset ends. The access in
       progress is dropped. A write whose ``cfg_req`` was still high at the
       edge after the one that took it may take effect all the same, with
       the fields registered when it was taken. Any other write has no
       effect.
   * - ``cfg_rdata``
     - don't-care while ``cfg_ack`` is low
     - don't-care while ``cfg_ack`` is low
   * - ``scan_out``
     - tied low in the RTL
     - tied low in the RTL

A main reset also empties every slice's reservation table and restarts its
age counter, so no reservation survives it and no entry is aged before two
periods after the slice's reset ends: 4,096 cycles up to release 1.4 and
8,192 cycles in release 1.5. A control reset
leaves the reservations and their ages alone.

Inputs are ignored while their port is held off. A request, beat or access
offered in the first cycle after a port opens again is taken as usual. A
``cfg_req`` that is high when the control reset ends starts a new access.
The access is made again, a write too, even if ``cfg_ack`` had risen for it
before the reset. The block takes it at the first edge after the reset,
or, if the main side had already answered the dropped access, a few edges
later, once that answer has been withdrawn. Either way it registers the
fields again at that edge.

Where requests meet
===================

Within one slice the directory handles requests one at a time, in the order
in which ``req_*`` accepted them, and each sees the effect of every earlier
one. Requests of different slices concern different lines and are
independent.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two requests to one line, from two nodes or one
     - Handled in acceptance order. The second sees the first's update, so
       a second READ_SHARED gets the first requester as its old head.
   * - Back-to-back requests to one set
     - As if handled one by one. The pipeline's bypass hides the pending
       write and shows nothing at the ports.
   * - A request to a line in the busy table
     - RETRY. WRITEBACK gets WB_STALE, PURGE_DONE from the purged head gets
       DONE_ACK, PURGE_DONE from any other node gets ERROR code 2.
   * - PURGE_DONE against a new request for that line
     - Acceptance order decides. Requests accepted before the PURGE_DONE get
       RETRY, those after it find the line HOME.
   * - A second PURGE_DONE for one entry
     - ERROR code 2.
   * - WRITEBACK from the head racing the eviction of its line
     - Accepted before the eviction, it gets WB_ACK and no PURGE follows for
       that line. Accepted after, it gets WB_STALE and the PURGE follows.
   * - WRITEBACK against a prepend by another node
     - Acceptance order decides. After the prepend the writer is no longer
       head and gets WB_STALE. Before it, the entry is freed and the prepend
       allocates with DATA.
   * - WRITEBACK from a node that is not the head, or to a HOME or FRESH line
     - WB_STALE.
   * - STORE_COND from two nodes holding reservations
     - The first accepted gets SC_OK, the other SC_FAIL.
   * - STORE_COND from a node that holds a reservation but is no longer head
     - SC_OK with the current head as old head, and the node becomes head.
   * - STORE_COND against READ_OWNED, a freeing WRITEBACK or the eviction of
       its line
     - The one accepted first takes effect. A STORE_COND after any of these
       fails, after RETRY while the line is busy.
   * - LOAD_LINKED from several nodes
     - Each becomes head in turn and each holds a reservation, as far as the
       slice's table has room (below). The first STORE_COND accepted from
       one of them wins. A LOAD_LINKED answered with RETRY or ERROR enters no
       reservation.
   * - LOAD_LINKED by a node that holds a reservation on another line of
       the same slice
     - The older reservation is dropped. A reservation in another slice is
       kept.
   * - Reservation capacity (more than 8 nodes in one slice)
     - Each slice has 8 entries, numbered 0 to 7. A node's own entry is
       overwritten in place, and a node without one takes the lowest free
       entry. With none free, a LOAD_LINKED that does not evict takes the
       lowest aged entry, of any line, and the STORE_COND of that entry's
       node fails. With none aged
       either, a LOAD_LINKED enters no reservation if an entry for its own
       line is in the table, so its STORE_COND fails. Otherwise it replaces
       the entry at a pointer that is 0 after reset and advances by one,
       modulo 8, on each such replacement only, and the STORE_COND of the
       replaced node fails. For a LOAD_LINKED that evicts, the entries of
       the victim's line count as free, and with none free it replaces at
       the pointer, whether an entry is aged or not. The LOAD_LINKED is
       answered as usual in every case. Some STORE_COND always wins in the end while
       the contenders keep to at most eight lines of the slice and four
       lines of any one set, and each sends its STORE_COND within one
       period after its LOAD_LINKED. A node that stops after its
       LOAD_LINKED delays the others by at most about two periods. Nine or
       more lines are not covered ("Ulysses-DIR specification", section
       "Reservations and conditional stores").
   * - STORE_COND long after its LOAD_LINKED (release 1.2)
     - An entry becomes aged one to two periods after the LOAD_LINKED that
       last entered it. The period is 2,048 ``clk`` cycles in releases 1.2
       to 1.4 and 4,096 cycles in release 1.5, so an entry ages 4,097 to
       8,192 cycles (3.72 to 7.45 us at 909 ps) after its LOAD_LINKED. The exact edges follow
       from the age counter in "Ulysses-DIR specification", section
       "Reservations and conditional stores". A STORE_COND from its node
       gets SC_OK as long as the entry stands, aged or not, and SC_FAIL
       once another node's LOAD_LINKED has taken it. Time alone never
       removes an entry or changes a response. In release 1.1 entries did
       not age.
   * - Busy table full
     - A miss that needs a victim gets RETRY and the victim pointer stays.
       Hits and misses with a free way go ahead.
   * - Requests queued behind an eviction of their line
     - RETRY.
   * - Parity error on a set whose line is busy
     - ERROR code 1, since parity is checked first.
   * - Slot pool exhausted or slot limit reached
     - The data response waits at the head of its slice's return FIFO and
       holds back that slice's later responses. Other slices go on. Once the
       slice's credits run out, the in-order ingress stops at the next
       request for it, and ``req_ready`` falls when the skid buffer is full.
       Nothing is lost.
   * - ``mem_req_ready`` low
     - Reads wait in order, and their slots stay in use.
   * - Two beats of different slots interleaved on ``mem_rsp_*``
     - Allowed. Each line leaves once both its beats are in, in a free
       order. The line rate can then fall below one per two cycles
       (section "DRAM port").
   * - Beat 1 of a slot before beat 0
     - Allowed. The line still leaves beat 0 first.
   * - Responses of different slices
     - Order free.
   * - Header-only against data responses
     - Order free. Header-only responses of one slice keep their order.
   * - ``rsp_ready`` low
     - Everything waits and nothing is dropped. ``req_ready`` falls once
       credits run out.
   * - Control access during a main reset
     - An access that the main side made before the reset is acknowledged
       and not made again. Any other access waits until the slices are
       initialized, then completes on the reset values.
   * - Control access during a control reset
     - Dropped without acknowledge. A write that had reached the main domain
       may take effect, with the fields registered when it was taken.
   * - A clearing write to an error counter in the same cycle as an error
     - The error is counted after the clear, so the counter reads 1.
   * - A request in the first cycle after ``req_ready`` rises
     - Taken as usual.

Node rules
==========

The nodes and the router must keep these rules, on which the outcomes above
rely. "Ulysses-DIR specification", section "Races and node rules", explains
the races behind them, and "Protocol models" gives the traces that the
models found without them.

1. A node with a response outstanding for a line holds any PURGE or forwarded
   request for that line until the response has arrived. Waiting for the
   data of its own forwarded request counts as a response outstanding.
2. Only the owner of a line (the node that took it with READ_OWNED or a
   successful STORE_COND, or was handed ownership with forwarded data) sends
   WRITEBACK. A head sends WRITEBACK or PURGE_DONE only after every successor
   in its list has been purged and its dirty data, if any, is ordered at the
   DRAM controller ahead of later reads. A node that gets WB_STALE stays in
   the list with a clean copy, because a forward, an invalidate or a PURGE
   for it is on its way. A node that leaves the list on an invalidate while
   it owns the line hands the ownership back with its acknowledge.
3. The router drains ``rsp_*`` without waiting for ``req_*`` (``rsp_ready``
   never depends on a request being accepted), with room for 4 x
   ``BUSY_DEPTH`` = 192 purges per directory.
4. A node answers RETRY by sending the request again later. If it holds a
   PURGE, an invalidate or a forwarded request for the line, it answers it
   before it resends.
5. Messages from one node to another (forwarded requests, links and data,
   invalidates and their acknowledges) arrive in the order in which they
   were sent.
6. A node whose STORE_COND succeeded while it was not the head invalidates
   the old list before it stores. Meanwhile it answers a forwarded read that
   it holds at once, with the data but without ownership, and the node that
   sent that forward holds the winner's invalidate until the data has
   arrived, then leaves the list. An invalidate that reaches the winner from
   the node ahead of its old place is acknowledged, and the winner keeps its
   copy.
7. A node that is already in the list may send LOAD_LINKED, for example
   after its reservation was lost to the replacement pointer. The slice
   takes it as any prepend. A node that is still the head gets itself back
   as old head, and its list does not change. Otherwise the node becomes
   head while it also keeps its old place, and its list manager handles both
   places. Like the winner in rule 6, such a node does not hold a forward
   for its old place under rule 1. It answers it at once from its copy, a
   read without ownership and a read for ownership with it, and in the
   second case gives up its copy. Its own forward is a link, which the old
   head answers with its data, and with ownership if it owns the line, once
   nothing holds it back, and its old place then leaves the list. If it
   holds an invalidate when its answer names another node, it acknowledges
   it and gives up its copy before it sends the link. A head with
   successors whose READ_OWNED under rule 8 names another node does the
   same, and the old head answers that link with data and ownership and
   leaves the list.
8. A node stores to a line only while it is the head with no successors,
   after its own READ_OWNED or SC_OK for the line. Ownership handed over
   with forwarded data is not enough. A head with successors sends
   READ_OWNED first, which removes every reservation on the line.

Slice ports
===========

The slice ``ulysses_slice`` has one parameter, ``BUSY_DEPTH``, which is 48
(the specification allows 16 to 48). All its ports are on ``clk``. Every
input is captured by a register at the port and every output comes straight
from a flop.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's registered copy of its
       internal reset
   * - ``bus_req_valid``
     - in
     - 1
     - a request for this slice on ``bus_req_data``
   * - ``bus_req_data``
     - in
     - 53
     - request payload, shared by the four slices
   * - ``bus_req_credit``
     - out
     - 1
     - one-cycle pulse for each request taken out of the request FIFO
   * - ``bus_ret_valid``
     - out
     - 1
     - a response or purge on ``bus_ret_data``
   * - ``bus_ret_data``
     - out
     - 62
     - return payload
   * - ``bus_ret_credit``
     - in
     - 1
     - one-cycle pulse for each entry popped from the top's return FIFO
   * - ``slice_init_done``
     - out
     - 1
     - low in reset and during the init sweep, then high
   * - ``slice_parity_error``
     - out
     - 1
     - one-cycle pulse for each ERROR with code 1
   * - ``slice_protocol_error``
     - out
     - 1
     - one-cycle pulse for each ERROR with code 2
   * - ``slice_inject_parity``
     - in
     - 1
     - one-cycle pulse that arms parity injection
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open
   * - ``scan_en``
     - in
     - 1
     - shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four chains, tied low in the RTL

The request bus payload is 53 bits and the return bus payload 62 bits.

======  ======  ==============================
Bits    Field   Request bus
======  ======  ==============================
31:0    line    request address bits 37:6
34:32   opcode
42:35   node    requester
52:43   tag
======  ======  ==============================

======  ======  ==============================
Bits    Field   Return bus
======  ======  ==============================
31:0    line    line address bits 37:6
35:32   kind
43:36   node    destination
53:44   tag
61:54   head    as in ``rsp_hdr``
======  ======  ==============================

The top starts with eight request credits for each slice and the slice with
six return credits. The top sends a request only with a credit and the slice
a return entry only with a credit, so neither FIFO can overflow. The return
bus carries DATA and DATA_HEAD as one entry each, and the top adds the data.
After a main reset, the top counts a slice's credit pulses and believes its
``slice_init_done`` only once it has seen ``slice_init_done`` low.

Test ports
==========

In function mode ``test_mode`` and ``scan_en`` are low. In shift mode both
are high and both clocks run at 10 ns. ``scan_in`` and ``scan_out`` bits 3:0
are the top's four ``clk`` chains, bit 4 its ``cfg_clk`` chain, and bit
5 + 4s + c is chain c of slice s. The chains are stitched after placement,
so the RTL ties ``scan_out`` low.
