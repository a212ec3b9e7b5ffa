--- a/tb/ulysses_ref_pkg.sv
+++ b/tb/ulysses_ref_pkg.sv
@@ -8,7 +8,7 @@
   // bench first sees req_ready high (the 256-set init sweep and the ready
   // path). An idle slice looks up a request 3 cycles after the port took it,
   // and no response is seen sooner than 6 cycles after its lookup.
-  localparam int AGE_PERIOD = 2048;
+  localparam int AGE_PERIOD = 4096;
   localparam int AGE_START_TO_READY = 259;
   localparam int ACCEPT_TO_LOOKUP = 3;
   localparam int LOOKUP_TO_RESPONSE = 6;
@@ -273,6 +273,11 @@
     return next_tick(next_tick(written + 1) + 1) + 1;
   endfunction
 
+  // the age counter in cycle `at`, as reckoned from the end of the reset
+  function automatic int age_count(int at);
+    return (at - age_start) % AGE_PERIOD;
+  endfunction
+
   // reservation table
   function automatic bit res_holds(int s, logic [SLICE_LINE_W-1:0] sline, logic [NODE_W-1:0] node);
     for (int r = 0; r < RES_DEPTH; r++)
--- a/tb/ulysses_tb.sv
+++ b/tb/ulysses_tb.sv
@@ -170,6 +170,30 @@
   bit          first_burst = 0;
   int          burst_cycles[$];
 
+  // Aged entries seen taken at the ports. A test names the node whose entry
+  // should be taken, the LL that should take it, a response that shows it
+  // did and, where there is one, the store of an earlier LL that shows the
+  // entry still stood. Each node's entry is its last LL in the slice.
+  typedef struct {
+    int slice;
+    int node;
+    int cycle;
+  } linked_t;
+
+  typedef struct {
+    int               holder;
+    logic [TAG_W-1:0] taker;
+    logic [TAG_W-1:0] proof;
+    int               proof_kind;
+    bit               has_kept;
+    logic [TAG_W-1:0] kept;
+  } age_take_t;
+
+  linked_t     linked[$];
+  age_take_t   age_takes[$];
+  int          accept_cycle [logic [TAG_W-1:0]];
+  int          age_window_min = -1;
+
   // response monitor
   bit          expect_beat1 = 0;
   logic [HDR_W-1:0] beat0_hdr = '0;
@@ -316,6 +340,9 @@
       end
       kind = int'(accept_request(offered.req, cycle));
       sent_by_tag[offered.req.tag] = offered.req;
+      accept_cycle[offered.req.tag] = cycle;
+      if (offered.req.op == OP_LOAD_LINKED)
+        linked.push_back('{slice: slice_of(offered.req.addr), node: int'(offered.req.node), cycle: cycle});
       accepted_total++;
       last_accept_cycle = cycle;
       if (first_burst)
@@ -523,6 +550,10 @@
     return next_tag[TAG_W-1:0];
   endfunction
 
+  function automatic logic [TAG_W-1:0] last_tag();
+    return next_tag[TAG_W-1:0];
+  endfunction
+
   function automatic void push_request(request_t req, int expect_kind, int delay, int accept_at = -1);
     send_t entry;
     entry.req = req;
@@ -2350,6 +2381,77 @@
     send(OP_READ_OWNED, line, AGE_OWNER, RSP_DATA);
   endfunction
 
