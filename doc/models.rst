Protocol models
===============

Two Murphi models check the directory protocol before the slice pipeline's
RTL is trusted. The messages model plays one slice against two nodes and the
router, with every message that can cross between them. The pipeline model
runs one slice cycle by cycle and compares it with the same slice deciding
each request at once. ``make model`` builds both with rumur, compiles each
checker with ``cc -O2 -mcx16`` and runs it under a five-minute limit, one
run at a time. It runs outside CI and writes to ``build/model/``.

Each model carries constants that switch off one rule of the design. A run
with a rule switched off must stop on the fault that the rule prevents, so
the build fails if a model loses the ability to see it. Those variants are
listed with the results.

Messages model
--------------

``model/messages.m`` has two nodes and two lines that share the one way of
the one set, so a miss on one line evicts the other. The slice has one
busy-table entry and a reservation table with one entry per node, or a
single entry for both nodes in the ageing runs (see "Reservation ageing"
below). It takes
requests in order from a request channel of two entries and follows the
decision table of the specification, with one simplification: a request is
decided in one step, and the pipeline model covers the timing.

Responses leave through two paths. Header-only responses go through a
first-in first-out channel of two entries, in slice order. Data responses go
into a pool of two entries and can be delivered in any order, so they can be
overtaken by the header-only responses issued after them. The slice stalls
while the path that it needs is full. Messages between the two nodes
(forwarded requests, links, forwarded data, invalidates of a successor and
their acknowledges) use a channel of four entries per node, kept in order.

A node keeps, for each line, its state, whether it owns the line's
writeback, whether it has a successor, a reservation flag, and one slot each
for a held PURGE, a held forwarded request and a held invalidate. Data values
are a ghost flag: a store marks every other copy, every data message in
flight and the DRAM copy as stale. A second ghost flag marks a STORE_COND
that the slice has let win and whose store has not happened yet. Idle fields
are undefined, and nodes and lines are scalarsets, so the checker folds
their permutations.

Nodes behave as follows:

* A node that holds no place in the list sends READ_SHARED, READ_OWNED or
  LOAD_LINKED. A list member sends LOAD_LINKED once its reservation flag is
  gone (node rule 7), and an owner with a successor sends READ_OWNED before
  it stores (node rule 8). STORE_COND goes out only while the node holds a
  copy and its reservation flag.
* A node that gets HEAD forwards its request to the old head and waits for
  the data. A node that gets DATA_HEAD for READ_OWNED, or SC_OK, invalidates
  the old list before it stores. A STORE_COND winner stores as soon as it
  holds the line alone. Any other store comes only from a node that holds
  the line alone after its own READ_OWNED or SC_OK.
* A list member whose answer names another node sends that node a link
  instead of a forward. It keeps its copy for its old place and answers a
  forward for that place at once: a read with the data and without
  ownership, a read for ownership with both, after which it gives up its
  copy. The old head answers the link with its data, and with ownership if
  it owns the line, once nothing holds it back, and takes the member's old
  place out of its list. A link for ownership makes it leave the list.
* A member that holds an invalidate when its answer arrives, or gets one
  while its link is open, acknowledges it and gives up its copy first. Its
  data then comes with the answer to its link.
* Only the node that owns the line's writeback sends WRITEBACK, after
  invalidating its successor and writing its data to DRAM. A sharer stays in
  the list until it is invalidated. A node that leaves the list on an
  invalidate while it owns the line hands the ownership back with its
  acknowledge.
* A node holds a PURGE, a forwarded request or an invalidate for a line
  while it waits for a response from the slice or for forwarded data on that
  line. It also holds PURGE and forwarded requests while it invalidates its
  successor before a store or a writeback.
* A purged head invalidates its successor, writes owned data to DRAM, and
  only then sends PURGE_DONE.
* A node that gets RETRY while it keeps a copy (STORE_COND or a member's
  request) sends the request again at once, unless it holds a PURGE, an
  invalidate or a forward for the line, which it answers first. A node
  without a copy drops the request and may send it again later.
* The router always takes responses, and each node has room to hold one
  PURGE per line.
* In the ageing runs one node may give up once, after its LOAD_LINKED has
  been answered. It never sends that STORE_COND and sends no request of
  its own from then on, but it still answers forwards, invalidates and
  purges.

