# Release 4.0, gate-level benches: the block without port b's BIST pins. Applied on release 3.0's patches.
diff -ruN a/tb/gate/reset_x_tb.sv b/tb/gate/reset_x_tb.sv
--- a/tb/gate/reset_x_tb.sv
+++ b/tb/gate/reset_x_tb.sv
@@ -36,7 +36,6 @@
   wire  [7:0]  scan_out;
   wire         bist_ack;
   wire  [31:0] bist_a_dout;
-  wire  [31:0] bist_b_dout;
 
   edelweiss_mfd dut (
     .clk(clk),
@@ -64,14 +63,7 @@
     .bist_a_addr(8'h00),
     .bist_a_din(32'h0000_0000),
     .bist_a_bm(32'h0000_0000),
-    .bist_a_dout(bist_a_dout),
-    .bist_b_men(1'b0),
-    .bist_b_wen(1'b0),
-    .bist_b_ren(1'b0),
-    .bist_b_addr(8'h00),
-    .bist_b_din(32'h0000_0000),
-    .bist_b_bm(32'h0000_0000),
-    .bist_b_dout(bist_b_dout)
+    .bist_a_dout(bist_a_dout)
   );
 
   int    edges = 0;
diff -ruN a/tb/gate/scan_shift_tb.sv b/tb/gate/scan_shift_tb.sv
--- a/tb/gate/scan_shift_tb.sv
+++ b/tb/gate/scan_shift_tb.sv
@@ -24,7 +24,6 @@
   wire         tile_done;
   wire         bist_ack;
   wire  [31:0] bist_a_dout;
-  wire  [31:0] bist_b_dout;
 
   edelweiss_mfd dut (
     .clk(clk),
@@ -52,14 +51,7 @@
     .bist_a_addr(8'h00),
     .bist_a_din(32'h0000_0000),
     .bist_a_bm(32'h0000_0000),
-    .bist_a_dout(bist_a_dout),
-    .bist_b_men(1'b0),
-    .bist_b_wen(1'b0),
-    .bist_b_ren(1'b0),
-    .bist_b_addr(8'h00),
-    .bist_b_din(32'h0000_0000),
-    .bist_b_bm(32'h0000_0000),
-    .bist_b_dout(bist_b_dout)
+    .bist_a_dout(bist_a_dout)
   );
 
   // Pattern of each chain, a 16-bit maximal-length LFSR with its own seed