+  function automatic void note_age_take(int holder, logic [TAG_W-1:0] taker, logic [TAG_W-1:0] proof,
+                                        int proof_kind, int kept = -1);
+    age_take_t take;
+    take.holder = holder;
+    take.taker = taker;
+    take.proof = proof;
+    take.proof_kind = proof_kind;
+    take.has_kept = kept >= 0;
+    take.kept = kept[TAG_W-1:0];
+    age_takes.push_back(take);
+  endfunction
+
+  function automatic bit seen_as(logic [TAG_W-1:0] tag, int kind);
+    return accept_cycle.exists(tag) && observed_kind.exists(tag) && int'(observed_kind[tag]) == kind;
+  endfunction
+
+  // the last LL of a node in a slice taken before cycle `limit`, or -1
+  function automatic int last_linked(int s, int node, int limit);
+    for (int i = linked.size() - 1; i >= 0; i--)
+      if (linked[i].slice == s && linked[i].node == node && linked[i].cycle < limit)
+        return linked[i].cycle;
+    return -1;
+  endfunction
+
+  // Age windows of one test, in cycles between the port taking the holder's
+  // LL and the LL that took its entry. They count toward the figure only
+  // when the test passed, because a failed test's planned cycles do not show
+  // when its entries really aged.
+  function automatic void check_age_takes(string name, int errors_before);
+    int s, held, taken, kept, window, shortest;
+    string kept_text;
+    shortest = -1;
+    foreach (age_takes[i]) begin
+      if (!accept_cycle.exists(age_takes[i].taker) || !seen_as(age_takes[i].proof, age_takes[i].proof_kind)
+          || accept_cycle[age_takes[i].proof] <= accept_cycle[age_takes[i].taker]) begin
+        report_error($sformatf("bench: %s: no response shows that the entry of node %0d was taken", name,
+                               age_takes[i].holder));
+        continue;
+      end
+      taken = accept_cycle[age_takes[i].taker];
+      s = slice_of(sent_by_tag[age_takes[i].taker].addr);
+      held = last_linked(s, age_takes[i].holder, taken);
+      if (held < 0) begin
+        report_error($sformatf("bench: %s: node %0d sent no LL to slice %0d", name, age_takes[i].holder, s));
+        continue;
+      end
+      kept_text = "";
+      if (age_takes[i].has_kept) begin
+        kept = -1;
+        if (seen_as(age_takes[i].kept, RSP_SC_FAIL))
+          kept = last_linked(s, int'(sent_by_tag[age_takes[i].kept].node), accept_cycle[age_takes[i].kept]);
+        if (kept <= held || kept >= taken)
+          report_error($sformatf("bench: %s: no response shows that the entry of node %0d stood before it was taken",
+                                 name, age_takes[i].holder));
+        kept_text = $sformatf(", still stood for an LL at cycle %0d,", kept);
+      end
+      window = taken - held;
+      $display("bench: %s: slice %0d, the entry of node %0d's LL at cycle %0d%s was taken by an LL at cycle %0d, %0d cycles later",
+               name, s, age_takes[i].holder, held, kept_text, taken, window);
+      if (shortest < 0 || window < shortest)
+        shortest = window;
+    end
+    if (age_takes.size() == 0 && name.len() > 7 && name.substr(0, 6) == "ageing_")
+      report_error($sformatf("bench: %s: no aged entry was checked at the ports", name));
+    if (shortest >= 0 && error_count == errors_before && (age_window_min < 0 || shortest < age_window_min))
+      age_window_min = shortest;
+    age_takes.delete();
+    linked.delete();
+    accept_cycle.delete();
+  endfunction
+
   // Entries 0 to 7 from `lookup` on, and 4 to 7 again after the tick in `first`
   task automatic ageing_fill(logic [ADDR_W-1:0] line [8], int lookup, int first);
     for (int k = 0; k < 8; k++)
@@ -2366,6 +2468,7 @@
   // LL takes that entry and its SC wins.
   task automatic run_ageing_dr25();
     logic [ADDR_W-1:0] x, filler [7];
+    logic [TAG_W-1:0] taker, kept;
     int first_lookup, aged_from, start, lookup, rounds;
 
     x = line_address(1, 120, 1);
@@ -2390,13 +2493,17 @@
     for (int r = rounds; r >= 0; r--) begin
       lookup = aged_from - 128 * r;
       send_for_lookup(OP_LOAD_LINKED, x, 2, RSP_HEAD, lookup);
+      taker = last_tag();
       send_for_lookup(OP_STORE_COND, x, 2, (r == 0) ? RSP_SC_OK : RSP_SC_FAIL, lookup + 16);
+      if (r == 1)
+        kept = last_tag();
     end
 
     // The holder and filler 0 have lost their entries. Filler 1's entry has
     // aged but still stands, so its store wins.
     send(OP_STORE_COND, x, 1, RSP_SC_FAIL);
     send(OP_STORE_COND, filler[0], 20, RSP_SC_FAIL);
+    note_age_take(20, taker, last_tag(), RSP_SC_FAIL, (rounds > 0) ? int'(kept) : -1);
     send(OP_STORE_COND, filler[1], 21, RSP_SC_OK);
     wait_quiet();
     $display("bench: ageing_dr25: %0d stores of node 2 failed, then its LL took filler entry 0 %0d cycles after it was written",
@@ -2413,6 +2520,7 @@
   // aged entry, and the pointer stays, as the last eviction shows.
   task automatic ageing_evictions(logic [ADDR_W-1:0] filler [7]);
     logic [ADDR_W-1:0] victim, held, allocating;
+    logic [TAG_W-1:0] taker;
     logic [ADDR_W-1:0] refill [2];
     logic [ADDR_W-1:0] evicting [3];
 
@@ -2446,6 +2554,7 @@
     // a miss into an empty set takes aged entry 2 from node 22
     allocating = line_address(1, 142, 1);
     send(OP_LOAD_LINKED, allocating, 65, RSP_DATA);
+    taker = last_tag();
     wait_quiet();
 
     // the pointer is still at entry 1
@@ -2457,6 +2566,7 @@
     send(OP_STORE_COND, refill[0], 63, RSP_SC_FAIL);
     send(OP_STORE_COND, refill[1], 64, RSP_SC_FAIL);
     send(OP_STORE_COND, filler[2], 22, RSP_SC_FAIL);
+    note_age_take(22, taker, last_tag(), RSP_SC_FAIL);
     send(OP_STORE_COND, filler[3], 23, RSP_SC_OK);
     send(OP_STORE_COND, evicting[0], 60, RSP_SC_OK);
     send(OP_STORE_COND, evicting[1], 62, RSP_SC_OK);
@@ -2472,6 +2582,8 @@
   // 0 and its SC wins, and the aged entry 1 still wins for node 3.
   task automatic run_ageing_model();
     logic [ADDR_W-1:0] x;
+    logic [TAG_W-1:0] kept, taker;
+    int written, last_young;
 
     x = line_address(0, 0, 0);
     for (int k = 1; k <= 7; k++)
@@ -2483,13 +2595,25 @@
     end
     wait_quiet();
 
-    // An entry has aged at the latest 4,097 cycles after its write.
-    wait_cycles(4200);
+    // Node 2's entry 0 is the oldest, and node 0's LL still enters nothing in
+    // the last lookup before it ages.
+    written = res_written[0][0];
+    last_young = first_aged_lookup(written) - 1;
+    send_for_lookup(OP_LOAD_LINKED, x, 0, RSP_DATA_HEAD, last_young);
+    send_for_lookup(OP_STORE_COND, x, 0, RSP_SC_FAIL, last_young + 16);
+    kept = last_tag();
+    wait_quiet();
+
+    // An entry has aged at the latest 8,193 cycles after its write.
+    wait_cycles(2 * AGE_PERIOD + 104);
     send(OP_LOAD_LINKED, x, 0, RSP_DATA_HEAD);
+    taker = last_tag();
     send(OP_STORE_COND, x, 0, RSP_SC_OK);
     send(OP_STORE_COND, line_address(0, 1, 0), 2, RSP_SC_FAIL);
+    note_age_take(2, taker, last_tag(), RSP_SC_FAIL, kept);
     send(OP_STORE_COND, line_address(0, 2, 0), 3, RSP_SC_OK);
     wait_quiet();
+    $display("bench: ageing_model: entry 0 written at cycle %0d, still young at lookup %0d", written, last_young);
   endtask
 
   // An honest holder in slice 2 and a late one in slice 3, side by side.
@@ -2503,6 +2627,7 @@
   task automatic run_ageing_honest();
     logic [ADDR_W-1:0] x [2:3];
     logic [ADDR_W-1:0] filler [2:3][7];
+    logic [TAG_W-1:0] kept, taker;
     int tick, aged_from, contender;
 
     for (int s = 2; s <= 3; s++) begin
@@ -2533,6 +2658,7 @@
         send_for_lookup(OP_LOAD_LINKED, contender % 2 ? x[s] : filler[s][3], contender, RSP_HEAD, lookup + s);
       for (int s = 2; s <= 3; s++)
         send_for_lookup(OP_STORE_COND, contender % 2 ? x[s] : filler[s][3], contender, RSP_SC_FAIL, lookup + 16 + s);
+      kept = last_tag();
       contender++;
     end
 
@@ -2542,7 +2668,9 @@
 
     // late holder: the first LL of the age takes entry 0
     send_for_lookup(OP_LOAD_LINKED, x[3], 41, RSP_HEAD, aged_from);
+    taker = last_tag();
     send_for_lookup(OP_STORE_COND, x[3], 1, RSP_SC_FAIL, aged_from + 2);
+    note_age_take(1, taker, last_tag(), RSP_SC_FAIL, kept);
     send_for_lookup(OP_STORE_COND, x[2], 40, RSP_SC_FAIL, aged_from + 18);
     send_for_lookup(OP_STORE_COND, x[3], 41, RSP_SC_OK, aged_from + 20);
     wait_quiet();
@@ -2559,6 +2687,7 @@
   // written again.
   task automatic run_ageing_wrap();
     logic [ADDR_W-1:0] line [8];
+    logic [TAG_W-1:0] kept, taker;
     int first, tick, lookup, probe_node;
 
     for (int k = 0; k < 8; k++) begin
@@ -2579,8 +2708,11 @@
       lookup = (wrap == 3) ? tick - 1 : tick;
       send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 : 0], probe_node, RSP_HEAD, lookup);
       send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 : 0], probe_node + 1, RSP_HEAD, lookup + 2);