The resend at once is a modelling choice. The verifier's liveness check
asks that a good state stays reachable from every state, and a node that
only may resend could always stop, so a node that keeps resending to a busy
line would never break the check.

What it checks
~~~~~~~~~~~~~~

Any message that arrives in a state that does not expect it stops the run,
and so does PURGE_DONE with no busy entry (a protocol error). The properties
are:

.. list-table::
   :header-rows: 1

   * - group
     - property
   * - LL/SC
     - A node whose STORE_COND won holds the value that its LOAD_LINKED read
       until it has stored, so no other store falls between the two.
   * - LL/SC
     - At every STORE_COND, the slice wins exactly when the requester holds
       a live reservation: a LOAD_LINKED answered with data or a head, and
       no READ_OWNED, winning STORE_COND, freeing WRITEBACK or eviction of
       the line since. So the first STORE_COND from a node with a live
       reservation wins, a second one from the same round fails, and
       LOAD_LINKED from A, LOAD_LINKED from B, STORE_COND from A cannot make
       A fail.
   * - ownership
     - A node in EXCLUSIVE is the only node with a readable copy of the line.
   * - ownership
     - A readable copy exists only while the slice holds the line in a way
       or in the busy table.
   * - ownership
     - The busy line is never the line in the way.
   * - data
     - Every readable copy, and all data delivered by the slice or by
       another node, holds the last written value.
   * - data
     - With no node owning the line and no ownership on its way (with
       forwarded data or an acknowledge), DRAM holds the last written value.
   * - order
     - Each node gets exactly the responses it expects, in the order the
       channels allow. PURGE follows the response that caused it.
   * - deadlock
     - No state without an enabled move.
   * - liveness
     - Every purge can be answered: from every state, a state with no busy
       entry can be reached.
   * - liveness
     - From every state, a state with all channels empty and every node
       idle, shared or exclusive and holding no message can be reached.
   * - progress
     - From every state, a state in which some STORE_COND has just won can
       be reached.
   * - progress
     - Once the entry of the node that gave up is aged or gone, the other
       node's STORE_COND fails at most once more.

What it leaves out
~~~~~~~~~~~~~~~~~~

Parity, unknown opcodes, resets and the control port are not modeled. A
retry for a full busy table cannot happen with one entry and two lines. With
one reservation entry per node, no reservation is lost to the replacement
pointer or to ageing, so a member's LOAD_LINKED stands for any loss of its
reservation.
Lists are at most two nodes long, so an invalidate is never passed down a
chain. Only one slice is present, so the reordering between slices in the
merge is not covered. DRAM data is taken when the slice decides. Any store
before delivery marks it stale, which covers a later DRAM read.

List members' requests are checked with these limits:

* A member does not send LOAD_LINKED or READ_OWNED while the other node has
  a STORE_COND or a member's request open for the line, and no node sends
  STORE_COND while the other node's member request is open. When two
  members' requests cross, each node holds two places, and with the head
  pointer alone neither can tell which of its places the other's link is
  for (see "Counterexamples"). The node rules do not yet say how a list
  manager resolves this, so it is not checked.
* A link takes the member's old place out from behind the old head. With two
  nodes the old place is always the old head's successor, so this is exact.
  In a longer list the old place can lie deeper, and how it is unlinked
  there is the list manager's and is not checked.
* READ_OWNED from the list comes only from an owner, the head of node rule
  8. A sharer of a FRESH line that wants to store is not modelled.
* The two resend variants run without members' requests. With them the
  liveness proof of a failing variant takes about 370 s, and neither fault
  needs them.

With three nodes there is a case that two cannot show. A node that has won
the line with STORE_COND or READ_OWNED answers a held read at once while it
purges (node rule 6). That is right for a node of the old list, which then
gets the winner's invalidate and leaves. With two nodes a forward that
reaches the winner after its win always comes from a member and is a link,
which the winner holds until it has stored. With three, a node outside the
list could join after the win, forward to the winner and get its data from
before the store. It gets no invalidate, and the winner has no means to tell
its forward from one of the old list. This is not checked and stays open.

Reservation ageing
~~~~~~~~~~~~~~~~~~

