# Release 1.2, testbench: every word is checked for bit 31 clear and bit 30 clear outside an error word, the
# errors test runs the new streams, and the reset tests add resets around an error word that carries the cause.
# Applied with patch -p1 on release 1.1's patches.
diff -ruN a/tb/edelweiss_mfd_tb.sv b/tb/edelweiss_mfd_tb.sv
--- a/tb/edelweiss_mfd_tb.sv
+++ b/tb/edelweiss_mfd_tb.sv
@@ -18,6 +18,10 @@
   localparam int RUN_EDGE_LIMIT = 6000000;
   localparam int ERROR_LIMIT = 25;
 
+  // Error words after a configuration beat in a tile, and after any other tile error
+  localparam logic [31:0] CONFIG_ERROR_WORD = 32'h5000_0000;
+  localparam logic [31:0] OTHER_ERROR_WORD = 32'h1000_0000;
+
   // Result sink modes
   localparam int SINK_READY = 0;
   localparam int SINK_RANDOM = 1;
@@ -504,6 +508,10 @@
         fail($sformatf("unexpected result word %h last %b", seen_m_data, seen_m_last));
       end else begin
         item = expected.pop_front();
+        if (seen_m_data[31] || (seen_m_data[30] && !seen_m_data[28])) begin
+          fail($sformatf("%s word %0d: %h has bit 31 set, or bit 30 set outside an error word",
+                         case_label(item.tile), item.index, seen_m_data));
+        end
         if (seen_m_data !== item.data || seen_m_last !== item.last) begin
           fail($sformatf("%s word %0d: expected %h last %b, got %h last %b", case_label(item.tile),
                          item.index, item.data, item.last, seen_m_data, seen_m_last));
@@ -823,6 +831,56 @@
     if (expect_results && reset_count == resets_before) ready_low_after = accepted;
   endtask
 
+  // Error word of a tile that ends in an error before its scoring pass
+  function automatic void expect_error_word(int id, logic [31:0] word);
+    tile_t tile;
+    result_t item;
+    item.data = word;
+    item.last = 1'b1;
+    item.index = 0;
+    item.tile = id;
+    item.check_latency = 1'b0;
+    expected.push_back(item);
+    tile.id = id;
+    tile.name = case_name;
+    tile.words = 1;
+    tile.clamped = 0;
+    tile.errors_before = errors;
+    tiles_pending.push_back(tile);
+  endfunction
+
+  // Tile source that stops at a tile error in place of pixel beat `cut`, counted over all passes: a
+  // configuration beat, or the pixel beat with TLAST
+  task automatic send_cut_tile(input int cut, input bit config_error);
+    int id;
+    int accepted;
+    int pass_beats;
+
+    pass_beats = BANDS * case_pixels_count;
+    if (cut >= (case_passes + 1) * pass_beats || (!config_error && cut % BANDS == BANDS - 1)) begin
+      fail($sformatf("case %s: pixel beat %0d is in the scoring pass, or a beat 15", case_name, cut));
+      return;
+    end
+    id = next_tile_id++;
+    tile_names[id] = case_name;
+    bank_forget();
+
+    for (int beat = 0; beat < CONFIG_BEATS; beat++) begin
+      send_beat(config_beat(beat), 1'b1, beat == CONFIG_BEATS - 1, accepted);
+      if (beat == 0) begin
+        tile_start_edge[id] = accepted;
+        expect_error_word(id, config_error ? CONFIG_ERROR_WORD : OTHER_ERROR_WORD);
+      end
+    end
+    for (int position = 0; position < cut; position++) begin
+      send_beat(pixel_beat(position % pass_beats), 1'b0, position % pass_beats == pass_beats - 1, accepted);
+    end
+
+    // Send beat 0 of a packet, or TLAST on a beat other than beat 15
+    if (config_error) send_beat(config_beat(0), 1'b1, 1'b0, accepted);
+    else send_beat(pixel_beat(cut % pass_beats), 1'b0, 1'b1, accepted);
+  endtask
+
   // Drain
   task automatic drain(input int quiet);
     int start;
@@ -1131,21 +1189,27 @@
     drain(50);
   endtask
 
-  string stream_cases [10] = '{"err_config_in_tile", "err_tlast_misplaced", "err_tile_too_long",
-                               "err_pass_short", "err_pass_long", "err_packet_short", "err_packet_long",
-                               "err_packet_tuser_drop", "pix_no_config", "err_after_clamp"};
+  string stream_cases [12] = '{"err_config_in_tile", "err_config_covariance", "err_config_then_short",
+                               "err_tlast_misplaced", "err_tile_too_long", "err_pass_short", "err_pass_long",
+                               "err_packet_short", "err_packet_long", "err_packet_tuser_drop", "pix_no_config",
+                               "err_after_clamp"};
+
+  // Streams cut in the scoring pass right after a pixel, so that result words are still pushed after the
+  // configuration beat. They run a second time with the source at full rate, because a long source gap
+  // there lets those words out before the error is seen.
+  string scoring_cut_cases [2] = '{"err_config_in_tile", "err_config_then_short"};
 