+      taker = last_tag();
       send_for_lookup(OP_STORE_COND, line[(wrap == 3) ? 4 : 0], probe_node, RSP_SC_FAIL, lookup + 18);
+      kept = last_tag();
       send_for_lookup(OP_STORE_COND, line[(wrap == 3) ? 4 : 0], probe_node + 1, RSP_SC_OK, lookup + 34);
+      note_age_take((wrap == 3) ? 14 : 10, taker, last_tag(), RSP_SC_OK, kept);
       for (int k = 0; k < 4; k++)
         send_for_lookup(OP_LOAD_LINKED, line[(wrap == 3) ? 4 + k : k], 10 + ((wrap == 3) ? 4 + k : k), RSP_HEAD,
                         tick + 100 + 16 * k);
@@ -2591,19 +2723,24 @@
              first + 2 * AGE_PERIOD, first + 3 * AGE_PERIOD);
   endtask
 
-  // A main reset in mid-age, in slice 0. When it comes, entries 1 to 3 have
-  // aged, 4 to 7 are marked and entry 0 is free. An LL and an SC wait at the
-  // port through the reset and are taken in its first cycles. The table is
-  // then filled again and probed around the second tick after the reset,
-  // which shows that the counter started again from 0. A control reset in
-  // between changes nothing.
+  // A main reset in mid-age, in slice 0, with the count above 2,048 so that
+  // its top bit is set. When it comes, entries 1 to 3 have aged, 4 to 7 are
+  // marked and entry 0 is free. An LL and an SC wait at the port through the
+  // reset and are taken in its first cycles. The table is then filled again
+  // and probed around the second tick after the reset, which shows that the
+  // whole counter started again from 0. A control reset in between changes
+  // nothing.
   task automatic run_ageing_reset();
     logic [ADDR_W-1:0] line [8];
