# Release 2.0, RTL: each bank port's capture register is clocked through a clock gate that opens in the cycle
# after a read, so that the SRAM output goes straight into the flop (at placement of release 1.2's RTL at
# 6.666 ns the read capture carried an enable gate and two inverters after the pins). Applied on release 1.2's patches.
diff -ruN a/rtl/bank.sv b/rtl/bank.sv
--- a/rtl/bank.sv	2026-12-25 01:38:07.294703296 +0000
+++ b/rtl/bank.sv	2026-12-25 01:38:07.507156079 +0000
@@ -3,6 +3,7 @@
 module bank (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        bist_mode,
   input  logic        a_men,
   input  logic        a_wen,
@@ -36,6 +37,8 @@
   logic [31:0] sram_b_dout;
   logic        a_read_issued;
   logic        b_read_issued;
+  logic        a_capture_clk;
+  logic        b_capture_clk;
 
   // Instantiate the macro with its delay pins tied to 1, as its datasheet demands
   RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
@@ -86,18 +89,37 @@
     end
   end
 
+  // Clock each port's capture register only in the cycle after a read, so that the SRAM output goes straight
+  // into the flop with no enable logic in front of it. The gates also open in reset, so that the registers
+  // clear where a simulation starts with the reset already low and the asynchronous clear never sees an edge.
+  clock_gate u_a_capture_cg (
+    .clk(clk),
+    .enable(a_read_issued || !rst_n),
+    .scan_en(scan_en),
+    .gclk(a_capture_clk)
+  );
+
+  clock_gate u_b_capture_cg (
+    .clk(clk),
+    .enable(b_read_issued || !rst_n),
+    .scan_en(scan_en),
+    .gclk(b_capture_clk)
+  );
+
   // Capture read data, and hold it until the next read of the port
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge a_capture_clk or negedge rst_n) begin
     if (!rst_n) begin
       lr_a_data <= '0;
+    end else begin
+      lr_a_data <= sram_a_dout;
+    end
+  end
+
+  always_ff @(posedge b_capture_clk or negedge rst_n) begin
+    if (!rst_n) begin
       lr_b_data <= '0;
     end else begin
-      if (a_read_issued) begin
-        lr_a_data <= sram_a_dout;
-      end
-      if (b_read_issued) begin
-        lr_b_data <= sram_b_dout;
-      end
+      lr_b_data <= sram_b_dout;
     end
   end
 
diff -ruN a/rtl/edelweiss_mfd.sv b/rtl/edelweiss_mfd.sv
--- a/rtl/edelweiss_mfd.sv	2026-12-25 01:38:07.295038876 +0000
+++ b/rtl/edelweiss_mfd.sv	2026-12-25 01:38:07.507337041 +0000
@@ -389,6 +389,7 @@
     bank u_bank (
       .clk(clk),
       .rst_n(reset_n),
+      .scan_en(scan_en),
       .bist_mode(bist_mode),
       .a_men(a_men),
       .a_wen(1'b0),
