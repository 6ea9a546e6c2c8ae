# Release 4.0, proofs: the wrappers that build the sequencer wire its frame output, the tile start proof compares
# it too, and its mutated line is found where release 4.0's RTL moves it. Part of release 4.0's patch set.
diff -ruN a/formal/first_of_tile_unit.sv b/formal/first_of_tile_unit.sv
--- a/formal/first_of_tile_unit.sv	2026-12-25 17:54:58.992236369 +0000
+++ b/formal/first_of_tile_unit.sv	2026-12-25 17:59:40.990251447 +0000
@@ -17,7 +17,7 @@
   input  logic [2:0]   free,
   input  logic         tile_done,
   input  logic         bist_en_q,
-  output logic [134:0] observed
+  output logic [140:0] observed
 );
 
   logic         s_axis_tready;
@@ -46,6 +46,7 @@
   logic [7:0]   config_write_address;
   logic [11:0]  config_write_data;
   logic [1:0]   pass_kind;
+  logic [5:0]   frame_next;
   logic         beat_enable;
   logic         lanes_on;
   logic         argmin_strobe;
@@ -92,7 +93,7 @@
   // the input stage
   assign observed = {
     s_axis_tready, allow, take, pixel_process, counters_clear, config_process, packet_abort, pass_kind,
-    beat_enable, lanes_on, argmin_strobe, bank_read, bank_read_bank, bank_read_address, bank_write,
+    frame_next, beat_enable, lanes_on, argmin_strobe, bank_read, bank_read_bank, bank_read_address, bank_write,
     bank_write_all, bank_write_bank, bank_write_address, bank_write_data, bank_write_mask, centroid_write,
     centroid_class, centroid_band, centroid_value, divider_start, divider_class, counts_clear, count_enable,
     fp32_start, fp32_phase, score_sum_enable, score_result_enable, score_last, error_word, error_cause, grant,
@@ -117,7 +118,7 @@
   input  logic [2:0]   free,
   input  logic         tile_done,
   input  logic         bist_en_q,
-  output logic [134:0] observed
+  output logic [140:0] observed
 );
 
   first_of_tile_unit #(.MUTANT(1'b0)) u_unit (.*);
@@ -139,7 +140,7 @@
   input  logic [2:0]   free,
   input  logic         tile_done,
   input  logic         bist_en_q,
-  output logic [134:0] observed
+  output logic [140:0] observed
 );
 
   first_of_tile_unit #(.MUTANT(1'b1)) u_unit (.*);
diff -ruN a/formal/mutate.py b/formal/mutate.py
--- a/formal/mutate.py	2026-12-25 17:54:59.010281028 +0000
+++ b/formal/mutate.py	2026-12-25 17:59:40.998128263 +0000
@@ -78,7 +78,7 @@
     },
     "first_of_tile": {
         "file": "rtl/sequencer.sv",
-        "line": 242,
+        "line": 272,
         "old": "  assign first_of_tile = tile_start || first_pass;\n",
         "mutant": "  assign first_of_tile = first_pass;\n",
         "fault": "  assign first_of_tile = tile_start;\n",
diff -ruN a/formal/push_into_free.sv b/formal/push_into_free.sv
--- a/formal/push_into_free.sv	2026-12-25 17:54:59.001820587 +0000
+++ b/formal/push_into_free.sv	2026-12-25 17:59:40.994179285 +0000
@@ -52,6 +52,7 @@
   logic [11:0]  config_write_data;
 
   logic [1:0]   pass_kind;
+  logic [5:0]   frame_next;
   logic         beat_enable;
   logic         lanes_on;
   logic         argmin_strobe;