+    logic [ADDR_W-1:0] other [8];
     logic [ADDR_W-1:0] y;
-    int first, tick;
+    logic [TAG_W-1:0] taker, proof;
+    int first, tick, reset_count;
 
-    for (int k = 0; k < 8; k++)
+    for (int k = 0; k < 8; k++) begin
       line[k] = line_address(0, 150 + k, 1);
+      other[k] = line_address(1, 150 + k, 1);
+    end
     y = line_address(0, 170, 1);
 
     // entries 0 to 3 age at the second tick, 4 to 7 at the third
@@ -2614,12 +2751,15 @@
     ageing_fill(line, cycle + 40, first);
     tick = first + AGE_PERIOD;
     send_for_lookup(OP_LOAD_LINKED, line[0], 40, RSP_HEAD, tick + 2);
+    taker = last_tag();
     send_for_lookup(OP_STORE_COND, line[0], 40, RSP_SC_OK, tick + 18);
+    note_age_take(10, taker, last_tag(), RSP_SC_OK);
     wait_quiet();
 
-    // reset with the counter near 700, and an LL and SC in its first cycles
-    while (cycle < tick + 700)
+    // reset with the count near 2,750, and an LL and SC in its first cycles
+    while (cycle < tick + AGE_PERIOD / 2 + 700)
       @(posedge clk);
+    reset_count = age_count(cycle);
     track_first_access = 1;
     main_reset_pulse(20.0);
     send(OP_LOAD_LINKED, y, 5, RSP_DATA);
@@ -2631,23 +2771,124 @@
     track_first_access = 0;
     wait_quiet();
 
-    // the same table again, probed around the second tick after the reset
-    foreach (line[k])
+    // The same table again in slice 0, and one in slice 1. Entry 0 is written
+    // in the cycle before the first tick after the reset in slice 0, and in
+    // the cycle of that tick in slice 1, where the write wins. Slice 0's
+    // entry thus ages a period before slice 1's, which pins the tick to its
+    // cycle.
+    for (int k = 0; k < 8; k++) begin
       make_gone(line[k]);
+      make_gone(other[k]);
+    end
     wait_quiet();
     first = next_tick(cycle + 200);
