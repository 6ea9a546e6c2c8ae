# Release 4.0, RTL: each lane's bank is one single-port SRAM. The covariance pass runs in 36-cycle frames in which
# the bank serves two centering reads and 17 read-modify-writes, the lane's products take the odd frame positions
# and the next pixel's beats the even ones; the passes read their two centering words in turn; the BIST port
# keeps port a alone. Applied on release 3.0's patches.
diff -ruN a/rtl/bank.sv b/rtl/bank.sv
--- a/rtl/bank.sv	2026-12-25 14:45:30.000000000 +0000
+++ b/rtl/bank.sv	2026-12-25 16:59:41.051210658 +0000
@@ -5,131 +5,83 @@
   input  logic        rst_n,
   input  logic        scan_en,
   input  logic        bist_mode,
-  input  logic        a_men,
-  input  logic        a_wen,
-  input  logic        a_ren,
-  input  logic [7:0]  a_addr,
-  input  logic [31:0] a_din,
-  input  logic [31:0] a_bm,
-  input  logic        b_men,
-  input  logic        b_wen,
-  input  logic        b_ren,
-  input  logic [7:0]  b_addr,
-  input  logic [31:0] b_din,
-  input  logic [31:0] b_bm,
-  input  logic        bist_a_men,
-  input  logic        bist_a_wen,
-  input  logic        bist_a_ren,
-  input  logic [7:0]  bist_a_addr,
-  input  logic [31:0] bist_a_din,
-  input  logic [31:0] bist_a_bm,
-  input  logic        bist_b_men,
-  input  logic        bist_b_wen,
-  input  logic        bist_b_ren,
-  input  logic [7:0]  bist_b_addr,
-  input  logic [31:0] bist_b_din,
-  input  logic [31:0] bist_b_bm,
-  output logic [31:0] lr_a_data,
-  output logic [31:0] lr_b_data
+  input  logic        men,
+  input  logic        wen,
+  input  logic        ren,
+  input  logic [7:0]  addr,
+  input  logic [31:0] din,
+  input  logic [31:0] bm,
+  input  logic        bist_men,
+  input  logic        bist_wen,
+  input  logic        bist_ren,
+  input  logic [7:0]  bist_addr,
+  input  logic [31:0] bist_din,
+  input  logic [31:0] bist_bm,
+  output logic [31:0] lr_data
 );
 
-  logic [31:0] sram_a_dout;
-  logic [31:0] sram_b_dout;
-  logic        a_read_issued;
-  logic        b_read_issued;
-  logic        a_capture_clk;
-  logic        b_capture_clk;
+  logic [31:0] sram_dout;
+  logic        read_issued;
+  logic        capture_clk;
 
-  // Instantiate the macro with its delay pins tied to 1, as its datasheet demands
-  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
+  // Instantiate the macro with its delay pin tied to 1, as its datasheet demands
+  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
     .A_CLK(clk),
