# Release 2.1, unit benches: the scan enable of the gated units and the clock gate's cell in their builds, and
# the check of every clock gate's enable against its group's load condition (gates_tb, run_gates.sh).
# Applied on release 2.0's patches.
diff -ruN a/tests/unit/axis_out_tb.sv b/tests/unit/axis_out_tb.sv
--- a/tests/unit/axis_out_tb.sv	2026-12-25 07:15:32.884009453 +0000
+++ b/tests/unit/axis_out_tb.sv	2026-12-25 07:15:32.892123832 +0000
@@ -6,6 +6,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        push = 1'b0;
   logic [31:0] push_data = '0;
   logic        push_last = 1'b0;
diff -ruN a/tests/unit/divider_tb.sv b/tests/unit/divider_tb.sv
--- a/tests/unit/divider_tb.sv	2026-12-25 07:15:32.884379829 +0000
+++ b/tests/unit/divider_tb.sv	2026-12-25 07:15:32.890699362 +0000
@@ -8,6 +8,7 @@
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
+  logic        scan_en = 1'b0;
   logic        counts_clear = 1'b0;
   logic        count_increment = 1'b0;
   logic [2:0]  count_class = '0;
diff -ruN a/tests/unit/gate_conditions.svh b/tests/unit/gate_conditions.svh
--- a/tests/unit/gate_conditions.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/gate_conditions.svh	2026-12-25 07:15:32.892280592 +0000
@@ -0,0 +1,179 @@
+// Clock gate load conditions
+
+// Each row names a gate below the design's top and the condition under which its registers must load.
+// Bracketed names in a path take the indices of the enclosing generate loops, in order. A row is `GATE for a
+// gate that opens in reset, and `GATE_NO_RESET for one that follows its condition in reset too.
+// Conditions are timed from the last band of a pixel, or from a read, where the design allows, rather than
+// taken from the signals that the gate's own enable decodes.
+
+// Pixel timing
+wire [4:0] after_pixel = `DUT.u_sequencer.post_count;
+wire       iteration_pass = `DUT.pass_kind == 2'd0;
+wire       covariance_pass = `DUT.pass_kind == 2'd1;
+wire       scoring_pass = `DUT.pass_kind == 2'd2;
+
+// The argmin decides 4 cycles after the last band, once its distance has landed, and each lane steps through
+// the pixel from the next cycle on. A product reaches the accumulators 3 cycles after its operands.
+wire classify = after_pixel == 5'd4;
+wire classified = after_pixel == 5'd5;
+wire centering = covariance_pass && after_pixel == 5'd8;
+wire band_sum_write = iteration_pass && (after_pixel == 5'd8 || after_pixel == 5'd9);
+wire covariance_read = covariance_pass && after_pixel >= 5'd9 && after_pixel <= 5'd25;
+wire score_product = scoring_pass && (after_pixel == 5'd11 || after_pixel == 5'd12);
+wire covariance_write = covariance_pass && after_pixel >= 5'd12 && after_pixel <= 5'd28;
+
+// Delay each beat to its product
+logic [2:0] beat_delay;
+
+always @(posedge clk) begin
+  if (!reset_n) beat_delay <= '0;
+  else beat_delay <= {beat_delay[1:0], `DUT.pixel_process};
+end
+
+wire beat_product = beat_delay[2] && reset_n;
+
+// Count the bands of a pixel
+logic [3:0] beat_band;
+
+always @(posedge clk) begin
+  if (!reset_n || `DUT.counters_clear) beat_band <= '0;
+  else if (`DUT.pixel_process) beat_band <= beat_band + 4'd1;
+end
+
+wire band_beat = `DUT.pixel_process;
+wire last_band_beat = `DUT.pixel_process && beat_band == 4'd15;
+
+// Lane and bank gates
+for (genvar k = 0; k < 8; k++) begin : lane
+  wire addressed = `DUT.lane_bank[k].u_lane.request_read || `DUT.lane_bank[k].u_lane.request_write
+                || (`DUT.lane_bank[k].u_lane.centroid_write && `DUT.lane_bank[k].u_lane.centroid_class == 3'(k));
+  wire central_read = `DUT.central_read && `DUT.central_read_bank == 3'(k);
+  wire central_write = `DUT.central_write && (`DUT.central_write_all || `DUT.central_write_bank == 3'(k));
+  wire a_read = `DUT.lane_bank[k].u_bank.u_sram.A_BIST_EN
+              ? `DUT.lane_bank[k].u_bank.u_sram.A_BIST_MEN && `DUT.lane_bank[k].u_bank.u_sram.A_BIST_REN
+              : `DUT.lane_bank[k].u_bank.u_sram.A_MEN && `DUT.lane_bank[k].u_bank.u_sram.A_REN;
+  wire b_read = `DUT.lane_bank[k].u_bank.u_sram.B_BIST_EN
+              ? `DUT.lane_bank[k].u_bank.u_sram.B_BIST_MEN && `DUT.lane_bank[k].u_bank.u_sram.B_BIST_REN
+              : `DUT.lane_bank[k].u_bank.u_sram.B_MEN && `DUT.lane_bank[k].u_bank.u_sram.B_REN;
+  logic addressed_before;
+  logic a_read_before;
+  logic b_read_before;
+
+  always @(posedge clk) begin
+    addressed_before <= addressed;
+    a_read_before <= a_read;
+    b_read_before <= b_read;
+  end
+
+  // Clock the lane while the sequencer runs the lanes, and for a central request to it and one edge after
+  `GATE(unit, lane_bank[k].u_lane.u_lane_cg, `DUT.u_sequencer.lanes_on || addressed || addressed_before)
+
+  // Load centroid band b in the cycle after the sequencer writes centroid (class k, band b)
+  for (genvar b = 0; b < 16; b++) begin : band
+    logic written;
+
+    always @(posedge clk) begin
+      written <= reset_n && `DUT.centroid_write && `DUT.centroid_class == 3'(k) && `DUT.centroid_band == 4'(b);
+    end
+
+    `GATE_NO_RESET(centroid, lane_bank[k].u_lane.centroid_store[b].u_centroid_cg, written && reset_n)
+  end
+
+  // Center the own bands at step 3 of a covariance pixel
+  `GATE_NO_RESET(center_difference, lane_bank[k].u_lane.u_center_difference_cg, centering)
+
+  // Accumulate distances and score products
+  `GATE_NO_RESET(distance, lane_bank[k].u_lane.u_distance_cg, beat_product)
+  `GATE_NO_RESET(partial, lane_bank[k].u_lane.u_partial_cg, score_product)
+
+  // Address port A for centering, covariance and central reads
+  `GATE_NO_RESET(a_address, lane_bank[k].u_lane.u_a_address_cg, classified || covariance_read || central_read)
+
+  // Address port B for the centering read and every write, with data for the writes alone
+  `GATE_NO_RESET(b_address, lane_bank[k].u_lane.u_b_address_cg,
+                 classified || band_sum_write || covariance_write || central_write)
+  `GATE_NO_RESET(b_data, lane_bank[k].u_lane.u_b_data_cg, band_sum_write || covariance_write || central_write)
+
+  // Capture a port's read data in the cycle after the macro took the read
+  `GATE(a_capture, lane_bank[k].u_bank.u_a_capture_cg, a_read_before)
+  `GATE(b_capture, lane_bank[k].u_bank.u_b_capture_cg, b_read_before)
+end
+
+// Buffer bands 0 to 14, and pass the pixel on with band 15
+for (genvar b = 0; b < 15; b++) begin : input_band
+  `GATE_NO_RESET(buffer, u_axis_in.buffer_entry[b].u_buffer_cg, band_beat && beat_band == 4'(b))
+end
+
+`GATE_NO_RESET(post_pixel, u_axis_in.u_post_pixel_cg, last_band_beat)
+
+// Clear or advance the pixel count
+`GATE(pixel_count, u_axis_in.u_pixel_cg, `DUT.counters_clear || last_band_beat)
+
+// Count the words in the output
+logic [2:0] words_held;
+wire        word_push = `DUT.push;
+wire        word_pop = `DUT.m_axis_tvalid && `DUT.m_axis_tready;
+
+always @(posedge clk) begin
+  if (!reset_n) words_held <= '0;
+  else words_held <= words_held + 3'(word_push) - 3'(word_pop);
+end
+
+// Load a back slot when a push fills it, and slots 1 and 2 on every pop, which moves the next slot forward.
+// The tail has no slot behind it and loads on its pushes alone.
+for (genvar i = 1; i < 4; i++) begin : output_slot
+  wire filled = word_push && words_held - 3'(word_pop) == 3'(i);
+
+  `GATE(slot, u_axis_out.back_slot[i].u_slot_cg, filled || (i < 3 && word_pop))
+end
+
+// Clear the class counts, or count a pixel of an iteration pass in its class
+for (genvar c = 0; c < 8; c++) begin : class_count
+  `GATE(count, u_divider.class_count[c].u_count_cg,
+        `DUT.counts_clear || (classified && iteration_pass && `DUT.class_index == 3'(c)))
+end
+
+// Time each divide from its band sum read
+logic [3:0] since_sum_read;
+
+always @(posedge clk) begin
+  if (!reset_n) since_sum_read <= 4'd15;
+  else if (`DUT.u_sequencer.update_issue) since_sum_read <= 4'd1;
+  else if (since_sum_read != 4'd15) since_sum_read <= since_sum_read + 4'd1;
+end
+
+// Take the sum as it returns from the bank 3 cycles after the read, the divisor in the next cycle, then
+// shift two quotient bits in each of six divide steps
+`GATE_NO_RESET(held, u_divider.u_held_cg, reset_n && since_sum_read == 4'd3)
+`GATE_NO_RESET(divisor, u_divider.u_divisor_cg, reset_n && since_sum_read == 4'd4)
+`GATE_NO_RESET(remainder, u_divider.u_remainder_cg, reset_n && since_sum_read >= 4'd4 && since_sum_read <= 4'd10)
+`GATE_NO_RESET(quotient, u_divider.u_quotient_cg, reset_n && since_sum_read >= 4'd5 && since_sum_read <= 4'd10)
+
+// Score each classified pixel after its last score product, and form each result or error word
+`GATE_NO_RESET(score_pixel, u_score.u_pixel_cg, classified)
+`GATE_NO_RESET(score_sum, u_score.u_sum_cg, scoring_pass && after_pixel == 5'd13)
+`GATE(push_data, u_score.u_push_data_cg, (scoring_pass && after_pixel == 5'd14) || `DUT.error_word)
+
+// Shift the copy tags through the copy
+wire copy_phase = `DUT.u_sequencer.state == `DUT.u_sequencer.PrepareCopy;
+
+`GATE_NO_RESET(copy_tag, u_sequencer.u_copy_tag_cg, copy_phase)
+
+// Register each copied word as it returns 3 cycles after its read, unless BIST entry ended the copy first
+logic [2:0] copy_read;
+
+always @(posedge clk) begin
+  if (!reset_n) copy_read <= '0;
+  else copy_read <= {copy_read[1] && copy_phase, copy_read[0] && copy_phase, `DUT.u_sequencer.copy_issue};
+end
+
+`GATE_NO_RESET(copy_value, u_sequencer.u_copy_value_cg, copy_read[2] && reset_n)
+
+// Follow the pixel count through a first pass
+`GATE(last_pixel, u_sequencer.u_last_pixel_cg, `DUT.u_sequencer.first_pass)
+
+// Take the argmin's class
+`GATE(class_index, u_argmin.u_class_index_cg, classify)
+
+// Clock the FP32 unit through its phase
+`GATE(fp32_unit, u_fp32_cg, `DUT.fp32_phase)
diff -ruN a/tests/unit/gates_tb.sv b/tests/unit/gates_tb.sv
--- a/tests/unit/gates_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/gates_tb.sv	2026-12-25 07:15:32.891700082 +0000
@@ -0,0 +1,338 @@
+// Clock gate enable check
+
+package gate_registry;
+  localparam int MAX_GATES = 1024;
+
+  // Counters sit in fixed arrays, because the monitors update them on every edge
+  string  probe_paths [$];
+  bit     probe_cells [$];
+  longint probe_clock_edges [2 * MAX_GATES];
+  string  names [$];
+  longint edges [MAX_GATES];
+  longint gated [MAX_GATES];
+  longint load_opens [MAX_GATES];
+  longint closes [MAX_GATES];
+  longint mismatches [MAX_GATES];
+  longint mismatch_total = 0;
+  string  fault_gate = "";
+  int     fault_index = -1;
+  bit     fault_stuck = 1'b0;
+
+  function automatic int add_probe(string path, bit is_cell);
+    if (probe_paths.size() == 2 * MAX_GATES) $fatal(1, "gates: more than %0d gate probes", 2 * MAX_GATES);
+    probe_paths.push_back(path);
+    probe_cells.push_back(is_cell);
+    return probe_paths.size() - 1;
+  endfunction
+
+  function automatic int add(string name);
+    if (names.size() == MAX_GATES) $fatal(1, "gates: more than %0d table rows", MAX_GATES);
+    names.push_back(name);
+    return names.size() - 1;
+  endfunction
+
+  // Put the scope's generate indices, in order, in place of the bracketed names of the path.
+  // Numeric indices of the path stay as written.
+  function automatic string gate_name(string path, string scope);
+    int values [$];
+    string name;
+    int position;
+    int value;
+    bit in_index;
+    value = 0;
+    in_index = 1'b0;
+    foreach (scope[i]) begin
+      if (scope[i] == "[") begin
+        in_index = 1'b1;
+        value = 0;
+      end else if (scope[i] == "]") begin
+        in_index = 1'b0;
+        values.push_back(value);
+      end else if (in_index) begin
+        value = value * 10 + int'(scope[i] - "0");
+      end
+    end
+    name = "";
+    position = 0;
+    while (position < path.len()) begin
+      if (path[position] == "[" && position + 1 < path.len() && !(path[position + 1] inside {["0":"9"]})) begin
+        if (values.size() == 0) return {"(too few generate indices for ", path, ")"};
+        name = {name, $sformatf("[%0d]", values.pop_front())};
+        while (position < path.len() && path[position] != "]") position++;
+      end else begin
+        name = {name, string'(path[position])};
+      end
+      position++;
+    end
+    return name;
+  endfunction
+endpackage
+
+// Record every gate of the elaborated design and count the edges at its clock input
+module gate_probe #(
+  parameter bit CELL = 1'b0
+) (
+  input logic clk
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  int index = -1;
+
+  initial index = gate_registry::add_probe($sformatf("%m"), CELL);
+
+  if (!CELL) begin : clock_count
+    always @(posedge clk) if (index >= 0) gate_registry::probe_clock_edges[index]++;
+  end
+endmodule
+
+bind clock_gate gate_probe u_gate_probe (.clk(clk));
+bind sg13g2_slgcp_1 gate_probe #(.CELL(1'b1)) u_gate_probe (.clk(CLK));
+
+// Compare one gate's clock with its load condition
+module gate_monitor #(
+  parameter bit RESET_OPENS = 1'b1
+) (
+  input logic clk,
+  input logic reset_n,
+  input logic scan_en,
+  input logic load,
+  input logic gclk
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int REPORT_LIMIT = 5;
+
+  int     index = -1;
+  longint edge_number = 0;
+  longint pulses = 0;
+  longint pulses_checked = 0;
+  bit     expected;
+  bit     load_only;
+  bit     load_sampled;
+  bit     reset_n_sampled;
+  bit     scan_en_sampled;
+  bit     sampled = 1'b0;
+  bit     reset_seen = 1'b0;
+  int     seen;
+
+  always @(posedge gclk) pulses++;
+
+  // Sample the condition as the gate's latch does, at the rising edge. Comparison starts at the first edge in
+  // reset, because a run with random initial values can leave the reset released until then.
+  always @(posedge clk) begin
+    edge_number++;
+    if (!reset_n) reset_seen = 1'b1;
+    load_sampled = load;
+    reset_n_sampled = reset_n;
+    scan_en_sampled = scan_en;
+    expected = load || (RESET_OPENS && !reset_n) || scan_en;
+    load_only = load && reset_n && !scan_en;
+    sampled = reset_seen;
+  end
+
+  // Count the gated edges of the cycle once the clock is low again
+  always @(negedge clk) begin
+    seen = int'(pulses - pulses_checked);
+    pulses_checked = pulses;
+    if (sampled && index >= 0) begin
+      gate_registry::edges[index]++;
+      if (seen != 0) gate_registry::gated[index]++;
+      if (load_only && seen == 1) gate_registry::load_opens[index]++;
+      if (!expected && seen == 0) gate_registry::closes[index]++;
+      if (seen != int'(expected)) begin
+        gate_registry::mismatches[index]++;
+        gate_registry::mismatch_total++;
+        if (gate_registry::mismatches[index] <= REPORT_LIMIT) begin
+          $error("gate %s: %0d gated edges at edge %0d, expected %0d (load %0b, reset_n %0b, scan_en %0b)",
+                 gate_registry::names[index], seen, edge_number, int'(expected), load_sampled, reset_n_sampled,
+                 scan_en_sampled);
+        end
+      end
+    end
+  end
+endmodule
+
+module gates_tb;
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam int MISMATCH_LIMIT = 200;
+
+  edelweiss_mfd_tb harness ();
+
+  `define DUT harness.dut
+
+  logic clk;
+  logic reset_n;
+  logic scan_en;
+  bit   fault_armed = 1'b0;
+  bit   inventory_failed = 1'b0;
+  longint clock_edges = 0;
+  string top_scope;
+
+  initial top_scope = $sformatf("%m");
+
+  assign clk = harness.clk;
+  assign reset_n = `DUT.reset_n;
+  assign scan_en = `DUT.scan_en;
+
+  always @(posedge clk) clock_edges++;
+
+  // Name a probe by its gate's path below the design's top
+  function automatic string probe_gate(string path);
+    string prefix;
+    string suffix;
+    prefix = {top_scope, ".harness.dut."};
+    suffix = ".u_gate_probe";
+    if (path.len() <= prefix.len() + suffix.len() || path.substr(0, prefix.len() - 1) != prefix) return "";
+    return path.substr(prefix.len(), path.len() - suffix.len() - 1);
+  endfunction
+
+  // Monitor one gate: `GATE(label, path below the design's top, load condition), for a gate that opens in reset,
+  // or `GATE_NO_RESET for one whose registers have no reset and which follows its condition in reset too.
+  // A fault plusarg naming the gate forces its enable input from the first edge after the power-on reset.
+  `define GATE_ROW(label, path, condition, reset_opens) \
+    gate_monitor #(.RESET_OPENS(reset_opens)) label ( \
+      .clk(clk), \
+      .reset_n(reset_n), \
+      .scan_en(scan_en), \
+      .load(condition), \
+      .gclk(`DUT.path.gclk) \
+    ); \
+    initial begin \
+      label.index = gate_registry::add(gate_registry::gate_name(`"path`", $sformatf("%m"))); \
+      wait (fault_armed); \
+      if (gate_registry::fault_gate == gate_registry::names[label.index]) begin \
+        if (gate_registry::fault_stuck) force `DUT.path.enable = 1'b1; \
+        else force `DUT.path.enable = 1'b0; \
+        gate_registry::fault_index = label.index; \
+        $display("gates: enable of %s stuck at %0d from edge %0d on", gate_registry::names[label.index], \
+                 gate_registry::fault_stuck, label.edge_number + 1); \
+      end \
+    end
+
+  `define GATE(label, path, condition) `GATE_ROW(label, path, condition, 1'b1)
+  `define GATE_NO_RESET(label, path, condition) `GATE_ROW(label, path, condition, 1'b0)
+
+  `include "gate_conditions.svh"
+
+  // Read the planted fault
+  initial begin
+    string stuck;
+    void'($value$plusargs("gate_fault=%s", gate_registry::fault_gate));
+    if ($value$plusargs("gate_stuck=%s", stuck)) begin
+      if (stuck == "1") gate_registry::fault_stuck = 1'b1;
+      else if (stuck != "0") $fatal(1, "gates: +gate_stuck must be 0 or 1, not %s", stuck);
+    end
+  end
+
+  // Arm the fault once the power-on reset is over, with the clock low
+  initial begin
+    wait (reset_n === 1'b0);
+    wait (reset_n === 1'b1);
+    @(negedge clk);
+    fault_armed = 1'b1;
+  end
+
+  // Match the table against the design's clock_gate instances. Every gate cell must sit in one.
+  initial begin
+    string name;
+    string parent;
+    bit listed [string];
+    bit found [string];
+    #1;
+    foreach (gate_registry::probe_paths[i]) begin
+      name = probe_gate(gate_registry::probe_paths[i]);
+      if (name == "") begin
+        $error("gates: clock gate %s lies outside the design", gate_registry::probe_paths[i]);
+        inventory_failed = 1'b1;
+      end else if (!gate_registry::probe_cells[i]) begin
+        found[name] = 1'b1;
+      end
+    end
+    foreach (gate_registry::probe_paths[i]) begin
+      name = probe_gate(gate_registry::probe_paths[i]);
+      if (!gate_registry::probe_cells[i] || name == "") continue;
+      parent = "";
+      for (int j = name.len() - 1; j > 0; j--) begin
+        if (name[j] == ".") begin
+          parent = name.substr(0, j - 1);
+          break;
+        end
+      end
+      if (!found.exists(parent)) begin
+        $error("gates: gate cell %s sits outside the clock_gate wrapper", name);
+        inventory_failed = 1'b1;
+      end
+    end
+    foreach (gate_registry::names[i]) begin
+      if (listed.exists(gate_registry::names[i])) begin
+        $error("gates: table lists %s twice", gate_registry::names[i]);
+        inventory_failed = 1'b1;
+      end
+      listed[gate_registry::names[i]] = 1'b1;
+      if (!found.exists(gate_registry::names[i])) begin
+        $error("gates: table lists %s, which is no clock_gate instance of the design", gate_registry::names[i]);
+        inventory_failed = 1'b1;
+      end
+    end
+    foreach (found[name_found]) begin
+      if (!listed.exists(name_found)) begin
+        $error("gates: clock gate %s has no row in the table", name_found);
+        inventory_failed = 1'b1;
+      end
+    end
+    $display("gates: %0d clock gates and %0d gate cells in the design, %0d rows in the table", found.size(),
+             gate_registry::probe_paths.size() - found.size(), gate_registry::names.size());
+    if (gate_registry::fault_gate != "" && !listed.exists(gate_registry::fault_gate)) begin
+      $fatal(1, "gates: fault gate %s is not in the table", gate_registry::fault_gate);
+    end
+    if (inventory_failed) $finish;
+  end
+
+  // Stop at the first mismatch of a planted fault, and after too many on any run
+  always @(negedge clk) begin
+    #0;
+    if (gate_registry::fault_index >= 0 && gate_registry::mismatches[gate_registry::fault_index] > 0) begin
+      $display("gates: fault on %s caught", gate_registry::fault_gate);
+      $finish;
+    end
+    if (gate_registry::mismatch_total >= MISMATCH_LIMIT) begin
+      $display("gates: stopping after %0d mismatches", gate_registry::mismatch_total);
+      $finish;
+    end
+  end
+
+  // Report each gate, then the totals
+  final begin
+    longint edges_total;
+    longint gated_total;
+    bit clock_failed;
+    clock_failed = 1'b0;
+    edges_total = 0;
+    gated_total = 0;
+    foreach (gate_registry::names[i]) begin
+      $display("gate %s: %0d edges, %0d gated, %0d opened by load, %0d closed, %0d mismatches",
+               gate_registry::names[i], gate_registry::edges[i], gate_registry::gated[i],
+               gate_registry::load_opens[i], gate_registry::closes[i], gate_registry::mismatches[i]);
+      edges_total += gate_registry::edges[i];
+      gated_total += gate_registry::gated[i];
+    end
+    $display("gates: %0d gates, %0d edges checked, %0d gated edges, %0d mismatches", gate_registry::names.size(),
+             edges_total, gated_total, gate_registry::mismatch_total);
+
+    // Take every gate's clock straight from clk, so that no gate sits behind another
+    foreach (gate_registry::probe_paths[i]) begin
+      if (!gate_registry::probe_cells[i] && gate_registry::probe_clock_edges[i] != clock_edges) begin
+        $error("gate %s: %0d edges at its clock input, clk had %0d", probe_gate(gate_registry::probe_paths[i]),
+               gate_registry::probe_clock_edges[i], clock_edges);
+        clock_failed = 1'b1;
+      end
+    end
+
+    if (gate_registry::mismatch_total == 0 && !inventory_failed && !clock_failed) $display("GATES PASS");
+    else $display("GATES FAIL");
+  end
+endmodule
diff -ruN a/tests/unit/run_gates.sh b/tests/unit/run_gates.sh
--- a/tests/unit/run_gates.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/run_gates.sh	2026-12-25 07:15:32.892360665 +0000
@@ -0,0 +1,137 @@
+#!/usr/bin/env bash
+# Clock gate enable check on the full design
+
+set -euo pipefail
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=$(realpath -m "${1:-$root/build/gates}")
+mode=${2:-all}
+jobs=${3:-4}
+run_seconds=${GATES_RUN_SECONDS:-300}
+
+# Pick the steps: all builds, runs and checks coverage, run skips the build, cover checks earlier logs alone
+case "$mode" in
+  all|build|run|cover) ;;
+  *) echo "usage: $0 [BUILD_DIR] [all|build|run|cover] [JOBS]" >&2; exit 2 ;;
+esac
+if ! [[ "$jobs" =~ ^[1-9][0-9]*$ ]]; then
+  echo "usage: $0 [BUILD_DIR] [all|build|run|cover] [JOBS], JOBS a positive count" >&2
+  exit 2
+fi
+
+# List the testbench runs that together open and close every gate. The reset test alone does, and it also
+# starts from random register values, resets in the middle of beats, copies and divides, and ends tiles in
+# error words.
+cases="$root/tests/cases"
+runs=(
+  "resets:+test=resets +verilator+rand+reset+2 +seed=3 +period_ns=6.666 +cases=$cases"
+)
+
+sram_models=(
+  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
+  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
+)
+cell_models=(
+  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
+  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
+)
+mapfile -t rtl_files < <(cd "$root" && python3 -c \
+  'import json; print("\n".join(json.load(open("design.json"))["files"]))')
+
+mkdir -p "$build"
+
+# Write the runs for the fault planting
+printf '%s\n' "${runs[@]}" > "$build/runs.txt"
+
+# Build the bench
+if [ "$mode" = all ] || [ "$mode" = build ]; then
+  echo "gates: building gates_tb"
+  start=$SECONDS
+  (cd "$root" && verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
+    -Wno-MULTIDRIVEN --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL \
+    --top-module gates_tb -Mdir "$build/gates_tb" -o gates_tb -I"$root/tests/unit" \
+    "${rtl_files[@]}" "${sram_models[@]}" "${cell_models[@]}" \
+    "$root/tb/edelweiss_mfd_tb.sv" "$root/tests/unit/gates_tb.sv") > "$build/build.log" 2>&1 || {
+      echo "gates: gates_tb does not build, see $build/build.log"
+      grep -m5 '%Error' "$build/build.log" | sed 's/^/gates:   /'
+      exit 1
+    }
+  echo "gates: built in $((SECONDS - start)) s"
+fi
+[ "$mode" = build ] && exit 0
+
+# Run the bench once per run, up to JOBS at a time, each log ending with the testbench's and the gate check's
+# verdicts
+run_bench() {
+  local label=$1
+  local log=$2
+  local plusargs
+  read -r -a plusargs <<< "$3"
+  local status=0
+  local start=$SECONDS
+  timeout "$run_seconds" "$build/gates_tb/gates_tb" "${plusargs[@]}" +verilator+error+limit+1000000 \
+    > "$log" 2>&1 || status=$?
+  echo "$status $((SECONDS - start))" > "$log.status"
+}
+
+if [ "$mode" != cover ]; then
+  for run in "${runs[@]}"; do
+    label=${run%%:*}
+    rm -f "$build/run_$label.log.status"
+    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
+      wait -n || true
+    done
+    echo "gates: running $label"
+    run_bench "$label" "$build/run_$label.log" "${run#*:}" &
+  done
+  wait
+fi
+
+failures=0
+for run in "${runs[@]}"; do
+  label=${run%%:*}
+  log="$build/run_$label.log"
+  status=0
+  seconds=0
+  [ -f "$log.status" ] && read -r status seconds < "$log.status"
+  if [ "$status" -ne 0 ]; then
+    echo "gates: $label ended with status $status after $seconds s, see $log"
+    failures=$((failures + 1))
+  elif [ ! -f "$log" ] || ! grep -qx "BENCH PASS" "$log" || ! grep -qx "GATES PASS" "$log"; then
+    echo "gates: $label FAILED after $seconds s, see $log"
+    # Show the gate check's own complaints ahead of the design's assertions
+    complaints='gated edges at edge|edges at its clock input|gates: (table|clock gate|gate cell|stopping)|^ERROR'
+    if [ -f "$log" ]; then
+      { grep -E "$complaints" "$log" || grep -E '%Error' "$log" || true; } | head -10 | sed 's/^/gates:   /' || true
+    fi
+    failures=$((failures + 1))
+  else
+    echo "gates:   $label: $(grep -E '^gates: [0-9]+ gates' "$log" | sed 's/^gates: //') in $seconds s"
+  fi
+done
+
+# Require each gate opened by its load condition and closed in some run
+coverage=
+[ "$failures" -eq 0 ] && coverage=$(for run in "${runs[@]}"; do cat "$build/run_${run%%:*}.log"; done | awk '
+  /^gate [^ ]+: [0-9]+ edges, / {
+    name = $2; sub(/:$/, "", name)
+    gates[name] = 1; opened[name] += $7; closed[name] += $11
+  }
+  END {
+    for (name in gates) {
+      if (opened[name] == 0) print "never opened by its load condition: " name
+      if (closed[name] == 0) print "never closed: " name
+    }
+    if (length(gates) == 0) print "no gate reported"
+  }')
+if [ -n "$coverage" ]; then
+  echo "$coverage" | sort | sed 's/^/gates: /'
+  failures=$((failures + 1))
+fi
+
+if [ "$failures" -eq 0 ]; then
+  echo "gates: PASS"
+else
+  echo "gates: FAIL"
+fi
+[ "$failures" -eq 0 ]
diff -ruN a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
--- a/tests/unit/run_unit.sh	2026-12-25 07:15:32.884230571 +0000
+++ b/tests/unit/run_unit.sh	2026-12-25 07:15:32.891229032 +0000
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
--- a/tests/unit/score_tb.sv	2026-12-25 07:15:32.885338356 +0000
+++ b/tests/unit/score_tb.sv	2026-12-25 07:15:32.890780086 +0000
@@ -8,6 +8,7 @@
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
+  logic         scan_en = 1'b0;
   logic         class_valid = 1'b0;
   logic [2:0]   class_index = '0;
   logic [7:0]   class_invalid = '0;
