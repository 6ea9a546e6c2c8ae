# Release 2.1, RTL: register-level clock gates on the groups that hold their value in most cycles (centroids by
# band, the lanes' write data and mask, addresses, partial sums, distances and centered differences, the input
# stream's pixel buffers, result slots, divider, score and sequencer registers, argmin's class index), each
# loading with no hold multiplexer; the lane's unit gate moves into the lane for its ungated rest. Applied on
# release 2.0's patches.
diff -ruN a/rtl/argmin.sv b/rtl/argmin.sv
--- a/rtl/argmin.sv	2026-12-25 08:06:50.876131236 +0000
+++ b/rtl/argmin.sv	2026-12-25 08:06:50.882151158 +0000
@@ -3,6 +3,7 @@
 module argmin (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         strobe,
   input  logic [223:0] distance,
   output logic         class_valid,
@@ -14,6 +15,7 @@
   logic [27:0] value [8];
   logic [7:0]  wins;
   logic [2:0]  winner;
+  logic        class_index_clk;
 
   always_comb begin
     for (int c = 0; c < 8; c++) begin
@@ -48,26 +50,29 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       class_valid <= 1'b0;
-      class_index <= '0;
+      lane_class_valid <= '0;
     end else begin
       class_valid <= strobe;
-      if (strobe) begin
-        class_index <= winner;
-      end
+      lane_class_valid <= {8{strobe}};
     end
   end
 
-  // Give every lane its own copy of the class, because a single register reaching all lanes across the
-  // die took about half the period in placed timing
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Hold the class between strobes. Every lane gets its own copy of the class, because a single register
+  // reaching all lanes across the die took about half the period in placed timing.
+  clock_gate u_class_index_cg (
+    .clk(clk),
+    .enable(strobe || !rst_n),
+    .scan_en(scan_en),
+    .gclk(class_index_clk)
+  );
+
+  always_ff @(posedge class_index_clk or negedge rst_n) begin
     if (!rst_n) begin
-      lane_class_valid <= '0;
+      class_index <= '0;
       lane_class_index <= '0;
     end else begin
-      lane_class_valid <= {8{strobe}};
-      if (strobe) begin
-        lane_class_index <= {8{winner}};
-      end
+      class_index <= winner;
+      lane_class_index <= {8{winner}};
     end
   end
 
diff -ruN a/rtl/axis_in.sv b/rtl/axis_in.sv
--- a/rtl/axis_in.sv	2026-12-25 08:06:50.876234533 +0000
+++ b/rtl/axis_in.sv	2026-12-25 08:06:50.883161957 +0000
@@ -3,6 +3,7 @@
 module axis_in (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic [15:0]  s_axis_tdata,
   input  logic         s_axis_tuser,
@@ -50,6 +51,8 @@
   logic        skid_valid_next;
 
   logic [11:0] buffer [15];
+  logic        post_pixel_clk;
+  logic        pixel_clk;
 
   logic [7:0]  beat_index;
   logic        packet_beat;
@@ -99,32 +102,62 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       band <= '0;
-      pixel <= '0;
     end else if (counters_clear) begin
       band <= '0;
-      pixel <= '0;
     end else if (pixel_process) begin
       band <= band + 4'd1;
-      if (band == 4'd15) begin
-        pixel <= pixel + 12'd1;
-      end
+    end
+  end
+
+  clock_gate u_pixel_cg (
+    .clk(clk),
+    .enable(counters_clear || (pixel_process && band == 4'd15) || !rst_n),
+    .scan_en(scan_en),
+    .gclk(pixel_clk)
+  );
+
+  always_ff @(posedge pixel_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pixel <= '0;
+    end else if (counters_clear) begin
+      pixel <= '0;
+    end else begin
+      pixel <= pixel + 12'd1;
     end
   end
 
   // Collect the first fifteen bands, and hand the whole pixel to the lanes with its last band. The lanes
   // then read a register, not a select of two buffers that fans out to every lane.
-  always_ff @(posedge clk) begin
-    if (pixel_process && band != 4'd15) begin
-      buffer[band] <= head_data;
+  // Each band has a register of its own, since one array written under fifteen clocks reads as a memory
+  for (genvar b = 0; b < 15; b++) begin : buffer_entry
+    logic        buffer_clk;
+    logic [11:0] component;
+
+    clock_gate u_buffer_cg (
+      .clk(clk),
+      .enable(pixel_process && band == 4'(b)),
+      .scan_en(scan_en),
+      .gclk(buffer_clk)
+    );
+
+    always_ff @(posedge buffer_clk) begin
+      component <= head_data;
     end
+
+    assign buffer[b] = component;
   end
 
-  always_ff @(posedge clk) begin
-    if (pixel_process && band == 4'd15) begin
-      post_pixel[191:180] <= head_data;
-      for (int b = 0; b < 15; b++) begin
-        post_pixel[12*b +: 12] <= buffer[b];
-      end
+  clock_gate u_post_pixel_cg (
+    .clk(clk),
+    .enable(pixel_process && band == 4'd15),
+    .scan_en(scan_en),
+    .gclk(post_pixel_clk)
+  );
+
+  always_ff @(posedge post_pixel_clk) begin
+    post_pixel[191:180] <= head_data;
+    for (int b = 0; b < 15; b++) begin
+      post_pixel[12*b +: 12] <= buffer[b];
     end
   end
 
diff -ruN a/rtl/axis_out.sv b/rtl/axis_out.sv
--- a/rtl/axis_out.sv	2026-12-25 08:06:50.876372323 +0000
+++ b/rtl/axis_out.sv	2026-12-25 08:06:50.882632044 +0000
@@ -3,6 +3,7 @@
 module axis_out (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        push,
   input  logic [31:0] push_data,
   input  logic        push_last,
@@ -40,26 +41,56 @@
   assign free_kept = free - 3'(push);
   assign free_moved = free_kept + 3'd1;
 
-  // Shift on a transfer and write the new word behind the last one kept
+  // Shift on a transfer and write the new word behind the last one kept. Slot 0 drives the port and stays on
+  // the free clock.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int i = 0; i < Depth; i++) begin
+      slot_data[0] <= '0;
+      slot_last[0] <= 1'b0;
+    end else if (pop ? fill_moved[0] : fill_kept[0]) begin
+      slot_data[0] <= push_data;
+      slot_last[0] <= push_last;
+    end else if (pop) begin
+      slot_data[0] <= slot_data[1];
+      slot_last[0] <= slot_last[1];
+    end
+  end
+
+  // Gate the back slots, open in reset so that they clear where the asynchronous clear sees no edge
+  for (genvar i = 1; i < Depth; i++) begin : back_slot
+    logic        slot_clk;
+    logic        fill;
+    logic        load;
+    logic [31:0] next_data;
+    logic        next_last;
+
+    assign fill = pop ? fill_moved[i] : fill_kept[i];
+
+    // Load on a transfer or a push into the slot, and let tready reach the gate through one OR
+    if (i < Depth - 1) begin : shifted
+      assign load = pop || fill_kept[i];
+      assign next_data = fill ? push_data : slot_data[i + 1];
+      assign next_last = fill ? push_last : slot_last[i + 1];
+    end else begin : tail
+      assign load = fill;
+      assign next_data = push_data;
+      assign next_last = push_last;
+    end
+
+    clock_gate u_slot_cg (
+      .clk(clk),
+      .enable(load || !rst_n),
+      .scan_en(scan_en),
+      .gclk(slot_clk)
+    );
+
+    always_ff @(posedge slot_clk or negedge rst_n) begin
+      if (!rst_n) begin
         slot_data[i] <= '0;
-      end
-      slot_last <= '0;
-    end else begin
-      for (int i = 0; i < Depth - 1; i++) begin
-        if (pop ? fill_moved[i] : fill_kept[i]) begin
-          slot_data[i] <= push_data;
-          slot_last[i] <= push_last;
-        end else if (pop) begin
-          slot_data[i] <= slot_data[i + 1];
-          slot_last[i] <= slot_last[i + 1];
-        end
-      end
-      if (pop ? fill_moved[Depth - 1] : fill_kept[Depth - 1]) begin
-        slot_data[Depth - 1] <= push_data;
-        slot_last[Depth - 1] <= push_last;
+        slot_last[i] <= 1'b0;
+      end else begin
+        slot_data[i] <= next_data;
+        slot_last[i] <= next_last;
       end
     end
   end
diff -ruN a/rtl/divider.sv b/rtl/divider.sv
--- a/rtl/divider.sv	2026-12-25 08:06:50.877154765 +0000
+++ b/rtl/divider.sv	2026-12-25 08:06:50.881844440 +0000
@@ -3,6 +3,7 @@
 module divider (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        counts_clear,
   input  logic        count_increment,
@@ -25,6 +26,7 @@
   logic [13:0] remainder;
   logic [11:0] dividend_low;
   logic [2:0]  steps;
+  logic        dividing;
   logic [25:0] dividend;
   logic [15:0] shifted;
   logic [16:0] minus_one;
@@ -32,19 +34,30 @@
   logic [16:0] minus_three;
   logic [1:0]  digit;
   logic [15:0] reduced;
+  logic        held_clk;
+  logic        divisor_clk;
+  logic        remainder_clk;
+  logic        quotient_clk;
+
+  // Count the pixels of each class, with a gate per class that opens in reset
+  for (genvar c = 0; c < 8; c++) begin : class_count
+    logic count_clk;
+
+    clock_gate u_count_cg (
+      .clk(clk),
+      .enable(counts_clear || (count_increment && count_class == 3'(c)) || !rst_n),
+      .scan_en(scan_en),
+      .gclk(count_clk)
+    );
 
-  // Count the pixels of each class
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int c = 0; c < 8; c++) begin
+    always_ff @(posedge count_clk or negedge rst_n) begin
+      if (!rst_n) begin
         count[c] <= '0;
-      end
-    end else if (counts_clear) begin
-      for (int c = 0; c < 8; c++) begin
+      end else if (counts_clear) begin
         count[c] <= '0;
+      end else begin
+        count[c] <= count[c] + 13'd1;
       end
-    end else if (count_increment) begin
-      count[count_class] <= count[count_class] + 13'd1;
     end
   end
 
@@ -63,11 +76,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      sum_held <= sum;
-      count_held <= count[class_index];
-    end
+  clock_gate u_held_cg (
+    .clk(clk),
+    .enable(start),
+    .scan_en(scan_en),
+    .gclk(held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    sum_held <= sum;
+    count_held <= count[class_index];
   end
 
   // Divide 2S + n by 2n, which rounds the mean half up. The quotient is below 4,096
@@ -98,6 +116,8 @@
   end
 
   // Retire two quotient bits per cycle
+  assign dividing = steps != '0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       steps <= '0;
@@ -106,23 +126,45 @@
       done <= steps == 3'd1;
       if (load) begin
         steps <= 3'd6;
-      end else if (steps != '0) begin
+      end else if (dividing) begin
         steps <= steps - 3'd1;
       end
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load) begin
-      divisor <= {count_held, 1'b0};
-      divisor_triple <= {2'b00, count_held, 1'b0} + {1'b0, count_held, 2'b00};
-      remainder <= dividend[25:12];
-      dividend_low <= dividend[11:0];
-    end else if (steps != '0) begin
-      remainder <= reduced[13:0];
-      dividend_low <= {dividend_low[9:0], 2'b00};
-      quotient <= {quotient[9:0], digit};
-    end
+  clock_gate u_divisor_cg (
+    .clk(clk),
+    .enable(load),
+    .scan_en(scan_en),
+    .gclk(divisor_clk)
+  );
+
+  always_ff @(posedge divisor_clk) begin
+    divisor <= {count_held, 1'b0};
+    divisor_triple <= {2'b00, count_held, 1'b0} + {1'b0, count_held, 2'b00};
+  end
+
+  clock_gate u_remainder_cg (
+    .clk(clk),
+    .enable(load || dividing),
+    .scan_en(scan_en),
+    .gclk(remainder_clk)
+  );
+
+  always_ff @(posedge remainder_clk) begin
+    remainder <= load ? dividend[25:12] : reduced[13:0];
+    dividend_low <= load ? dividend[11:0] : {dividend_low[9:0], 2'b00};
+  end
+
+  clock_gate u_quotient_cg (
+    .clk(clk),
+    .enable(dividing && !load),
+    .scan_en(scan_en),
+    .gclk(quotient_clk)
+  );
+
+  always_ff @(posedge quotient_clk) begin
+    quotient <= {quotient[9:0], digit};
   end
 
 endmodule
diff -ruN a/rtl/edelweiss_mfd.sv b/rtl/edelweiss_mfd.sv
--- a/rtl/edelweiss_mfd.sv	2026-12-25 08:06:50.876553616 +0000
+++ b/rtl/edelweiss_mfd.sv	2026-12-25 08:06:50.882741995 +0000
@@ -177,6 +177,7 @@
   axis_in u_axis_in (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .s_axis_tdata(s_axis_tdata),
     .s_axis_tuser(s_axis_tuser),
     .s_axis_tlast(s_axis_tlast),
@@ -211,6 +212,7 @@
   sequencer u_sequencer (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .head_valid(head_valid),
     .head_user(head_user),
     .head_last(head_last),
@@ -277,6 +279,7 @@
   divider u_divider (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .counts_clear(counts_clear),
     .count_increment(class_valid && count_enable),
     .count_class(class_index),
@@ -326,7 +329,7 @@
   end
 
   for (genvar k = 0; k < LANES; k++) begin : lane_bank
-    logic        lane_clk;
+    logic        lane_enable;
     logic        a_men;
     logic        a_ren;
     logic [7:0]  a_addr;
@@ -337,20 +340,17 @@
     logic [31:0] b_din;
     logic [31:0] b_bm;
 
-    // Open the gate during reset as well, so that the lane clears even where a simulation
+    // Enable the lane during reset as well, so that it clears even where a simulation
     // starts with the reset already low and the asynchronous clear never sees an edge.
-    clock_gate u_lane_cg (
-      .clk(clk),
-      .enable(lanes_on || lane_hit[k] || lane_hit_q[k] || !reset_n),
-      .scan_en(scan_en),
-      .gclk(lane_clk)
-    );
+    assign lane_enable = lanes_on || lane_hit[k] || lane_hit_q[k] || !reset_n;
 
     lane #(
       .INDEX(k)
     ) u_lane (
-      .clk(lane_clk),
+      .clk(clk),
       .rst_n(reset_n),
+      .lane_enable(lane_enable),
+      .scan_en(scan_en),
       .beat_valid(head_valid && !head_user),
       .beat_enable(beat_enable),
       .beat_data(head_data),
@@ -423,6 +423,7 @@
   argmin u_argmin (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .strobe(argmin_strobe),
     .distance(distance),
     .class_valid(class_valid),
@@ -460,6 +461,7 @@
   score u_score (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .class_valid(class_valid),
     .class_index(class_index),
     .class_invalid(class_invalid),
@@ -478,6 +480,7 @@
   axis_out u_axis_out (
     .clk(clk),
     .rst_n(reset_n),
+    .scan_en(scan_en),
     .push(push),
     .push_data(push_data),
     .push_last(push_last),
diff -ruN a/rtl/edelweiss_mfd.sv.orig b/rtl/edelweiss_mfd.sv.orig
--- a/rtl/edelweiss_mfd.sv.orig	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/edelweiss_mfd.sv.orig	2026-12-25 08:06:50.883707916 +0000
@@ -0,0 +1,527 @@
+// Edelweiss-MFD matched-filter detector
+
+module edelweiss_mfd #(
+  // Lane k serves class k and owns bank k. Fewer lanes than eight would need lane k to serve
+  // classes k and k + LANES in turn, which this version does not build.
+  parameter int LANES = 8
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic [15:0] s_axis_tdata,
+  input  logic        s_axis_tuser,
+  input  logic        s_axis_tlast,
+  input  logic        s_axis_tvalid,
+  output logic        s_axis_tready,
+
+  output logic [31:0] m_axis_tdata,
+  output logic        m_axis_tlast,
+  output logic        m_axis_tvalid,
+  input  logic        m_axis_tready,
+  output logic        tile_done,
+
+  input  logic        scan_en,
+  input  logic        test_mode,
+  input  logic [7:0]  scan_in,
+  output logic [7:0]  scan_out,
+
+  input  logic        bist_en,
+  output logic        bist_ack,
+  input  logic [2:0]  bist_sel,
+  input  logic        bist_a_men,
+  input  logic        bist_a_wen,
+  input  logic        bist_a_ren,
+  input  logic [7:0]  bist_a_addr,
+  input  logic [31:0] bist_a_din,
+  input  logic [31:0] bist_a_bm,
+  output logic [31:0] bist_a_dout,
+  input  logic        bist_b_men,
+  input  logic        bist_b_wen,
+  input  logic        bist_b_ren,
+  input  logic [7:0]  bist_b_addr,
+  input  logic [31:0] bist_b_din,
+  input  logic [31:0] bist_b_bm,
+  output logic [31:0] bist_b_dout
+);
+
+  logic         reset_n;
+
+  logic         allow;
+  logic         take;
+  logic         head_valid;
+  logic         head_user;
+  logic         head_last;
+  logic [11:0]  head_data;
+  logic [1:0]   held;
+  logic         pixel_process;
+  logic         counters_clear;
+  logic [3:0]   band;
+  logic [11:0]  pixel;
+  logic [191:0] post_pixel;
+  logic         config_process;
+  logic         packet_abort;
+  logic         packet_active;
+  logic         packet_discard;
+  logic [7:0]   packet_count;
+  logic         config_begin;
+  logic         config_commit;
+  logic [3:0]   config_passes;
+  logic         config_write;
+  logic [2:0]   config_write_bank;
+  logic [7:0]   config_write_address;
+  logic [11:0]  config_write_data;
+
+  logic [1:0]   pass_kind;
+  logic         beat_enable;
+  logic         lanes_on;
+  logic         argmin_strobe;
+  logic         class_valid;
+  logic [2:0]   class_index;
+  logic [7:0]   lane_class_valid;
+  logic [23:0]  lane_class_index;
+
+  logic         sequencer_read;
+  logic [2:0]   sequencer_read_bank;
+  logic [7:0]   sequencer_read_address;
+  logic         sequencer_write;
+  logic         sequencer_write_all;
+  logic [2:0]   sequencer_write_bank;
+  logic [7:0]   sequencer_write_address;
+  logic [31:0]  sequencer_write_data;
+  logic [31:0]  sequencer_write_mask;
+  logic         centroid_write;
+  logic [2:0]   centroid_class;
+  logic [3:0]   centroid_band;
+  logic [11:0]  centroid_value;
+
+  logic         central_read;
+  logic [2:0]   central_read_bank;
+  logic [7:0]   central_read_address;
+  logic         central_write;
+  logic         central_write_all;
+  logic [2:0]   central_write_bank;
+  logic [7:0]   central_write_address;
+  logic [31:0]  central_write_data;
+  logic [31:0]  central_write_mask;
+  logic [2:0]   read_bank [3];
+  logic [31:0]  read_data;
+
+  logic         divider_start;
+  logic [2:0]   divider_class;
+  logic         divider_done;
+  logic [11:0]  quotient;
+  logic [7:0]   class_empty;
+  logic         counts_clear;
+  logic         count_enable;
+
+  logic         fp32_clk;
+  logic         fp32_start;
+  logic         fp32_phase;
+  logic         fp32_busy;
+  logic         fp32_done;
+  logic [7:0]   class_invalid;
+  logic [63:0]  class_exponent;
+  logic         bus_rd;
+  logic [2:0]   bus_rd_bank;
+  logic [7:0]   bus_rd_addr;
+  logic         bus_wr;
+  logic [2:0]   bus_wr_bank;
+  logic [7:0]   bus_wr_addr;
+  logic [31:0]  bus_wr_data;
+  logic [31:0]  bus_wr_mask;
+
+  logic         score_sum_enable;
+  logic         score_result_enable;
+  logic         score_last;
+  logic         error_word;
+  logic         error_cause;
+  logic         push;
+  logic [31:0]  push_data;
+  logic         push_last;
+  logic [2:0]   free;
+
+  logic         bist_en_q;
+  logic         grant;
+  logic         bist_mode;
+  logic [7:0]   bist_bank_a_men;
+  logic [7:0]   bist_bank_b_men;
+  logic         bist_bank_a_wen;
+  logic         bist_bank_a_ren;
+  logic [7:0]   bist_bank_a_addr;
+  logic [31:0]  bist_bank_a_din;
+  logic [31:0]  bist_bank_a_bm;
+  logic         bist_bank_b_wen;
+  logic         bist_bank_b_ren;
+  logic [7:0]   bist_bank_b_addr;
+  logic [31:0]  bist_bank_b_din;
+  logic [31:0]  bist_bank_b_bm;
+
+  logic [223:0] distance;
+  logic [239:0] partial;
+  logic [207:0] difference_bus;
+  logic [255:0] lr_a_data;
+  logic [255:0] lr_b_data;
+  logic [7:0]   lane_hit;
+  logic [7:0]   lane_hit_q;
+
+  // Scan chains are stitched after placement
+  assign scan_out = '0;
+
+  reset_sync u_reset_sync (
+    .clk(clk),
+    .rst_n_in(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(reset_n)
+  );
+
+  axis_in u_axis_in (
+    .clk(clk),
+    .rst_n(reset_n),
+    .s_axis_tdata(s_axis_tdata),
+    .s_axis_tuser(s_axis_tuser),
+    .s_axis_tlast(s_axis_tlast),
+    .s_axis_tvalid(s_axis_tvalid),
+    .s_axis_tready(s_axis_tready),
+    .allow(allow),
+    .take(take),
+    .head_valid(head_valid),
+    .head_user(head_user),
+    .head_last(head_last),
+    .head_data(head_data),
+    .held(held),
+    .pixel_process(pixel_process),
+    .counters_clear(counters_clear),
+    .band(band),
+    .pixel(pixel),
+    .post_pixel(post_pixel),
+    .config_process(config_process),
+    .packet_abort(packet_abort),
+    .packet_active(packet_active),
+    .packet_discard(packet_discard),
+    .packet_count(packet_count),
+    .config_begin(config_begin),
+    .config_commit(config_commit),
+    .config_passes(config_passes),
+    .config_write(config_write),
+    .config_write_bank(config_write_bank),
+    .config_write_address(config_write_address),
+    .config_write_data(config_write_data)
+  );
+
+  sequencer u_sequencer (
+    .clk(clk),
+    .rst_n(reset_n),
+    .head_valid(head_valid),
+    .head_user(head_user),
+    .head_last(head_last),
+    .held(held),
+    .ready(s_axis_tready),
+    .allow(allow),
+    .take(take),
+    .pixel_process(pixel_process),
+    .counters_clear(counters_clear),
+    .config_process(config_process),
+    .packet_abort(packet_abort),
+    .band(band),
+    .pixel(pixel),
+    .packet_active(packet_active),
+    .packet_discard(packet_discard),
+    .packet_count(packet_count),
+    .config_begin(config_begin),
+    .config_commit(config_commit),
+    .config_passes(config_passes),
+    .config_write(config_write),
+    .config_write_bank(config_write_bank),
+    .config_write_address(config_write_address),
+    .config_write_data(config_write_data),
+    .pass_kind(pass_kind),
+    .beat_enable(beat_enable),
+    .lanes_on(lanes_on),
+    .argmin_strobe(argmin_strobe),
+    .bank_read(sequencer_read),
+    .bank_read_bank(sequencer_read_bank),
+    .bank_read_address(sequencer_read_address),
+    .bank_write(sequencer_write),
+    .bank_write_all(sequencer_write_all),
+    .bank_write_bank(sequencer_write_bank),
+    .bank_write_address(sequencer_write_address),
+    .bank_write_data(sequencer_write_data),
+    .bank_write_mask(sequencer_write_mask),
+    .centroid_write(centroid_write),
+    .centroid_class(centroid_class),
+    .centroid_band(centroid_band),
+    .centroid_value(centroid_value),
+    .read_data(read_data),
+    .divider_start(divider_start),
+    .divider_class(divider_class),
+    .divider_done(divider_done),
+    .quotient(quotient),
+    .class_empty(class_empty),
+    .counts_clear(counts_clear),
+    .count_enable(count_enable),
+    .fp32_start(fp32_start),
+    .fp32_phase(fp32_phase),
+    .fp32_done(fp32_done),
+    .score_sum_enable(score_sum_enable),
+    .score_result_enable(score_result_enable),
+    .score_last(score_last),
+    .error_word(error_word),
+    .error_cause(error_cause),
+    .free(free),
+    .tile_done(tile_done),
+    .bist_en_q(bist_en_q),
+    .grant(grant),
+    .bist_mode(bist_mode)
+  );
+
+  divider u_divider (
+    .clk(clk),
+    .rst_n(reset_n),
+    .counts_clear(counts_clear),
+    .count_increment(class_valid && count_enable),
+    .count_class(class_index),
+    .class_empty(class_empty),
+    .start(divider_start),
+    .class_index(divider_class),
+    .sum(read_data[23:0]),
+    .done(divider_done),
+    .quotient(quotient)
+  );
+
+  // Hand the banks to the FP32 unit during its phase
+  assign central_read = fp32_phase ? bus_rd : sequencer_read;
+  assign central_read_bank = fp32_phase ? bus_rd_bank : sequencer_read_bank;
+  assign central_read_address = fp32_phase ? bus_rd_addr : sequencer_read_address;
+  assign central_write = fp32_phase ? bus_wr : sequencer_write;
+  assign central_write_all = !fp32_phase && sequencer_write_all;
+  assign central_write_bank = fp32_phase ? bus_wr_bank : sequencer_write_bank;
+  assign central_write_address = fp32_phase ? bus_wr_addr : sequencer_write_address;
+  assign central_write_data = fp32_phase ? bus_wr_data : sequencer_write_data;
+  assign central_write_mask = fp32_phase ? bus_wr_mask : sequencer_write_mask;
+
+  // Return the read word of the bank addressed three cycles earlier
+  always_ff @(posedge clk) begin
+    read_bank[0] <= central_read_bank;
+    read_bank[1] <= read_bank[0];
+    read_bank[2] <= read_bank[1];
+  end
+
+  assign read_data = lr_a_data[32 * read_bank[2] +: 32];
+
+  // Keep a lane clocked for one more edge after a central request, to retire it
+  always_comb begin
+    for (int k = 0; k < LANES; k++) begin
+      lane_hit[k] = (central_read && central_read_bank == 3'(k))
+                 || (central_write && (central_write_all || central_write_bank == 3'(k)))
+                 || (centroid_write && centroid_class == 3'(k));
+    end
+  end
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      lane_hit_q <= '0;
+    end else begin
+      lane_hit_q <= lane_hit;
+    end
+  end
+
+  for (genvar k = 0; k < LANES; k++) begin : lane_bank
+    logic        lane_enable;
+    logic        a_men;
+    logic        a_ren;
+    logic [7:0]  a_addr;
+    logic        b_men;
+    logic        b_wen;
+    logic        b_ren;
+    logic [7:0]  b_addr;
+    logic [31:0] b_din;
+    logic [31:0] b_bm;
+
+    // Enable the lane during reset as well, so that it clears even where a simulation
+    // starts with the reset already low and the asynchronous clear never sees an edge.
+    assign lane_enable = lanes_on || lane_hit[k] || lane_hit_q[k] || !reset_n;
+
+    lane #(
+      .INDEX(k)
+    ) u_lane (
+      .clk(clk),
+      .rst_n(reset_n),
+      .lane_enable(lane_enable),
+      .scan_en(scan_en),
+      .beat_valid(head_valid && !head_user),
+      .beat_enable(beat_enable),
+      .beat_data(head_data),
+      .band_clear(counters_clear),
+      .pass_kind(pass_kind),
+      .class_valid(lane_class_valid[k]),
+      .class_index(lane_class_index[3*k +: 3]),
+      .pixel_data(post_pixel[24*k +: 24]),
+      .center_difference(difference_bus[26*k +: 26]),
+      .difference_bus(difference_bus),
+      .centroid_write(centroid_write),
+      .centroid_class(centroid_class),
+      .centroid_band(centroid_band),
+      .centroid_value(centroid_value),
+      .request_read(central_read && central_read_bank == 3'(k)),
+      .request_read_address(central_read_address),
+      .request_write(central_write && (central_write_all || central_write_bank == 3'(k))),
+      .request_write_address(central_write_address),
+      .request_write_data(central_write_data),
+      .request_write_mask(central_write_mask),
+      .bank_a_men(a_men),
+      .bank_a_ren(a_ren),
+      .bank_a_addr(a_addr),
+      .bank_b_men(b_men),
+      .bank_b_wen(b_wen),
+      .bank_b_ren(b_ren),
+      .bank_b_addr(b_addr),
+      .bank_b_din(b_din),
+      .bank_b_bm(b_bm),
+      .lr_a_data(lr_a_data[32*k +: 32]),
+      .lr_b_data(lr_b_data[32*k +: 32]),
+      .distance(distance[28*k +: 28]),
+      .partial(partial[30*k +: 30])
+    );
+
+    bank u_bank (
+      .clk(clk),
+      .rst_n(reset_n),
+      .scan_en(scan_en),
+      .bist_mode(bist_mode),
+      .a_men(a_men),
+      .a_wen(1'b0),
+      .a_ren(a_ren),
+      .a_addr(a_addr),
+      .a_din(32'd0),
+      .a_bm(32'd0),
+      .b_men(b_men),
+      .b_wen(b_wen),
+      .b_ren(b_ren),
+      .b_addr(b_addr),
+      .b_din(b_din),
+      .b_bm(b_bm),
+      .bist_a_men(bist_bank_a_men[k]),
+      .bist_a_wen(bist_bank_a_wen),
+      .bist_a_ren(bist_bank_a_ren),
+      .bist_a_addr(bist_bank_a_addr),
+      .bist_a_din(bist_bank_a_din),
+      .bist_a_bm(bist_bank_a_bm),
+      .bist_b_men(bist_bank_b_men[k]),
+      .bist_b_wen(bist_bank_b_wen),
+      .bist_b_ren(bist_bank_b_ren),
+      .bist_b_addr(bist_bank_b_addr),
+      .bist_b_din(bist_bank_b_din),
+      .bist_b_bm(bist_bank_b_bm),
+      .lr_a_data(lr_a_data[32*k +: 32]),
+      .lr_b_data(lr_b_data[32*k +: 32])
+    );
+  end
+
+  argmin u_argmin (
+    .clk(clk),
+    .rst_n(reset_n),
+    .strobe(argmin_strobe),
+    .distance(distance),
+    .class_valid(class_valid),
+    .class_index(class_index),
+    .lane_class_valid(lane_class_valid),
+    .lane_class_index(lane_class_index)
+  );
+
+  clock_gate u_fp32_cg (
+    .clk(clk),
+    .enable(fp32_start || fp32_busy || fp32_done || !reset_n),
+    .scan_en(scan_en),
+    .gclk(fp32_clk)
+  );
+
+  fp32 u_fp32 (
+    .clk(fp32_clk),
+    .rst_n(reset_n),
+    .start(fp32_start),
+    .busy(fp32_busy),
+    .done(fp32_done),
+    .class_invalid(class_invalid),
+    .class_exponent(class_exponent),
+    .bus_rd(bus_rd),
+    .bus_rd_bank(bus_rd_bank),
+    .bus_rd_addr(bus_rd_addr),
+    .bus_rd_data(read_data),
+    .bus_wr(bus_wr),
+    .bus_wr_bank(bus_wr_bank),
+    .bus_wr_addr(bus_wr_addr),
+    .bus_wr_data(bus_wr_data),
+    .bus_wr_mask(bus_wr_mask)
+  );
+
+  score u_score (
+    .clk(clk),
+    .rst_n(reset_n),
+    .class_valid(class_valid),
+    .class_index(class_index),
+    .class_invalid(class_invalid),
+    .class_exponent(class_exponent),
+    .partial(partial),
+    .sum_enable(score_sum_enable),
+    .result_enable(score_result_enable),
+    .result_last(score_last),
+    .error_word(error_word),
+    .error_cause(error_cause),
+    .push(push),
+    .push_data(push_data),
+    .push_last(push_last)
+  );
+
+  axis_out u_axis_out (
+    .clk(clk),
+    .rst_n(reset_n),
+    .push(push),
+    .push_data(push_data),
+    .push_last(push_last),
+    .free(free),
+    .m_axis_tdata(m_axis_tdata),
+    .m_axis_tlast(m_axis_tlast),
+    .m_axis_tvalid(m_axis_tvalid),
+    .m_axis_tready(m_axis_tready),
+    .tile_done(tile_done)
+  );
+
+  bist_port u_bist_port (
+    .clk(clk),
+    .rst_n(reset_n),
+    .bist_en(bist_en),
+    .bist_sel(bist_sel),
+    .bist_a_men(bist_a_men),
+    .bist_a_wen(bist_a_wen),
+    .bist_a_ren(bist_a_ren),
+    .bist_a_addr(bist_a_addr),
+    .bist_a_din(bist_a_din),
+    .bist_a_bm(bist_a_bm),
+    .bist_b_men(bist_b_men),
+    .bist_b_wen(bist_b_wen),
+    .bist_b_ren(bist_b_ren),
+    .bist_b_addr(bist_b_addr),
+    .bist_b_din(bist_b_din),
+    .bist_b_bm(bist_b_bm),
+    .bist_ack(bist_ack),
+    .bist_a_dout(bist_a_dout),
+    .bist_b_dout(bist_b_dout),
+    .bist_en_q(bist_en_q),
+    .grant(grant),
+    .bank_a_men(bist_bank_a_men),
+    .bank_b_men(bist_bank_b_men),
+    .bank_a_wen(bist_bank_a_wen),
+    .bank_a_ren(bist_bank_a_ren),
+    .bank_a_addr(bist_bank_a_addr),
+    .bank_a_din(bist_bank_a_din),
+    .bank_a_bm(bist_bank_a_bm),
+    .bank_b_wen(bist_bank_b_wen),
+    .bank_b_ren(bist_bank_b_ren),
+    .bank_b_addr(bist_bank_b_addr),
+    .bank_b_din(bist_bank_b_din),
+    .bank_b_bm(bist_bank_b_bm),
+    .bank_lr_a_data(lr_a_data),
+    .bank_lr_b_data(lr_b_data)
+  );
+
+endmodule
diff -ruN a/rtl/lane.sv b/rtl/lane.sv
--- a/rtl/lane.sv	2026-12-25 08:06:50.878008243 +0000
+++ b/rtl/lane.sv	2026-12-25 08:06:50.883498385 +0000
@@ -5,6 +5,8 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         lane_enable,
+  input  logic         scan_en,
 
   input  logic         beat_valid,
   input  logic         beat_enable,
@@ -97,6 +99,17 @@
     return {carry_bits, sum_bits};
   endfunction
 
+  logic        lane_clk;
+  logic        center_difference_clk;
+  logic        distance_clk;
+  logic        partial_clk;
+  logic        a_address_clk;
+  logic        b_address_clk;
+  logic        b_data_clk;
+
+  logic        centroid_load;
+  logic [3:0]  centroid_load_band;
+  logic [11:0] centroid_load_value;
   logic [11:0] centroid [16];
 
   logic [3:0]  lb_band;
@@ -135,6 +148,11 @@
   logic [31:0] la_b_data;
   logic [31:0] la_b_mask;
 
+  logic        a_load;
+  logic        b_load;
+  logic        b_data_load;
+  logic        center_load;
+
   logic        beat_process;
   logic        iteration;
   logic        covariance;
@@ -176,17 +194,52 @@
   assign covariance_step = covariance && lb_step >= 5'd4 && lb_step <= 5'd20;
   assign second_band = lb_step == 5'd4;
 
-  // Load centroids from the central write
-  always_ff @(posedge clk) begin
-    if (centroid_write && centroid_class == 3'(INDEX)) begin
-      centroid[centroid_band] <= centroid_value;
+  // Clock the ungated rest of the lane
+  clock_gate u_lane_cg (
+    .clk(clk),
+    .enable(lane_enable),
+    .scan_en(scan_en),
+    .gclk(lane_clk)
+  );
+
+  // Stage centroid writes for a cycle, so that each band's gate decodes registers rather than the
+  // central write path
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      centroid_load <= 1'b0;
+    end else begin
+      centroid_load <= centroid_write && centroid_class == 3'(INDEX);
     end
   end
 
+  always_ff @(posedge lane_clk) begin
+    centroid_load_band <= centroid_band;
+    centroid_load_value <= centroid_value;
+  end
+
+  // Load centroids, one gate per band
+  for (genvar b = 0; b < 16; b++) begin : centroid_store
+    logic        centroid_clk;
+    logic [11:0] band_centroid;
+
+    clock_gate u_centroid_cg (
+      .clk(clk),
+      .enable(lane_enable && centroid_load && centroid_load_band == 4'(b)),
+      .scan_en(scan_en),
+      .gclk(centroid_clk)
+    );
+
+    always_ff @(posedge centroid_clk) begin
+      band_centroid <= centroid_load_value;
+    end
+
+    assign centroid[b] = band_centroid;
+  end
+
   // Keep the lane's own copies of the broadcast controls
   assign band_next = band_clear ? 4'd0 : beat_process ? lb_band + 4'd1 : lb_band;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lb_band <= '0;
       lb_pass <= '0;
@@ -198,14 +251,14 @@
     end
   end
 
-  // Fetch the centroid of the next beat's band a cycle ahead. A centroid write leaves this copy stale
-  // for one cycle, and no beat follows a write that closely.
-  always_ff @(posedge clk) begin
+  // Fetch the centroid of the next beat's band a cycle ahead. A staged centroid write leaves this copy
+  // stale for two cycles, and no beat follows a write that closely.
+  always_ff @(posedge lane_clk) begin
     lb_centroid <= centroid[band_next];
   end
 
   // Step through the work on a classified pixel
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lb_class <= '0;
       lb_step <= '0;
@@ -220,7 +273,7 @@
   end
 
   // Look up the bands of the next step's covariance pair, so that the bus select comes from a register
-  always_ff @(posedge clk) begin
+  always_ff @(posedge lane_clk) begin
     lb_bands <= Pairs[8 * 5'(lb_step - 5'd3) +: 8];
   end
 
@@ -260,7 +313,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lb_kind <= KindNone;
     end else begin
@@ -268,7 +321,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge lane_clk) begin
     lb_operand <= operand;
     lb_multiplicand <= multiplicand;
     lb_first <= first;
@@ -276,11 +329,18 @@
   end
 
   // Hold the centered differences of the own bands
-  always_ff @(posedge clk) begin
-    if (covariance && lb_step == 5'd3) begin
-      lb_center_difference[12:0] <= {1'b0, pixel_data[11:0]} - {1'b0, lr_a_data[11:0]};
-      lb_center_difference[25:13] <= {1'b0, pixel_data[23:12]} - {1'b0, lr_b_data[11:0]};
-    end
+  assign center_load = covariance && lb_step == 5'd3;
+
+  clock_gate u_center_difference_cg (
+    .clk(clk),
+    .enable(lane_enable && center_load),
+    .scan_en(scan_en),
+    .gclk(center_difference_clk)
+  );
+
+  always_ff @(posedge center_difference_clk) begin
+    lb_center_difference[12:0] <= {1'b0, pixel_data[11:0]} - {1'b0, lr_a_data[11:0]};
+    lb_center_difference[25:13] <= {1'b0, pixel_data[23:12]} - {1'b0, lr_b_data[11:0]};
   end
 
   assign center_difference = lb_center_difference;
@@ -326,7 +386,7 @@
   assign level_d = compress(level_c[ProductWidth-1:0], level_c[2*ProductWidth-1:ProductWidth],
                             level_b1[2*ProductWidth-1:ProductWidth]);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lm1_kind <= KindNone;
     end else begin
@@ -334,14 +394,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge lane_clk) begin
     lm1_sum <= level_d[ProductWidth-1:0];
     lm1_carry <= level_d[2*ProductWidth-1:ProductWidth];
     lm1_first <= lb_first;
     lm1_address <= lb_address;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       lm2_kind <= KindNone;
     end else begin
@@ -350,20 +410,33 @@
   end
 
   // Resolve the product
-  always_ff @(posedge clk) begin
+  always_ff @(posedge lane_clk) begin
     lm2_product <= lm1_sum + lm1_carry;
     lm2_first <= lm1_first;
     lm2_address <= lm1_address;
   end
 
   // Accumulate distances and score partial sums
-  always_ff @(posedge clk) begin
-    if (lm2_kind == KindDistance) begin
-      la_distance <= (lm2_first ? 28'd0 : la_distance) + lm2_product[27:0];
-    end
-    if (lm2_kind == KindScore) begin
-      la_partial <= (lm2_first ? 30'd0 : la_partial) + lm2_product;
-    end
+  clock_gate u_distance_cg (
+    .clk(clk),
+    .enable(lane_enable && lm2_kind == KindDistance),
+    .scan_en(scan_en),
+    .gclk(distance_clk)
+  );
+
+  always_ff @(posedge distance_clk) begin
+    la_distance <= (lm2_first ? 28'd0 : la_distance) + lm2_product[27:0];
+  end
+
+  clock_gate u_partial_cg (
+    .clk(clk),
+    .enable(lane_enable && lm2_kind == KindScore),
+    .scan_en(scan_en),
+    .gclk(partial_clk)
+  );
+
+  always_ff @(posedge partial_clk) begin
+    la_partial <= (lm2_first ? 30'd0 : la_partial) + lm2_product;
   end
 
   assign distance = la_distance;
@@ -380,50 +453,84 @@
   assign center_address = (iteration ? 8'd136 : 8'd152) + {4'd0, class_index, 1'b0};
 
   // Issue port A requests
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign a_load = class_valid || covariance_step || request_read;
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       la_a_enable <= 1'b0;
     end else begin
-      la_a_enable <= class_valid || covariance_step || request_read;
+      la_a_enable <= a_load;
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_a_address_cg (
+    .clk(clk),
+    .enable(lane_enable && a_load),
+    .scan_en(scan_en),
+    .gclk(a_address_clk)
+  );
+
+  always_ff @(posedge a_address_clk) begin
     if (class_valid) begin
       la_a_address <= center_address;
     end else if (covariance_step) begin
       la_a_address <= covariance_address;
-    end else if (request_read) begin
+    end else begin
       la_a_address <= request_read_address;
     end
   end
 
   // Issue port B requests
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign b_data_load = sum_step || lm2_kind == KindCovariance || request_write;
+  assign b_load = class_valid || b_data_load;
+
+  always_ff @(posedge lane_clk or negedge rst_n) begin
     if (!rst_n) begin
       la_b_enable <= 1'b0;
       la_b_write <= 1'b0;
       la_b_read <= 1'b0;
     end else begin
-      la_b_enable <= class_valid || sum_step || lm2_kind == KindCovariance || request_write;
-      la_b_write <= !class_valid && (sum_step || lm2_kind == KindCovariance || request_write);
+      la_b_enable <= b_load;
+      la_b_write <= !class_valid && b_data_load;
       la_b_read <= class_valid;
     end
   end
 
-  always_ff @(posedge clk) begin
+  clock_gate u_b_address_cg (
+    .clk(clk),
+    .enable(lane_enable && b_load),
+    .scan_en(scan_en),
+    .gclk(b_address_clk)
+  );
+
+  always_ff @(posedge b_address_clk) begin
     if (class_valid) begin
       la_b_address <= center_address + 8'd1;
     end else if (sum_step) begin
       la_b_address <= 8'd136 + {4'd0, lb_class, second_band};
+    end else if (lm2_kind == KindCovariance) begin
+      la_b_address <= lm2_address;
+    end else begin
+      la_b_address <= request_write_address;
+    end
+  end
+
+  // Leave class_valid out of the data's enable. A read in that cycle would leave the data unused.
+  clock_gate u_b_data_cg (
+    .clk(clk),
+    .enable(lane_enable && b_data_load),
+    .scan_en(scan_en),
+    .gclk(b_data_clk)
+  );
+
+  always_ff @(posedge b_data_clk) begin
+    if (sum_step) begin
       la_b_data <= {8'd0, band_sum};
       la_b_mask <= '1;
     end else if (lm2_kind == KindCovariance) begin
-      la_b_address <= lm2_address;
       la_b_data <= covariance_sum;
       la_b_mask <= '1;
-    end else if (request_write) begin
-      la_b_address <= request_write_address;
+    end else begin
       la_b_data <= request_write_data;
       la_b_mask <= request_write_mask;
     end
@@ -450,4 +557,10 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     centroid_write && centroid_class == 3'(INDEX) |=> !beat_process);
 
+  // The staged write keeps it stale for a second cycle
+  assert property (@(posedge clk) disable iff (!rst_n) centroid_load |=> !beat_process);
+
+  // A classified pixel never meets a port B write
+  assert property (@(posedge clk) disable iff (!rst_n) !(class_valid && b_data_load));
+
 endmodule
diff -ruN a/rtl/score.sv b/rtl/score.sv
--- a/rtl/score.sv	2026-12-25 08:06:50.877322215 +0000
+++ b/rtl/score.sv	2026-12-25 08:06:50.883806904 +0000
@@ -3,6 +3,7 @@
 module score (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
 
   input  logic         class_valid,
   input  logic [2:0]   class_index,
@@ -35,6 +36,10 @@
   logic               overflow;
   logic [23:0]        clamped;
   logic               clamp_flag;
+  logic               pixel_clk;
+  logic               sum_clk;
+  logic               push_next;
+  logic               push_data_clk;
 
   // Take the shift of the pixel's class when its class is known
   assign shift = 9'($signed(class_exponent[8*class_index +: 8])) + 9'sd16;
@@ -50,18 +55,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (class_valid) begin
-      pixel_class <= class_index;
-      pixel_invalid <= class_invalid[class_index];
-      pixel_left <= !shift[8];
-      pixel_any <= shift > 9'sd23;
-      pixel_mask <= mask;
-      if (!shift[8]) begin
-        pixel_amount <= shift > 9'sd24 ? 5'd24 : shift[4:0];
-      end else begin
-        pixel_amount <= shift < -9'sd31 ? 5'd31 : 5'(-shift);
-      end
+  clock_gate u_pixel_cg (
+    .clk(clk),
+    .enable(class_valid),
+    .scan_en(scan_en),
+    .gclk(pixel_clk)
+  );
+
+  always_ff @(posedge pixel_clk) begin
+    pixel_class <= class_index;
+    pixel_invalid <= class_invalid[class_index];
+    pixel_left <= !shift[8];
+    pixel_any <= shift > 9'sd23;
+    pixel_mask <= mask;
+    if (!shift[8]) begin
+      pixel_amount <= shift > 9'sd24 ? 5'd24 : shift[4:0];
+    end else begin
+      pixel_amount <= shift < -9'sd31 ? 5'd31 : 5'(-shift);
     end
   end
 
@@ -73,10 +83,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (sum_enable) begin
-      sum <= total;
-    end
+  clock_gate u_sum_cg (
+    .clk(clk),
+    .enable(sum_enable),
+    .scan_en(scan_en),
+    .gclk(sum_clk)
+  );
+
+  always_ff @(posedge sum_clk) begin
+    sum <= total;
   end
 
   // Scale by the class exponent with floor, and saturate to 24 bits
@@ -88,20 +103,34 @@
   assign clamp_flag = overflow && !pixel_invalid;
 
   // Assemble the result word, or the error word that ends a tile
+  assign push_next = result_enable || error_word;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       push <= 1'b0;
+    end else begin
+      push <= push_next;
+    end
+  end
+
+  // Open the word's gate with the push itself, so that a fault in its enable also shows as a push
+  clock_gate u_push_data_cg (
+    .clk(clk),
+    .enable(push_next || !rst_n),
+    .scan_en(scan_en),
+    .gclk(push_data_clk)
+  );
+
+  always_ff @(posedge push_data_clk or negedge rst_n) begin
+    if (!rst_n) begin
       push_last <= 1'b0;
       push_data <= '0;
+    end else if (error_word) begin
+      push_data <= {1'b0, error_cause, 30'h1000_0000};
+      push_last <= 1'b1;
     end else begin
-      push <= result_enable || error_word;
-      if (error_word) begin
-        push_data <= {1'b0, error_cause, 30'h1000_0000};
-        push_last <= 1'b1;
-      end else if (result_enable) begin
-        push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
-        push_last <= result_last;
-      end
+      push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
+      push_last <= result_last;
     end
   end
 
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-25 08:06:50.878235609 +0000
+++ b/rtl/sequencer.sv	2026-12-25 08:06:50.882531879 +0000
@@ -3,6 +3,7 @@
 module sequencer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        head_valid,
   input  logic        head_user,
@@ -161,6 +162,9 @@
   logic [4:0]   post_count_next;
   logic         pixel_enable;
   logic         pixel_enable_next;
+  logic         copy_tag_clk;
+  logic         copy_value_clk;
+  logic         last_pixel_clk;
 
   assign scoring = pass_kind == PassScoring;
   assign covariance = pass_kind == PassCovariance;
@@ -357,7 +361,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Move the tags along with copy_valid, which shifts in every cycle of the copy
+  clock_gate u_copy_tag_cg (
+    .clk(clk),
+    .enable(state == PrepareCopy),
+    .scan_en(scan_en),
+    .gclk(copy_tag_clk)
+  );
+
+  always_ff @(posedge copy_tag_clk) begin
     copy_tag[0] <= copy_index[6:0];
     copy_tag[1] <= copy_tag[0];
     copy_tag[2] <= copy_tag[1];
@@ -365,8 +377,15 @@
   end
 
   // Register each copied word here, so that the read from a far bank and the write to every lane
-  // take a cycle each
-  always_ff @(posedge clk) begin
+  // take a cycle each. The word arrives in the cycle of copy_valid[2].
+  clock_gate u_copy_value_cg (
+    .clk(clk),
+    .enable(copy_valid[2]),
+    .scan_en(scan_en),
+    .gclk(copy_value_clk)
+  );
+
+  always_ff @(posedge copy_value_clk) begin
     copy_value <= read_data[11:0];
   end
 
@@ -576,7 +595,6 @@
       pass_number <= '0;
       tile_active <= 1'b0;
       first_pass <= 1'b0;
-      last_pixel <= '0;
       fp32_start <= 1'b0;
     end else begin
       fp32_start <= state == PassDrain && post_idle && covariance;
@@ -592,9 +610,6 @@
       end
       if (pass_end) begin
         first_pass <= 1'b0;
-        if (first_of_tile) begin
-          last_pixel <= pixel;
-        end
       end
       if (state == Update && update_finished && pass_number != pass_count) begin
         pass_number <= pass_number + 4'd1;
@@ -605,6 +620,23 @@
     end
   end
 
+  // Follow the pixel count through the first pass, so that the gate opens on a register. Every use of
+  // last_pixel waits for the end of the first pass, where it holds the pass's last pixel.
+  clock_gate u_last_pixel_cg (
+    .clk(clk),
+    .enable(first_pass || !rst_n),
+    .scan_en(scan_en),
+    .gclk(last_pixel_clk)
+  );
+
+  always_ff @(posedge last_pixel_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      last_pixel <= '0;
+    end else begin
+      last_pixel <= pixel;
+    end
+  end
+
   // Walk the addresses of copies and clears
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
