Protocol models
===============

Two Murphi models check the directory protocol before the slice pipeline's
RTL is trusted. The messages model plays one slice against two nodes and the
router, with every message that can cross between them. The pipeline model
runs one slice cycle by cycle and compares it with the same slice deciding
each request at once. ``make model`` builds both with rumur, compiles each
checker with ``cc -O2 -mcx16`` and runs it under a five-minute limit. It runs
outside CI and writes to ``build/model/``.

Each model carries constants that switch off one rule of the design. A run
with a rule switched off must stop on the fault that the rule prevents, so
the build fails if a model loses the ability to see it. Those variants are
listed with the results.

Messages model
--------------

``model/messages.m`` has two nodes and two lines that share the one way of
the one set, so a miss on one line evicts the other. The slice has one
busy-table entry and a reservation table with one entry per node. It takes
requests in order from a request channel of two entries and follows the
decision table of the specification, with one simplification: a request is
decided in one step, and the pipeline model covers the timing.

Responses leave through two paths. Header-only responses go through a
first-in first-out channel of two entries, in slice order. Data responses go
into a pool of two entries and can be delivered in any order, so they can be
overtaken by the header-only responses issued after them. The slice stalls
while the path that it needs is full. Messages between the two nodes
(forwarded requests, forwarded data, invalidates of a successor and their
acknowledges) use a channel of four entries per node, kept in order.

A node keeps, for each line, its state, whether it owns the line's
writeback, whether it has a successor, a reservation flag, and one slot each
for a held PURGE, a held forwarded request and a held invalidate. Data values
are a ghost flag: a store marks every other copy, every data message in
flight and the DRAM copy as stale. Idle fields are undefined, and nodes and
lines are scalarsets, so the checker folds their permutations.

Nodes behave as follows:

* A node sends READ_SHARED, READ_OWNED or LOAD_LINKED only for a line in
  which it holds no place in the list. It sends STORE_COND only while it
  holds a copy and its own reservation flag.
* A node that gets HEAD forwards its request to the old head and waits for
  the data. A node that gets DATA_HEAD for READ_OWNED, or SC_OK, invalidates
  the old list before it stores.
* Only the node that owns the line's writeback sends WRITEBACK, after
  invalidating its successor and writing its data to DRAM. A sharer stays in
  the list until it is invalidated.
* A node holds a PURGE, a forwarded request or an invalidate for a line
  while it waits for a response from the slice or for forwarded data on that
  line. It also holds PURGE and forwarded requests while it invalidates its
  successor before a store or a writeback.
* A purged head invalidates its successor, writes owned data to DRAM, and
  only then sends PURGE_DONE.
* The router always takes responses, and each node has room to hold one
  PURGE per line.

What it checks
~~~~~~~~~~~~~~

Any message that arrives in a state that does not expect it stops the run,
and so does PURGE_DONE with no busy entry (a protocol error). The properties
are:

.. list-table::
   :header-rows: 1

   * - group
     - property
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
     - With no node owing a writeback and no forward in flight, DRAM holds
       the last written value.
   * - LL/SC
     - At every STORE_COND, the slice wins exactly when the requester holds
       a live reservation: a LOAD_LINKED answered with data or a head, and
       no READ_OWNED, winning STORE_COND, freeing WRITEBACK or eviction of
       the line since. So the first STORE_COND from a node with a live
       reservation wins, a second one from the same round fails, and
       LOAD_LINKED from A, LOAD_LINKED from B, STORE_COND from A cannot make
       A fail.
   * - order
     - Each node gets exactly the responses it expects, in the order the
       channels allow. PURGE follows the response that caused it.
   * - deadlock
     - No state without an enabled move. From every state, a state with all
       channels empty and every node idle, shared or exclusive can be
       reached (a liveness property).

What it leaves out
~~~~~~~~~~~~~~~~~~

Parity, unknown opcodes, resets and the control port are not modeled. A
retry for a full busy table cannot happen with one entry and two lines. With
one reservation entry per node, no reservation is lost to the replacement
pointer. Lists are at most two nodes long, so an invalidate is never passed
down a chain. Only one slice is present, so the reordering between slices in
the merge is not covered. DRAM data is taken when the slice decides. Any
store before delivery marks it stale, which covers a later DRAM read.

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

Decisions
---------

These were settled while writing the models. They do not change the
slice's decision table. The node rules of the interface specification must
carry the first five, and the slice pipeline the last two.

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
   owner sends WRITEBACK. A node that holds a copy but has lost its
   reservation (to the replacement pointer, which the model does not reach)
   cannot send LOAD_LINKED under these rules. How it joins again is open.
#. The bypass compares the C stage with the write register until the next C
   result replaces it, not only while the write is pending. A request read
   two cycles after another reaches C in the cycle after that write has
   landed, and its read data is older than the write.
#. A C result without a write may either clear the write register or leave
   it as it is. Both versions pass.

Counterexamples
---------------

Four traces came from the checked configuration while its node rules were
being written, and each led to one of the decisions above.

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

An earlier invariant that allowed at most one node owing the writeback
failed on the trace that led to the fourth. It was dropped, since both nodes hold
current data and no store happens before the winner has purged. The
exclusive-copy and DRAM checks cover what it protected.

The variants fail as follows, each on its shortest trace:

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
   * - ``ANY_FREE_SLOT``
     - Three reads of one line at t, t+1 and t+2 (review DR-1). The second
       writes nothing and clears the write register, and the third, read
       before the first write landed, misses the line.
     - ``model_same_line_three_reads.txt``
   * - ``BYPASS_UNTIL_WRITE``
     - Reads of one line at t and t+2. The first write lands at t+3, the
       bypass is off by then, and the second request misses the line.
     - ``model_bypass_after_write.txt``

With every rule in place, PURGE and PURGE_DONE do not deadlock with the
channel sizes above. The router must drain responses apart from requests
and hold PURGEs for nodes that are waiting, as the interface rules say.

Results
-------

``make model`` with two checker threads, three runs in parallel, on the
project machine. The whole target takes about 90 s.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - seconds
     - result
   * - messages
     - 955,577
     - 55
     - pass
   * - messages, ``HOLD_RULE`` off
     - 5,494
     - 0
     - fails as expected
   * - messages, ``PURGE_FIRST_RULE`` off
     - 55,880
     - 2
     - fails as expected
   * - messages, ``DRAM_FIRST_RULE`` off
     - 16,434
     - 0
     - fails as expected
   * - messages, ``DRAIN_RULE`` off
     - 1,986
     - 0
     - fails as expected (deadlock)
   * - messages, ``PURGE_ROOM_RULE`` off
     - 1,698
     - 0
     - fails as expected (deadlock)
   * - pipeline
     - 518,868
     - 27
     - pass
   * - pipeline, write register kept
     - 456,981
     - 21
     - pass
   * - pipeline, ``ANY_FREE_SLOT``
     - 11,081
     - 0
     - fails as expected
   * - pipeline, ``BYPASS_UNTIL_WRITE``
     - 307
     - 0
     - fails as expected

The LL/SC property is checked as an assertion inside the slice's decision,
so a passing run covers it for every STORE_COND that the model reaches.