The DR-25 case needs a LOAD_LINKED that finds the reservation table full,
which a table with one entry per node never does. The ageing runs therefore
give the slice one line and a single reservation entry for both nodes, and
let one node give up. This is the smallest configuration in which the case
happens. Node 1 takes the only entry with LOAD_LINKED and gives up, and
node 0's LOAD_LINKED on the same line then finds the table full with an
entry for its line. With one entry, the lowest aged entry and the entry at
the pointer are the same one. With one line no LOAD_LINKED evicts, and the
pointer rule never applies, because the only entry is always for the
requested line. ``RES_DEPTH`` takes only the values 1 and 2, since the order
of entries in a larger table would break the symmetry between the nodes.

Time is not modelled. A rule may mark any valid entry aged at any moment,
and a LOAD_LINKED that enters clears the mark. This covers holders of every
speed, including a slow holder that loses its aged entry and then sends its
STORE_COND, so the safety properties are checked for any period. The
liveness check asks only that a winning STORE_COND stays reachable, which
amounts to assuming that an entry left in the table ages in the end. The
bounded-failure invariant is the model's form of the specification's bound
of 2P plus one LL/SC round. The bounds P and 2P themselves, and the
protection of an honest holder, rest on the age counter and are left to the
testbench. With one entry per node an aged entry is never taken, so the
rule is off in the checked configuration, whose state space is unchanged.
That configuration proves "some STORE_COND can win" as well.

Nodes in ``messages_ageing`` and its two variants send only LOAD_LINKED and
STORE_COND, and an owner its WRITEBACK. That is the contention of the
progress guarantee, in which no other request writes the line. The
run without ageing was also made with READ_SHARED allowed. It fails all the same,
but for a reason of the model's own. Node 0 joins the list with
READ_SHARED, and a sharer here never sends READ_OWNED, so no write can end
the stale entry either. ``messages_one_entry`` runs the same table with
every request and with ageing, for the safety properties.

Both progress properties hold with ageing. Without it, the checker reports
the liveness property "some STORE_COND can win" on a path of four steps.
Node 1 sends LOAD_LINKED, the slice enters (X, 1), and node 1 takes its
DATA and gives up. From there node 0's LOAD_LINKED enters nothing and each
of its STORE_CONDs fails. With ageing but with the DR-19 rule ahead of the
aged entry (``AGED_FIRST_RULE`` off), the bounded-failure invariant fails,
as the last decision below describes.

Pipeline model
--------------

``model/pipeline.m`` runs one slice with two sets, one way per set, two
tags per set, two nodes, one busy-table entry and one reservation entry. Each
rule is one clock edge. At that edge the write register writes the way if
its write is due, the C stage decides the request held in the read-data
register, the read-data register takes the request read at the previous
edge, and a new request may be read.

The slot rule lets a read start only at an edge with no write that follows
an edge with no read. The C stage replaces the way named by the write
register with the register's entry when the sets match. The busy table, the
reservation table and the victim pointer change at C and are seen by the
next C.

At each C the model also decides the same request against a reference copy
of the directory and tables, written at once. The two must give the same
response kind, the same old head and the same purge. The tables must always
agree with the reference, and the ways must equal the reference whenever
the pipeline is empty.

It leaves out parity and its injection, the init sweep, the request FIFO
and credits, and the output path. With two ways and three tags per set the
check did not finish within five minutes (more than 8.4 million states after
150 s), so the victim pointer and the choice of the lowest free way among
several ways are not covered.

The model keeps no age state for the reservation entries. An entry's age
bits change only at the C-stage edge of a LOAD_LINKED that enters it,
together with its other fields, and at a tick, which no request causes. A
request sees the table, ages included, through its Q-stage lookup, and no
other request's C stage falls between that lookup and its own C stage, so
the pipeline holds no stale view of an age that a bypass would have to
cover. That a tick at the edge after the lookup counts only for later
requests is a rule of the specification, and the testbench checks it
against the RTL.

Decisions
---------

These were settled while writing the models. They do not change the
slice's decision table. The node rules of the interface specification must
carry the first ten, the slice pipeline the next two, and the reservation
table the last.

#. A node's wait for forwarded data counts as an outstanding response for
   PURGE and forwarded requests. A purged head without its data has nothing
   to write back and would otherwise lose the old head's dirty line.
#. Messages between one pair of nodes stay in order. Without that, a
   node purging its list cannot tell a forward from its old list from one
   sent after the other node was purged and joined again.
#. A STORE_COND winner that is not the head answers a held forwarded read at
   once while it purges, with the data and without ownership. The node that
   sent the forward holds the winner's invalidate until the data arrives,
   then gives up its place.