-    .A_MEN(a_men),
-    .A_WEN(a_wen),
-    .A_REN(a_ren),
-    .A_ADDR(a_addr),
-    .A_DIN(a_din),
+    .A_MEN(men),
+    .A_WEN(wen),
+    .A_REN(ren),
+    .A_ADDR(addr),
+    .A_DIN(din),
     .A_DLY(1'b1),
-    .A_DOUT(sram_a_dout),
-    .A_BM(a_bm),
+    .A_DOUT(sram_dout),
+    .A_BM(bm),
     .A_BIST_CLK(clk),
     .A_BIST_EN(bist_mode),
-    .A_BIST_MEN(bist_a_men),
-    .A_BIST_WEN(bist_a_wen),
-    .A_BIST_REN(bist_a_ren),
-    .A_BIST_ADDR(bist_a_addr),
-    .A_BIST_DIN(bist_a_din),
-    .A_BIST_BM(bist_a_bm),
-    .B_CLK(clk),
-    .B_MEN(b_men),
-    .B_WEN(b_wen),
-    .B_REN(b_ren),
-    .B_ADDR(b_addr),
-    .B_DIN(b_din),
-    .B_DLY(1'b1),
-    .B_DOUT(sram_b_dout),
-    .B_BM(b_bm),
-    .B_BIST_CLK(clk),
-    .B_BIST_EN(bist_mode),
-    .B_BIST_MEN(bist_b_men),
-    .B_BIST_WEN(bist_b_wen),
-    .B_BIST_REN(bist_b_ren),
-    .B_BIST_ADDR(bist_b_addr),
-    .B_BIST_DIN(bist_b_din),
-    .B_BIST_BM(bist_b_bm)
+    .A_BIST_MEN(bist_men),
+    .A_BIST_WEN(bist_wen),
+    .A_BIST_REN(bist_ren),
+    .A_BIST_ADDR(bist_addr),
+    .A_BIST_DIN(bist_din),
+    .A_BIST_BM(bist_bm)
   );
 
   // Track reads taken by the macro
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      a_read_issued <= 1'b0;
-      b_read_issued <= 1'b0;
+      read_issued <= 1'b0;
     end else begin
-      a_read_issued <= bist_mode ? (bist_a_men & bist_a_ren) : (a_men & a_ren);
-      b_read_issued <= bist_mode ? (bist_b_men & bist_b_ren) : (b_men & b_ren);
+      read_issued <= bist_mode ? (bist_men & bist_ren) : (men & ren);
     end
   end
 
-  // Clock each port's capture register only in the cycle after a read, so that the SRAM output goes straight
-  // into the flop with no enable logic in front of it. The gates also open in reset, so that the registers
-  // clear where a simulation starts with the reset already low and the asynchronous clear never sees an edge.
-  clock_gate u_a_capture_cg (
+  // Clock the capture register only in the cycle after a read, so that the SRAM output goes straight into the
+  // flop with no enable logic in front of it. The gate also opens in reset, so that the register clears where a
+  // simulation starts with the reset already low and the asynchronous clear never sees an edge.
+  clock_gate u_capture_cg (
     .clk(clk),
-    .enable(a_read_issued || !rst_n),
+    .enable(read_issued || !rst_n),
     .scan_en(scan_en),
-    .gclk(a_capture_clk)
+    .gclk(capture_clk)
   );
 
-  clock_gate u_b_capture_cg (
-    .clk(clk),
-    .enable(b_read_issued || !rst_n),
-    .scan_en(scan_en),
-    .gclk(b_capture_clk)
-  );
-
-  // Capture read data, and hold it until the next read of the port
-  always_ff @(posedge a_capture_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      lr_a_data <= '0;
-    end else begin
-      lr_a_data <= sram_a_dout;
-    end
-  end
-
-  always_ff @(posedge b_capture_clk or negedge rst_n) begin
+  // Capture read data, and hold it until the next read
+  always_ff @(posedge capture_clk or negedge rst_n) begin
     if (!rst_n) begin
-      lr_b_data <= '0;
+      lr_data <= '0;
     end else begin
-      lr_b_data <= sram_b_dout;
+      lr_data <= sram_dout;
     end
   end
 
   // Keep every enable low in the cycles on both sides of a BIST_EN change
   quiet_mode_change: assert property (@(posedge clk) disable iff (!rst_n)
-    bist_mode == $past(bist_mode)
-    || !(a_men || b_men || bist_a_men || bist_b_men || $past(a_men || b_men || bist_a_men || bist_b_men)));
+    bist_mode == $past(bist_mode) || !(men || bist_men || $past(men || bist_men)));
+
+  // Keep the port set to its own mode
+  functional_idle_in_bist: assert property (@(posedge clk) disable iff (!rst_n) !bist_mode || !men);
+  bist_idle_in_functional: assert property (@(posedge clk) disable iff (!rst_n) bist_mode || !bist_men);
 
-  // Keep each port set to its own mode
-  functional_idle_in_bist: assert property (@(posedge clk) disable iff (!rst_n) !bist_mode || !(a_men || b_men));
-  bist_idle_in_functional: assert property (@(posedge clk) disable iff (!rst_n) bist_mode || !(bist_a_men || bist_b_men));
+  // A functional access either reads or writes, since both enables together write through
+  functional_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(men && wen && ren));
 
 endmodule
diff -ruN a/rtl/bist_port.sv b/rtl/bist_port.sv
--- a/rtl/bist_port.sv	2026-12-25 12:05:34.000000000 +0000
+++ b/rtl/bist_port.sv	2026-12-25 16:59:46.849777662 +0000
@@ -11,31 +11,17 @@
   input  logic [7:0]   bist_a_addr,
   input  logic [31:0]  bist_a_din,
   input  logic [31:0]  bist_a_bm,
-  input  logic         bist_b_men,
-  input  logic         bist_b_wen,
-  input  logic         bist_b_ren,
-  input  logic [7:0]   bist_b_addr,
-  input  logic [31:0]  bist_b_din,
-  input  logic [31:0]  bist_b_bm,
   output logic         bist_ack,
   output logic [31:0]  bist_a_dout,
-  output logic [31:0]  bist_b_dout,
   output logic         bist_en_q,
   input  logic         grant,
   output logic [7:0]   bank_a_men,
-  output logic [7:0]   bank_b_men,
   output logic         bank_a_wen,
   output logic         bank_a_ren,
   output logic [7:0]   bank_a_addr,
   output logic [31:0]  bank_a_din,
   output logic [31:0]  bank_a_bm,
-  output logic         bank_b_wen,
-  output logic         bank_b_ren,
-  output logic [7:0]   bank_b_addr,
-  output logic [31:0]  bank_b_din,
-  output logic [31:0]  bank_b_bm,
-  input  logic [255:0] bank_lr_a_data,
-  input  logic [255:0] bank_lr_b_data
+  input  logic [255:0] bank_lr_data
 );
 
   logic       request_valid;
@@ -43,10 +29,8 @@
   logic [2:0] request_sel;
   logic [2:0] access_sel;
   logic       access_a_read;
-  logic       access_b_read;
   logic [2:0] capture_sel;
   logic       capture_a_read;
-  logic       capture_b_read;
 
   // Count a request only while BIST access is granted
   assign request_valid = bist_en & bist_ack;
@@ -77,12 +61,6 @@
       bank_a_addr <= '0;
       bank_a_din <= '0;
       bank_a_bm <= '0;
-      bank_b_men <= '0;
-      bank_b_wen <= 1'b0;
-      bank_b_ren <= 1'b0;
-      bank_b_addr <= '0;
-      bank_b_din <= '0;
-      bank_b_bm <= '0;
       request_sel <= '0;
     end else begin
       bank_a_men <= bank_select & {8{bist_a_men & request_valid}};
@@ -91,12 +69,6 @@
       bank_a_addr <= bist_a_addr;
       bank_a_din <= bist_a_din;
       bank_a_bm <= bist_a_bm;
-      bank_b_men <= bank_select & {8{bist_b_men & request_valid}};
-      bank_b_wen <= bist_b_wen;
-      bank_b_ren <= bist_b_ren;
-      bank_b_addr <= bist_b_addr;
-      bank_b_din <= bist_b_din;
-      bank_b_bm <= bist_b_bm;
       request_sel <= bist_sel;
     end
   end
@@ -105,18 +77,14 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access_a_read <= 1'b0;
-      access_b_read <= 1'b0;
       access_sel <= '0;
       capture_sel <= '0;
       capture_a_read <= 1'b0;
-      capture_b_read <= 1'b0;
     end else begin
       access_a_read <= (|bank_a_men) & bank_a_ren;
-      access_b_read <= (|bank_b_men) & bank_b_ren;
       access_sel <= request_sel;
       capture_sel <= access_sel;
       capture_a_read <= access_a_read;
