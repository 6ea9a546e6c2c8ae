# Release 1.1, testbench: bit 29 compared bit-exact, clamped words counted for each tile, and the cases
# clamp_bounds, clamp_invalid and err_after_clamp run. The folder of the case files is taken from +cases=DIR
# (default tests/cases), so that the bench of a release's copy can run from the project's root.
# Written by git diff fe929e8 1c0ab64 -- tb, with +cases added. make release-sources applies it with patch -p1.
diff --git a/tb/edelweiss_mfd_tb.sv b/tb/edelweiss_mfd_tb.sv
index 0aee639..aa18988 100644
--- a/tb/edelweiss_mfd_tb.sv
+++ b/tb/edelweiss_mfd_tb.sv
@@ -104,6 +104,7 @@ module edelweiss_mfd_tb;
 
   // Run state
   string test_name = "workload";
+  string cases_dir = "tests/cases";
   int    seed = 1;
   int    errors = 0;
   string context_name = "start";
@@ -211,7 +212,7 @@ module edelweiss_mfd_tb;
   function automatic bit load_tile(string name);
     int length;
     case_name = name;
-    if (!read_hex($sformatf("tests/cases/%s.tile.hex", name))) return 1'b0;
+    if (!read_hex($sformatf("%s/%s.tile.hex", cases_dir, name))) return 1'b0;
     case_pixels_count = int'(file_words[0][31:0]);
     case_passes = int'(file_words[1][31:0]);
     if (case_pixels_count < 1 || case_pixels_count > MAX_PIXELS || case_passes > 15) begin
@@ -238,7 +239,7 @@ module edelweiss_mfd_tb;
     int words;
     int position;
     case_name = name;
-    if (!read_hex($sformatf("tests/cases/%s.stream.hex", name))) return 1'b0;
+    if (!read_hex($sformatf("%s/%s.stream.hex", cases_dir, name))) return 1'b0;
     beats = int'(file_words[0][31:0]);
     if (beats < 0 || beats + 1 >= file_length) begin
       fail($sformatf("case %s: bad beat count %0d", name, beats));
@@ -274,6 +275,7 @@ module edelweiss_mfd_tb;
     int    id;
     string name;
     int    words;
+    int    clamped;
     int    errors_before;
   } tile_t;
 
@@ -538,7 +540,8 @@ module edelweiss_mfd_tb;
         end
         if (errors == tile.errors_before) begin
           tiles_passed++;
-          note($sformatf("tile %s: %0d words bit-exact, %0d cycles", tile.name, tile.words, cycles));
+          note($sformatf("tile %s: %0d words bit-exact, %0d clamped, %0d cycles", tile.name, tile.words,
+                         tile.clamped, cycles));
         end else begin
           tiles_failed++;
           note($sformatf("tile %s: FAILED with %0d errors", tile.name, errors - tile.errors_before));
@@ -777,6 +780,8 @@ module edelweiss_mfd_tb;
     tile.id = id;
     tile.name = case_name;
     tile.words = case_pixels_count;
+    tile.clamped = 0;
+    for (int n = 0; n < case_pixels_count; n++) tile.clamped += int'(case_expected[n][29]);
     tile.errors_before = errors;
     tiles_pending.push_back(tile);
   endfunction
@@ -1126,9 +1131,9 @@ module edelweiss_mfd_tb;
     drain(50);
   endtask
 
-  string stream_cases [9] = '{"err_config_in_tile", "err_tlast_misplaced", "err_tile_too_long",
-                              "err_pass_short", "err_pass_long", "err_packet_short", "err_packet_long",
-                              "err_packet_tuser_drop", "pix_no_config"};
+  string stream_cases [10] = '{"err_config_in_tile", "err_tlast_misplaced", "err_tile_too_long",
+                               "err_pass_short", "err_pass_long", "err_packet_short", "err_packet_long",
+                               "err_packet_tuser_drop", "pix_no_config", "err_after_clamp"};
 
   task automatic run_stream(input string name);
     result_t item;
@@ -1491,12 +1496,23 @@ module edelweiss_mfd_tb;
       run_tile(margin_cases[i], 1'b1, 1'b1);
       drain(5);
     end
+
+    // Clamped scores and scores on the bounds, then the same pixels in a class left invalid
+    for (int pass = 0; pass < 2; pass++) begin
+      set_backpressure(pass == 1);
+      note($sformatf("tiles clamp_bounds then clamp_invalid back to back, sink ready %0d%%, source gaps %0d%%",
+                     sink_mode == SINK_READY ? 100 : sink_ready_percent, source_gap_percent));
+      run_tile("clamp_bounds", 1'b1, pass == 0);
+      run_tile("clamp_invalid", 1'b1, pass == 0);
+      drain(20);
+    end
   endtask
 
   // Main sequence
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
     noise_state = 32'h6c07_8965 ^ (32'(seed) * 32'h85eb_ca6b);
     if (random_state == 0) random_state = 1;
@@ -1504,7 +1520,8 @@ module edelweiss_mfd_tb;
     repeat (8) void'(random32());
     repeat (8) void'(noise32());
     bank_forget();
-    $display("Edelweiss-MFD testbench: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
+    $display("Edelweiss-MFD testbench: test %s, seed %0d, clock %0.3f ns, cases in %s", test_name, seed, period_ns,
+             cases_dir);
 
     // Power-on reset
     rst_n = 1'b0;