#. A STORE_COND winner that is purging acknowledges an invalidate and keeps
   its line. It comes from the node ahead of its old place, which had just
   taken ownership and started a writeback.
#. WB_STALE leaves the node in the list with a clean copy, because a
   forward, an invalidate or a PURGE for it is on its way. Only a writeback
   owner sends WRITEBACK.
#. A list member whose LOAD_LINKED or READ_OWNED names another node as old
   head sends it a link. The old head answers the link with its data, and
   with ownership if it owns the line, once nothing holds it back, and
   takes the member's old place out of its list. A link for ownership makes
   the old head leave the list. The member needs that data, because it can
   lose its copy before the answer comes (decisions 7 and 8). A member whose
   answer names itself keeps its place as it was.
#. While its link is open, a member answers a forward for its old place at
   once from its copy (node rule 7). A read gets the data without
   ownership, and the member keeps its copy. A read for ownership gets the
   data and the ownership, and the member gives up its copy and keeps no
   place behind the new owner.
#. A member that holds an invalidate when its answer names another node, or
   gets one while its link is open, acknowledges it and gives up its copy.
   It acknowledges before it sends the link, so a winner that sent the
   invalidate stores before it sees the link and answers it with the new
   value.
#. A node that leaves the list on an invalidate while it owns the line hands
   the ownership back with its acknowledge, and the node that gets it writes
   the line to DRAM before its PURGE_DONE or WRITEBACK. After a rejoin the
   owner can be behind the head.
#. After RETRY a node answers a PURGE, an invalidate or a forward that it
   holds for the line before it resends (node rule 4). A held invalidate or
   forward blocks another node's purge just as a held PURGE blocks its own.
#. The bypass compares the C stage with the write register until the next C
   result replaces it, not only while the write is pending. A request read
   two cycles after another reaches C in the cycle after that write has
   landed, and its read data is older than the write.
#. A C result without a write may either clear the write register or leave
   it as it is. Both versions pass.
#. A LOAD_LINKED that finds the reservation table full takes an aged entry
   before the DR-19 rule is applied, and so also when its line already has
   an entry. The stale entry is often on the contended line itself, and
   with the DR-19 rule first it would go on blocking every LOAD_LINKED on
   that line after it had aged. A LOAD_LINKED that evicts skips the aged
   step and replaces at the pointer, as in release 1.1. The ageing runs have
   one line and so no evicting LOAD_LINKED, and that rule rests on the
   testbench (the eviction part of ``ageing_dr25``).

Counterexamples
---------------

Four traces came from the checked configuration while its node rules were
first written, and six more while list members' requests were added. Each
led to one of the decisions above, or to a limit of the model.

.. list-table::
   :header-rows: 1

   * - failure
     - trace
     - answer
     - test
   * - invalidate in a state that cannot take it
     - Node 0 takes a reservation behind node 1, writes back, and node 1
       joins again at the head before the stale WRITEBACK lands. Node 0's
       STORE_COND wins with node 1 as old head while node 1 still waits for
       node 0's data, and node 0 holds node 1's forward.
     - decision 3
     - ``model_sc_after_stale_writeback.txt``
   * - two exclusive copies
     - Node 0 wins READ_OWNED over node 1 and invalidates it. Node 1
       acknowledges, joins again and forwards to node 0, and the forward
       overtakes the acknowledge. Node 0 served it as a forward from the old
       list.
     - decision 2
     - ``model_rejoin_during_purge.txt``
   * - forwarded data with no forward outstanding
     - As in the first trace, but node 0 served the forward before its
       STORE_COND and its invalidate overtook the data.
     - decision 2
     - ``model_sc_after_stale_writeback.txt``
   * - deadlock
     - Node 1 got the line with ownership from node 0 just before node 0's
       STORE_COND won. Node 1 starts a writeback and invalidates node 0
       while node 0 invalidates node 1, and each waits for the other.
     - decision 4
     - ``model_stale_owner_writeback.txt``
   * - invalidate held by a member answered with itself
     - Node 1, head of a FRESH line, sends LOAD_LINKED from the list, and
       node 0's READ_OWNED wins behind it and invalidates node 1 before node
       1's own answer arrives.
     - decision 6
     - ``model_rejoin_at_head.txt``
   * - two exclusive copies
     - Node 1's LOAD_LINKED from the list and node 0's READ_OWNED from the
       list cross, each naming the other. Each answered the other's link
       from its copy before it knew which of its places the link was for.
     - not resolved, left out of the model
     - ``model_crossing_member_requests.txt``
   * - invalidate in a state that cannot take it
     - Node 1's READ_OWNED from the list crosses node 0's READ_OWNED. Node 1
       answers node 0's forward with data and ownership and then counted as
       node 0's successor, although its new place was ahead.
     - decision 7
     - ``model_upgrade_crossing_forward.txt``
   * - PURGE to a node that holds no list position
     - Node 1 rejoins ahead of node 0, the owner, and is purged. Node 0 still
       had node 1's old place as successor, invalidated node 1 for its
       writeback, and node 1 dropped the line before the PURGE reached it.
     - decision 6
     - ``model_link_leaves_old_place.txt``
   * - DRAM stale with no owner
     - After node 1 rejoined ahead of node 0, which had stored, node 1 was
       purged and invalidated node 0. Node 0 left with its dirty line.
     - decision 9
     - ``model_purge_owner_behind_head.txt``
   * - every purge can be answered (liveness)
     - Node 0 is the purged head and invalidates node 1, whose STORE_COND is
       out. Node 1 gets RETRY and resends while it holds the invalidate, and
       node 0 waits for the acknowledge forever.
     - decision 10
     - ``model_resend_with_invalidate.txt``

