# Release 2.1, proofs: the gated units need a model of the clock gate, so the proofs that read them run with
# multiclock on, hold scan_en at 0, and find the mutated lines where release 2.1's RTL moved them. Applied on
# release 2.0's patches.
diff -ruN a/formal/clock_gate_model.sv b/formal/clock_gate_model.sv
--- a/formal/clock_gate_model.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/formal/clock_gate_model.sv	2026-12-25 09:11:24.290335251 +0000
@@ -0,0 +1,20 @@
+// Clock gate model for proofs
+
+module clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gclk
+);
+
+  logic open;
+
+  always_latch begin
+    if (!clk) begin
+      open = enable || scan_en;
+    end
+  end
+
+  assign gclk = clk && open;
+
+endmodule
diff -ruN a/formal/fill_kept.sby b/formal/fill_kept.sby
--- a/formal/fill_kept.sby	2026-12-25 09:11:24.273549031 +0000
+++ b/formal/fill_kept.sby	2026-12-25 09:11:24.289574521 +0000
@@ -2,12 +2,13 @@
 
 [options]
 mode prove
+multiclock on
 
 [engines]
 abc pdr
 
 [script]
-read_slang --ignore-assertions axis_out.sv mutant/axis_out.sv
+read_slang --ignore-assertions clock_gate_model.sv axis_out.sv mutant/axis_out.sv
 read_slang fill_kept.sv --top fill_kept
 prep -top fill_kept
 setundef -zero -init
@@ -16,3 +17,4 @@
 ../rtl/axis_out.sv
 mutant/axis_out.sv ${MUTANT_DIR}/axis_out.sv
 fill_kept.sv
+clock_gate_model.sv
diff -ruN a/formal/fill_kept.sv b/formal/fill_kept.sv
--- a/formal/fill_kept.sv	2026-12-25 09:11:24.273593575 +0000
+++ b/formal/fill_kept.sv	2026-12-25 09:11:24.289806659 +0000
@@ -20,6 +20,10 @@
   logic        last_mutant;
   logic        valid_mutant;
   logic        done_mutant;
+  logic         scan_en;
+
+  // Functional mode: the gates follow their enables
+  assign scan_en = 1'b0;
 
   axis_out u_original (.*);
 
diff -ruN a/formal/first_of_tile.sby b/formal/first_of_tile.sby
--- a/formal/first_of_tile.sby	2026-12-25 09:11:24.273635888 +0000
+++ b/formal/first_of_tile.sby	2026-12-25 09:11:24.290401091 +0000
@@ -2,13 +2,14 @@
 
 [options]
 mode prove
+multiclock on
 depth 2
 
 [engines]
 smtbmc z3
 
 [script]
-read_slang --ignore-assertions axis_in.sv sequencer.sv mutant/sequencer.sv
+read_slang --ignore-assertions clock_gate_model.sv axis_in.sv sequencer.sv mutant/sequencer.sv
 read_slang first_of_tile_unit.sv --top first_of_tile_original --top first_of_tile_mutant
 proc
 flatten first_of_tile_original first_of_tile_mutant
@@ -27,3 +28,4 @@
 mutant/sequencer.sv ${MUTANT_DIR}/sequencer.sv
 first_of_tile_unit.sv
 first_of_tile.sv
+clock_gate_model.sv
diff -ruN a/formal/first_of_tile_unit.sv b/formal/first_of_tile_unit.sv
--- a/formal/first_of_tile_unit.sv	2026-12-25 09:11:24.274480029 +0000
+++ b/formal/first_of_tile_unit.sv	2026-12-25 09:11:24.290062135 +0000
@@ -75,6 +75,10 @@
   logic         error_cause;
   logic         grant;
   logic         bist_mode;
+  logic         scan_en;
+
+  // Functional mode: the gates follow their enables
+  assign scan_en = 1'b0;
 
   axis_in u_axis_in (.*);
 
diff -ruN a/formal/mutate.py b/formal/mutate.py
--- a/formal/mutate.py	2026-12-25 09:11:24.273727618 +0000
+++ b/formal/mutate.py	2026-12-25 09:11:24.289987864 +0000
@@ -71,14 +71,14 @@
     },
     "fill_kept": {
         "file": "rtl/axis_out.sv",
-        "line": 35,
+        "line": 36,
         "old": "      fill_kept[i] = push && free == 3'(Depth - i);\n",
         "mutant": "      fill_kept[i] = push && (i == Depth - 1 || free == 3'(Depth - i));\n",
         "fault": "      fill_kept[i] = push && (i == Depth - 2 || free == 3'(Depth - i));\n",
     },
     "first_of_tile": {
         "file": "rtl/sequencer.sv",
-        "line": 238,
+        "line": 242,
         "old": "  assign first_of_tile = tile_start || first_pass;\n",
         "mutant": "  assign first_of_tile = first_pass;\n",
         "fault": "  assign first_of_tile = tile_start;\n",
diff -ruN a/formal/push_into_free.sby b/formal/push_into_free.sby
--- a/formal/push_into_free.sby	2026-12-25 09:11:24.273871661 +0000
+++ b/formal/push_into_free.sby	2026-12-25 09:11:24.289700140 +0000
@@ -2,12 +2,13 @@
 
 [options]
 mode prove
+multiclock on
 
 [engines]
 abc pdr
 
 [script]
-read_slang --ignore-assertions axis_in.sv sequencer.sv score.sv axis_out.sv
+read_slang --ignore-assertions clock_gate_model.sv axis_in.sv sequencer.sv score.sv axis_out.sv
 read_slang push_into_free.sv --top push_into_free
 prep -top push_into_free
 
@@ -17,3 +18,4 @@
 ../rtl/score.sv
 ../rtl/axis_out.sv
 push_into_free.sv
+clock_gate_model.sv
diff -ruN a/formal/push_into_free.sv b/formal/push_into_free.sv
--- a/formal/push_into_free.sv	2026-12-25 09:11:24.273827327 +0000
+++ b/formal/push_into_free.sv	2026-12-25 09:11:24.289752187 +0000
@@ -22,6 +22,7 @@
 );
 
   logic         started = 1'b0;
+  logic         scan_en;
   logic         reset_n;
 
   logic         s_axis_tready;
@@ -96,6 +97,9 @@
   always_ff @(posedge clk) started <= 1'b1;
 
   // Input stage, sequencer, score and output FIFO, with the lanes, banks and FP32 unit left free
+  // Functional mode: the gates follow their enables
+  assign scan_en = 1'b0;
+
   axis_in u_axis_in (.*, .rst_n(reset_n));
 
   sequencer u_sequencer (.*, .rst_n(reset_n), .ready(s_axis_tready));
