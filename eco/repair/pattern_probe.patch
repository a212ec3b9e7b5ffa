--- a/tb/ulysses_tb.sv
+++ b/tb/ulysses_tb.sv
@@ -253,6 +253,30 @@
   bit          dram_reserve = 0;
   bit          dram_cycle_taken [int];
 
+  // Return-pattern probe. probe_pattern 0 keeps the model's own order.
+  //   1: each beat gets a due cycle of its own, dram_latency_min to
+  //      dram_latency_max cycles after its read, and the earliest due beat
+  //      is sent first.
+  //   2: both beats of a read get one due cycle in that range and leave back
+  //      to back, in either order, earliest due read first.
+  //   3: the reads of each window of probe_window cycles are answered
+  //      together, dram_latency_min cycles after the window ends, every
+  //      beat 0 of the window before its beats 1.
+  int          probe_pattern = 0;
+  int          probe_window = 8;
+  beat_t       probe_group[$];
+  int          probe_first_cycle [int];
+  int          probe_read_from = 0;
+  int          probe_bank_last = -1;
+  int          probe_bank_run = 0;
+  int          probe_bank_run_max = 0;
+  int          probe_beat_cycle_last = -10;
+  int          probe_split_max = 0;
+  int          probe_reversed = 0;
+  int          probe_reads_seen = 0;
+  int          probe_state = 1;
+  int          probe_tie = 0;          // equal due cycles: 0 oldest read first, 1 at random, 2 newest first
+
   // reset tracking
   int          reset_fall_cycle = 0;
   int          reset_rise_cycle = 0;
@@ -283,6 +307,8 @@
     resend_list.delete();
     purge_hold.delete();
     dram_cycle_taken.delete();
+    probe_group.delete();
+    probe_first_cycle.delete();
     expect_beat1 = 0;
     reads_pending = 0;
     held_rsp = 0;
@@ -341,6 +367,38 @@
     beats_timed++;
   endfunction
 