-    ageing_fill(line, cycle + 40, first);
+    if (first != next_tick(0))
+      report_error("bench: the tables are filled too late for the first tick after the reset");
+    send_for_lookup(OP_LOAD_LINKED, line[0], 10, RSP_HEAD, first - 2);
+    send_for_lookup(OP_LOAD_LINKED, other[0], 10, RSP_HEAD, first - 1);
+    for (int k = 1; k < 8; k++) begin
+      send_for_lookup(OP_LOAD_LINKED, line[k], 10 + k, RSP_HEAD, first + 20 + 16 * k);
+      send_for_lookup(OP_LOAD_LINKED, other[k], 10 + k, RSP_HEAD, first + 21 + 16 * k);
+    end
+
+    // slice 0 on both sides of its first aged lookup, slice 1 still young
     tick = first + AGE_PERIOD;
     send_for_lookup(OP_LOAD_LINKED, line[0], 41, RSP_HEAD, tick);
     send_for_lookup(OP_LOAD_LINKED, line[0], 42, RSP_HEAD, tick + 2);
-    send_for_lookup(OP_STORE_COND, line[0], 41, RSP_SC_FAIL, tick + 18);
-    send_for_lookup(OP_STORE_COND, line[0], 42, RSP_SC_OK, tick + 34);
+    taker = last_tag();
+    send_for_lookup(OP_LOAD_LINKED, other[0], 43, RSP_HEAD, tick + 3);
+    send_for_lookup(OP_STORE_COND, line[0], 10, RSP_SC_FAIL, tick + 18);
+    proof = last_tag();
+    send_for_lookup(OP_STORE_COND, line[0], 41, RSP_SC_FAIL, tick + 34);
+    note_age_take(10, taker, proof, RSP_SC_FAIL, last_tag());
+    send_for_lookup(OP_STORE_COND, other[0], 43, RSP_SC_FAIL, tick + 35);
+    send_for_lookup(OP_STORE_COND, line[0], 42, RSP_SC_OK, tick + 50);
+
+    // slice 1 a period later
+    tick = first + 2 * AGE_PERIOD;
+    send_for_lookup(OP_LOAD_LINKED, other[0], 44, RSP_HEAD, tick);
+    send_for_lookup(OP_LOAD_LINKED, other[0], 45, RSP_HEAD, tick + 2);
+    taker = last_tag();
+    send_for_lookup(OP_STORE_COND, other[0], 10, RSP_SC_FAIL, tick + 18);
+    proof = last_tag();
+    send_for_lookup(OP_STORE_COND, other[0], 44, RSP_SC_FAIL, tick + 34);
+    note_age_take(10, taker, proof, RSP_SC_FAIL, last_tag());
+    send_for_lookup(OP_STORE_COND, other[0], 45, RSP_SC_OK, tick + 50);
+
     while (cycle < first + 500)
       @(posedge clk);
     cfg_reset_pulse(47.0);
     cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, 32'h40);
     wait_quiet();
