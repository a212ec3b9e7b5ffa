--- /dev/null
+++ b/tb/way_clock_check.sv
@@ -0,0 +1,58 @@
+// Way SRAM clock gates
+//
+// A way macro's clock may have an edge only in a cycle with an access, which
+// the ports cannot show. The check is bound to the macro model, so it runs the
+// same on the RTL and on the flattened netlists, beside the bench rather than
+// in it. Scan holds every gate open, so cycles with test_mode high are
+// neither checked nor counted.
+package way_clock_pkg;
+  int cycles = 0;
+  int edges = 0;
+  int idle_edges = 0;
+  int idle_macros = 0;
+  bit reported = 0;
+endpackage
+
+module way_clock_check (
+  input logic clk,
+  input logic ce_in
+);
+  int idle_edges = 0;
+
+  always @(posedge ulysses_tb.clk)
+    if (ulysses_tb.test_mode === 1'b0)
+      way_clock_pkg::cycles++;
+
+  // ce_in is taken as sampled before the edge, because the flops that drive it
+  // change in the same time step. An edge while ce_in is X (before the slice's
+  // synchronous reset reaches the enable) is left to the four-state check.
+  always @(posedge clk)
+    if (ulysses_tb.test_mode === 1'b0 && clk === 1'b1) begin
+      way_clock_pkg::edges++;
+      if ($sampled(ce_in) === 1'b0) begin
+        way_clock_pkg::idle_edges++;
+        idle_edges++;
+        if (idle_edges == 1) begin
+          way_clock_pkg::idle_macros++;
+          $error("way_clock_gate: %m clocked at %0.3f ns in a cycle without an access", $realtime);
+        end
+      end
+    end
+
+  // run summary, from whichever instance ends first
+  final begin
+    if (!way_clock_pkg::reported) begin
+      way_clock_pkg::reported = 1;
+      if (way_clock_pkg::idle_edges > 0)
+        $display("way_clock_gate: %0d edges without an access at %0d way macros",
+                 way_clock_pkg::idle_edges, way_clock_pkg::idle_macros);
+      if (way_clock_pkg::cycles > 0)
+        $display("FIGURE way_clock_pct %0.1f", 100.0 * way_clock_pkg::edges / way_clock_pkg::cycles);
+    end
+  end
+endmodule
+
+bind fakeram7_256x34 way_clock_check u_way_clock_check (
+  .clk   (clk),
+  .ce_in (ce_in)
+);
