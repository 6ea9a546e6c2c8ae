# Release 1.2, RTL: the sequencer keeps the cause of a tile error in one register, and the score unit writes it
# into bit 30 of the error word. make release-sources applies it with patch -p1 on release 1.1's patches.
diff -ruN a/rtl/edelweiss_mfd.sv b/rtl/edelweiss_mfd.sv
--- a/rtl/edelweiss_mfd.sv
+++ b/rtl/edelweiss_mfd.sv
@@ -134,6 +134,7 @@
   logic         score_result_enable;
   logic         score_last;
   logic         error_word;
+  logic         error_cause;
   logic         push;
   logic [31:0]  push_data;
   logic         push_last;
@@ -265,6 +266,7 @@
     .score_result_enable(score_result_enable),
     .score_last(score_last),
     .error_word(error_word),
+    .error_cause(error_cause),
     .free(free),
     .tile_done(tile_done),
     .bist_en_q(bist_en_q),
@@ -466,6 +468,7 @@
     .result_enable(score_result_enable),
     .result_last(score_last),
     .error_word(error_word),
+    .error_cause(error_cause),
     .push(push),
     .push_data(push_data),
     .push_last(push_last)
diff -ruN a/rtl/score.sv b/rtl/score.sv
--- a/rtl/score.sv
+++ b/rtl/score.sv
@@ -14,6 +14,7 @@
   input  logic         result_enable,
   input  logic         result_last,
   input  logic         error_word,
+  input  logic         error_cause,
 
   output logic         push,
   output logic [31:0]  push_data,
@@ -95,7 +96,7 @@
     end else begin
       push <= result_enable || error_word;
       if (error_word) begin
-        push_data <= 32'h1000_0000;
+        push_data <= {1'b0, error_cause, 30'h1000_0000};
         push_last <= 1'b1;
       end else if (result_enable) begin
         push_data <= {2'd0, clamp_flag, 1'b0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -64,6 +64,7 @@
   output logic        score_result_enable,
   output logic        score_last,
   output logic        error_word,
+  output logic        error_cause,
   input  logic [2:0]  free,
   input  logic        tile_done,
 
@@ -538,6 +539,15 @@
     end
   end
 
+  // Keep the error's cause until its error word, since a configuration beat in a tile leaves a packet begun
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_cause <= 1'b0;
+    end else if (state == Idle || state == Run) begin
+      error_cause <= error_config;
+    end
+  end
+
   // Track the configuration, the tile and its passes
   always_comb begin
     config_valid_next = config_valid;