-      capture_b_read <= access_b_read;
     end
   end
 
@@ -124,14 +92,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_a_dout <= '0;
-      bist_b_dout <= '0;
-    end else begin
-      if (capture_a_read) begin
-        bist_a_dout <= bank_lr_a_data[32 * capture_sel +: 32];
-      end
-      if (capture_b_read) begin
-        bist_b_dout <= bank_lr_b_data[32 * capture_sel +: 32];
-      end
+    end else if (capture_a_read) begin
+      bist_a_dout <= bank_lr_data[32 * capture_sel +: 32];
     end
   end
 
diff -ruN a/rtl/edelweiss_mfd.sv b/rtl/edelweiss_mfd.sv
--- a/rtl/edelweiss_mfd.sv	2026-12-25 14:45:30.000000000 +0000
+++ b/rtl/edelweiss_mfd.sv	2026-12-25 16:59:57.290306098 +0000
@@ -34,14 +34,7 @@
   input  logic [7:0]  bist_a_addr,
   input  logic [31:0] bist_a_din,
   input  logic [31:0] bist_a_bm,
-  output logic [31:0] bist_a_dout,
-  input  logic        bist_b_men,
-  input  logic        bist_b_wen,
-  input  logic        bist_b_ren,
-  input  logic [7:0]  bist_b_addr,
-  input  logic [31:0] bist_b_din,
-  input  logic [31:0] bist_b_bm,
-  output logic [31:0] bist_b_dout
+  output logic [31:0] bist_a_dout
 );
 
   logic         reset_n;
@@ -72,6 +65,7 @@
   logic [11:0]  config_write_data;
 
   logic [1:0]   pass_kind;
+  logic [5:0]   frame_next;
   logic         beat_enable;
   logic         lanes_on;
   logic         argmin_strobe;
@@ -144,23 +138,16 @@
   logic         grant;
   logic         bist_mode;
   logic [7:0]   bist_bank_a_men;
-  logic [7:0]   bist_bank_b_men;
   logic         bist_bank_a_wen;
   logic         bist_bank_a_ren;
   logic [7:0]   bist_bank_a_addr;
   logic [31:0]  bist_bank_a_din;
   logic [31:0]  bist_bank_a_bm;
-  logic         bist_bank_b_wen;
-  logic         bist_bank_b_ren;
-  logic [7:0]   bist_bank_b_addr;
-  logic [31:0]  bist_bank_b_din;
-  logic [31:0]  bist_bank_b_bm;
 
   logic [223:0] distance;
   logic [239:0] partial;
   logic [207:0] difference_bus;
-  logic [255:0] lr_a_data;
-  logic [255:0] lr_b_data;
+  logic [255:0] lr_data;
   logic [7:0]   lane_hit;
   logic [7:0]   lane_hit_q;
 
@@ -237,6 +224,7 @@
     .config_write_address(config_write_address),
     .config_write_data(config_write_data),
     .pass_kind(pass_kind),
+    .frame_next(frame_next),
     .beat_enable(beat_enable),
     .lanes_on(lanes_on),
     .argmin_strobe(argmin_strobe),
@@ -302,6 +290,11 @@
   assign central_write_data = fp32_phase ? bus_wr_data : sequencer_write_data;
   assign central_write_mask = fp32_phase ? bus_wr_mask : sequencer_write_mask;
 
+  // A bank serves one access a cycle. The FP32 sequence writes a converted word seven banks after the one it
+  // reads, and a quantized weight two banks behind its read, and writes a loop's result only after its reads.
+  central_one_access: assert property (@(posedge clk) disable iff (!reset_n)
+    !(central_read && central_write && (central_write_all || central_read_bank == central_write_bank)));
+
   // Return the read word of the bank addressed three cycles earlier
   always_ff @(posedge clk) begin
     read_bank[0] <= central_read_bank;
@@ -309,7 +302,7 @@
     read_bank[2] <= read_bank[1];
   end
 
-  assign read_data = lr_a_data[32 * read_bank[2] +: 32];
+  assign read_data = lr_data[32 * read_bank[2] +: 32];
 
   // Keep a lane clocked for one more edge after a central request, to retire it
   always_comb begin
@@ -330,15 +323,12 @@
 
   for (genvar k = 0; k < LANES; k++) begin : lane_bank
     logic        lane_enable;
-    logic        a_men;
-    logic        a_ren;
-    logic [7:0]  a_addr;
-    logic        b_men;
-    logic        b_wen;
-    logic        b_ren;
-    logic [7:0]  b_addr;
-    logic [31:0] b_din;
-    logic [31:0] b_bm;
+    logic        men;
+    logic        wen;
+    logic        ren;
+    logic [7:0]  addr;
+    logic [31:0] din;
+    logic [31:0] bm;
 
     // Enable the lane during reset as well, so that it clears even where a simulation
     // starts with the reset already low and the asynchronous clear never sees an edge.
@@ -356,6 +346,7 @@
       .beat_data(head_data),
       .band_clear(counters_clear),
       .pass_kind(pass_kind),
+      .frame_next(frame_next),
       .class_valid(lane_class_valid[k]),
       .class_index(lane_class_index[3*k +: 3]),
       .pixel_data(post_pixel[24*k +: 24]),
@@ -371,17 +362,13 @@
       .request_write_address(central_write_address),
       .request_write_data(central_write_data),
       .request_write_mask(central_write_mask),
-      .bank_a_men(a_men),
-      .bank_a_ren(a_ren),
-      .bank_a_addr(a_addr),
-      .bank_b_men(b_men),
-      .bank_b_wen(b_wen),
-      .bank_b_ren(b_ren),
-      .bank_b_addr(b_addr),
-      .bank_b_din(b_din),
-      .bank_b_bm(b_bm),
-      .lr_a_data(lr_a_data[32*k +: 32]),
-      .lr_b_data(lr_b_data[32*k +: 32]),
+      .bank_men(men),
+      .bank_wen(wen),
+      .bank_ren(ren),
+      .bank_addr(addr),
+      .bank_din(din),
+      .bank_bm(bm),
+      .lr_data(lr_data[32*k +: 32]),
       .distance(distance[28*k +: 28]),
       .partial(partial[30*k +: 30])
     );