An earlier invariant that allowed at most one node owing the writeback
failed on the trace that led to the fourth. It was dropped, since both nodes hold
current data and no store happens before the winner has purged. The
exclusive-copy and DRAM checks cover what it protected.

The variants fail as follows. The safety variants stop on their shortest
trace. The liveness variants report a path into a state from which the
busy line can no longer be freed, which need not be the shortest.

.. list-table::
   :header-rows: 1

   * - variant
     - trace
     - test
   * - ``HOLD_RULE``
     - Node 1 reads X and then Y, which evicts X. The PURGE overtakes the
       data of X, node 1 answers PURGE_DONE, the busy entry is freed, and
       then the data arrives: node 1 holds X untracked (review DR-3).
     - ``model_purge_before_data.txt``
   * - ``PURGE_FIRST_RULE``
     - Nodes 1 and 0 read X, node 0 reads Y and is purged for X. It sends
       PURGE_DONE without invalidating node 1, which keeps X untracked.
     - ``model_purge_with_successor.txt``
   * - ``DRAM_FIRST_RULE``
     - Node 1 owns and stores X, is purged, and sends PURGE_DONE while its
       line is still on the way to DRAM.
     - ``model_dirty_purge_order.txt``
   * - ``DRAIN_RULE``
     - The data pool is full, a PURGE waits on the header path, and node 0
       fills the request channel. The router takes no response while it
       cannot hand over a request, and the slice cannot answer.
     - ``model_response_drain.txt``
   * - ``PURGE_ROOM_RULE``
     - Node 1 waits for the data of X, and the PURGE for X stands at the
       head of the port. Node 1 cannot take it, so the data behind it never
       leaves.
     - ``model_purge_overtakes_data.txt``
   * - ``STORE_RULE``
     - Node 1 owns X, sends LOAD_LINKED as head and gets itself back, then
       hands data and ownership to node 0's READ_SHARED. Node 1's STORE_COND
       wins. Node 0, owner with a successor, purges node 1 itself and
       stores, and node 1, purging too, acknowledges because the invalidate
       comes from ahead of its old place. Node 1's won STORE_COND now holds
       a stale value (review DR-17).
     - ``model_forwarded_owner_store.txt``
   * - ``REJOIN_RULE``
     - Node 1 owns X, node 0's READ_SHARED names it, and node 1's
       LOAD_LINKED from the list names node 0. Node 1 holds node 0's
       forward and node 0 holds node 1's link (review DR-18). The search
       stops once both lines are stuck this way and nothing can move.
     - ``model_rejoin_crossing_forwards.txt``
   * - ``RESEND_RULE``, cut down
     - Node 1 holds X with a reservation and is purged when Y evicts it.
       Its STORE_COND gets RETRY, and it resends while it holds the PURGE,
       so the busy entry is never freed (review DR-24).
     - ``model_resend_with_purge.txt``
   * - ``RESEND_HELD_RULE``, cut down
     - As the last trace of the table above: node 1 resends its STORE_COND
       while it holds node 0's invalidate, and node 0, the purged head,
       waits for the acknowledge.
     - ``model_resend_with_invalidate.txt``
   * - ``ANY_FREE_SLOT``
     - Three reads of one line at t, t+1 and t+2 (review DR-1). The second
       writes nothing and clears the write register, and the third, read
       before the first write landed, misses the line.
     - ``model_same_line_three_reads.txt``
   * - ``BYPASS_UNTIL_WRITE``
     - Reads of one line at t and t+2. The first write lands at t+3, the
       bypass is off by then, and the second request misses the line.
     - ``model_bypass_after_write.txt``
   * - ``AGEING_RULE``, one line and one reservation entry
     - Node 1 takes the only entry with LOAD_LINKED, gets its DATA and gives
       up. From there node 0's LOAD_LINKED enters nothing, since the table
       is full and holds an entry for the line, and every STORE_COND of
       node 0 fails (review DR-25).
     - ``model_ageing_stale_holder.txt``
   * - ``AGED_FIRST_RULE``, one line and one reservation entry
     - Node 1 takes the entry, which ages, and gives up. Node 0's
       LOAD_LINKED enters nothing before and after the ageing, because the
       line has an entry, so its STORE_COND fails twice after the entry has
       aged.
     - ``model_ageing_stale_holder.txt``, step 13

