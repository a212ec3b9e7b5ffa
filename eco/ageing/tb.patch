--- a/tb/ulysses_ref_pkg.sv
+++ b/tb/ulysses_ref_pkg.sv
@@ -4,6 +4,15 @@
 
   localparam int BUSY_DEPTH = 48;
 
+  // Reservation ages. The slices leave the main reset 259 cycles before the
+  // bench first sees req_ready high (the 256-set init sweep and the ready
+  // path). An idle slice looks up a request 3 cycles after the port took it,
+  // and no response is seen sooner than 6 cycles after its lookup.
+  localparam int AGE_PERIOD = 2048;
+  localparam int AGE_START_TO_READY = 259;
+  localparam int ACCEPT_TO_LOOKUP = 3;
+  localparam int LOOKUP_TO_RESPONSE = 6;
+
   typedef struct packed {
     logic [ADDR_W-1:0] addr;
     logic [OP_W-1:0]   op;
@@ -34,6 +43,30 @@
   logic [SLICE_LINE_W-1:0] res_line [SLICES][RES_DEPTH];
   logic [NODE_W-1:0]       res_node [SLICES][RES_DEPTH];
   logic [2:0]              res_pointer [SLICES];
+  int                      res_written [SLICES][RES_DEPTH];
+  int                      res_writer [SLICES][RES_DEPTH];
+  int                      age_start;
+
+  // Lookup timing. The model takes each lookup at its earliest cycle. A
+  // request's response, or that of any later request of its slice, bounds
+  // how late it can have been, and the request is then settled.
+  typedef struct {
+    int serial;
+    int lookup;
+    int writer [RES_DEPTH];
+    int written [RES_DEPTH];
+  } age_check_t;
+
+  int                      request_serial;
+  bit                      request_wrote;
+  int                      lookup_cycle [SLICES];
+  bit                      lookup_wrote [SLICES];
+  int                      unsettled [SLICES][$];
+  int                      unsettled_lookup [SLICES][$];
+  int                      header_serial [SLICES][$];
+  int                      data_serial [SLICES][$];
+  age_check_t              age_checks [SLICES][$];
+  int                      latest_lookup [int];
 
   // error counters as the control port should show them
   int                      parity_errors [SLICES];
@@ -156,6 +189,13 @@
         res_node[s][r] = '0;
       end
       res_pointer[s] = '0;
+      lookup_cycle[s] = 0;
+      lookup_wrote[s] = 0;
+      unsettled[s].delete();
+      unsettled_lookup[s].delete();
+      header_serial[s].delete();
+      data_serial[s].delete();
+      age_checks[s].delete();
       parity_errors[s] = 0;
       protocol_errors[s] = 0;
       header_queue[s].delete();
@@ -163,15 +203,22 @@
     end
     reads_owed.delete();
     outstanding.delete();
+    latest_lookup.delete();
   endfunction
 
   function automatic void start_model();
     error_count = 0;
     requests_decided = 0;
     responses_checked = 0;
+    request_serial = 0;
     reset_model();
   endfunction
 
+  // The counter holds 0 in the first cycle after the slices' reset.
+  function automatic void start_ages(int ready_cycle);
+    age_start = ready_cycle - AGE_START_TO_READY;
+  endfunction
+
   // busy table
   function automatic int busy_find_line(int s, logic [LINE_W-1:0] line);
     for (int b = 0; b < BUSY_DEPTH; b++)
@@ -197,6 +244,35 @@
       end
   endfunction
 
+  // Ticks are the cycles in which the counter holds all ones. They count
+  // from the cycle after the entry's write, since a write wins over a tick.
+  function automatic int ticks_up_to(int last);
+    if (last < age_start + AGE_PERIOD - 1)
+      return 0;
+    return (last - age_start - AGE_PERIOD + 1) / AGE_PERIOD + 1;
+  endfunction
+
+  function automatic bit aged_between(int written, int lookup);
+    return ticks_up_to(lookup - 1) - ticks_up_to(written) >= 2;
+  endfunction
+
+  function automatic bit res_aged(int s, int r, int lookup);
+    return res_valid[s][r] && aged_between(res_written[s][r], lookup);
+  endfunction
+
+  // first tick in cycle `from` or later
+  function automatic int next_tick(int from);
+    int first = age_start + AGE_PERIOD - 1;
+    if (from <= first)
+      return first;
+    return first + (from - first + AGE_PERIOD - 1) / AGE_PERIOD * AGE_PERIOD;
+  endfunction
+
+  // first lookup that finds an entry written in cycle `written` aged
+  function automatic int first_aged_lookup(int written);
+    return next_tick(next_tick(written + 1) + 1) + 1;
+  endfunction
+
   // reservation table
   function automatic bit res_holds(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node);
     for (int r = 0; r < RES_DEPTH; r++)
@@ -211,8 +287,12 @@
         res_valid[s][r] = 0;
   endfunction
 
-  function automatic void res_enter(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node);
+  // The choice is made on the ages at the LL's lookup, and the entry is
+  // written one cycle later. An LL that evicts never takes an aged entry.
+  function automatic void res_enter(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node, bit evicting);
     int slot = -1;
+    int lookup = lookup_cycle[s];
+    age_check_t check;
     for (int r = 0; r < RES_DEPTH && slot < 0; r++)
       if (res_valid[s][r] && res_node[s][r] == node)
         slot = r;
@@ -220,6 +300,21 @@
       if (!res_valid[s][r])
         slot = r;
 
+    // Lowest aged entry, of any line. The choice is checked again once the
+    // lookup is settled.
+    if (slot < 0 && !evicting) begin
+      for (int r = 0; r < RES_DEPTH && slot < 0; r++)
+        if (res_aged(s, r, lookup))
+          slot = r;
+      check.serial = request_serial;
+      check.lookup = lookup;
+      for (int r = 0; r < RES_DEPTH; r++) begin
+        check.writer[r] = res_writer[s][r];
+        check.written[r] = res_written[s][r];
+      end
+      age_checks[s].push_back(check);
+    end
+
     // A full table that already holds the line takes nothing, so a holder of the line still wins.
     if (slot < 0) begin
       for (int r = 0; r < RES_DEPTH; r++)
@@ -231,12 +326,50 @@
     res_valid[s][slot] = 1;
     res_line[s][slot] = sline;
     res_node[s][slot] = node;
+    res_written[s][slot] = lookup + 1;
+    res_writer[s][slot] = request_serial;
+  endfunction
+
+  // An aged choice made at the earliest lookup must hold for every lookup
+  // cycle and entry write that the settled bounds allow, or the bench cannot
+  // tell what the design did.
+  function automatic void check_age_choice(int s, age_check_t check);
+    int latest, late_write;
+    int youngest, oldest;
+    latest = latest_lookup[check.serial];
+    youngest = -1;
+    oldest = -1;
+    for (int r = RES_DEPTH - 1; r >= 0; r--) begin
+      late_write = latest_lookup[check.writer[r]] + 1;
+      if (aged_between(late_write, check.lookup))
+        youngest = r;
+      if (aged_between(check.written[r], latest))
+        oldest = r;
+    end
+    if (youngest != oldest)
+      report_error($sformatf("slice %0d: the entry that request %0d takes depends on when its lookup ran (cycle %0d to %0d)",
+                             s, check.serial, check.lookup, latest));
+  endfunction
+
+  // Requests of slice s up to `serial` were looked up no later than `latest`.
+  function automatic void settle(int s, int serial, int latest);
+    int next, lookup;
+    while (unsettled[s].size() > 0 && unsettled[s][0] <= serial) begin
+      next = unsettled[s].pop_front();
+      lookup = unsettled_lookup[s].pop_front();
+      if (latest < lookup)
+        report_error($sformatf("slice %0d: request %0d was answered sooner after its lookup than the bench allows", s, next));
+      latest_lookup[next] = latest;
+    end
+    while (age_checks[s].size() > 0 && age_checks[s][0].serial <= serial)
+      check_age_choice(s, age_checks[s].pop_front());
   endfunction
 
   // Parity injection hits the first word that a request really writes.
   function automatic void write_way(int s, int way, int set, logic [ENTRY_W-1:0] word);
     if (word == directory[s][way][set])
       return;
+    request_wrote = 1;
     if (inject_armed[s]) begin
       word[EN_PAR_BIT] = ~word[EN_PAR_BIT];
       inject_armed[s] = 0;
@@ -323,7 +456,7 @@
                                 (req.op == OP_LOAD_LINKED) ? 1'b1 : old_word[EN_RES_BIT]);
           write_way(s, hit_way, set, new_word);
           if (req.op == OP_LOAD_LINKED)
-            res_enter(s, sline, req.node);
+            res_enter(s, sline, req.node, 0);
         end
         OP_READ_OWNED: begin
           answer.kind = (entry_state(old_word) == ST_FRESH) ? RSP_DATA_HEAD : RSP_HEAD;
@@ -394,32 +527,56 @@
       end
       OP_LOAD_LINKED: begin
         write_way(s, way, set, make_entry(dtag, ST_FRESH, req.node, 1'b1));
-        res_enter(s, sline, req.node);
+        res_enter(s, sline, req.node, purge);
       end
       default:
         write_way(s, way, set, make_entry(dtag, ST_FRESH, req.node, 1'b0));
     endcase
   endfunction
 
-  // scoreboard: a request accepted at the west port
-  function automatic logic [KIND_W-1:0] accept_request(request_t req);
+  // Scoreboard: a request accepted at the west port in cycle `accepted`, and
+  // the earliest cycle of its lookup. A slice reads at most every second
+  // cycle and never in the cycle of a way write, which comes two cycles after
+  // the writing request's lookup. Reads that wait for room in the output FIFO
+  // come later, which only the settled bounds take into account.
+  function automatic logic [KIND_W-1:0] accept_request(request_t req, int accepted);
     response_t answer, purge_rsp;
-    bit purge;
-    int s;
+    bit purge, idle;
+    int s, lookup;
     s = slice_of(req.addr);
+    idle = expected_count() == 0;
+    lookup = accepted + ACCEPT_TO_LOOKUP;
+    if (lookup < lookup_cycle[s] + 2)
+      lookup = lookup_cycle[s] + 2;
+    if (lookup_wrote[s] && lookup == lookup_cycle[s] + 3)
+      lookup++;
+    lookup_cycle[s] = lookup;
+    request_serial++;
+    request_wrote = 0;
     decide(req, answer, purge, purge_rsp);
+    lookup_wrote[s] = request_wrote;
+    unsettled[s].push_back(request_serial);
+    unsettled_lookup[s].push_back(lookup);
     requests_decided++;
     if (kind_has_data(answer.kind)) begin
       data_pool[s].push_back(answer);
+      data_serial[s].push_back(request_serial);
       if (reads_owed.exists(answer.addr[37:6]))
         reads_owed[answer.addr[37:6]]++;
       else
         reads_owed[answer.addr[37:6]] = 1;
     end else begin
       header_queue[s].push_back(answer);
+      header_serial[s].push_back(request_serial);
     end
-    if (purge)
+    if (purge) begin
       header_queue[s].push_back(purge_rsp);
+      header_serial[s].push_back(request_serial);
+    end
+
+    // A request that finds the whole block idle is looked up exactly then.
+    if (idle)
+      settle(s, request_serial, lookup);
     if (outstanding.exists({req.node, req.addr[37:6]}))
       outstanding[{req.node, req.addr[37:6]}]++;
     else
@@ -441,8 +598,8 @@
   endfunction
 
   // a header-only response seen on rsp_*
-  function automatic void check_header_only(logic [HDR_W-1:0] hdr, output response_t seen);
-    int s;
+  function automatic void check_header_only(logic [HDR_W-1:0] hdr, int seen_cycle, output response_t seen);
+    int s, serial;
     response_t expected;
     seen = header_fields(hdr);
     s = slice_of(seen.addr);
@@ -457,6 +614,8 @@
       return;
     end
     expected = header_queue[s].pop_front();
+    serial = header_serial[s].pop_front();
+    settle(s, serial, seen_cycle - LOOKUP_TO_RESPONSE);
     if (seen != expected)
       report_error($sformatf("slice %0d: expected %s, seen %s", s, response_text(expected), response_text(seen)));
     else
@@ -464,7 +623,7 @@
   endfunction
 
   // first beat of a data response seen on rsp_*
-  function automatic void check_data_response(logic [HDR_W-1:0] hdr, output response_t seen);
+  function automatic void check_data_response(logic [HDR_W-1:0] hdr, int seen_cycle, output response_t seen);
     int s;
     seen = header_fields(hdr);
     s = slice_of(seen.addr);
@@ -476,7 +635,9 @@
     end
     for (int i = 0; i < data_pool[s].size(); i++)
       if (data_pool[s][i] == seen) begin
+        settle(s, data_serial[s][i], seen_cycle - LOOKUP_TO_RESPONSE);
         data_pool[s].delete(i);
+        data_serial[s].delete(i);
         retire(seen);
         return;
       end
--- a/tb/ulysses_tb.sv
+++ b/tb/ulysses_tb.sv
@@ -134,6 +134,7 @@
     logic [36:0] junk;
     int          delay;
     int          expect_kind;
+    int          accept_at;
   } send_t;
 
   typedef struct {
@@ -142,7 +143,7 @@
   } timed_t;
 
   send_t       send_queue[$];
-  send_t       offered = '{req: '0, junk: '0, delay: 0, expect_kind: NO_CHECK};
+  send_t       offered = '{req: '0, junk: '0, delay: 0, expect_kind: NO_CHECK, accept_at: -1};
   timed_t      resend_list[$];
   timed_t      purge_hold[$];
   int          idle_count = 0;
@@ -300,6 +301,7 @@
         end else if (s_req_ready === 1'b1) begin
           reset_window = 0;
           main_down = 0;
+          start_ages(cycle);
         end else if (s_rsp_valid !== 1'b0 || s_mem_req_valid !== 1'b0) begin
           report_error("rsp_valid or mem_req_valid high before req_ready after reset");
         end
@@ -312,7 +314,7 @@
         first_access_seen = 1;
         first_access_due = 0;
       end
-      kind = int'(accept_request(offered.req));
+      kind = int'(accept_request(offered.req, cycle));
       sent_by_tag[offered.req.tag] = offered.req;
       accepted_total++;
       last_accept_cycle = cycle;
@@ -326,6 +328,11 @@
       if (offered.expect_kind != NO_CHECK && kind != offered.expect_kind)
         report_error($sformatf("reference model gives %s for %s, the test expects %s",
                                kind_name(kind[3:0]), request_text(offered.req), kind_name(offered.expect_kind[3:0])));
+      if (offered.accept_at >= 0 && (cycle != offered.accept_at
+                                     || lookup_cycle[slice_of(offered.req.addr)] != cycle + ACCEPT_TO_LOOKUP))
+        report_error($sformatf("bench: %s planned for cycle %0d taken at %0d and looked up at %0d",
+                               request_text(offered.req), offered.accept_at, cycle,
+                               lookup_cycle[slice_of(offered.req.addr)]));
     end else if (first_access_due && !reset_window && s_req_ready === 1'b1) begin
       report_error("req_ready rose after reset while req_valid was low");
       first_access_due = 0;
@@ -356,7 +363,7 @@
       end else if (hdr[RS_DATA_BIT]) begin
         if (hdr[RS_BEAT_BIT])
           report_error($sformatf("data response starts with beat 1: %h", hdr));
-        check_data_response(hdr, seen);
+        check_data_response(hdr, cycle, seen);
         observed_kind[seen.tag] = seen.kind;
         if (s_rsp_data !== line_data(seen.addr[37:6], 1'b0))
           report_error($sformatf("line %h beat 0 data wrong", seen.addr[37:6]));
@@ -366,7 +373,7 @@
       end else begin
         if (hdr[RS_BEAT_BIT])
           report_error($sformatf("header-only response with beat bit: %h", hdr));
-        check_header_only(hdr, seen);
+        check_header_only(hdr, cycle, seen);
         if (seen.kind != RSP_PURGE)
           observed_kind[seen.tag] = seen.kind;
         if (seen.kind == RSP_RETRY) begin
@@ -482,9 +489,10 @@
       end
     end
 
-    // next request
+    // next request; a timed one is offered in the cycle before it is due
     if (!req_valid || s_req_ready === 1'b1) begin
-      if (send_queue.size() > 0 && idle_count >= send_queue[0].delay && $urandom_range(99) < offer_percent) begin
+      if (send_queue.size() > 0 && (send_queue[0].accept_at >= 0 ? send_queue[0].accept_at <= cycle + 1
+                                    : idle_count >= send_queue[0].delay && $urandom_range(99) < offer_percent)) begin
         offered = send_queue.pop_front();
         req_valid <= 1'b1;
         req_data <= {offered.junk[36:0], offered.req.tag, offered.req.node, offered.req.op, offered.req.addr};
@@ -515,7 +523,7 @@
     return next_tag[TAG_W-1:0];
   endfunction
 
-  function automatic void push_request(request_t req, int expect_kind, int delay);
+  function automatic void push_request(request_t req, int expect_kind, int delay, int accept_at = -1);
     send_t entry;
     entry.req = req;
     entry.junk = junk_enable ? {$urandom, $urandom} : '0;
@@ -525,6 +533,7 @@
       entry.req.addr[5:0] = '0;
     entry.delay = delay;
     entry.expect_kind = expect_kind;
+    entry.accept_at = accept_at;
     send_queue.push_back(entry);
   endfunction
 
@@ -539,6 +548,18 @@
     push_request(req, expect_kind, delay);
   endfunction
 
+  // A request that an idle slice looks up in cycle `lookup`
+  function automatic void send_for_lookup(logic [OP_W-1:0] op, logic [ADDR_W-1:0] addr, int node,
+                                          int expect_kind, int lookup);
+    request_t req;
+    req.addr = addr;
+    req.op = op;
+    req.node = node[NODE_W-1:0];
+    req.tag = new_tag();
+    observed_kind.delete(req.tag);
+    push_request(req, expect_kind, 0, lookup - ACCEPT_TO_LOOKUP);
+  endfunction
+
   // control port clock process
   logic cfg_ack_before = 1'b0;
 
@@ -711,6 +732,7 @@
     answer_purges = 0;
     junk_enable = 0;
     slot_check_limit = -1;
+    track_first_access = 0;
   endtask
 
   // Both pins fall after time zero, so asynchronous set and clear see an edge
@@ -2319,6 +2341,315 @@
       report_error($sformatf("random run saw %0d retries and %0d purges", retries_seen, purges_seen));
   endtask
 
+  // Reservation ages. The lines of these runs are made GONE by a node that
+  // takes no further part, so every LL and SC on them is answered with a
+  // header alone, and each timed request is looked up in its planned cycle.
+  localparam int AGE_OWNER = 200;
+
+  function automatic void make_gone(logic [ADDR_W-1:0] line);
+    send(OP_READ_OWNED, line, AGE_OWNER, RSP_DATA);
+  endfunction
+
+  // Entries 0 to 7 from `lookup` on, and 4 to 7 again after the tick in `first`
+  task automatic ageing_fill(logic [ADDR_W-1:0] line [8], int lookup, int first);
+    for (int k = 0; k < 8; k++)
+      send_for_lookup(OP_LOAD_LINKED, line[k], 10 + k, RSP_HEAD, lookup + 16 * k);
+    for (int k = 4; k < 8; k++)
+      send_for_lookup(OP_LOAD_LINKED, line[k], 10 + k, RSP_HEAD, first + 40 + 16 * k);
+  endtask
+
+  // DR-25 before and after the period, in slice 1. Nodes 20 to 26 reserve
+  // lines that nobody writes, node 1 reserves X and never stores, and node 2
+  // repeats LL and SC on X every 128 cycles. The fillers enter in the cycle
+  // of a tick, which leaves them young for the longest time, 2P. Node 2's
+  // stores fail as in release 1.1 until filler entry 0 has aged, and then its
+  // LL takes that entry and its SC wins.
+  task automatic run_ageing_dr25();
+    logic [ADDR_W-1:0] x, filler [7];
+    int first_lookup, aged_from, start, lookup, rounds;
+
+    x = line_address(1, 120, 1);
+    for (int k = 0; k < 7; k++) begin
+      filler[k] = line_address(1, 100 + k, 1);
+      make_gone(filler[k]);
+    end
+    make_gone(x);
+    wait_quiet();
+
+    // fillers in entries 0 to 6, the holder in entry 7
+    first_lookup = next_tick(cycle + 40) - 1;
+    for (int k = 0; k < 7; k++)
+      send_for_lookup(OP_LOAD_LINKED, filler[k], 20 + k, RSP_HEAD, first_lookup + 16 * k);
+    send_for_lookup(OP_LOAD_LINKED, x, 1, RSP_HEAD, first_lookup + 16 * 7);
+    aged_from = first_aged_lookup(first_lookup + 1);
+
+    // The rounds are placed so that the last LL is looked up in the first
+    // cycle in which entry 0 is aged.
+    start = first_lookup + 16 * 8;
+    rounds = (aged_from - start) / 128;
+    for (int r = rounds; r >= 0; r--) begin
+      lookup = aged_from - 128 * r;
+      send_for_lookup(OP_LOAD_LINKED, x, 2, RSP_HEAD, lookup);
+      send_for_lookup(OP_STORE_COND, x, 2, (r == 0) ? RSP_SC_OK : RSP_SC_FAIL, lookup + 16);
+    end
+
+    // The holder and filler 0 have lost their entries. Filler 1's entry has
+    // aged but still stands, so its store wins.
+    send(OP_STORE_COND, x, 1, RSP_SC_FAIL);
+    send(OP_STORE_COND, filler[0], 20, RSP_SC_FAIL);
+    send(OP_STORE_COND, filler[1], 21, RSP_SC_OK);
+    wait_quiet();
+    $display("bench: ageing_dr25: %0d stores of node 2 failed, then its LL took filler entry 0 %0d cycles after it was written",
+             rounds, aged_from - first_lookup - 1);
+
+    ageing_evictions(filler);
+  endtask
+
+  // The same table with LLs that miss. Entries 2 to 6 still hold aged
+  // fillers, and entries 0, 1 and 7 are refilled, 7 on a line that is then
+  // evicted. An LL that evicts takes no aged entry: with no entry free it
+  // replaces at the pointer, and its victim's entry counts as free. An LL
+  // that misses and finds a free way evicts nothing and takes the lowest
+  // aged entry, and the pointer stays, as the last eviction shows.
+  task automatic ageing_evictions(logic [ADDR_W-1:0] filler [7]);
+    logic [ADDR_W-1:0] victim, held, allocating;
+    logic [ADDR_W-1:0] refill [2];
+    logic [ADDR_W-1:0] evicting [3];
+
+    for (int k = 1; k <= 4; k++)
+      send(OP_READ_SHARED, line_address(1, 130, k), 0, RSP_DATA);
+    send(OP_READ_SHARED, line_address(1, 131, 2), 0, RSP_DATA);
+    refill[0] = line_address(1, 140, 1);
+    refill[1] = line_address(1, 141, 1);
+    held = line_address(1, 131, 1);
+    send(OP_LOAD_LINKED, refill[0], 63, RSP_DATA);
+    send(OP_LOAD_LINKED, refill[1], 64, RSP_DATA);
+    send(OP_LOAD_LINKED, held, 61, RSP_DATA);
+    for (int k = 3; k <= 4; k++)
+      send(OP_READ_SHARED, line_address(1, 131, k), 0, RSP_DATA);
+    wait_quiet();
+
+    // victim without a reservation: entry 0, under the pointer, goes to node 60
+    victim = next_victim(1, 130);
+    evicting[0] = line_address(1, 130, 5);
+    send(OP_LOAD_LINKED, evicting[0], 60, RSP_DATA);
+    send(OP_PURGE_DONE, victim, 0, RSP_DONE_ACK);
+    wait_quiet();
+
+    // victim with node 61's reservation in entry 7: node 62 takes it
+    if (next_victim(1, 131) != held)
+      report_error("bench: the second eviction does not hit the reserved line");
+    evicting[1] = line_address(1, 131, 5);
+    send(OP_LOAD_LINKED, evicting[1], 62, RSP_DATA);
+    send(OP_PURGE_DONE, held, 61, RSP_DONE_ACK);
+
+    // a miss into an empty set takes aged entry 2 from node 22
+    allocating = line_address(1, 142, 1);
+    send(OP_LOAD_LINKED, allocating, 65, RSP_DATA);
+    wait_quiet();
+
+    // the pointer is still at entry 1
+    victim = next_victim(1, 130);
+    evicting[2] = line_address(1, 130, 6);
+    send(OP_LOAD_LINKED, evicting[2], 66, RSP_DATA);
+    send(OP_PURGE_DONE, victim, 0, RSP_DONE_ACK);
+
+    send(OP_STORE_COND, refill[0], 63, RSP_SC_FAIL);
+    send(OP_STORE_COND, refill[1], 64, RSP_SC_FAIL);
+    send(OP_STORE_COND, filler[2], 22, RSP_SC_FAIL);
+    send(OP_STORE_COND, filler[3], 23, RSP_SC_OK);
+    send(OP_STORE_COND, evicting[0], 60, RSP_SC_OK);
+    send(OP_STORE_COND, evicting[1], 62, RSP_SC_OK);
+    send(OP_STORE_COND, allocating, 65, RSP_SC_OK);
+    send(OP_STORE_COND, evicting[2], 66, RSP_SC_OK);
+    wait_quiet();
+  endtask
+
+  // The messages model's counterexample for the stale holder of DR-25, step
+  // by step, in slice 0. Nodes 2 to 8 fill entries 0 to 6 on lines that
+  // nobody writes, node 1 takes entry 7 on X and gives up, and node 0's LL
+  // on X enters nothing. Once every entry has aged, node 0's LL takes entry
+  // 0 and its SC wins, and the aged entry 1 still wins for node 3.
+  task automatic run_ageing_model();
+    logic [ADDR_W-1:0] x;
+
+    x = line_address(0, 0, 0);
+    for (int k = 1; k <= 7; k++)
+      send(OP_LOAD_LINKED, line_address(0, k, 0), k + 1, RSP_DATA);
+    send(OP_LOAD_LINKED, x, 1, RSP_DATA);
+    for (int k = 0; k < 2; k++) begin
+      send(OP_LOAD_LINKED, x, 0, RSP_DATA_HEAD);
+      send(OP_STORE_COND, x, 0, RSP_SC_FAIL);
+    end
+    wait_quiet();
+
+    // An entry has aged at the latest 4,097 cycles after its write.
+    wait_cycles(4200);
+    send(OP_LOAD_LINKED, x, 0, RSP_DATA_HEAD);
+    send(OP_STORE_COND, x, 0, RSP_SC_OK);
+    send(OP_STORE_COND, line_address(0, 1, 0), 2, RSP_SC_FAIL);
+    send(OP_STORE_COND, line_address(0, 2, 0), 3, RSP_SC_OK);
+    wait_quiet();
+  endtask
+
+  // An honest holder in slice 2 and a late one in slice 3, side by side.
+  // Each holder's entry is written just before a tick, so it is marked at
+  // that tick and aged at the next, the earliest that any entry ages. Seven
+  // fillers enter after the tick and stay young, and other nodes' LLs on X
+  // and on a filler line find the table full throughout. In slice 2 the
+  // holder's SC comes in the last cycle before its entry has aged and wins
+  // as in release 1.1. In slice 3 a contender's LL comes in the first cycle
+  // of the age and takes the entry, and the holder's SC then fails.
+  task automatic run_ageing_honest();
+    logic [ADDR_W-1:0] x [2:3];
+    logic [ADDR_W-1:0] filler [2:3][7];
+    int tick, aged_from, contender;
+
+    for (int s = 2; s <= 3; s++) begin
+      x[s] = line_address(s, 120, 1);
+      make_gone(x[s]);
+      for (int k = 0; k < 7; k++) begin
+        filler[s][k] = line_address(s, 100 + k, 1);
+        make_gone(filler[s][k]);
+      end
+    end
+    wait_quiet();
+
+    // holders in entry 0, written at tick - 1 and tick - 3
+    tick = next_tick(cycle + 40);
+    send_for_lookup(OP_LOAD_LINKED, x[3], 1, RSP_HEAD, tick - 4);
+    send_for_lookup(OP_LOAD_LINKED, x[2], 1, RSP_HEAD, tick - 2);
+    aged_from = first_aged_lookup(tick - 1);
+    if (first_aged_lookup(tick - 3) != aged_from || aged_from != tick + AGE_PERIOD + 1)
+      report_error("bench: the holders do not age in the same cycle");
+    for (int k = 0; k < 7; k++)
+      for (int s = 2; s <= 3; s++)
+        send_for_lookup(OP_LOAD_LINKED, filler[s][k], 20 + k, RSP_HEAD, tick + 20 + 16 * k + s);
+
+    // other LLs on a full table enter nothing, and their stores fail
+    contender = 30;
+    for (int lookup = tick + 256; lookup < aged_from - 64; lookup += 256) begin
+      for (int s = 2; s <= 3; s++)
+        send_for_lookup(OP_LOAD_LINKED, contender % 2 ? x[s] : filler[s][3], contender, RSP_HEAD, lookup + s);
+      for (int s = 2; s <= 3; s++)
+        send_for_lookup(OP_STORE_COND, contender % 2 ? x[s] : filler[s][3], contender, RSP_SC_FAIL, lookup + 16 + s);
+      contender++;
+    end
+
+    // honest holder: the last LL before the age, then the holder's SC
+    send_for_lookup(OP_LOAD_LINKED, x[2], 40, RSP_HEAD, aged_from - 3);
+    send_for_lookup(OP_STORE_COND, x[2], 1, RSP_SC_OK, aged_from - 1);
+
+    // late holder: the first LL of the age takes entry 0
+    send_for_lookup(OP_LOAD_LINKED, x[3], 41, RSP_HEAD, aged_from);
+    send_for_lookup(OP_STORE_COND, x[3], 1, RSP_SC_FAIL, aged_from + 2);
+    send_for_lookup(OP_STORE_COND, x[2], 40, RSP_SC_FAIL, aged_from + 18);
+    send_for_lookup(OP_STORE_COND, x[3], 41, RSP_SC_OK, aged_from + 20);
+    wait_quiet();
+    $display("bench: ageing_honest: holders written at cycle %0d, SC_OK at lookup %0d, entry taken at lookup %0d",
+             tick - 1, aged_from - 1, aged_from);
+  endtask
+
+  // The counter wraps every P cycles, and each wrap ages the entries written
+  // before the wrap before it. In slice 2, entries 0 to 7 are written before
+  // the first wrap and 4 to 7 again after it, so wrap 2 ages entries 0 to 3
+  // and wrap 3 entries 4 to 7. Around wraps 2, 3 and 4, an LL of a new node
+  // on a line that has an entry enters nothing just before the wrap and
+  // takes the lowest aged entry just after it. The group it probed is then
+  // written again.
+  task automatic run_ageing_wrap();
+    logic [ADDR_W-1:0] line [8];
+    int first, tick, lookup, probe_node;
+
+    for (int k = 0; k < 8; k++) begin
+      line[k] = line_address(2, 160 + k, 1);
+      make_gone(line[k]);
+    end
+    wait_quiet();
+    first = next_tick(cycle + 200);
+
+    ageing_fill(line, cycle + 40, first);
+
+    // Wraps 2 and 4 age entries 0 to 3, wrap 3 entries 4 to 7. The probes
+    // sit at tick and tick + 2 on wraps 2 and 4, and at tick - 1 and tick + 1
+    // on wrap 3, so both sides of the first aged lookup are hit exactly.
+    probe_node = 40;
+    for (int wrap = 2; wrap <= 4; wrap++) begin
+      tick = first + (wrap - 1) * AGE_PERIOD;
+      lookup = (wrap == 3) ? tick - 1 : tick;
+      send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 : 0], probe_node, RSP_HEAD, lookup);
+      send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 : 0], probe_node + 1, RSP_HEAD, lookup + 2);
+      send_for_lookup(OP_STORE_COND, line[(wrap == 3) ? 4 : 0], probe_node, RSP_SC_FAIL, lookup + 18);
+      send_for_lookup(OP_STORE_COND, line[(wrap == 3) ? 4 : 0], probe_node + 1, RSP_SC_OK, lookup + 34);
+      for (int k = 0; k < 4; k++)
+        send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 + k : k], 10 + ((wrap == 3) ? 4 + k : k), RSP_HEAD,
+                        tick + 100 + 16 * k);
+      probe_node += 2;
+    end
+    wait_quiet();
+    $display("bench: ageing_wrap: ticks at cycles %0d, %0d, %0d and %0d", first, first + AGE_PERIOD,
+             first + 2 * AGE_PERIOD, first + 3 * AGE_PERIOD);
+  endtask
+
+  // A main reset in mid-age, in slice 0. When it comes, entries 1 to 3 have
+  // aged, 4 to 7 are marked and entry 0 is free. An LL and an SC wait at the
+  // port through the reset and are taken in its first cycles. The table is
+  // then filled again and probed around the second tick after the reset,
+  // which shows that the counter started again from 0. A control reset in
+  // between changes nothing.
+  task automatic run_ageing_reset();
+    logic [ADDR_W-1:0] line [8];
+    logic [ADDR_W-1:0] y;
+    int first, tick;
+
+    for (int k = 0; k < 8; k++)
+      line[k] = line_address(0, 150 + k, 1);
+    y = line_address(0, 170, 1);
+
+    // entries 0 to 3 age at the second tick, 4 to 7 at the third
+    foreach (line[k])
+      make_gone(line[k]);
+    wait_quiet();
+    first = next_tick(cycle + 200);
+    ageing_fill(line, cycle + 40, first);
+    tick = first + AGE_PERIOD;
+    send_for_lookup(OP_LOAD_LINKED, line[0], 40, RSP_HEAD, tick + 2);
+    send_for_lookup(OP_STORE_COND, line[0], 40, RSP_SC_OK, tick + 18);
+    wait_quiet();
+
+    // reset with the counter near 700, and an LL and SC in its first cycles
+    while (cycle < tick + 700)
+      @(posedge clk);
+    track_first_access = 1;
+    main_reset_pulse(20.0);
+    send(OP_LOAD_LINKED, y, 5, RSP_DATA);
+    send(OP_STORE_COND, y, 5, RSP_SC_OK);
+    wait_ready();
+    wait_cycles(2);
+    if (!first_access_seen)
+      report_error("no request accepted in the first cycle after the main reset");
+    track_first_access = 0;
+    wait_quiet();
+
+    // the same table again, probed around the second tick after the reset
+    foreach (line[k])
+      make_gone(line[k]);
+    wait_quiet();
+    first = next_tick(cycle + 200);
+    ageing_fill(line, cycle + 40, first);
+    tick = first + AGE_PERIOD;
+    send_for_lookup(OP_LOAD_LINKED, line[0], 41, RSP_HEAD, tick);
+    send_for_lookup(OP_LOAD_LINKED, line[0], 42, RSP_HEAD, tick + 2);
+    send_for_lookup(OP_STORE_COND, line[0], 41, RSP_SC_FAIL, tick + 18);
+    send_for_lookup(OP_STORE_COND, line[0], 42, RSP_SC_OK, tick + 34);
+    while (cycle < first + 500)
+      @(posedge clk);
+    cfg_reset_pulse(47.0);
+    cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);
+    wait_quiet();
+    $display("bench: ageing_reset: reset in mid-age, first tick after it at cycle %0d", first);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "smoke":                run_smoke();
@@ -2338,6 +2669,11 @@
       "errors":               run_errors();
       "random":               run_random();
       "xcheck":               run_xcheck();
+      "ageing_dr25":          run_ageing_dr25();
+      "ageing_honest":        run_ageing_honest();
+      "ageing_model":         run_ageing_model();
+      "ageing_reset":         run_ageing_reset();
+      "ageing_wrap":          run_ageing_wrap();
       default:                report_error($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/design.json
+++ b/design.json
@@ -65,10 +65,10 @@
       "+test=latency",
       "+test=hazards,node_rules",
       "+test=eviction",
-      "+test=llsc,llsc_nine,llsc_sixteen",
+      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_model",
       "+test=backpressure",
       "+test=control",
-      "+test=main_reset",
+      "+test=main_reset,ageing_reset,ageing_wrap",
       "+test=control_reset,control_reset_fields",
       "+test=errors",
       "+test=random +seed=1"
--- a/designs/ulysses_slice.json
+++ b/designs/ulysses_slice.json
@@ -54,10 +54,10 @@
       "+test=latency",
       "+test=hazards,node_rules",
       "+test=eviction",
-      "+test=llsc,llsc_nine,llsc_sixteen",
+      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_model",
       "+test=backpressure",
       "+test=control",
-      "+test=main_reset",
+      "+test=main_reset,ageing_reset,ageing_wrap",
       "+test=control_reset,control_reset_fields",
       "+test=errors",
       "+test=random +seed=1"
