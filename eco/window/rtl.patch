--- a/rtl/slice/reservation_table.sv
+++ b/rtl/slice/reservation_table.sv
@@ -32,7 +32,9 @@
 );
 
   localparam int INDEX_W = $clog2(DEPTH);
-  localparam int AGE_COUNT_W = 11;
+  // 12 bits since release 1.5, so that an entry ages no sooner in time at 1.1 GHz than
+  // release 1.2's 11 bits did at 0.9 GHz (2**12 x 0.909 ns against 2**11 x 1.111 ns)
+  localparam int AGE_COUNT_W = 12;
   localparam int SET_W = SLICE_LINE_W - DIR_TAG_W;
 
   logic                    valid [DEPTH];
