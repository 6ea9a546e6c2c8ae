# Release 4.0, bench: the BIST port's signals and tasks for one port. Each two-port BIST cycle becomes the same
# accesses on port a in turn, every read checked against the same expectation; no other line changes. Applied on
# release 3.0's patches.
--- a/tb/edelweiss_mfd_tb.sv
+++ b/tb/edelweiss_mfd_tb.sv
@@ -62,13 +62,6 @@
   logic [31:0] bist_a_din = '0;
   logic [31:0] bist_a_bm = '0;
   wire  [31:0] bist_a_dout;
-  logic        bist_b_men = 1'b0;
-  logic        bist_b_wen = 1'b0;
-  logic        bist_b_ren = 1'b0;
-  logic [7:0]  bist_b_addr = '0;
-  logic [31:0] bist_b_din = '0;
-  logic [31:0] bist_b_bm = '0;
-  wire  [31:0] bist_b_dout;
 
   edelweiss_mfd dut (
     .clk           (clk),
@@ -96,14 +89,7 @@
     .bist_a_addr   (bist_a_addr),
     .bist_a_din    (bist_a_din),
     .bist_a_bm     (bist_a_bm),
-    .bist_a_dout   (bist_a_dout),
-    .bist_b_men    (bist_b_men),
-    .bist_b_wen    (bist_b_wen),
-    .bist_b_ren    (bist_b_ren),
-    .bist_b_addr   (bist_b_addr),
-    .bist_b_din    (bist_b_din),
-    .bist_b_bm     (bist_b_bm),
-    .bist_b_dout   (bist_b_dout)
+    .bist_a_dout   (bist_a_dout)
   );
 
   // Run state
@@ -339,12 +325,6 @@
   logic [7:0]  in_a_addr;
   logic [31:0] in_a_din;
   logic [31:0] in_a_bm;
-  logic        in_b_men;
-  logic        in_b_wen;
-  logic        in_b_ren;
-  logic [7:0]  in_b_addr;
-  logic [31:0] in_b_din;
-  logic [31:0] in_b_bm;
 
   bit          seen_valid = 1'b0;
   logic        seen_s_ready;
@@ -354,7 +334,6 @@
   logic        seen_tile_done;
   logic        seen_bist_ack;
   logic [31:0] seen_a_dout;
-  logic [31:0] seen_b_dout;
 
   bit          armed = 1'b0;
   int          reset_low_edges = 0;
@@ -387,15 +366,10 @@
   } readback_t;
 
   readback_t   a_returns [$];
-  readback_t   b_returns [$];
   bit          a_tracking = 1'b0;
-  bit          b_tracking = 1'b0;
   logic [31:0] a_expect;
-  logic [31:0] b_expect;
   logic [31:0] a_expect_known;
-  logic [31:0] b_expect_known;
   logic [31:0] a_previous;
-  logic [31:0] b_previous;
   int          bist_reads_checked = 0;
 
   function automatic void bank_forget();
@@ -418,12 +392,6 @@
     in_a_addr = bist_a_addr;
     in_a_din = bist_a_din;
     in_a_bm = bist_a_bm;
-    in_b_men = bist_b_men;
-    in_b_wen = bist_b_wen;
-    in_b_ren = bist_b_ren;
-    in_b_addr = bist_b_addr;
-    in_b_din = bist_b_din;
-    in_b_bm = bist_b_bm;
     if (edge_count - last_progress_edge > STALL_LIMIT) begin
       $display("ERROR edge %0d [%s]: watchdog, no transfer for %0d cycles", edge_count, context_name,
                STALL_LIMIT);
@@ -463,9 +431,7 @@
       stall_pending = 1'b0;
       last_tlast_edge = -10;
       a_returns.delete();
-      b_returns.delete();
       a_tracking = 1'b0;
-      b_tracking = 1'b0;
     end
     if (in_rst_n) begin
       if (reset_low_edges > 0) reset_release_edge = at;
@@ -604,17 +570,11 @@
     int bank;
     bit a_read;
     bit a_write;
-    bit b_read;
-    bit b_write;
-    bit same;
     readback_t back;
 
     bank = int'(in_bist_sel);
     a_read = in_a_men && in_a_ren;
     a_write = in_a_men && in_a_wen;