-    $display("bench: ageing_reset: reset in mid-age, first tick after it at cycle %0d", first);
+    $display("bench: ageing_reset: main reset at count %0d, first tick after it at cycle %0d (count %0d)",
+             reset_count, first, age_count(first));
+    $display("bench: ageing_reset: entries written at cycle %0d in slice 0 and %0d in slice 1, taken at lookups %0d and %0d",
+             first - 1, first, first + AGE_PERIOD + 2, first + 2 * AGE_PERIOD + 2);
+  endtask
+
+  // Entries written in slice 3 in the cycle in which the low 11 bits of the
+  // count are all ones and the top bit is 0 (count 2,047, a tick before
+  // release 1.5), and in the cycle of a tick (count 4,095), which the write
+  // wins. Both are marked at the next tick and aged at the one after, so a
+  // lookup first finds them aged 6,145 and 8,193 cycles after their writes.
+  // Six fillers enter after the tick and stay young until the second entry
+  // ages. The first entry is probed one cycle before and one cycle after its
+  // first aged lookup, the second four cycles before and in that lookup. The
+  // probe before the second must not write in the cycle of a tick, or a
+  // design in which that tick wins over the write would leave the prober's
+  // entry aged for the next LL to take, and the ports would look right.
+  task automatic run_ageing_ticks();
+    logic [ADDR_W-1:0] low_line, tick_line;
+    logic [ADDR_W-1:0] filler [6];
+    logic [TAG_W-1:0] taker, proof;
+    int tick, low_write, low_aged, tick_aged;
+
+    low_line = line_address(3, 120, 1);
+    tick_line = line_address(3, 121, 1);
+    make_gone(low_line);
+    make_gone(tick_line);
+    for (int k = 0; k < 6; k++) begin
+      filler[k] = line_address(3, 100 + k, 1);
+      make_gone(filler[k]);
+    end
+    wait_quiet();
+
+    // entry 0 at count 2,047, entry 1 at count 4,095, fillers in entries 2 to 7
+    tick = next_tick(cycle + AGE_PERIOD / 2 + 40);
+    low_write = tick - AGE_PERIOD / 2;
+    send_for_lookup(OP_LOAD_LINKED, low_line, 1, RSP_HEAD, low_write - 1);
+    send_for_lookup(OP_LOAD_LINKED, tick_line, 2, RSP_HEAD, tick - 1);
+    for (int k = 0; k < 6; k++)
+      send_for_lookup(OP_LOAD_LINKED, filler[k], 20 + k, RSP_HEAD, tick + 20 + 16 * k);
+    low_aged = first_aged_lookup(low_write);
+    tick_aged = first_aged_lookup(tick);
+
+    // entry 0
+    send_for_lookup(OP_LOAD_LINKED, low_line, 30, RSP_HEAD, low_aged - 1);
+    send_for_lookup(OP_LOAD_LINKED, low_line, 31, RSP_HEAD, low_aged + 1);
+    taker = last_tag();
+    send_for_lookup(OP_STORE_COND, low_line, 1, RSP_SC_FAIL, low_aged + 17);
+    proof = last_tag();
+    send_for_lookup(OP_STORE_COND, low_line, 30, RSP_SC_FAIL, low_aged + 33);
+    note_age_take(1, taker, proof, RSP_SC_FAIL, last_tag());
+
+    // entry 1, the lowest of the entries aged at that tick
+    send_for_lookup(OP_LOAD_LINKED, tick_line, 32, RSP_HEAD, tick_aged - 4);
+    send_for_lookup(OP_LOAD_LINKED, tick_line, 33, RSP_HEAD, tick_aged);
+    taker = last_tag();
+    send_for_lookup(OP_STORE_COND, tick_line, 2, RSP_SC_FAIL, tick_aged + 16);
+    proof = last_tag();
+    send_for_lookup(OP_STORE_COND, tick_line, 32, RSP_SC_FAIL, tick_aged + 32);
+    note_age_take(2, taker, proof, RSP_SC_FAIL, last_tag());
+
+    // the new holders' stores win
+    send(OP_STORE_COND, low_line, 31, RSP_SC_OK);
+    send(OP_STORE_COND, tick_line, 33, RSP_SC_OK);
+    wait_quiet();
+    $display("bench: ageing_ticks: entry 0 written at cycle %0d (count %0d), young at lookup %0d, taken at lookup %0d",
+             low_write, age_count(low_write), low_aged - 1, low_aged + 1);
+    $display("bench: ageing_ticks: entry 1 written at cycle %0d (count %0d), young at lookup %0d, taken at lookup %0d",
+             tick, age_count(tick), tick_aged - 4, tick_aged);
   endtask
 
   task automatic run_test(string name);
@@ -2674,6 +2915,7 @@
       "ageing_model":         run_ageing_model();
       "ageing_reset":         run_ageing_reset();
       "ageing_wrap":          run_ageing_wrap();
+      "ageing_ticks":         run_ageing_ticks();
       default:                report_error($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2714,10 +2956,13 @@
         wait_quiet();
         if (expected_count() != 0)
           report_missing();
+        check_age_takes(name, errors_before);
         $display("bench: test %s ends at cycle %0d with %0d errors", name, cycle, error_count - errors_before);
         tests_done++;
       end
     end
+    if (age_window_min >= 0)
+      $display("FIGURE age_window_min_cycles %0d", age_window_min);
     finish_run("");
   end
 
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=latency",
       "+test=hazards,node_rules",
       "+test=eviction",
-      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_model",
+      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_ticks,ageing_model",
       "+test=backpressure",
       "+test=control",
       "+test=main_reset,ageing_reset,ageing_wrap",
--- a/designs/ulysses_slice.json
+++ b/designs/ulysses_slice.json
@@ -54,7 +54,7 @@
       "+test=latency",
       "+test=hazards,node_rules",
       "+test=eviction",
-      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_model",
+      "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_ticks,ageing_model",
       "+test=backpressure",
       "+test=control",
       "+test=main_reset,ageing_reset,ageing_wrap",
