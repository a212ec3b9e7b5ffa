--- a/rtl/common/sram_256x34.sv
+++ b/rtl/common/sram_256x34.sv
@@ -1,6 +1,12 @@
-// One directory way, 256 words of 34 bits, single port
+// One directory way, 256 words of 34 bits, single port. Since release 1.6 the
+// macro's clock passes a clock gate that opens only in a cycle with an access
+// (ce), since the macro's view charges every clock edge whether ce is set or
+// not. The test enable holds the gate open in scan, as at every other gate.
+// With ce low the macro neither reads nor writes and its output holds, so a
+// closed gate changes nothing that the macro does.
 module sram_256x34 (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -8,8 +14,17 @@
   output logic [33:0] rdata
 );
 
+  logic macro_clk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x34 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/slice/ulysses_slice.sv
+++ b/rtl/slice/ulysses_slice.sv
@@ -140,39 +140,43 @@
 
   // way SRAMs
   sram_256x34 u_way0 (
-    .clk   (clk),
-    .ce    (sram_ce[0]),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (sram_wdata),
-    .rdata (sram_rdata[0])
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (sram_ce[0]),
+    .we        (sram_we),
+    .addr      (sram_addr),
+    .wdata     (sram_wdata),
+    .rdata     (sram_rdata[0])
   );
 
   sram_256x34 u_way1 (
-    .clk   (clk),
-    .ce    (sram_ce[1]),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (sram_wdata),
-    .rdata (sram_rdata[1])
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (sram_ce[1]),
+    .we        (sram_we),
+    .addr      (sram_addr),
+    .wdata     (sram_wdata),
+    .rdata     (sram_rdata[1])
   );
 
   sram_256x34 u_way2 (
-    .clk   (clk),
-    .ce    (sram_ce[2]),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (sram_wdata),
-    .rdata (sram_rdata[2])
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (sram_ce[2]),
+    .we        (sram_we),
+    .addr      (sram_addr),
+    .wdata     (sram_wdata),
+    .rdata     (sram_rdata[2])
   );
 
   sram_256x34 u_way3 (
-    .clk   (clk),
-    .ce    (sram_ce[3]),
-    .we    (sram_we),
-    .addr  (sram_addr),
-    .wdata (sram_wdata),
-    .rdata (sram_rdata[3])
+    .clk       (clk),
+    .test_mode (test_mode),
+    .ce        (sram_ce[3]),
+    .we        (sram_we),
+    .addr      (sram_addr),
+    .wdata     (sram_wdata),
+    .rdata     (sram_rdata[3])
   );
 
   // lookup tables