-    b_read = in_b_men && in_b_ren;
-    b_write = in_b_men && in_b_wen;
-    same = in_a_addr == in_b_addr;
 
     if (a_read) begin
       back.at_edge = at + 4;
@@ -625,33 +585,12 @@
         back.value = bank_word[bank][in_a_addr];
         back.known = bank_known[bank][in_a_addr];
       end
-      if (b_write && same) back.known = '0;
       a_returns.push_back(back);
     end
-    if (b_read) begin
-      back.at_edge = at + 4;
-      if (b_write) begin
-        back.value = merge(bank_word[bank][in_b_addr], in_b_din, in_b_bm);
-        back.known = bank_known[bank][in_b_addr] | in_b_bm;
-      end else begin
-        back.value = bank_word[bank][in_b_addr];
-        back.known = bank_known[bank][in_b_addr];
-      end
-      if (a_write && same) back.known = '0;
-      b_returns.push_back(back);
-    end
 
-    if (a_write && b_write && same) begin
-      bank_known[bank][in_a_addr] = '0;
-    end else begin
-      if (a_write) begin
-        bank_word[bank][in_a_addr] = merge(bank_word[bank][in_a_addr], in_a_din, in_a_bm);
-        bank_known[bank][in_a_addr] = bank_known[bank][in_a_addr] | in_a_bm;
-      end
-      if (b_write) begin
-        bank_word[bank][in_b_addr] = merge(bank_word[bank][in_b_addr], in_b_din, in_b_bm);
-        bank_known[bank][in_b_addr] = bank_known[bank][in_b_addr] | in_b_bm;
-      end
+    if (a_write) begin
+      bank_word[bank][in_a_addr] = merge(bank_word[bank][in_a_addr], in_a_din, in_a_bm);
+      bank_known[bank][in_a_addr] = bank_known[bank][in_a_addr] | in_a_bm;
     end
   endfunction
 
@@ -672,21 +611,6 @@
       a_expect_known = '0;
     end
     a_previous = seen_a_dout;
-
-    if (b_returns.size() > 0 && b_returns[0].at_edge == at) begin
-      back = b_returns.pop_front();
-      b_expect = back.value;
-      b_expect_known = back.known;
-      b_tracking = 1'b1;
-      if (back.known != 0) bist_reads_checked++;
-    end else if (b_tracking && seen_b_dout !== b_previous) begin
-      fail($sformatf("bist_b_dout changed from %h to %h with no read returning", b_previous, seen_b_dout));
-    end
-    if (b_tracking && ((seen_b_dout ^ b_expect) & b_expect_known) != 0) begin
-      fail($sformatf("bist_b_dout %h, expected %h (known bits %h)", seen_b_dout, b_expect, b_expect_known));
-      b_expect_known = '0;
-    end
-    b_previous = seen_b_dout;
   endfunction
 
   // Result sink
@@ -715,7 +639,6 @@
     seen_tile_done = tile_done;
     seen_bist_ack = bist_ack;
     seen_a_dout = bist_a_dout;
-    seen_b_dout = bist_b_dout;
     seen_valid = 1'b1;
     m_axis_tready = sink_ready();
   end
@@ -967,15 +890,15 @@
     bist_a_addr = a.addr;
     bist_a_din = a.din;
     bist_a_bm = a.bm;
-    bist_b_men = b.men;
-    bist_b_wen = b.wen;
-    bist_b_ren = b.ren;
-    bist_b_addr = b.addr;
-    bist_b_din = b.din;
-    bist_b_bm = b.bm;
+    @(negedge clk);
+    bist_a_men = b.men;
+    bist_a_wen = b.wen;
+    bist_a_ren = b.ren;
+    bist_a_addr = b.addr;
+    bist_a_din = b.din;
+    bist_a_bm = b.bm;
     @(negedge clk);
     bist_a_men = 1'b0;
-    bist_b_men = 1'b0;
   endtask
 
   task automatic bist_quiet(input int cycles);
@@ -1005,7 +928,6 @@
     if (since < 0) since = edge_count + 1;
     bist_en = 1'b1;
     bist_a_men = 1'b0;
-    bist_b_men = 1'b0;
     while (!(ack_rise_edge >= since && ack_previous)) begin
       bist_cycle(3'(noise32()), bist_none(), bist_none());
       if (edge_count - since > STALL_LIMIT) begin
