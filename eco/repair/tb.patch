--- a/design.json
+++ b/design.json
@@ -62,12 +62,12 @@
     "plusargs": [
       "+test=smoke",
       "+test=workload",
-      "+test=latency",
+      "+test=latency,drain_dram40_41,drain_dram40_44,drain_dram100,drain_paced40_41,drain_paced40_44,drain_paced100",
       "+test=hazards,node_rules",
       "+test=eviction",
       "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_ticks,ageing_model",
       "+test=backpressure",
-      "+test=control",
+      "+test=control,bridge_drop,bridge_drop_control_reset,bridge_main_reset",
       "+test=main_reset,ageing_reset,ageing_wrap",
       "+test=control_reset,control_reset_fields",
       "+test=errors",
--- a/designs/ulysses_slice.json
+++ b/designs/ulysses_slice.json
@@ -51,12 +51,12 @@
     "plusargs": [
       "+test=smoke",
       "+test=workload",
-      "+test=latency",
+      "+test=latency,drain_dram40_41,drain_dram40_44,drain_dram100,drain_paced40_41,drain_paced40_44,drain_paced100",
       "+test=hazards,node_rules",
       "+test=eviction",
       "+test=llsc,llsc_nine,llsc_sixteen,ageing_dr25,ageing_honest,ageing_ticks,ageing_model",
       "+test=backpressure",
-      "+test=control",
+      "+test=control,bridge_drop,bridge_drop_control_reset,bridge_main_reset",
       "+test=main_reset,ageing_reset,ageing_wrap",
       "+test=control_reset,control_reset_fields",
       "+test=errors",
--- a/tb/ulysses_tb.sv
+++ b/tb/ulysses_tb.sv
@@ -214,6 +214,7 @@
     logic              beat;
     logic [LINE_W-1:0] line;
     int                due;
+    int                read_cycle;
   } beat_t;
 
   beat_t       dram_beats[$];
@@ -230,6 +231,28 @@
   int          slot_check_limit = -1;
   int          reads_total = 0;
 
+  // beat timing of the drain runs, in cycles after the read
+  bit          beat_timing_on = 0;
+  int          beat_planned_min = 0;
+  int          beat_planned_max = 0;
+  int          beat_delivered_min = 0;
+  int          beat_delivered_max = 0;
+  int          beat_queued_max = 0;
+  int          beat_range_min = 0;
+  int          beat_range_max = 0;
+  int          beats_timed = 0;
+  int          beats_outside = 0;
+  int          beats_queued = 0;
+  int          reads_timed = 0;
+  int          reads_reversed = 0;
+
+  // The paced drain runs give each beat a cycle of the model's port of its
+  // own, because two beats due in one cycle would send the second late.
+  // Both beats of a read then fall anywhere from dram_latency_min to
+  // dram_latency_max cycles after it.
+  bit          dram_reserve = 0;
+  bit          dram_cycle_taken [int];
+
   // reset tracking
   int          reset_fall_cycle = 0;
   int          reset_rise_cycle = 0;
@@ -259,6 +282,7 @@
       dram_slot_beats[i] = 0;
     resend_list.delete();
     purge_hold.delete();
+    dram_cycle_taken.delete();
     expect_beat1 = 0;
     reads_pending = 0;
     held_rsp = 0;
@@ -287,6 +311,92 @@
   always @(posedge cfg_rst_n)
     cfg_reset_rise = cfg_cycle;
 
+  // beat timing of the drain runs
+  function automatic void note_planned_beats(beat_t first, beat_t second);
+    int first_delay, second_delay;
+    first_delay = first.due - first.read_cycle;
+    second_delay = second.due - second.read_cycle;
+    if (reads_timed == 0 || first_delay < beat_planned_min)
+      beat_planned_min = first_delay;
+    if (reads_timed == 0 || second_delay > beat_planned_max)
+      beat_planned_max = second_delay;
+    reads_timed++;
+    if (first.beat)
+      reads_reversed++;
+  endfunction
+
+  function automatic void note_delivered_beat(beat_t beat);
+    int delay;
+    delay = cycle - beat.read_cycle;
+    if (delay < beat_delivered_min)
+      beat_delivered_min = delay;
+    if (delay > beat_delivered_max)
+      beat_delivered_max = delay;
+    if (cycle - beat.due > beat_queued_max)
+      beat_queued_max = cycle - beat.due;
+    if (cycle > beat.due)
+      beats_queued++;
+    if (delay < beat_range_min || delay > beat_range_max)
+      beats_outside++;
+    beats_timed++;
+  endfunction
+
+  // Two free cycles of the beat port for a read at cycle `read`, from
+  // dram_latency_min to dram_latency_max cycles after it. With reads two
+  // cycles apart no later read reaches the first two cycles of the range, so
+  // a free one is taken now if a beat is planned after it, which keeps the
+  // port without gaps. A new stream of reads starts in the middle of the
+  // range, so that its beats can later move either way.
+  function automatic void reserve_beat_cycles(int read, output int first, output int second);
+    int free_cycles[$];
+    int pair_first[$];
+    int pair_second[$];
+    int earliest, latest, planned_last, pick;
+    bit leaves_gap;
+
+    earliest = read + dram_latency_min;
+    latest = read + dram_latency_max;
+    for (int c = earliest; c <= latest; c++)
+      if (!dram_cycle_taken.exists(c))
+        free_cycles.push_back(c);
+    if (!dram_cycle_taken.last(planned_last))
+      planned_last = -1;
+
+    if (planned_last < earliest) begin
+      first = earliest + (latest - earliest) / 2;
+      second = first + 1;
+    end else begin
+      for (int gaps_allowed = 0; gaps_allowed < 2 && pair_first.size() == 0; gaps_allowed++)
+        for (int i = 0; i < free_cycles.size(); i++)
+          for (int j = i + 1; j < free_cycles.size(); j++) begin
+            leaves_gap = 0;
+            foreach (free_cycles[k])
+              if (k != i && k != j && free_cycles[k] <= earliest + 1
+                  && (free_cycles[k] < free_cycles[j] || free_cycles[k] < planned_last))
+                leaves_gap = 1;
+            if (gaps_allowed || !leaves_gap) begin
+              pair_first.push_back(free_cycles[i]);
+              pair_second.push_back(free_cycles[j]);
+            end
+          end
+      if (pair_first.size() > 0) begin
+        pick = $urandom_range(pair_first.size() - 1);
+        first = pair_first[pick];
+        second = pair_second[pick];
+      end else begin
+        // reads closer than two cycles: late beats, which the run reports
+        first = earliest;
+        while (dram_cycle_taken.exists(first))
+          first++;
+        second = first + 1;
+        while (dram_cycle_taken.exists(second))
+          second++;
+      end
+    end
+    dram_cycle_taken[first] = 1;
+    dram_cycle_taken[second] = 1;
+  endfunction
+
   // main clock process
   always @(posedge clk) begin
     logic [HDR_W-1:0] hdr;
@@ -294,6 +404,7 @@
     int strict_end;
     int kind;
     beat_t first_beat, second_beat;
+    int second_due;
     bit delivered;
 
     cycle++;
@@ -440,7 +551,11 @@
           report_error($sformatf("DRAM read for slot %0d while its beats are still due", s_mem_req_id));
         first_beat.id = s_mem_req_id;
         first_beat.line = s_mem_req_addr;
-        first_beat.due = cycle + $urandom_range(dram_latency_max, dram_latency_min);
+        first_beat.read_cycle = cycle;
+        if (dram_reserve)
+          reserve_beat_cycles(cycle, first_beat.due, second_due);
+        else
+          first_beat.due = cycle + $urandom_range(dram_latency_max, dram_latency_min);
         case (dram_beat_order)
           0: first_beat.beat = 1'b0;
           1: first_beat.beat = 1'b1;
@@ -448,9 +563,14 @@
         endcase
         second_beat = first_beat;
         second_beat.beat = ~first_beat.beat;
-        second_beat.due = first_beat.due + 1 + $urandom_range(dram_beat_gap, dram_beat_gap_min);
+        if (dram_reserve)
+          second_beat.due = second_due;
+        else
+          second_beat.due = first_beat.due + 1 + $urandom_range(dram_beat_gap, dram_beat_gap_min);
         dram_beats.push_back(first_beat);
         dram_beats.push_back(second_beat);
+        if (beat_timing_on)
+          note_planned_beats(first_beat, second_beat);
         dram_slot_beats[s_mem_req_id] = 2;
         reads_pending++;
       end
@@ -469,6 +589,10 @@
           mem_rsp_id <= dram_beats[i].id;
           mem_rsp_beat <= dram_beats[i].beat;
           mem_rsp_data <= line_data(dram_beats[i].line, dram_beats[i].beat);
+          if (beat_timing_on)
+            note_delivered_beat(dram_beats[i]);
+          if (dram_reserve)
+            dram_cycle_taken.delete(dram_beats[i].due);
           dram_slot_beats[dram_beats[i].id]--;
           if (dram_slot_beats[dram_beats[i].id] == 0)
             reads_pending--;
@@ -758,6 +882,7 @@
     dram_beat_gap = 0;
     dram_beat_gap_min = 0;
     dram_beat_order = 0;
+    dram_reserve = 0;
     offer_percent = 100;
     resend_retry = 0;
     answer_purges = 0;
@@ -888,6 +1013,136 @@
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // data-buffer drain under one DRAM timing
+  task automatic set_dram_timing(int latency_min, int latency_max, int gap_max, int order);
+    dram_latency_min = latency_min;
+    dram_latency_max = latency_max;
+    dram_beat_gap_min = 0;
+    dram_beat_gap = gap_max;
+    dram_beat_order = order;
+  endtask
+
+  // Lines per 1,000 cycles on HOME and FRESH lines over four slices, as in
+  // the second half of the workload. The DRAM model sends the first beat of
+  // a read latency_min to latency_max cycles after it and the second 1 to
+  // gap_max + 1 cycles after the first, beat 0 first (order 0) or either
+  // beat first (order 2).
+  //
+  // The model sends at most one beat per cycle, so once lines leave at one
+  // per two cycles its port is full and the backlog of the first burst of
+  // reads stays, with beats back to back and later than planned. A run with
+  // `settle` therefore answers in either order at 40 or 41 cycles for its
+  // first 600 cycles and plans its own timing after them, so that a design
+  // that falls behind there meets that timing with the backlog gone. A
+  // design that keeps up sees the backlog throughout, so these runs measure
+  // the drain at saturation and the paced runs below at the planned timing.
+  task automatic run_drain(string name, int latency_min, int latency_max, int gap_max, int order, bit settle);
+    int line_count;
+    int earliest, latest;
+    real rate;
+    string order_text;
+
+    earliest = latency_min;
+    latest = latency_max + 1 + gap_max;
+    order_text = (order == 2) ? "either beat first" : "beat 0 first";
+    if (settle)
+      set_dram_timing(40, 40, 0, 2);
+    else
+      set_dram_timing(latency_min, latency_max, gap_max, order);
+    for (int i = 0; i < 3000; i++)
+      send(OP_READ_SHARED, line_address(i % 4, 64 + (i / 4) % 128, 22'h200), 3 + (i % 11), NO_CHECK);
+    if (settle) begin
+      wait_cycles(600);
+      set_dram_timing(latency_min, latency_max, gap_max, order);
+    end
+    reads_timed = 0;
+    reads_reversed = 0;
+    beat_timing_on = 1;
+    wait_cycles(600);
+
+    // measured cycles
+    start_beat_timing(earliest, latest);
+    line_count = lines_total;
+    wait_cycles(4000);
+    rate = (lines_total - line_count) / 4.0;
+    beat_timing_on = 0;
+    $display("FIGURE lines_per_kcycle_%s %0.2f", name, rate);
+    $display("bench: drain_%s: saturation run, %0d reads planned %0d to %0d cycles, %0d with beat 1 first; measured beats came %0d to %0d cycles after their read, time queued in the DRAM model included (up to %0d cycles)",
+             name, reads_timed, beat_planned_min, beat_planned_max, reads_reversed, beat_delivered_min, beat_delivered_max,
+             beat_queued_max);
+    check_planned_beats(name, earliest, latest, order);
+
+    if (rate < 500.0)
+      report_error($sformatf("data-buffer drain: %0.2f lines per 1,000 cycles with DRAM beats %0d to %0d cycles after their read, %s, at least 500 expected",
+                             rate, earliest, latest, order_text));
+    wait_quiet();
+  endtask
+
+  function automatic void start_beat_timing(int earliest, int latest);
+    beat_delivered_min = WATCHDOG_CYCLES;
+    beat_delivered_max = 0;
+    beat_queued_max = 0;
+    beat_range_min = earliest;
+    beat_range_max = latest;
+    beats_timed = 0;
+    beats_outside = 0;
+    beats_queued = 0;
+  endfunction
+
+  // the model's own timing
+  function automatic void check_planned_beats(string name, int earliest, int latest, int order);
+    if (beat_planned_min != earliest || beat_planned_max != latest)
+      report_error($sformatf("bench: drain_%s: DRAM beats planned %0d to %0d cycles after their read, not %0d to %0d",
+                             name, beat_planned_min, beat_planned_max, earliest, latest));
+    if (order == 2 ? (reads_reversed == 0 || reads_reversed == reads_timed) : reads_reversed != 0)
+      report_error($sformatf("bench: drain_%s: %0d of %0d reads with beat 1 first", name, reads_reversed, reads_timed));
+  endfunction
+
+  // The same lines offered at the line rate, one request every two cycles,
+  // with both beats of a read from `earliest` to `latest` cycles after it.
+  // The reads then come one per two cycles and their beats fill the model's
+  // port without a backlog, so every beat of the measured cycles must arrive
+  // in that range, and a design that keeps up completes exactly 2,000 lines
+  // in them.
+  task automatic run_paced_drain(string name, int earliest, int latest, int order);
+    int line_count;
+    real rate;
+    string order_text;
+
+    order_text = (order == 2) ? "either beat first" : "beat 0 first";
+    set_dram_timing(earliest, latest, 0, order);
+    dram_reserve = 1;
+    for (int i = 0; i < 3000; i++)
+      send(OP_READ_SHARED, line_address(i % 4, 64 + (i / 4) % 128, 22'h200), 3 + (i % 11), NO_CHECK, 1);
+    wait_cycles(600);
+
+    // measured cycles
+    reads_timed = 0;
+    reads_reversed = 0;
+    start_beat_timing(earliest, latest);
+    beat_timing_on = 1;
+    line_count = lines_total;
+    wait_cycles(4000);
+    rate = (lines_total - line_count) / 4.0;
+    beat_timing_on = 0;
+    $display("FIGURE lines_per_kcycle_%s %0.2f", name, rate);
+    $display("bench: drain_%s: requests one per two cycles, %0d reads planned %0d to %0d cycles, %0d with beat 1 first; %0d measured beats came %0d to %0d cycles after their read, %0d of them outside %0d to %0d and %0d queued in the DRAM model",
+             name, reads_timed, beat_planned_min, beat_planned_max, reads_reversed, beats_timed,
+             beat_delivered_min, beat_delivered_max, beats_outside, earliest, latest, beats_queued);
+    check_planned_beats(name, earliest, latest, order);
+    if (beats_timed == 0)
+      report_error($sformatf("bench: drain_%s: no DRAM beat in the measured cycles", name));
+    else if (beats_outside > 0 || beats_queued > 0)
+      report_error($sformatf("bench: drain_%s: of %0d measured DRAM beats %0d came outside %0d to %0d cycles after their read and %0d waited in the model's queue, up to %0d cycles (arrivals %0d to %0d)",
+                             name, beats_timed, beats_outside, earliest, latest, beats_queued, beat_queued_max,
+                             beat_delivered_min, beat_delivered_max));
+
+    if (rate < 500.0)
+      report_error($sformatf("data-buffer drain: %0.2f lines per 1,000 cycles with requests offered one per two cycles and DRAM beats %0d to %0d cycles after their read, %s, at least 500 expected",
+                             rate, earliest, latest, order_text));
+    wait_quiet();
+  endtask
+
   // latency of a GONE prepend, per slice
   task automatic run_latency();
     int worst [SLICES];
@@ -2244,6 +2499,255 @@
     cfg_write_reg(CFG_CONTROL, 32'h40);
   endtask
 
+  // Control accesses that a host drops on its own reset, after the edge at
+  // which the request crosses to the main side and before cfg_ack rises.
+  // CONTROL holds 0x10 and the dropped write is 0x50, so CONTROL may read
+  // either afterwards.
+  localparam real CFG_PERIOD_NS = 10.0;
+  localparam logic [31:0] CONTROL_KEPT = 32'h10;
+  localparam logic [31:0] CONTROL_DROPPED = 32'h50;
+
+  real         drop_fractions [3] = '{0.03, 0.5, 0.95};
+  int          take_to_ack = 0;
+  int          drops_made = 0;
+  int          drops_total = 0;
+
+  // Waits until the host sees cfg_ack at `level`, one edge after it
+  // changed, and counts the cfg_clk edges from the call to the change, or
+  // gives -1.
+  task automatic edges_to_ack(input logic level, input int limit, output int edges);
+    edges = -1;
+    for (int n = 1; n <= limit + 1 && edges < 0; n++) begin
+      @(posedge cfg_clk);
+      if (s_cfg_ack === level)
+        edges = n - 1;
+    end
+  endtask
+
+  // A plain read of ID raised after edge k and taken at k + 1 gives the edges
+  // from the take to cfg_ack.
+  task automatic measure_take_to_ack();
+    int edges;
+    host_raise(1'b0, CFG_ID, '0);
+    edges_to_ack(1'b1, 20, edges);
+    take_to_ack = edges - 1;
+    #1.0;
+    cfg_req = 1'b0;
+    edges_to_ack(1'b0, 20, edges);
+    $display("bench: cfg_ack rises %0d cfg_clk edges after the take", take_to_ack);
+    if (edges < 0 || take_to_ack < 2 || take_to_ack > 8)
+      report_error($sformatf("bench: cfg_ack of a plain read rose %0d edges after the take", take_to_ack));
+  endtask
+
+  // The host drops cfg_req, and with `change_fields` changes the fields at
+  // the same time and for three cycles more, as its reset would.
+  task automatic host_drop(input bit change_fields, input string what);
+    if (cfg_ack !== 1'b0)
+      report_error($sformatf("bench: cfg_ack already high before %s", what));
+    cfg_req = 1'b0;
+    if (change_fields)
+      for (int half = 0; half < 6; half++) begin
+        host_scramble(half);
+        #(CFG_PERIOD_NS / 2);
+      end
+  endtask
+
+  // Every later access must be made and answered. A stale answer of the
+  // last read would give 0x10, so STATUS is read before CONTROL.
+  task automatic check_after_drop(input string what, input logic [31:0] next_value);
+    logic [31:0] rdata;
+
+    cfg_read(CFG_ID, rdata);
+    if (rdata !== ID_VALUE)
+      report_error($sformatf("control bridge: ID reads %h after %s", rdata, what));
+    cfg_read(CFG_STATUS, rdata);
+    if (rdata !== 32'h0000_001F)
+      report_error($sformatf("control bridge: STATUS reads %h after %s, 0000001f expected", rdata, what));
+    cfg_read(CFG_CONTROL, rdata);
+    if (rdata !== CONTROL_KEPT && rdata !== CONTROL_DROPPED)
+      report_error($sformatf("control bridge: CONTROL reads %h after %s, %h or %h expected",
+                             rdata, what, CONTROL_KEPT, CONTROL_DROPPED));
+    drops_total++;
+    if (rdata === CONTROL_DROPPED)
+      drops_made++;
+    cfg_write_reg(CFG_CONTROL, next_value);
+    cfg_read(CFG_CONTROL, rdata);
+    if (rdata !== next_value)
+      report_error($sformatf("control bridge: CONTROL reads %h after a write of %h that followed %s",
+                             rdata, next_value, what));
+    cfg_write_reg(CFG_CONTROL, CONTROL_KEPT);
+  endtask
+
+  // Drop points from just after the crossing edge to just before the edge of
+  // cfg_ack, in ns after the crossing edge
+  function automatic real drop_point(int index);
+    return (index / $size(drop_fractions) + drop_fractions[index % $size(drop_fractions)]) * CFG_PERIOD_NS;
+  endfunction
+
+  function automatic int drop_point_count();
+    return (take_to_ack - 1) * $size(drop_fractions);
+  endfunction
+
+  task automatic run_bridge_drop();
+    string what;
+    real after;
+
+    measure_take_to_ack();
+    cfg_write_reg(CFG_CONTROL, CONTROL_KEPT);
+    for (int change = 0; change < 2; change++)
+      for (int point = 0; point < drop_point_count(); point++) begin
+        after = drop_point(point);
+        what = $sformatf("a write of CONTROL dropped %0.1f ns after its crossing edge%s", after,
+                         change ? ", fields changed" : "");
+        cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, CONTROL_KEPT);
+
+        // raised after edge k, taken at k + 1, crossing at k + 2
+        host_raise(1'b1, CFG_CONTROL, CONTROL_DROPPED);
+        repeat (2) @(posedge cfg_clk);
+        #(after);
+        host_drop(change, what);
+        check_after_drop(what, 32'h20 + 32'(point));
+      end
+    $display("bench: bridge_drop: %0d of %0d dropped writes were made", drops_made, drops_total);
+    cfg_write_reg(CFG_CONTROL, 32'h40);
+  endtask
+
+  // The host raises the write one edge after the control reset pin fell,
+  // while it is still low, and keeps cfg_req high, so the block takes the
+  // request at the first edge after its reset. Returns at the raise.
+  task automatic write_across_control_reset(input real low_ns);
+    @(posedge cfg_clk);
+    #2.3;
+    cfg_rst_n = 1'b0;
+    fork
+      #(low_ns) cfg_rst_n = 1'b1;
+    join_none
+    @(posedge cfg_clk);
+    #1.0;
+    cfg_req = 1'b1;
+    cfg_write = 1'b1;
+    cfg_addr = CFG_CONTROL;
+    cfg_wdata = CONTROL_DROPPED;
+  endtask
+
+  task automatic run_bridge_drop_control_reset();
+    real pulses [3] = '{9.5, 47.0, 253.0};
+    string what;
+    real after;
+    int edges, crossing;
+    logic [31:0] rdata;
+
+    measure_take_to_ack();
+    foreach (pulses[p]) begin
+      cfg_write_reg(CFG_CONTROL, CONTROL_KEPT);
+
+      // the handshake completed across the reset, which gives the edge at
+      // which the request crosses
+      write_across_control_reset(pulses[p]);
+      edges_to_ack(1'b1, 60, edges);
+      if (edges < 0) begin
+        report_error($sformatf("control bridge: no cfg_ack for a write held across a %0.1f ns control reset", pulses[p]));
+        cfg_req = 1'b0;
+        continue;
+      end
+      crossing = edges - take_to_ack + 1;
+      $display("bench: across a %0.1f ns control reset the write crosses %0d cfg_clk edges after it was raised",
+               pulses[p], crossing);
+      #1.0;
+      cfg_req = 1'b0;
+      cfg_read(CFG_CONTROL, rdata);
+      if (rdata !== CONTROL_DROPPED)
+        report_error($sformatf("control bridge: CONTROL reads %h after a write of %h held across a %0.1f ns control reset",
+                               rdata, CONTROL_DROPPED, pulses[p]));
+      cfg_write_reg(CFG_CONTROL, CONTROL_KEPT);
+
+      for (int change = 0; change < 2; change++)
+        for (int point = 0; point < drop_point_count(); point++) begin
+          after = drop_point(point);
+          what = $sformatf("a write of CONTROL taken after a %0.1f ns control reset and dropped %0.1f ns after its crossing edge%s",
+                           pulses[p], after, change ? ", fields changed" : "");
+          cfg_expect(CFG_CONTROL, 32'hFFFF_FFFF, CONTROL_KEPT);
+          write_across_control_reset(pulses[p]);
+          repeat (crossing) @(posedge cfg_clk);
+          #(after);
+          host_drop(change, what);
+          check_after_drop(what, 32'h20 + 32'(point));
+        end
+    end
+    $display("bench: bridge_drop_control_reset: %0d of %0d dropped writes were made", drops_made, drops_total);
+    cfg_write_reg(CFG_CONTROL, 32'h40);
+  endtask
+
+  // A write of CONTROL that the host saw acknowledged, with cfg_req still
+  // high, then a main reset `delay` clk cycles later, `phase` ns after a clk
+  // edge and `low_ns` long. The host drops cfg_req `hold` cfg_clk cycles
+  // after the slices are initialized, or at once for 0.
+  task automatic acknowledged_write_main_reset(input int delay, input real phase, input real low_ns, input int hold);
+    string what;
+    int edges;
+    int fell_at = -1;
+    logic [31:0] rdata;
+
+    what = $sformatf("a main reset %0.2f ns long, %0d cycles after its acknowledge, cfg_req dropped %0d cfg_clk cycles after the slices were initialized",
+                     low_ns, delay, hold);
+    host_raise(1'b1, CFG_CONTROL, 32'h2A);
+    edges_to_ack(1'b1, 20, edges);
+    if (edges < 0) begin
+      report_error("control bridge: no cfg_ack for the write of CONTROL before the main reset");
+      cfg_req = 1'b0;
+      return;
+    end
+
+    fork
+      begin
+        wait_cycles(delay);
+        #(phase);
+        rst_n = 1'b0;
+        #(low_ns);
+        rst_n = 1'b1;
+        wait_cycles(1);
+        wait_ready();
+        if (hold > 0) begin
+          repeat (hold) @(posedge cfg_clk);
+          #1.0;
+        end
+        cfg_req = 1'b0;
+      end
+
+      // the acknowledge stays high while cfg_req is
+      while (cfg_req) begin
+        @(posedge cfg_clk);
+        #0.5;
+        if (cfg_req && cfg_ack !== 1'b1 && fell_at < 0)
+          fell_at = cfg_cycle;
+      end
+    join
+    if (fell_at >= 0)
+      report_error($sformatf("control bridge: cfg_ack of an acknowledged write fell at cfg_clk edge %0d, with cfg_req high, in %s",
+                             fell_at, what));
+
+    edges_to_ack(1'b0, 8, edges);
+    if (edges < 0)
+      report_error($sformatf("control bridge: cfg_ack still high 8 cfg_clk cycles after cfg_req fell, in %s", what));
+    cfg_read(CFG_CONTROL, rdata);
+    if (rdata !== 32'h40)
+      report_error($sformatf("control bridge: CONTROL reads %h after its acknowledged write of 0000002a and %s, reset value 00000040 expected",
+                             rdata, what));
+  endtask
+
+  task automatic run_bridge_main_reset();
+    acknowledged_write_main_reset(5, 0.31, 0.35, 0);
+    acknowledged_write_main_reset(5, 0.70, 0.35, 40);
+    acknowledged_write_main_reset(17, 0.10, 0.40, 3);
+    acknowledged_write_main_reset(120, 0.55, 0.35, 12);
+    acknowledged_write_main_reset(37, 0.45, 2.0 * period_ns, 1);
+    acknowledged_write_main_reset(90, 0.20, 12.5, 40);
+    acknowledged_write_main_reset(64, 0.31, 20.0 * period_ns, 7);
+    acknowledged_write_main_reset(120, 0.80, 200.0 * period_ns, 0);
+    acknowledged_write_main_reset(5, 0.60, 200.0 * period_ns, 40);
+    cfg_expect(CFG_STATUS, 32'h0000_7F1F, 32'h0000_001F);
+  endtask
+
   // parity injection and protocol errors
   task automatic run_errors();
     logic [ADDR_W-1:0] line;
@@ -2916,6 +3420,15 @@
       "ageing_reset":         run_ageing_reset();
       "ageing_wrap":          run_ageing_wrap();
       "ageing_ticks":         run_ageing_ticks();
+      "drain_dram40_41":      run_drain("dram40_41", 40, 40, 0, 2, 0);
+      "drain_dram40_44":      run_drain("dram40_44", 40, 42, 1, 2, 0);
+      "drain_dram100":        run_drain("dram100", 100, 100, 0, 0, 1);
+      "drain_paced40_41":     run_paced_drain("paced40_41", 40, 41, 2);
+      "drain_paced40_44":     run_paced_drain("paced40_44", 40, 44, 2);
+      "drain_paced100":       run_paced_drain("paced100", 100, 101, 0);
+      "bridge_drop":          run_bridge_drop();
+      "bridge_drop_control_reset": run_bridge_drop_control_reset();
+      "bridge_main_reset":    run_bridge_main_reset();
       default:                report_error($sformatf("unknown test %s", name));
     endcase
   endtask