+  // the probe's own draws, from the run's seed
+  function automatic int probe_range(int low, int high);
+    int draw;
+    draw = $random(probe_state);
+    return low + ((draw & 32'h7fff_ffff) % (high - low + 1));
+  endfunction
+
+  // return-pattern probe: runs of beats to one bank and the spread of a
+  // read's two beats
+  function automatic void note_probe_beat(beat_t beat);
+    int key;
+    if (probe_beat_cycle_last == cycle - 1 && probe_bank_last == beat.beat)
+      probe_bank_run++;
+    else
+      probe_bank_run = 1;
+    if (probe_bank_run > probe_bank_run_max)
+      probe_bank_run_max = probe_bank_run;
+    probe_bank_last = beat.beat;
+    probe_beat_cycle_last = cycle;
+    key = beat.read_cycle * 64 + beat.id;
+    if (probe_first_cycle.exists(key)) begin
+      if (cycle - probe_first_cycle[key] > probe_split_max)
+        probe_split_max = cycle - probe_first_cycle[key];
+      probe_first_cycle.delete(key);
+    end else if (beat.read_cycle >= probe_read_from) begin
+      probe_first_cycle[key] = cycle;
+      probe_reads_seen++;
+      if (beat.beat)
+        probe_reversed++;
+    end
+  endfunction
+
   // Two free cycles of the beat port for a read at cycle `read`, from
   // dram_latency_min to dram_latency_max cycles after it. With reads two
   // cycles apart no later read reaches the first two cycles of the range, so
@@ -406,6 +464,7 @@
     beat_t first_beat, second_beat;
     int second_due;
     bit delivered;
+    int probe_pick;
 
     cycle++;
     judging = cycle >= judge_from;
@@ -567,8 +626,30 @@
           second_beat.due = second_due;
         else
           second_beat.due = first_beat.due + 1 + $urandom_range(dram_beat_gap, dram_beat_gap_min);
-        dram_beats.push_back(first_beat);
-        dram_beats.push_back(second_beat);
+        case (probe_pattern)
+          1: begin
+            first_beat.beat = 1'b0;
+            second_beat.beat = 1'b1;
+            first_beat.due = cycle + probe_range(dram_latency_min, dram_latency_max);
+            second_beat.due = cycle + probe_range(dram_latency_min, dram_latency_max);
+          end
+          2: begin
+            first_beat.due = cycle + probe_range(dram_latency_min, dram_latency_max);
+            first_beat.beat = probe_range(0, 1);
+            second_beat.beat = ~first_beat.beat;
+            second_beat.due = first_beat.due;
+          end
+          default: ;
+        endcase
+        if (probe_pattern == 3) begin
+          first_beat.beat = 1'b0;
+          second_beat.beat = 1'b1;
+          probe_group.push_back(first_beat);
+          probe_group.push_back(second_beat);
+        end else begin
+          dram_beats.push_back(first_beat);
+          dram_beats.push_back(second_beat);
+        end
         if (beat_timing_on)
           note_planned_beats(first_beat, second_beat);
         dram_slot_beats[s_mem_req_id] = 2;
@@ -582,9 +663,30 @@
 
     // DRAM beats
     delivered = 0;
+    if (probe_pattern == 3 && probe_group.size() > 0 && cycle % probe_window == 0) begin
+      for (int b = 0; b < 2; b++)
+        foreach (probe_group[k])
+          if (probe_group[k].beat == b) begin
+            probe_group[k].due = cycle + dram_latency_min;
+            dram_beats.push_back(probe_group[k]);
+          end
+      probe_group.delete();
+    end
+    probe_pick = -1;
+    if (probe_pattern == 1 || probe_pattern == 2)
+      foreach (dram_beats[k])
+        if (dram_beats[k].due <= cycle
+            && (probe_pick < 0 || dram_beats[k].due < dram_beats[probe_pick].due
+                || (dram_beats[k].due == dram_beats[probe_pick].due
+                    && (probe_tie == 2 || (probe_tie == 1 && probe_range(0, 1) == 1)))))
+          probe_pick = k;
     if (rst_n && !reset_clear_due) begin
       for (int i = 0; i < dram_beats.size(); i++) begin
+        if (probe_pick >= 0 && i != probe_pick)
+          continue;
         if (dram_beats[i].due <= cycle) begin
+          if (beat_timing_on)
+            note_probe_beat(dram_beats[i]);
           mem_rsp_valid <= 1'b1;
           mem_rsp_id <= dram_beats[i].id;
           mem_rsp_beat <= dram_beats[i].beat;
@@ -1143,6 +1245,49 @@
     wait_quiet();
   endtask
 
+  // Return-pattern probe: lines per 1,000 cycles on the traffic of the
+  // drain runs, requests one per cycle (gap 0) or one per two cycles (gap 1),
+  // with the DRAM model answering in pattern `pattern`. It prints figures and
+  // checks nothing beyond the bench's own checks of the data.
+  task automatic run_pattern_probe(string name, int pattern, int latency_min, int latency_max, int window, int gap,
+                                   int tie = 0);
+    int line_count;
+    int probe_reversed_of;
+    real rate;
+
+    set_dram_timing(latency_min, latency_max, 0, 2);
+    probe_pattern = pattern;
+    probe_window = window;
+    probe_tie = tie;
+    probe_state = 7919 * seed + 1;
+    for (int i = 0; i < 3000; i++)
+      send(OP_READ_SHARED, line_address(i % 4, 64 + (i / 4) % 128, 22'h200), 3 + (i % 11), NO_CHECK, gap);
+    wait_cycles(600);
+
+    // measured cycles
+    reads_timed = 0;
+    reads_reversed = 0;
+    start_beat_timing(0, WATCHDOG_CYCLES);
+    probe_bank_run_max = 0;
+    probe_split_max = 0;
+    probe_reversed = 0;
+    probe_reads_seen = 0;
+    probe_read_from = cycle;
+    probe_first_cycle.delete();
+    beat_timing_on = 1;
+    line_count = lines_total;
+    wait_cycles(4000);
+    rate = (lines_total - line_count) / 4.0;
+    beat_timing_on = 0;
+    probe_reversed_of = probe_reads_seen;
+    $display("FIGURE lines_per_kcycle_%s %0.2f", name, rate);
+    $display("probe: %s: pattern %0d, requests one per %0d cycles, latency %0d to %0d, window %0d; %0d reads, %0d of the reads made from then with beat 1 first of %0d; %0d beats came %0d to %0d cycles after their read; longest run of beats to one bank in consecutive cycles %0d; beats of one read up to %0d cycles apart",
+             name, pattern, gap + 1, latency_min, latency_max, window, reads_timed, probe_reversed, probe_reversed_of, beats_timed,
+             beat_delivered_min, beat_delivered_max, probe_bank_run_max, probe_split_max);
+    wait_quiet();
+    probe_pattern = 0;
+  endtask
+
   // latency of a GONE prepend, per slice
   task automatic run_latency();
     int worst [SLICES];
@@ -3426,6 +3571,16 @@
       "drain_paced40_41":     run_paced_drain("paced40_41", 40, 41, 2);
       "drain_paced40_44":     run_paced_drain("paced40_44", 40, 44, 2);
       "drain_paced100":       run_paced_drain("paced100", 100, 101, 0);
+      "probe_pairs40_44":     run_pattern_probe("pairs40_44", 2, 40, 44, 0, 0);
+      "probe_pairs40_120":    run_pattern_probe("pairs40_120", 2, 40, 120, 0, 0);
+      "probe_beats40_44_oldest": run_pattern_probe("beats40_44_oldest", 1, 40, 44, 0, 0, 0);
+      "probe_beats40_44_random": run_pattern_probe("beats40_44_random", 1, 40, 44, 0, 0, 1);
+      "probe_beats40_44_newest": run_pattern_probe("beats40_44_newest", 1, 40, 44, 0, 0, 2);
+      "probe_beats40_44_paced": run_pattern_probe("beats40_44_paced", 1, 40, 44, 0, 1, 1);
+      "probe_groups4":        run_pattern_probe("groups4", 3, 40, 40, 8, 0);
+      "probe_groups8":        run_pattern_probe("groups8", 3, 40, 40, 16, 0);
+      "probe_groups16":       run_pattern_probe("groups16", 3, 40, 40, 32, 0);
+      "probe_groups32":       run_pattern_probe("groups32", 3, 40, 40, 64, 0);
       "bridge_drop":          run_bridge_drop();
       "bridge_drop_control_reset": run_bridge_drop_control_reset();
       "bridge_main_reset":    run_bridge_main_reset();