With every rule in place, PURGE and PURGE_DONE do not deadlock with the
channel sizes above. The router must drain responses apart from requests
and hold PURGEs for nodes that are waiting, as the interface rules say.

Results
-------

``make model`` on the project machine, one run at a time. The checked
configurations and the liveness variants use four checker threads, and
the safety variants one. The whole target took 13 min 43 s with compiling
in the run that gave the table below, the first with the ageing runs. The
checked messages model spends 56 s exploring and the rest proving its
liveness properties, which the checker does on one thread. Over four
earlier runs it took 218 to 246 s, and 210 s in this one, with the progress
property added, so it is within about a minute and a half of the limit. Its
peak memory was 0.4 GB in the earlier runs and was not measured again.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - result
   * - messages
     - 4,483,144
     - 210
     - pass
   * - messages, ``HOLD_RULE`` off
     - 6,274
     - 0
     - fails as expected
   * - messages, ``PURGE_FIRST_RULE`` off
     - 94,193
     - 3
     - fails as expected
   * - messages, ``DRAM_FIRST_RULE`` off
     - 21,451
     - 0
     - fails as expected
   * - messages, ``DRAIN_RULE`` off
     - 2,097
     - 0
     - fails as expected (deadlock)
   * - messages, ``PURGE_ROOM_RULE`` off
     - 1,797
     - 0
     - fails as expected (deadlock)
   * - messages, ``STORE_RULE`` off
     - 1,270,759
     - 50
     - fails as expected (LL/SC)
   * - messages, ``REJOIN_RULE`` off
     - 1,959,255
     - 83
     - fails as expected (deadlock)
   * - messages, ``RESEND_RULE`` off, no members' requests
     - 1,057,931
     - 57
     - fails as expected (every purge can be answered)
   * - messages, ``RESEND_HELD_RULE`` off, no members' requests
     - 1,038,762
     - 75
     - fails as expected (every purge can be answered)
   * - messages, ageing (one line, one entry, LL/SC only)
     - 2,031
     - 0
     - pass
   * - messages, ageing, ``AGEING_RULE`` off
     - 909
     - 0
     - fails as expected (some STORE_COND can win)
   * - messages, ageing, ``AGED_FIRST_RULE`` off
     - 289
     - 0
     - fails as expected (a contender fails at most once after the stale
       entry has aged)
   * - messages, one line, one entry, every request
     - 3,412
     - 0
     - pass
   * - pipeline
     - 518,868
     - 10
     - pass
   * - pipeline, write register kept
     - 456,981
     - 9
     - pass
   * - pipeline, ``ANY_FREE_SLOT``
     - 11,081
     - 0
     - fails as expected
   * - pipeline, ``BYPASS_UNTIL_WRITE``
     - 307
     - 0
     - fails as expected

The LL/SC properties are checked inside the slice's decision and on every
state, so a passing run covers them for every STORE_COND that the model
reaches.
