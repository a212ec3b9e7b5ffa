--- a/rtl/top/config_bridge.sv
+++ b/rtl/top/config_bridge.sv
@@ -3,10 +3,10 @@
 // still high. The clk side makes one register access from the registered copy, and the
 // acknowledge returns through its own synchronizer with the read data held in the clk domain.
 // cfg_ack falls only after the clk side has seen the request fall, so a new request never
-// meets the old acknowledge.
+// meets the old acknowledge. An access stays made until its request falls, across a main
+// reset too, so it is never made twice.
 module config_bridge (
   input  logic          clk,
-  input  logic          rst_n,
   input  logic          cfg_clk,
   input  logic          cfg_rst_n,
   input  logic          test_mode,
@@ -81,7 +81,7 @@
       taken_q <= start;
       if (taken_q && cfg_req) begin
         request_q <= 1'b1;
-      end else if (ack_q && !cfg_req) begin
+      end else if (!cfg_req) begin
         request_q <= 1'b0;
       end
       if (ack_rise) begin
@@ -136,10 +136,11 @@
     result_q <= reg_rdata;
   end
 
+  // No reset here: a main reset must not let the access of a request that is still held be
+  // made again once the port opens. done_q is cleared once the request falls, which a
+  // control reset also brings.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      done_q <= 1'b0;
-    end else if (reg_access) begin
+    if (reg_access) begin
       done_q <= 1'b1;
     end else if (!request_sync) begin
       done_q <= 1'b0;
--- a/rtl/top/data_buffer.sv
+++ b/rtl/top/data_buffer.sv
@@ -1,8 +1,10 @@
 // Data buffer. A data response takes one of 64 slots, whose header waits in a flop table
 // while DRAM returns the two beats straight into the banks (beat 0 in bank 0, beat 1 in
-// bank 1). Completed slots are picked round-robin into a two-line drain queue. Each bank
-// reads its beat when no fill uses it, into a stage register, and a line is offered only
-// when its second beat is sure to follow, so both beats leave back to back.
+// bank 1), fills first. Completed slots are picked round-robin into a four-line drain
+// queue. Each bank reads ahead in queue order into six beat registers, which hold the
+// beats in their order on rsp_* and drive rsp_data, so that a bank cycle left free by the
+// fills is not lost while a register is. A line is offered only when its second beat is
+// sure to follow, so both beats leave back to back.
 module data_buffer
   import ulysses_pkg::*;
 (
@@ -24,15 +26,21 @@
   input  logic                  fill_beat,
   input  logic [BEAT_W-1:0]     fill_data,
 
-  // line drain
+  // line drain, and the beat on rsp_data
   output logic                  line_valid,
+  output logic                  line_offer,
   output logic                  line_beat,
   output logic [BR_W-1:0]       line_response,
-  output logic [BEAT_W-1:0]     line_data,
-  input  logic                  line_take
+  input  logic                  line_take,
+  input  logic                  line_sent,
+  output logic [BEAT_W-1:0]     line_data
 );
 
   localparam int SLOTS = 1 << SLOT_W;
+  localparam int QUEUE = 4;
+  localparam int PAIRS = 3;
+  localparam int LANES = 4;
+  localparam int LANE_W = BEAT_W / LANES;
 
   // header table row
   localparam int ROW_LINE_LSB = 0;
@@ -59,42 +67,50 @@
   logic [SLOT_W-1:0]   pick_slot;
   logic [SLOT_W-1:0]   pick_turn_q;
   logic                pick;
+  logic                pick_placed;
 
-  logic                q0_valid_q;
-  logic [SLOT_W-1:0]   q0_slot_q;
-  logic                q0_read0_q;
-  logic                q0_read1_q;
-  logic                q1_valid_q;
-  logic [SLOT_W-1:0]   q1_slot_q;
-  logic                q1_read0_q;
-  logic                q0_valid_next;
-  logic [SLOT_W-1:0]   q0_slot_next;
-  logic                q0_read0_next;
-  logic                q0_read1_next;
-  logic                q1_valid_next;
-  logic [SLOT_W-1:0]   q1_slot_next;
-  logic                q1_read0_next;
+  // drain queue, oldest first
+  logic [QUEUE-1:0]    q_valid_q;
+  logic [QUEUE-1:0][SLOT_W-1:0] q_slot_q;
+  logic [QUEUE-1:0]    q_read0_q;
+  logic [QUEUE-1:0]    q_read1_q;
+  logic [QUEUE-1:0]    q_valid_next;
+  logic [QUEUE-1:0][SLOT_W-1:0] q_slot_next;
+  logic [QUEUE-1:0]    q_read0_next;
+  logic [QUEUE-1:0]    q_read1_next;
+  logic [QUEUE-1:0]    q_read0_set;
+  logic [QUEUE-1:0]    q_read1_set;
 
-  logic                out_beat_q;
-  logic                inflight0_q;
-  logic                inflight1_q;
-  logic                full0_q;
-  logic                full1_q;
-  logic                pending0;
-  logic                pending1;
+  // bank reads
   logic                target0_valid;
-  logic [SLOT_W-1:0]   target0_slot;
+  logic [1:0]          target0;
+  logic                target1_valid;
+  logic [1:0]          target1;
+  logic                previous_shown;
+  logic                shown_sent;
+  logic [2:0]          read_limit;
   logic                read0;
   logic                read1;
+
+  // beat registers, a pair for each line in turn
+  logic [1:0]          pair_q;
+  logic [1:0]          pair_next;
+  logic [QUEUE-1:0][1:0] queue_pair;
+  logic [PAIRS-1:0][1:0] beat_load_q;
+  logic [PAIRS-1:0][1:0] beat_load;
+  logic [PAIRS-1:0][1:0] beat_clk;
+  logic [LANES-1:0][PAIRS-1:0][1:0] shown_q;
+  logic [PAIRS-1:0][1:0] shown_next;
+  logic [BEAT_W-1:0]   beat_q [PAIRS][2];
+
+  logic                out_beat_q;
+  logic                head_first_q;
+  logic                head_both_q;
   logic                take0;
   logic                take1;
 
   logic [BEAT_W-1:0]   bank0_rdata;
   logic [BEAT_W-1:0]   bank1_rdata;
-  logic [BEAT_W-1:0]   stage0_q;
-  logic [BEAT_W-1:0]   stage1_q;
-  logic                stage0_clk;
-  logic                stage1_clk;
 
   // free slot search
   always_comb begin
@@ -148,7 +164,7 @@
       for (int i = 0; i < SLOTS; i++) begin
         if (slot_alloc && free_slot == SLOT_W'(i)) begin
           busy_q[i] <= 1'b1;
-        end else if (take1 && q0_slot_q == SLOT_W'(i)) begin
+        end else if (take1 && q_slot_q[0] == SLOT_W'(i)) begin
           busy_q[i] <= 1'b0;
         end
         if (pick && pick_slot == SLOT_W'(i)) begin
@@ -167,7 +183,7 @@
   assign complete        = seen0_q & seen1_q;
   assign complete_upper  = complete & ({SLOTS{1'b1}} << pick_turn_q);
   assign pick_candidates = |complete_upper ? complete_upper : complete;
-  assign pick            = |complete && !q1_valid_q;
+  assign pick            = |complete && !q_valid_q[QUEUE-1];
 
   always_comb begin
     pick_slot = '0;
@@ -186,19 +202,39 @@
     end
   end
 
-  // bank reads, with fill first
-  assign pending0      = inflight0_q || full0_q;
-  assign pending1      = inflight1_q || full1_q;
-  assign target0_valid = out_beat_q ? q1_valid_q && !q1_read0_q : q0_valid_q && !q0_read0_q;
-  assign target0_slot  = out_beat_q ? q1_slot_q : q0_slot_q;
-  assign read0         = target0_valid && !pending0 && !fill0;
-  assign read1         = q0_valid_q && !q0_read1_q && !pending1 && !fill1;
+  // oldest queued line whose beat each bank has not read
+  always_comb begin
+    target0_valid = 1'b0;
+    target0       = '0;
+    target1_valid = 1'b0;
+    target1       = '0;
+    for (int i = QUEUE - 1; i >= 0; i--) begin
+      if (q_valid_q[i] && !q_read0_q[i]) begin
+        target0_valid = 1'b1;
+        target0       = 2'(i);
+      end
+      if (q_valid_q[i] && !q_read1_q[i]) begin
+        target1_valid = 1'b1;
+        target1       = 2'(i);
+      end
+    end
+  end
+
+  // A beat is read only while fewer than six beats lie ahead of it on rsp_*, counted from
+  // the one shown there. A beat that leaves at this edge frees its register for a read now,
+  // whose data reaches the register an edge later.
+  assign previous_shown = |shown_q[0] && !out_beat_q;
+  assign shown_sent     = |shown_q[0] && line_sent;
+  assign read_limit     = 3'd6 - 3'(previous_shown) + 3'(shown_sent);
+
+  assign read0 = target0_valid && !fill0 && {target0, 1'b0} < read_limit;
+  assign read1 = target1_valid && !fill1 && {target1, 1'b1} < read_limit;
 
   sram_64x256 u_bank0 (
     .clk   (clk),
     .ce    (fill0 || read0),
     .we    (fill0),
-    .addr  (fill0 ? fill_slot : target0_slot),
+    .addr  (fill0 ? fill_slot : q_slot_q[target0]),
     .wdata (fill_data),
     .rdata (bank0_rdata)
   );
@@ -207,50 +243,104 @@
     .clk   (clk),
     .ce    (fill1 || read1),
     .we    (fill1),
-    .addr  (fill1 ? fill_slot : q0_slot_q),
+    .addr  (fill1 ? fill_slot : q_slot_q[target1]),
     .wdata (fill_data),
     .rdata (bank1_rdata)
   );
 
-  // Read data is valid only in the cycle after the read, so every read is also
-  // caught in a stage register in case the egress cannot take it at once.
-  clock_gate u_stage0_gate (
-    .clk         (clk),
-    .enable      (inflight0_q),
-    .test_enable (test_mode),
-    .gated_clk   (stage0_clk)
-  );
+  // The head line's beats go to pair pair_q, the next line's to the pair after it, and so on.
+  assign pair_next = pair_q == 2'(PAIRS - 1) ? 2'd0 : pair_q + 2'd1;
 
-  clock_gate u_stage1_gate (
-    .clk         (clk),
-    .enable      (inflight1_q),
-    .test_enable (test_mode),
-    .gated_clk   (stage1_clk)
-  );
+  always_comb begin
+    for (int i = 0; i < QUEUE; i++) begin
+      queue_pair[i] = 2'((int'(pair_q) + i) % PAIRS);
+    end
+  end
 
-  always_ff @(posedge stage0_clk) begin
-    stage0_q <= bank0_rdata;
+  always_comb begin
+    beat_load = '0;
+    if (read0) begin
+      beat_load[queue_pair[target0]][0] = 1'b1;
+    end
+    if (read1) begin
+      beat_load[queue_pair[target1]][1] = 1'b1;
+    end
   end
 
-  always_ff @(posedge stage1_clk) begin
-    stage1_q <= bank1_rdata;
+  // beat registers, written in the cycle after the read
+  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
+    logic [BEAT_W-1:0] beat0_q;
+    logic [BEAT_W-1:0] beat1_q;
+
+    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
+      clock_gate u_gate (
+        .clk         (clk),
+        .enable      (beat_load_q[pair][bank]),
+        .test_enable (test_mode),
+        .gated_clk   (beat_clk[pair][bank])
+      );
+    end
+
+    always_ff @(posedge beat_clk[pair][0]) begin
+      beat0_q <= bank0_rdata;
+    end
+
+    always_ff @(posedge beat_clk[pair][1]) begin
+      beat1_q <= bank1_rdata;
+    end
+
+    assign beat_q[pair][0] = beat0_q;
+    assign beat_q[pair][1] = beat1_q;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pair_q      <= '0;
+      beat_load_q <= '0;
+      shown_q     <= '0;
+    end else begin
+      pair_q      <= take1 ? pair_next : pair_q;
+      beat_load_q <= beat_load;
+      shown_q     <= {LANES{shown_next}};
+    end
   end
 
   // offer to the egress
-  assign line_valid = out_beat_q ? pending1 : pending0 && (pending1 || read1);
+  // The head's beat 1 is read now unless a fill takes bank 1: it is the oldest beat that bank
+  // lacks, and it lies within reach of rsp_* whenever beat 0 waits there. The head's state is
+  // kept in registers of its own, so that only the fill lies between the DRAM port and the
+  // egress.
+  assign line_valid = out_beat_q || head_both_q || (head_first_q && !fill1);
+  assign line_offer = out_beat_q || head_both_q || head_first_q;
   assign line_beat  = out_beat_q;
   assign take0      = line_take && !out_beat_q;
   assign take1      = line_take && out_beat_q;
 
   always_comb begin
-    if (out_beat_q) begin
-      line_data = inflight1_q ? bank1_rdata : stage1_q;
-    end else begin
-      line_data = inflight0_q ? bank0_rdata : stage0_q;
+    shown_next = shown_q[0];
+    if (line_take) begin
+      shown_next = '0;
+      shown_next[pair_q][out_beat_q] = 1'b1;
+    end else if (line_sent) begin
+      shown_next = '0;
+    end
+  end
+
+  // The shown beat's select is held once for each lane of rsp_data, so that no select
+  // register drives more than a lane.
+  always_comb begin
+    line_data = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int pair = 0; pair < PAIRS; pair++) begin
+        for (int bank = 0; bank < 2; bank++) begin
+          line_data[lane*LANE_W +: LANE_W] = line_data[lane*LANE_W +: LANE_W]
+                                           | beat_q[pair][bank][lane*LANE_W +: LANE_W] & {LANE_W{shown_q[lane][pair][bank]}};
+        end
+      end
     end
   end
 
-  assign drain_row = row_data[q0_slot_q];
+  assign drain_row = row_data[q_slot_q[0]];
 
   always_comb begin
     line_response = '0;
@@ -261,64 +351,65 @@
     line_response[BR_HEAD_LSB +: NODE_W] = drain_row[ROW_HEAD_LSB +: NODE_W];
   end
 
-  // drain queue
+  // drain queue: the head leaves with its second beat, a pick joins at the first free place
   always_comb begin
-    q0_valid_next = q0_valid_q;
-    q0_slot_next  = q0_slot_q;
-    q0_read0_next = q0_read0_q || (read0 && !out_beat_q);
-    q0_read1_next = q0_read1_q || read1;
-    q1_valid_next = q1_valid_q;
-    q1_slot_next  = q1_slot_q;
-    q1_read0_next = q1_read0_q || (read0 && out_beat_q);
+    q_read0_set = '0;
+    q_read1_set = '0;
+    if (read0) begin
+      q_read0_set[target0] = 1'b1;
+    end
+    if (read1) begin
+      q_read1_set[target1] = 1'b1;
+    end
+
+    for (int i = 0; i < QUEUE; i++) begin
+      q_valid_next[i] = q_valid_q[i];
+      q_slot_next[i]  = q_slot_q[i];
+      q_read0_next[i] = q_read0_q[i] || q_read0_set[i];
+      q_read1_next[i] = q_read1_q[i] || q_read1_set[i];
+    end
 
     if (take1) begin
-      q0_valid_next = q1_valid_q;
-      q0_slot_next  = q1_slot_q;
-      q0_read0_next = q1_read0_next;
-      q0_read1_next = 1'b0;
-      q1_valid_next = 1'b0;
-      q1_read0_next = 1'b0;
+      for (int i = 0; i < QUEUE - 1; i++) begin
+        q_valid_next[i] = q_valid_q[i + 1];
+        q_slot_next[i]  = q_slot_q[i + 1];
+        q_read0_next[i] = q_read0_q[i + 1] || q_read0_set[i + 1];
+        q_read1_next[i] = q_read1_q[i + 1] || q_read1_set[i + 1];
+      end
+      q_valid_next[QUEUE-1] = 1'b0;
+      q_read0_next[QUEUE-1] = 1'b0;
+      q_read1_next[QUEUE-1] = 1'b0;
     end
 
-    if (pick && !q0_valid_next) begin
-      q0_valid_next = 1'b1;
-      q0_slot_next  = pick_slot;
-      q0_read0_next = 1'b0;
-      q0_read1_next = 1'b0;
-    end else if (pick) begin
-      q1_valid_next = 1'b1;
-      q1_slot_next  = pick_slot;
-      q1_read0_next = 1'b0;
+    pick_placed = 1'b0;
+    for (int i = 0; i < QUEUE; i++) begin
+      if (pick && !pick_placed && !q_valid_next[i]) begin
+        q_valid_next[i] = 1'b1;
+        q_slot_next[i]  = pick_slot;
+        q_read0_next[i] = 1'b0;
+        q_read1_next[i] = 1'b0;
+        pick_placed     = 1'b1;
+      end
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      q0_valid_q  <= 1'b0;
-      q0_slot_q   <= '0;
-      q0_read0_q  <= 1'b0;
-      q0_read1_q  <= 1'b0;
-      q1_valid_q  <= 1'b0;
-      q1_slot_q   <= '0;
-      q1_read0_q  <= 1'b0;
-      out_beat_q  <= 1'b0;
-      inflight0_q <= 1'b0;
-      inflight1_q <= 1'b0;
-      full0_q     <= 1'b0;
-      full1_q     <= 1'b0;
+      q_valid_q    <= '0;
+      q_read0_q    <= '0;
+      q_read1_q    <= '0;
+      out_beat_q   <= 1'b0;
+      head_first_q <= 1'b0;
+      head_both_q  <= 1'b0;
+      q_slot_q     <= '0;
     end else begin
-      q0_valid_q  <= q0_valid_next;
-      q0_slot_q   <= q0_slot_next;
-      q0_read0_q  <= q0_read0_next;
-      q0_read1_q  <= q0_read1_next;
-      q1_valid_q  <= q1_valid_next;
-      q1_slot_q   <= q1_slot_next;
-      q1_read0_q  <= q1_read0_next;
-      out_beat_q  <= take0 || (out_beat_q && !take1);
-      inflight0_q <= read0;
-      inflight1_q <= read1;
-      full0_q     <= pending0 && !take0;
-      full1_q     <= pending1 && !take1;
+      q_valid_q    <= q_valid_next;
+      q_read0_q    <= q_read0_next;
+      q_read1_q    <= q_read1_next;
+      out_beat_q   <= take0 || (out_beat_q && !take1);
+      head_first_q <= q_valid_next[0] && q_read0_next[0] && !q_read1_next[0];
+      head_both_q  <= q_valid_next[0] && q_read0_next[0] && q_read1_next[0];
+      q_slot_q     <= q_slot_next;
     end
   end
 
--- a/rtl/top/response_egress.sv
+++ b/rtl/top/response_egress.sv
@@ -1,7 +1,8 @@
-// Response egress. The rsp_* registers take either a beat of a drained line or a
+// Response egress. The rsp_hdr registers take either a beat's header of a drained line or a
 // header-only response from a two-entry queue, which is passed through when empty. A
-// line has the priority, so its second beat always follows the first. The merge pushes
-// only while the queue has room, which keeps rsp_ready out of the merge's pick.
+// line has the priority, so its second beat always follows the first. The beat itself is
+// held in the data buffer, which drives rsp_data. The merge pushes only while the queue
+// has room, which keeps rsp_ready out of the merge's pick.
 module response_egress
   import ulysses_pkg::*;
 (
@@ -16,16 +17,15 @@
 
   // drained lines from the data buffer
   input  logic                  line_valid,
+  input  logic                  line_offer,
   input  logic                  line_beat,
   input  logic [BR_W-1:0]       line_response,
-  input  logic [BEAT_W-1:0]     line_data,
   output logic                  line_take,
 
   // router response
   output logic                  rsp_valid,
   input  logic                  rsp_ready,
-  output logic [HDR_W-1:0]      rsp_hdr,
-  output logic [BEAT_W-1:0]     rsp_data
+  output logic [HDR_W-1:0]      rsp_hdr
 );
 
   localparam int DEPTH = 2;
@@ -35,14 +35,14 @@
   logic [1:0]        count;
   logic              load;
   logic              take_header;
+  logic              load_header;
+  logic [BR_W-1:0]   offered_response;
 
   logic              valid_q;
   logic [BR_W-1:0]   response_q;
   logic              data_q;
   logic              beat_q;
-  logic [BEAT_W-1:0] data_beat_q;
   logic              header_clk;
-  logic              data_clk;
 
   assign header_space = count < 2'(DEPTH);
 
@@ -69,30 +69,26 @@
   );
 
   // output registers
+  // A line that the buffer offers can still be withdrawn by a DRAM beat in the same cycle,
+  // and that beat arrives late, so it only selects the header queue's head at the last
+  // step. The registers are opened for any offer, and load nothing valid when the line is
+  // withdrawn and no header waits.
+  assign load_header      = load && (line_offer || header_valid);
+  assign offered_response = line_offer ? line_response : queue_head;
+
   clock_gate u_header_gate (
     .clk         (clk),
-    .enable      (line_take || take_header),
+    .enable      (load_header),
     .test_enable (test_mode),
     .gated_clk   (header_clk)
   );
 
-  clock_gate u_data_gate (
-    .clk         (clk),
-    .enable      (line_take),
-    .test_enable (test_mode),
-    .gated_clk   (data_clk)
-  );
-
   always_ff @(posedge header_clk) begin
-    response_q <= line_take ? line_response : queue_head;
+    response_q <= line_offer && !line_valid ? queue_head : offered_response;
     data_q     <= line_take;
     beat_q     <= line_take && line_beat;
   end
 
-  always_ff @(posedge data_clk) begin
-    data_beat_q <= line_data;
-  end
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid_q <= 1'b0;
@@ -114,6 +110,5 @@
   end
 
   assign rsp_valid = valid_q && rst_n;
-  assign rsp_data  = data_beat_q;
 
 endmodule
--- a/rtl/top/ulysses_dir.sv
+++ b/rtl/top/ulysses_dir.sv
@@ -240,10 +240,11 @@
   logic                          fill_beat;
   logic [BEAT_W-1:0]             fill_data;
   logic                          line_valid;
+  logic                          line_offer;
   logic                          line_beat;
   logic [BR_W-1:0]               line_response;
-  logic [BEAT_W-1:0]             line_data;
   logic                          line_take;
+  logic                          rsp_sent;
 
   data_buffer u_buffer (
     .clk            (clk),
@@ -260,10 +261,12 @@
     .fill_beat      (fill_beat),
     .fill_data      (fill_data),
     .line_valid     (line_valid),
+    .line_offer     (line_offer),
     .line_beat      (line_beat),
     .line_response  (line_response),
-    .line_data      (line_data),
-    .line_take      (line_take)
+    .line_take      (line_take),
+    .line_sent      (rsp_sent),
+    .line_data      (rsp_data)
   );
 
   memory_port u_memory (
@@ -290,6 +293,8 @@
   );
 
   // response egress
+  assign rsp_sent = rsp_valid && rsp_ready;
+
   response_egress u_egress (
     .clk             (clk),
     .rst_n           (core_rst_n),
@@ -298,14 +303,13 @@
     .header_response (response),
     .header_space    (header_space),
     .line_valid      (line_valid),
+    .line_offer      (line_offer),
     .line_beat       (line_beat),
     .line_response   (line_response),
-    .line_data       (line_data),
     .line_take       (line_take),
     .rsp_valid       (rsp_valid),
     .rsp_ready       (rsp_ready),
-    .rsp_hdr         (rsp_hdr),
-    .rsp_data        (rsp_data)
+    .rsp_hdr         (rsp_hdr)
   );
 
   // control port
@@ -317,7 +321,6 @@
 
   config_bridge u_config_bridge (
     .clk        (clk),
-    .rst_n      (core_rst_n),
     .cfg_clk    (cfg_clk),
     .cfg_rst_n  (cfg_core_rst_n),
     .test_mode  (test_mode),
