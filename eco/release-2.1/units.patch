# Release 2.1, unit benches: the scan enable of the gated units, and the clock gate's cell in their builds.
# Applied on release 2.0's patches.
diff -ruN a/tests/unit/axis_out_tb.sv b/tests/unit/axis_out_tb.sv
--- a/tests/unit/axis_out_tb.sv	2026-12-25 06:32:57.282497701 +0000
+++ b/tests/unit/axis_out_tb.sv	2026-12-25 06:32:57.291652367 +0000
@@ -6,6 +6,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        push = 1'b0;
   logic [31:0] push_data = '0;
   logic        push_last = 1'b0;
diff -ruN a/tests/unit/divider_tb.sv b/tests/unit/divider_tb.sv
--- a/tests/unit/divider_tb.sv	2026-12-25 06:32:57.282662903 +0000
+++ b/tests/unit/divider_tb.sv	2026-12-25 06:32:57.291207740 +0000
@@ -8,6 +8,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        counts_clear = 1'b0;
   logic        count_increment = 1'b0;
   logic [2:0]  count_class = '0;
diff -ruN a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
--- a/tests/unit/run_unit.sh	2026-12-25 06:32:57.282621732 +0000
+++ b/tests/unit/run_unit.sh	2026-12-25 06:32:57.291394601 +0000
@@ -83,9 +83,9 @@
 build_bench bank_tb "$root/rtl/bank.sv" "$root/rtl/clock_gate.sv" "${sram_models[@]}" "${cell_models[@]}"
 build_bench bist_port_tb "$root/rtl/bist_port.sv" "$root/rtl/bank.sv" "$root/rtl/clock_gate.sv" "${sram_models[@]}" \
   "${cell_models[@]}"
-build_bench axis_out_tb "$root/rtl/axis_out.sv"
-build_bench score_tb "$root/rtl/score.sv"
-build_bench divider_tb "$root/rtl/divider.sv"
+build_bench axis_out_tb "$root/rtl/axis_out.sv" "$root/rtl/clock_gate.sv" "${cell_models[@]}"
+build_bench score_tb "$root/rtl/score.sv" "$root/rtl/clock_gate.sv" "${cell_models[@]}"
+build_bench divider_tb "$root/rtl/divider.sv" "$root/rtl/clock_gate.sv" "${cell_models[@]}"
 
 run_pass wrappers_tb
 run_pass bank_tb
diff -ruN a/tests/unit/score_tb.sv b/tests/unit/score_tb.sv
--- a/tests/unit/score_tb.sv	2026-12-25 06:32:57.282999963 +0000
+++ b/tests/unit/score_tb.sv	2026-12-25 06:32:57.291249363 +0000
@@ -8,6 +8,7 @@
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
+  logic         scan_en = 1'b0;
   logic         class_valid = 1'b0;
   logic [2:0]   class_index = '0;
   logic [7:0]   class_invalid = '0;
