# Release 2.0, unit benches: the bank and BIST port benches tie the bank's new scan enable low and build with
# the clock gate and its cell model.
diff -ruN a/tests/unit/bank_tb.sv b/tests/unit/bank_tb.sv
--- a/tests/unit/bank_tb.sv	2026-12-25 01:38:07.304248706 +0000
+++ b/tests/unit/bank_tb.sv	2026-12-25 01:38:11.591717583 +0000
@@ -6,6 +6,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        bist_mode = 1'b0;
   logic        a_men = 1'b0;
   logic        a_wen = 1'b0;
diff -ruN a/tests/unit/bist_port_tb.sv b/tests/unit/bist_port_tb.sv
--- a/tests/unit/bist_port_tb.sv	2026-12-25 01:38:07.304323982 +0000
+++ b/tests/unit/bist_port_tb.sv	2026-12-25 01:38:11.592023135 +0000
@@ -51,6 +51,7 @@
     bank u_bank (
       .clk,
       .rst_n,
+      .scan_en(1'b0),
       .bist_mode,
       .a_men(1'b0),
       .a_wen(1'b0),
diff -ruN a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
--- a/tests/unit/run_unit.sh	2026-12-25 01:38:07.304688409 +0000
+++ b/tests/unit/run_unit.sh	2026-12-25 01:38:11.592236560 +0000
@@ -70,8 +70,9 @@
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
