# Release 2.0, unit benches: the bank and BIST port benches tie the bank's new scan enable low and build with
# the clock gate and its cell model; the bank bench checks the capture in scan shift, the clear in reset and requests
# without the memory enable, and the unit script runs the benches that it is given after its build folder, all of
# them by default.
diff -ruN a/tests/unit/bank_tb.sv b/tests/unit/bank_tb.sv
--- a/tests/unit/bank_tb.sv	2026-12-25 02:47:15.807455111 +0000
+++ b/tests/unit/bank_tb.sv	2026-12-25 03:10:53.318644810 +0000
@@ -6,6 +6,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        bist_mode = 1'b0;
   logic        a_men = 1'b0;
   logic        a_wen = 1'b0;
@@ -98,6 +99,8 @@
   logic [32:0] want_b [3];
   logic [31:0] hold_a = '0;
   logic [31:0] hold_b = '0;
+  logic [31:0] scrambled_a = '0;
+  logic [31:0] scrambled_b = '0;
 
   // Apply one cycle of requests, update the shadow and queue the reads
   task automatic cycle(input request_t a, input request_t b);
@@ -127,22 +130,29 @@
 
   // Check the capture registers after every edge against the queued reads.
   // The macro's output is undefined after a cycle without a read, so the model's is scrambled then.
+  // In scan shift the capture clocks run at every edge, so a register with no read in flight takes that word.
   always @(posedge clk) begin
     if (rst_n) begin
       #1;
       if (want_a[1][32]) begin
         hold_a = want_a[1][31:0];
+      end else if (scan_en) begin
+        hold_a = scrambled_a;
       end
       if (want_b[1][32]) begin
         hold_b = want_b[1][31:0];
+      end else if (scan_en) begin
+        hold_b = scrambled_b;
       end
       expect_word("port A capture", lr_a_data, hold_a);
       expect_word("port B capture", lr_b_data, hold_b);
       if (!want_a[0][32]) begin
-        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom;
+        scrambled_a = $urandom;
+        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_a_r = scrambled_a;
       end
       if (!want_b[0][32]) begin
-        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
+        scrambled_b = $urandom;
+        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_b_r = scrambled_b;
       end
       want_a[1] = want_a[0];
       want_b[1] = want_b[0];
@@ -182,6 +192,11 @@
         if (a.wen == 1'b0 && written[a.addr] == 1'b0) begin
           a.wen = 1'b1;
         end
+      end else begin
+        // Drive the other request pins with the memory enable low, which must neither read nor write
+        a.ren = 1'($urandom_range(0, 1));
+        a.wen = 1'($urandom_range(0, 1));
+        a.addr = 8'($urandom_range(0, 15));
       end
       if ($urandom_range(0, 3) != 0) begin
         b.men = 1'b1;
@@ -193,6 +208,11 @@
         if (b.wen == 1'b0 && written[b.addr] == 1'b0) begin
           b.wen = 1'b1;
         end