@@ -391,32 +378,19 @@
       .rst_n(reset_n),
       .scan_en(scan_en),
       .bist_mode(bist_mode),
-      .a_men(a_men),
-      .a_wen(1'b0),
-      .a_ren(a_ren),
-      .a_addr(a_addr),
-      .a_din(32'd0),
-      .a_bm(32'd0),
-      .b_men(b_men),
-      .b_wen(b_wen),
-      .b_ren(b_ren),
-      .b_addr(b_addr),
-      .b_din(b_din),
-      .b_bm(b_bm),
-      .bist_a_men(bist_bank_a_men[k]),
-      .bist_a_wen(bist_bank_a_wen),
-      .bist_a_ren(bist_bank_a_ren),
-      .bist_a_addr(bist_bank_a_addr),
-      .bist_a_din(bist_bank_a_din),
-      .bist_a_bm(bist_bank_a_bm),
-      .bist_b_men(bist_bank_b_men[k]),
-      .bist_b_wen(bist_bank_b_wen),
-      .bist_b_ren(bist_bank_b_ren),
-      .bist_b_addr(bist_bank_b_addr),
-      .bist_b_din(bist_bank_b_din),
-      .bist_b_bm(bist_bank_b_bm),
-      .lr_a_data(lr_a_data[32*k +: 32]),
-      .lr_b_data(lr_b_data[32*k +: 32])
+      .men(men),
+      .wen(wen),
+      .ren(ren),
+      .addr(addr),
+      .din(din),
+      .bm(bm),
+      .bist_men(bist_bank_a_men[k]),
+      .bist_wen(bist_bank_a_wen),
+      .bist_ren(bist_bank_a_ren),
+      .bist_addr(bist_bank_a_addr),
+      .bist_din(bist_bank_a_din),
+      .bist_bm(bist_bank_a_bm),
+      .lr_data(lr_data[32*k +: 32])
     );
   end
 
@@ -503,31 +477,17 @@
     .bist_a_addr(bist_a_addr),
     .bist_a_din(bist_a_din),
     .bist_a_bm(bist_a_bm),
-    .bist_b_men(bist_b_men),
-    .bist_b_wen(bist_b_wen),
-    .bist_b_ren(bist_b_ren),
-    .bist_b_addr(bist_b_addr),
-    .bist_b_din(bist_b_din),
-    .bist_b_bm(bist_b_bm),
     .bist_ack(bist_ack),
     .bist_a_dout(bist_a_dout),
-    .bist_b_dout(bist_b_dout),
     .bist_en_q(bist_en_q),
     .grant(grant),
     .bank_a_men(bist_bank_a_men),
-    .bank_b_men(bist_bank_b_men),
     .bank_a_wen(bist_bank_a_wen),
     .bank_a_ren(bist_bank_a_ren),
     .bank_a_addr(bist_bank_a_addr),
     .bank_a_din(bist_bank_a_din),
     .bank_a_bm(bist_bank_a_bm),
-    .bank_b_wen(bist_bank_b_wen),
-    .bank_b_ren(bist_bank_b_ren),
-    .bank_b_addr(bist_bank_b_addr),
-    .bank_b_din(bist_bank_b_din),
-    .bank_b_bm(bist_bank_b_bm),
-    .bank_lr_a_data(lr_a_data),
-    .bank_lr_b_data(lr_b_data)
+    .bank_lr_data(lr_data)
   );
 
 endmodule
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv	2026-12-25 14:45:30.000000000 +0000
+++ b/rtl/lane.sv	2026-12-25 17:06:51.216592537 +0000
@@ -13,6 +13,7 @@
   input  logic [11:0]  beat_data,
   input  logic         band_clear,
   input  logic [1:0]   pass_kind,
+  input  logic [5:0]   frame_next,
 
   input  logic         class_valid,
   input  logic [2:0]   class_index,
@@ -33,17 +34,13 @@
   input  logic [31:0]  request_write_data,
   input  logic [31:0]  request_write_mask,
 
-  output logic         bank_a_men,
-  output logic         bank_a_ren,
-  output logic [7:0]   bank_a_addr,
-  output logic         bank_b_men,
-  output logic         bank_b_wen,
-  output logic         bank_b_ren,
-  output logic [7:0]   bank_b_addr,
-  output logic [31:0]  bank_b_din,
-  output logic [31:0]  bank_b_bm,
-  input  logic [31:0]  lr_a_data,
-  input  logic [31:0]  lr_b_data,
+  output logic         bank_men,
+  output logic         bank_wen,
+  output logic         bank_ren,
+  output logic [7:0]   bank_addr,
+  output logic [31:0]  bank_din,
+  output logic [31:0]  bank_bm,
+  input  logic [31:0]  lr_data,
 
   output logic [27:0]  distance,
   output logic [29:0]  partial
@@ -59,6 +56,16 @@
 
   localparam int ProductWidth = 30;
 
+  // Positions in the covariance pass's 36-cycle frame. The class of a pixel arrives at FrameClass, its first
+  // centering word is read at FrameClass + 1 and its second at frame position 1, and its 17 products are issued
+  // in the frame after next, at position 35 and at the odd positions 1 to 31.
+  localparam logic [5:0] FrameLast      = 6'd35;
+  localparam logic [5:0] FrameClass     = 6'd33;
+  localparam logic [5:0] FrameSecondRead = 6'd0;
+  localparam logic [5:0] FrameFirstWord = 6'd0;
+  localparam logic [5:0] FrameSecondWord = 6'd3;
+  localparam logic [5:0] FrameLastIssue = 6'd31;
+
   // Bands i <= j of covariance pair p, in the order of the bank map
   function automatic logic [7:0] pair_bands(input int pair);
     int start;
@@ -101,11 +108,12 @@
 
   logic        lane_clk;
   logic        center_difference_clk;
+  logic        first_stage_clk;
+  logic        second_stage_clk;
   logic        distance_clk;
   logic        partial_clk;
-  logic        a_address_clk;
-  logic        b_address_clk;
-  logic        b_data_clk;
+  logic        address_clk;
+  logic        data_clk;
 
   logic        centroid_load;
   logic [3:0]  centroid_load_band;
@@ -114,9 +122,16 @@
 
   logic [3:0]  lb_band;
   logic [1:0]  lb_pass;
+  logic [5:0]  lb_frame;
   logic        lb_enable;
   logic [2:0]  lb_class;
-  logic [4:0]  lb_step;
+  logic [2:0]  lb_step;
+  logic        lb_pending;
+  logic [2:0]  lb_pending_class;
+  logic        lb_run;
+  logic [2:0]  lb_run_class;
+  logic [12:0] lb_first_stage;
+  logic [12:0] lb_second_stage;
   logic [25:0] lb_center_difference;
   logic [11:0] lb_centroid;
   logic [7:0]  lb_bands;
@@ -139,19 +154,17 @@
 
   logic [27:0] la_distance;
   logic [29:0] la_partial;
-  logic        la_a_enable;
-  logic [7:0]  la_a_address;
-  logic        la_b_enable;
-  logic        la_b_write;
-  logic        la_b_read;
-  logic [7:0]  la_b_address;
-  logic [31:0] la_b_data;
-  logic [31:0] la_b_mask;
-
-  logic        a_load;
-  logic        b_load;
-  logic        b_data_load;
-  logic        center_load;
+  logic        la_enable;
+  logic        la_write;
+  logic        la_read;
+  logic [7:0]  la_address;
+  logic [31:0] la_data;
+  logic [31:0] la_mask;
+
+  logic        read_load;
+  logic        write_load;
+  logic [7:0]  read_address;
+  logic [7:0]  write_address;
 
   logic        beat_process;
   logic        iteration;
@@ -160,12 +173,18 @@
   logic        covariance_step;
   logic        sum_step;
   logic        second_band;
+  logic        second_read;
+  logic        frame_turn;
+  logic        first_stage_load;
+  logic        second_stage_load;
+  logic        center_load;
   logic [3:0]  band_next;
   logic [4:0]  slot;
+  logic [4:0]  slot_next;
   logic [7:0]  covariance_address;
   logic [7:0]  center_address;
+  logic [7:0]  second_address;
   logic [11:0] own_component;
-  logic [31:0] own_word;
   logic [12:0] beat_difference;
   logic [12:0] score_difference;
   logic [12:0] operand;
@@ -189,10 +208,9 @@
   assign beat_process = beat_valid && lb_enable;
   assign iteration = lb_pass == PassIteration;
   assign covariance = lb_pass == PassCovariance;
-  assign score_step = lb_pass[1] && (lb_step == 5'd3 || lb_step == 5'd4);
-  assign sum_step = iteration && (lb_step == 5'd3 || lb_step == 5'd4);
-  assign covariance_step = covariance && lb_step >= 5'd4 && lb_step <= 5'd20;
-  assign second_band = lb_step == 5'd4;
+  assign score_step = lb_pass[1] && (lb_step == 3'd3 || lb_step == 3'd4);
+  assign sum_step = iteration && (lb_step == 3'd3 || lb_step == 3'd4);
+  assign second_band = lb_step == 3'd4;
 
   // Clock the ungated rest of the lane
   clock_gate u_lane_cg (
@@ -243,9 +261,11 @@
     if (!rst_n) begin
       lb_band <= '0;
       lb_pass <= '0;
+      lb_frame <= '0;
       lb_enable <= 1'b0;
     end else begin
       lb_pass <= pass_kind;
+      lb_frame <= frame_next;
       lb_enable <= beat_enable;
       lb_band <= band_next;
     end
@@ -257,39 +277,66 @@
     lb_centroid <= centroid[band_next];
   end
 
-  // Step through the work on a classified pixel
+  // Step through the centering and band words of a classified pixel in the iteration and scoring passes
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lb_class <= '0;
       lb_step <= '0;
-    end else if (class_valid) begin
+    end else if (class_valid && !covariance) begin
       lb_class <= class_index;
-      lb_step <= 5'd1;
-    end else if (lb_step == (covariance ? 5'd20 : 5'd4)) begin
+      lb_step <= 3'd1;
+    end else if (lb_step == 3'd4) begin
       lb_step <= '0;
     end else if (lb_step != '0) begin
-      lb_step <= lb_step + 5'd1;
+      lb_step <= lb_step + 3'd1;
+    end
+  end
+
+  // Hand each classified pixel of the covariance pass on at a frame turn: the class waits a frame for its
+  // centering words, then owns the products of the next frame
+  assign frame_turn = covariance && lb_frame == FrameClass;
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lb_pending <= 1'b0;
+      lb_run <= 1'b0;
+    end else if (!covariance) begin
+      lb_pending <= 1'b0;
+      lb_run <= 1'b0;
+    end else if (frame_turn) begin
+      lb_pending <= class_valid;
+      lb_run <= lb_pending;
+    end
+  end
+
+  always_ff @(posedge lane_clk) begin
+    if (frame_turn) begin
+      lb_pending_class <= class_index;
+      lb_run_class <= lb_pending_class;
     end
   end
 
+  // Issue a product at frame position 35 and at the odd positions up to 31, slot k at position 2k - 1
+  assign covariance_step = lb_run && covariance && (lb_frame == FrameLast || (lb_frame[0] && lb_frame <= FrameLastIssue));
+  assign slot = lb_frame == FrameLast ? 5'd0 : 5'(lb_frame[5:1] + 5'd1);
+  assign slot_next = lb_frame >= 6'd34 ? 5'd0 : 5'(lb_frame[5:1] + 5'd1);
+  assign covariance_address = {lb_run_class, 4'b0000} + {5'b00000, lb_run_class} + {3'b000, slot};
+
   // Look up the bands of the next step's covariance pair, so that the bus select comes from a register
   always_ff @(posedge lane_clk) begin
-    lb_bands <= Pairs[8 * 5'(lb_step - 5'd3) +: 8];
+    lb_bands <= Pairs[8 * slot_next +: 8];
   end
 
   // Select the operands of the multiplier
   assign own_component = second_band ? pixel_data[23:12] : pixel_data[11:0];
-  assign own_word = second_band ? lr_b_data : lr_a_data;
   assign beat_difference = {1'b0, beat_data} - {1'b0, lb_centroid};
-  assign score_difference = {1'b0, own_component} - {1'b0, own_word[11:0]};
-  assign slot = lb_step - 5'd4;
-  assign covariance_address = {lb_class, 4'b0000} + {5'b00000, lb_class} + {3'b000, slot};
+  assign score_difference = {1'b0, own_component} - {1'b0, lr_data[11:0]};
 
   // Beats never meet the work on a pixel, so the data select leaves the beat out
   always_comb begin
     if (score_step) begin
       operand = score_difference;
-      multiplicand = own_word[31:16];
+      multiplicand = lr_data[31:16];
     end else if (covariance_step) begin
       operand = difference_bus[13 * lb_bands[7:4] +: 13];
       multiplicand = {{3{difference_bus[13 * lb_bands[3:0] + 12]}},
@@ -328,8 +375,34 @@
     lb_address <= covariance_address;
   end
 
-  // Hold the centered differences of the own bands
-  assign center_load = covariance && lb_step == 5'd3;
+  // Form the centered differences of the own bands as the centering words return, one word a read
+  assign first_stage_load = covariance && lb_pending && lb_frame == FrameFirstWord;
+  assign second_stage_load = covariance && lb_pending && lb_frame == FrameSecondWord;
+
+  clock_gate u_first_stage_cg (
+    .clk(clk),
+    .enable(lane_enable && first_stage_load),
+    .scan_en(scan_en),
+    .gclk(first_stage_clk)
+  );
+
+  clock_gate u_second_stage_cg (
+    .clk(clk),
+    .enable(lane_enable && second_stage_load),
+    .scan_en(scan_en),
+    .gclk(second_stage_clk)
+  );
+
+  always_ff @(posedge first_stage_clk) begin
+    lb_first_stage <= {1'b0, pixel_data[11:0]} - {1'b0, lr_data[11:0]};
+  end
+
+  always_ff @(posedge second_stage_clk) begin
+    lb_second_stage <= {1'b0, pixel_data[23:12]} - {1'b0, lr_data[11:0]};
+  end
+
+  // Hold the centered differences of the own bands for the products of the next frame
+  assign center_load = frame_turn && lb_pending;
 
   clock_gate u_center_difference_cg (
     .clk(clk),
@@ -339,8 +412,7 @@
   );
 
   always_ff @(posedge center_difference_clk) begin
-    lb_center_difference[12:0] <= {1'b0, pixel_data[11:0]} - {1'b0, lr_a_data[11:0]};
-    lb_center_difference[25:13] <= {1'b0, pixel_data[23:12]} - {1'b0, lr_b_data[11:0]};
+    lb_center_difference <= {lb_second_stage, lb_first_stage};
   end
 
   assign center_difference = lb_center_difference;
@@ -444,114 +516,116 @@
 
   // Add the floored covariance term to the word read back
   cov_sat_add u_cov_sat_add (
-    .acc(lr_a_data),
+    .acc(lr_data),
     .term(lm2_product[24:6]),
     .sum(covariance_sum)
   );
 
-  assign band_sum = (second_band ? lr_b_data[23:0] : lr_a_data[23:0]) + {12'd0, own_component};
+  assign band_sum = lr_data[23:0] + {12'd0, own_component};
   assign center_address = (iteration ? 8'd136 : 8'd152) + {4'd0, class_index, 1'b0};
+  assign second_read = covariance ? lb_pending && lb_frame == FrameSecondRead : lb_step == 3'd1;
+  assign second_address = (iteration ? 8'd137 : 8'd153) + {4'd0, covariance ? lb_pending_class : lb_class, 1'b0};
 
-  // Issue port A requests
-  assign a_load = class_valid || covariance_step || request_read;
+  // Issue the bank requests, at most one a cycle: reads of the centering words, covariance words and central
+  // reads, writes of band sums, covariance words and central writes
+  assign read_load = class_valid || second_read || covariance_step || request_read;
+  assign write_load = sum_step || lm2_kind == KindCovariance || request_write;
 
-  always_ff @(posedge lane_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      la_a_enable <= 1'b0;
+  always_comb begin
+    if (class_valid) begin
+      read_address = center_address;
+    end else if (second_read) begin
+      read_address = second_address;
+    end else if (covariance_step) begin
+      read_address = covariance_address;
     end else begin
-      la_a_enable <= a_load;
+      read_address = request_read_address;
     end
   end
 
-  clock_gate u_a_address_cg (
-    .clk(clk),
-    .enable(lane_enable && a_load),
-    .scan_en(scan_en),
-    .gclk(a_address_clk)
-  );
-
-  always_ff @(posedge a_address_clk) begin
-    if (class_valid) begin
-      la_a_address <= center_address;
-    end else if (covariance_step) begin
-      la_a_address <= covariance_address;
+  always_comb begin
+    if (sum_step) begin
+      write_address = 8'd136 + {4'd0, lb_class, second_band};
+    end else if (lm2_kind == KindCovariance) begin
+      write_address = lm2_address;
     end else begin
-      la_a_address <= request_read_address;
+      write_address = request_write_address;
     end
   end
 
-  // Issue port B requests
-  assign b_data_load = sum_step || lm2_kind == KindCovariance || request_write;
-  assign b_load = class_valid || b_data_load;
-
   always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
-      la_b_enable <= 1'b0;
-      la_b_write <= 1'b0;
-      la_b_read <= 1'b0;
+      la_enable <= 1'b0;
+      la_write <= 1'b0;
+      la_read <= 1'b0;
     end else begin
-      la_b_enable <= b_load;
-      la_b_write <= !class_valid && b_data_load;
-      la_b_read <= class_valid;
+      la_enable <= read_load || write_load;
+      la_write <= write_load;
+      la_read <= read_load;
     end
   end
 
-  clock_gate u_b_address_cg (
+  clock_gate u_address_cg (
     .clk(clk),
-    .enable(lane_enable && b_load),
+    .enable(lane_enable && (read_load || write_load)),
     .scan_en(scan_en),
-    .gclk(b_address_clk)
+    .gclk(address_clk)
   );
 
-  always_ff @(posedge b_address_clk) begin
-    if (class_valid) begin
-      la_b_address <= center_address + 8'd1;
-    end else if (sum_step) begin
-      la_b_address <= 8'd136 + {4'd0, lb_class, second_band};
-    end else if (lm2_kind == KindCovariance) begin
-      la_b_address <= lm2_address;
-    end else begin
-      la_b_address <= request_write_address;
-    end
+  always_ff @(posedge address_clk) begin
+    la_address <= read_load ? read_address : write_address;
   end
 
-  // Leave class_valid out of the data's enable. A read in that cycle would leave the data unused.
-  clock_gate u_b_data_cg (
+  clock_gate u_data_cg (
     .clk(clk),
-    .enable(lane_enable && b_data_load),
+    .enable(lane_enable && write_load),
     .scan_en(scan_en),
-    .gclk(b_data_clk)
+    .gclk(data_clk)
   );
 
-  always_ff @(posedge b_data_clk) begin
+  always_ff @(posedge data_clk) begin
     if (sum_step) begin
-      la_b_data <= {8'd0, band_sum};
-      la_b_mask <= '1;
+      la_data <= {8'd0, band_sum};
+      la_mask <= '1;
     end else if (lm2_kind == KindCovariance) begin
-      la_b_data <= covariance_sum;
-      la_b_mask <= '1;
+      la_data <= covariance_sum;
+      la_mask <= '1;
     end else begin
-      la_b_data <= request_write_data;
-      la_b_mask <= request_write_mask;
+      la_data <= request_write_data;
+      la_mask <= request_write_mask;
     end
   end
 
-  assign bank_a_men = la_a_enable;
-  assign bank_a_ren = la_a_enable;
-  assign bank_a_addr = la_a_address;
-  assign bank_b_men = la_b_enable;
-  assign bank_b_wen = la_b_write;
-  assign bank_b_ren = la_b_read;
-  assign bank_b_addr = la_b_address;
-  assign bank_b_din = la_b_data;
-  assign bank_b_bm = la_b_mask;
+  assign bank_men = la_enable;
+  assign bank_wen = la_write;
+  assign bank_ren = la_read;
+  assign bank_addr = la_address;
+  assign bank_din = la_data;
+  assign bank_bm = la_mask;
 
   // Beats never meet the work on a classified pixel
   assert property (@(posedge clk) disable iff (!rst_n) !(beat_process && (score_step || covariance_step)));
 
+  // One bank access a cycle: reads and writes never meet
+  one_access: assert property (@(posedge clk) disable iff (!rst_n) !(read_load && write_load));
+
+  // At most one read source a cycle
+  assert property (@(posedge clk) disable iff (!rst_n)
+    $onehot0({class_valid, second_read, covariance_step, request_read}));
+
   // Central requests come only while no pixel is in work
   assert property (@(posedge clk) disable iff (!rst_n)
-    !((request_read || request_write) && (class_valid || lb_step != '0 || lm2_kind == KindCovariance)));
+    !((request_read || request_write) && (class_valid || lb_step != '0 || lb_pending || lb_run
+      || lb_kind == KindCovariance || lm1_kind == KindCovariance || lm2_kind == KindCovariance)));
+
+  // Classes of the covariance pass arrive at their frame position
+  assert property (@(posedge clk) disable iff (!rst_n) !(covariance && class_valid && lb_frame != FrameClass));
+
+  // A covariance word is read again only after its previous write
+  write_before_read: assert property (@(posedge clk) disable iff (!rst_n)
+    !(covariance_step && ((lb_kind == KindCovariance && lb_address == covariance_address)
+      || (lm1_kind == KindCovariance && lm1_address == covariance_address)
+      || (lm2_kind == KindCovariance && lm2_address == covariance_address))));
 
   // The prefetched centroid is stale for one cycle after a centroid write
   assert property (@(posedge clk) disable iff (!rst_n)
@@ -560,7 +634,4 @@
   // The staged write keeps it stale for a second cycle
   assert property (@(posedge clk) disable iff (!rst_n) centroid_load |=> !beat_process);
 
-  // A classified pixel never meets a port B write
-  assert property (@(posedge clk) disable iff (!rst_n) !(class_valid && b_data_load));
-
 endmodule
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-25 14:45:30.000000000 +0000
+++ b/rtl/sequencer.sv	2026-12-25 17:01:44.413439091 +0000
@@ -30,6 +30,7 @@
   input  logic [11:0] config_write_data,
 
   output logic [1:0]  pass_kind,
+  output logic [5:0]  frame_next,
   output logic        beat_enable,
   output logic        lanes_on,
   output logic        argmin_strobe,
@@ -102,7 +103,15 @@
     UpdateDivide
   } update_step_t;
 
-  localparam logic [4:0] PostIdle = 5'd31;
+  // Cycles from a pixel's last band until its bank work is done: its result word, or in the covariance pass its
+  // last covariance write, 79 cycles after the band
+  localparam logic [6:0] PostIdle = 7'd31;
+  localparam logic [6:0] PostIdleCovariance = 7'd80;
+
+  // Covariance pass frame: band b of a pixel enters the lanes at frame position 2b - 2 modulo 36, so that its last
+  // band comes at position 28 and its class at 33
+  localparam logic [5:0] FrameLast = 6'd35;
+  localparam logic [5:0] FrameFirstBand = 6'd34;
 
   state_t       state;
   state_t       state_next;
@@ -112,7 +121,8 @@
   logic         tile_active;
   logic         first_pass;
   logic [11:0]  last_pixel;
-  logic [4:0]   post_count;
+  logic [6:0]   post_count;
+  logic [5:0]   frame;
   logic         post_last;
   logic [2:0]   pending;
   logic         result_pushing;
@@ -159,7 +169,8 @@
   logic         clear_covariance;
   logic         config_valid_next;
   logic [1:0]   pass_kind_next;
-  logic [4:0]   post_count_next;
+  logic [6:0]   post_count_next;
+  logic [3:0]   band_next;
   logic         pixel_enable;
   logic         pixel_enable_next;
   logic         copy_tag_clk;
@@ -168,22 +179,39 @@
 
   assign scoring = pass_kind == PassScoring;
   assign covariance = pass_kind == PassCovariance;
-  assign post_idle = post_count == PostIdle;
+  assign post_idle = post_count >= (covariance ? PostIdleCovariance : PostIdle);
 
   // Lane multipliers taken by the products of the previous pixel, which enter the lanes 9 and 10
-  // cycles (scoring) or 10 to 26 cycles (covariance) after its last band
-  function automatic logic multipliers_taken(input logic [1:0] kind, input logic [4:0] count);
-    if (kind == PassScoring) begin
-      return count == 5'd8 || count == 5'd9;
-    end else if (kind == PassCovariance) begin
-      return count >= 5'd9 && count <= 5'd25;
+  // cycles after its last band in the scoring pass
+  function automatic logic multipliers_taken(input logic [1:0] kind, input logic [6:0] count);
+    return kind == PassScoring && (count == 7'd8 || count == 7'd9);
+  endfunction
+
+  // Lane multipliers free for a beat. In the covariance pass each band has its own frame position, between the
+  // products that the lanes issue at the odd positions.
+  function automatic logic beat_slot(input logic [1:0] kind, input logic [6:0] count, input logic [5:0] position,
+                                     input logic [3:0] beat_band);
+    if (kind == PassCovariance) begin
+      return beat_band == 4'd0 ? position == FrameFirstBand : position == {1'b0, 4'(beat_band - 4'd1), 1'b0};
     end
-    return 1'b0;
+    return !multipliers_taken(kind, count);
   endfunction
 
-  // Stop accepting two edges before the multipliers are taken
-  assign window = multipliers_taken(pass_kind, post_count + 5'd2);
-  assign lane_busy = multipliers_taken(pass_kind, post_count);
+  // Step the covariance frame
+  assign frame_next = !covariance || frame == FrameLast ? 6'd0 : frame + 6'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame <= '0;
+    end else begin
+      frame <= frame_next;
+    end
+  end
+
+  // Stop accepting two edges before the multipliers are taken. The covariance pass paces its beats by the
+  // frame, and the input's skid register holds each beat until its position.
+  assign window = multipliers_taken(pass_kind, post_count + 7'd2);
+  assign lane_busy = !beat_slot(pass_kind, post_count, frame, band);
 
   // Decide what happens to the oldest held beat
   always_comb begin
@@ -207,9 +235,11 @@
             config_process = 1'b1;
           end else if (packet_active) begin
             packet_abort = 1'b1;
-          end else if (config_valid) begin
+          end else if (pixel_enable) begin
             tile_start = 1'b1;
             pixel_process = 1'b1;
+          end else if (config_valid) begin
+            take = 1'b0;
           end
         end
         Run: begin
@@ -292,11 +322,11 @@
   end
 
   // Time the work on each classified pixel from its last band
-  assign post_count_next = pixel_done ? 5'd1 : post_idle ? PostIdle : post_count + 5'd1;
+  assign post_count_next = pixel_done ? 7'd1 : post_idle ? post_count : post_count + 7'd1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      post_count <= PostIdle;
+      post_count <= PostIdleCovariance;
       post_last <= 1'b0;
     end else begin
       post_count <= post_count_next;
@@ -307,8 +337,9 @@
   end
 
   // Enable the pixel beats of the next cycle, so that every lane can keep its own copy
-  assign pixel_enable_next = (state_next == Run && !multipliers_taken(pass_kind_next, post_count_next))
-                          || (state_next == Idle && config_valid_next);
+  assign band_next = counters_clear ? 4'd0 : band + 4'(pixel_process);
+  assign pixel_enable_next = (state_next == Run || (state_next == Idle && config_valid_next))
+                          && beat_slot(pass_kind_next, post_count_next, frame_next, band_next);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -323,9 +354,9 @@
   // The lanes see a beat exactly when it is processed here
   assert property (@(posedge clk) disable iff (!rst_n) pixel_process == (head_valid && !head_user && pixel_enable));
 
-  assign argmin_strobe = post_count == 5'd4;
-  assign score_sum_enable = scoring && post_count == 5'd13;
-  assign score_result_enable = scoring && post_count == 5'd14;
+  assign argmin_strobe = post_count == 7'd4;
+  assign score_sum_enable = scoring && post_count == 7'd13;
+  assign score_result_enable = scoring && post_count == 7'd14;
   assign score_last = post_last;
   assign count_enable = pass_kind == PassIteration;
 
