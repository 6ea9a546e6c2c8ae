# Release 1.2, formal harnesses: the sequencer's and score unit's new error_cause port is declared, the
# first_of_tile proof compares it too, and its mutant starts one line lower in rtl/sequencer.sv. Applied with
# patch -p1 on release 1.1's patches.
diff -ruN a/formal/first_of_tile_unit.sv b/formal/first_of_tile_unit.sv
--- a/formal/first_of_tile_unit.sv
+++ b/formal/first_of_tile_unit.sv
@@ -72,6 +72,7 @@
   logic         score_result_enable;
   logic         score_last;
   logic         error_word;
+  logic         error_cause;
   logic         grant;
   logic         bist_mode;
 
@@ -90,7 +91,8 @@
     beat_enable, lanes_on, argmin_strobe, bank_read, bank_read_bank, bank_read_address, bank_write,
     bank_write_all, bank_write_bank, bank_write_address, bank_write_data, bank_write_mask, centroid_write,
     centroid_class, centroid_band, centroid_value, divider_start, divider_class, counts_clear, count_enable,
-    fp32_start, fp32_phase, score_sum_enable, score_result_enable, score_last, error_word, grant, bist_mode
+    fp32_start, fp32_phase, score_sum_enable, score_result_enable, score_last, error_word, error_cause, grant,
+    bist_mode
   };
 
 
diff -ruN a/formal/mutate.py b/formal/mutate.py
--- a/formal/mutate.py
+++ b/formal/mutate.py
@@ -78,7 +78,7 @@
     },
     "first_of_tile": {
         "file": "rtl/sequencer.sv",
-        "line": 237,
+        "line": 238,
         "old": "  assign first_of_tile = tile_start || first_pass;\n",
         "mutant": "  assign first_of_tile = first_pass;\n",
         "fault": "  assign first_of_tile = tile_start;\n",
diff -ruN a/formal/push_into_free.sv b/formal/push_into_free.sv
--- a/formal/push_into_free.sv
+++ b/formal/push_into_free.sv
@@ -77,6 +77,7 @@
   logic         score_result_enable;
   logic         score_last;
   logic         error_word;
+  logic         error_cause;
   logic         grant;
   logic         bist_mode;
 