+      end else begin
+        // Drive the other request pins with the memory enable low, which must neither read nor write
+        b.ren = 1'($urandom_range(0, 1));
+        b.wen = 1'($urandom_range(0, 1));
+        b.addr = 8'($urandom_range(16, 31));
       end
       if (a.wen && a.bm != 32'hffff_ffff && !written[a.addr]) begin
         a.bm = 32'hffff_ffff;
@@ -206,6 +226,8 @@
 
   initial begin
     string violation;
+    logic [31:0] scanned_a;
+    logic [31:0] scanned_b;
     for (int i = 0; i < 3; i++) begin
       want_a[i] = '0;
       want_b[i] = '0;
@@ -214,11 +236,20 @@
       violation = "";
     end
 
+    // Start with the read flags low and the capture registers set, whatever the seed. The reset is low from the
+    // start and gives no falling edge, so only the capture gates' opening in reset can clear the registers.
     $display("bank_tb: reset");
+    dut.a_read_issued = 1'b0;
+    dut.b_read_issued = 1'b0;
+    dut.lr_a_data = 32'hdead_beef;
+    dut.lr_b_data = 32'hdead_beef;
     repeat (4) @(posedge clk);
     @(negedge clk);
     rst_n = 1'b1;
     @(posedge clk);
+    #2;
+    expect_word("port A cleared in reset", lr_a_data, 32'h0);
+    expect_word("port B cleared in reset", lr_b_data, 32'h0);
 
     $display("bank_tb: write and read latency");
     cycle(write_request(8'd3, 32'hcafe_f00d, 32'hffff_ffff, 1'b0), write_request(8'd200, 32'h1234_5678, 32'hffff_ffff, 1'b0));
@@ -246,6 +277,42 @@
     idle(3);
     expect_word("port A held after an enable without read", lr_a_data, 32'hcafe_f0aa);
 
+    $display("bank_tb: capture in scan shift");
+    repeat (3) begin
+      @(negedge clk);
+      scan_en = 1'b1;
+      scanned_a = scrambled_a;
+      scanned_b = scrambled_b;
+      @(posedge clk);
+      #2;
+      expect_word("port A scrambled word in scan shift", lr_a_data, scanned_a);
+      expect_word("port B scrambled word in scan shift", lr_b_data, scanned_b);
+    end
+    @(negedge clk);
+    scan_en = 1'b0;
+    idle(3);
+    expect_word("port A held after scan shift", lr_a_data, scanned_a);
+    expect_word("port B held after scan shift", lr_b_data, scanned_b);
+    cycle(read_request(8'd3), read_request(8'd200));
+    idle(2);
+    expect_word("port A read after scan shift", lr_a_data, 32'h5555_5555);
+    expect_word("port B read after scan shift", lr_b_data, 32'h6666_6666);
+
+    // Check the clear between edges, because the gates open in reset and clear the registers at the next edge too
+    $display("bank_tb: asynchronous clear");
+    @(posedge clk);
+    #2;
+    rst_n = 1'b0;
+    #1;
+    expect_word("port A cleared before the next edge", lr_a_data, 32'h0);
+    expect_word("port B cleared before the next edge", lr_b_data, 32'h0);
+    repeat (2) @(posedge clk);
+    @(negedge clk);
+    hold_a = '0;
+    hold_b = '0;
+    rst_n = 1'b1;
+    idle(3);
+
     $display("bank_tb: random functional traffic");
     random_traffic(400);
     idle(3);
diff -ruN a/tests/unit/bist_port_tb.sv b/tests/unit/bist_port_tb.sv
--- a/tests/unit/bist_port_tb.sv	2026-12-25 02:47:15.807515981 +0000
+++ b/tests/unit/bist_port_tb.sv	2026-12-25 02:47:15.811711601 +0000
@@ -51,6 +51,7 @@
     bank u_bank (
       .clk,
       .rst_n,
+      .scan_en(1'b0),
       .bist_mode,
       .a_men(1'b0),
       .a_wen(1'b0),
diff -ruN a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
--- a/tests/unit/run_unit.sh	2026-12-25 02:47:15.807907137 +0000
+++ b/tests/unit/run_unit.sh	2026-12-25 02:47:16.049690072 +0000
@@ -17,6 +17,13 @@
   "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
 )
 
+shift || true
+# Benches to build and run, all of them unless named after the build folder
+selected=" ${*:-wrappers_tb bank_tb bist_port_tb axis_out_tb score_tb divider_tb} "
+wanted() {
+  [[ "$selected" == *" $1 "* ]]
+}
+
 mkdir -p "$build"
 failures=0
 passes=0
@@ -24,6 +31,7 @@
 # Build one bench with Verilator
 build_bench() {
   local bench=$1
+  wanted "$bench" || return 0
   shift
   echo "unit: building $bench"
   verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
@@ -38,6 +46,7 @@
 # Run a bench that must end with its PASS line
 run_pass() {
   local bench=$1
+  wanted "$bench" || return 0
   local log="$build/$bench.log"
   echo "unit: running $bench"
   if "$build/$bench/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
@@ -53,6 +62,7 @@
 # Run a bench on a planted protocol fault that an assertion must catch
 run_fault() {
   local bench=$1
+  wanted "$bench" || return 0
   local fault=$2
   local pattern=$3
   local log="$build/$bench.$fault.log"
@@ -70,8 +80,9 @@
 }
 
 build_bench wrappers_tb "$root/rtl/reset_sync.sv" "$root/rtl/clock_gate.sv" "${cell_models[@]}"
-build_bench bank_tb "$root/rtl/bank.sv" "${sram_models[@]}"
-build_bench bist_port_tb "$root/rtl/bist_port.sv" "$root/rtl/bank.sv" "${sram_models[@]}"
+build_bench bank_tb "$root/rtl/bank.sv" "$root/rtl/clock_gate.sv" "${sram_models[@]}" "${cell_models[@]}"
+build_bench bist_port_tb "$root/rtl/bist_port.sv" "$root/rtl/bank.sv" "$root/rtl/clock_gate.sv" "${sram_models[@]}" \
+  "${cell_models[@]}"
 build_bench axis_out_tb "$root/rtl/axis_out.sv"
 build_bench score_tb "$root/rtl/score.sv"
 build_bench divider_tb "$root/rtl/divider.sv"
