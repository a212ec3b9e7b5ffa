--- a/rtl/slice/reservation_table.sv
+++ b/rtl/slice/reservation_table.sv
@@ -1,9 +1,12 @@
 // Live LOAD_LINKED reservations of the slice, one (line, node) pair per entry.
 // A node holds at most one entry: its next LOAD_LINKED overwrites it, else it takes the lowest
-// free entry. With the table full it enters nothing if its line already has an entry, and
-// otherwise takes the entry under the round-robin pointer. Entries for a line are removed when
-// the line is written by READ_OWNED, a successful STORE_COND, a freeing WRITEBACK or an eviction.
-// Lookups run in the Q stage and changes land at the C stage edge, as in the busy table.
+// free entry. With none free it takes the lowest aged entry, and with none aged it enters nothing
+// if its line already has an entry and otherwise takes the entry under the round-robin pointer.
+// An entry is aged once two ticks of the age counter (one every 2**AGE_COUNT_W cycles) have
+// passed without a LOAD_LINKED into it; a LOAD_LINKED that evicts takes no aged entry. Entries
+// for a line are removed when the line is written by READ_OWNED, a successful STORE_COND, a
+// freeing WRITEBACK or an eviction. Lookups run in the Q stage and changes land at the C stage
+// edge, as in the busy table.
 module reservation_table
   import ulysses_pkg::*;
 #(
@@ -29,11 +32,13 @@
 );
 
   localparam int INDEX_W = $clog2(DEPTH);
+  localparam int AGE_COUNT_W = 11;
   localparam int SET_W = SLICE_LINE_W - DIR_TAG_W;
 
   logic                    valid [DEPTH];
   logic [SLICE_LINE_W-1:0] line [DEPTH];
   logic [NODE_W-1:0]       node [DEPTH];
+  logic                    aged [DEPTH];
 
   // lookup
   logic [SLICE_LINE_W-1:0] victim_line;
@@ -41,6 +46,7 @@
   logic [DEPTH-1:0]        node_match;
   logic [DEPTH-1:0]        victim_match;
   logic [DEPTH-1:0]        unused_entry;
+  logic [DEPTH-1:0]        aged_entry;
   logic [INDEX_W-1:0]      replace_ptr;
   logic [DEPTH-1:0]        replace_sel;
 
@@ -49,6 +55,7 @@
   always_comb begin
     for (int i = 0; i < DEPTH; i++) begin
       unused_entry[i] = !valid[i];
+      aged_entry[i] = valid[i] && aged[i];
       line_match[i] = valid[i] && (line[i] == lookup_line);
       node_match[i] = valid[i] && (node[i] == lookup_node);
       victim_match[i] = valid[i] && (line[i] == victim_line);
@@ -57,19 +64,24 @@
   end
 
   // Entry for a LOAD_LINKED, as the table stands now. A full table that already holds the
-  // line takes nothing, so contenders for one line cannot replace each other's entries.
+  // line takes nothing unless an entry has aged, so contenders for one line cannot replace
+  // each other's live entries.
   logic [DEPTH-1:0] keep_free;
+  logic [DEPTH-1:0] keep_aged;
   logic [DEPTH-1:0] keep_sel;
   logic             keep_replace;
 
   assign keep_free = unused_entry & (~unused_entry + DEPTH'(1));
-  assign keep_replace = !(|node_match) && !(|unused_entry) && !(|line_match);
+  assign keep_aged = aged_entry & (~aged_entry + DEPTH'(1));
+  assign keep_replace = !(|node_match) && !(|unused_entry) && !(|aged_entry) && !(|line_match);
 
   always_comb begin
     if (|node_match) begin
       keep_sel = node_match;
     end else if (|unused_entry) begin
       keep_sel = keep_free;
+    end else if (|aged_entry) begin
+      keep_sel = keep_aged;
     end else if (|line_match) begin
       keep_sel = '0;
     end else begin
@@ -77,7 +89,9 @@
     end
   end
 
-  // entry for a LOAD_LINKED that evicts, chosen after the victim's entries are removed
+  // Entry for a LOAD_LINKED that evicts, chosen after the victim's entries are removed. Its own
+  // line misses in the directory and so has no entry, and it takes no aged entry: it replaces at
+  // the pointer as before when no entry is free.
   logic [DEPTH-1:0] evict_node;
   logic [DEPTH-1:0] evict_unused;
   logic [DEPTH-1:0] evict_line;
@@ -145,6 +159,21 @@
     end
   end
 
+  // Age counter. The cycle in which it holds all ones is the tick, and every entry ages at
+  // its end. The counter runs on through the wrap, which is the tick.
+  logic [AGE_COUNT_W-1:0] age_count;
+  logic                   age_tick;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      age_count <= '0;
+    end else begin
+      age_count <= age_count + AGE_COUNT_W'(1);
+    end
+  end
+
+  assign age_tick = &age_count;
+
   // entries; a removal never names the line being entered, so the insert wins
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic                    entry_set;
@@ -153,6 +182,8 @@
     logic                    entry_valid;
     logic [SLICE_LINE_W-1:0] entry_line;
     logic [NODE_W-1:0]       entry_node;
+    logic                    entry_mark;
+    logic                    entry_aged;
 
     assign entry_set = insert && insert_sel[i];
     assign entry_clear = (remove_line && line_match_q[i]) || (remove_victim && victim_match_q[i]);
@@ -161,6 +192,18 @@
       entry_valid <= !reset && (entry_set || (entry_valid && !entry_clear));
     end
 
+    // An entry is marked at the first tick after it is written and aged at the second, so
+    // it ages between 2**AGE_COUNT_W and twice that many cycles after its LOAD_LINKED.
+    always_ff @(posedge clk) begin
+      if (reset || entry_set) begin
+        entry_mark <= 1'b0;
+        entry_aged <= 1'b0;
+      end else if (age_tick) begin
+        entry_mark <= 1'b1;
+        entry_aged <= entry_aged || entry_mark;
+      end
+    end
+
     clock_gate u_gate (
       .clk         (clk),
       .enable      (entry_set || reset),
@@ -176,6 +219,7 @@
     assign valid[i] = entry_valid;
     assign line[i] = entry_line;
     assign node[i] = entry_node;
+    assign aged[i] = entry_aged;
   end
 
 endmodule