-  task automatic run_stream(input string name);
+  task automatic run_stream(input string name, input bit backpressure);
     result_t item;
     int done_before;
     int accepted;
     int start;
 
-    step(name);
+    step(backpressure ? name : {name, " at full rate"});
     if (!load_stream(name)) return;
     reset_block(4);
     stream_mode = 1'b1;
-    set_backpressure(1'b1);
+    set_backpressure(backpressure);
     done_before = tile_done_count;
     for (int i = 0; i < stream_words.size(); i++) begin
       item.data = stream_words[i];
@@ -1157,7 +1221,7 @@
     end
     bank_forget();
     note($sformatf("stream %s: %0d beats, sink ready %0d%%, source gaps %0d%%", name, stream_beats.size(),
-                   sink_ready_percent, source_gap_percent));
+                   sink_mode == SINK_READY ? 100 : sink_ready_percent, source_gap_percent));
     foreach (stream_beats[i]) begin
       send_beat(stream_beats[i][15:0], stream_beats[i][16], stream_beats[i][17], accepted);
     end
@@ -1178,7 +1242,8 @@
   endtask
 
   task automatic test_errors();
-    foreach (stream_cases[i]) run_stream(stream_cases[i]);
+    foreach (stream_cases[i]) run_stream(stream_cases[i], 1'b1);
+    foreach (scoring_cut_cases[i]) run_stream(scoring_cut_cases[i], 1'b0);
     reset_block(4);
     step("after streams");
     set_backpressure(1'b1);
@@ -1209,6 +1274,15 @@
     drain(10);
   endtask
 
+  // Misplaced TLAST on beat 9 of pixel 5 of the first pass, whose error word must have bit 30 clear
+  task automatic check_error_after(input string label);
+    step(label);
+    set_backpressure(random_percent(50));
+    if (!load_tile("rand_07")) return;
+    send_cut_tile(5 * BANDS + 9, 1'b0);
+    drain(10);
+  endtask
+
   task automatic test_resets();
     int release_edge;
     int first_beat;
@@ -1216,6 +1290,8 @@
     int pixels;
     int passes;
     int target;
+    int start;
+    int taken;
     int config_spread [5] = '{0, 1, 77, 143, 144};
     int pixel_spread [5] = '{0, 1, 8, 14, 15};
 
@@ -1330,6 +1406,60 @@
     step("reset 12 edges after tile_done");
     reset_block(4);
     check_tile_after("tile after reset after tile_done", "rand_07");
+
+    // Reset between a configuration beat in a tile and its error word, with the sink held so that the word is
+    // never taken: one cycle after the beat, and once the word waits on the output
+    for (int waiting = 0; waiting < 2; waiting++) begin
+      set_backpressure(1'b0);
+      if (!load_tile("rand_07")) return;
+      pixels = case_pixels_count;
+      step(waiting ? "reset with the error word of a configuration beat waiting"
+                   : "reset one cycle after a configuration beat in the covariance pass");
+      sink_mode = SINK_HOLD;
+      send_cut_tile(BANDS * pixels + 7 * BANDS + 4, 1'b1);
+      if (waiting) begin
+        start = edge_count;
+        while (!m_axis_tvalid && edge_count - start < 1000) @(negedge clk);
+        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== CONFIG_ERROR_WORD || m_axis_tlast !== 1'b1) begin
+          fail($sformatf("waiting output valid %b, word %h, last %b, expected the error word %h", m_axis_tvalid,
+                         m_axis_tdata, m_axis_tlast, CONFIG_ERROR_WORD));
+        end else begin
+          note($sformatf("error word %h waiting %0d cycles after the configuration beat", m_axis_tdata,
+                         edge_count - start));
+        end
+      end
+      apply_reset(4);
+      sink_mode = SINK_READY;
+      drain(10);
+      check_error_after(waiting ? "error word after a reset with an error word waiting"
+                                : "error word after a reset that followed a configuration beat");
+      check_tile_after("tile after reset between an error and its error word", "rand_07");
+    end
+
+    // Reset in the first cycle after the error word of a configuration beat is taken, which also drops its
+    // tile_done
+    set_backpressure(1'b0);
+    if (!load_tile("rand_07")) return;
+    step("reset in the first cycle after a configuration-beat error word is taken");
+    taken = words_checked;
+    fork
+      send_cut_tile(3 * BANDS, 1'b1);
+      begin
+        start = edge_count;
+        do begin
+          @(negedge clk);
+          #(period_ns / 8.0);
+        end while (!(m_axis_tvalid && m_axis_tready && m_axis_tlast) && edge_count - start < STALL_LIMIT);
+        note($sformatf("error word taken at edge %0d, rst_n low from the cycle after", edge_count + 1));
+        apply_reset(4);
+      end
+    join
+    drain(10);
+    if (words_checked != taken + 1) begin
+      fail($sformatf("%0d words taken before the reset, expected the error word alone", words_checked - taken));
+    end
+    check_error_after("error word after a reset in the cycle after an error word");
+    check_tile_after("tile after reset in the cycle after an error word", "rand_07");
   endtask
 
   // BIST request at a given beat
