// Source gap testbench

// Every delay below is a fraction of the clock period, which is never zero
/* verilator lint_off ZERODLY */

module source_gaps_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONFIG_BEATS = 145;
  localparam int BANDS = 16;
  localparam int MAX_PIXELS = 4096;
  localparam int MAX_PASSES = 15;
  localparam int MAX_SPANS = MAX_PASSES + 3;
  localparam int LATENCY = 17;
  localparam int FILE_WORDS = 1 << 17;
  localparam int STALL_LIMIT = 300000;
  localparam int QUIET_CYCLES = 100;
  localparam int ERROR_LIMIT = 20;

  // Clock
  real period_ns = 7.14;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic        rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         tile_done;
  wire  [7:0]  scan_out;
  wire         bist_ack;
  wire  [31:0] bist_a_dout;
`ifndef SINGLE_PORT
  wire  [31:0] bist_b_dout;
`endif

  // Release 4.0 has no BIST port b
  edelweiss_mfd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tile_done     (tile_done),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .bist_en       (1'b0),
    .bist_ack      (bist_ack),
    .bist_sel      (3'd0),
    .bist_a_men    (1'b0),
    .bist_a_wen    (1'b0),
    .bist_a_ren    (1'b0),
    .bist_a_addr   (8'h00),
    .bist_a_din    (32'h0),
    .bist_a_bm     (32'h0),
`ifdef SINGLE_PORT
    .bist_a_dout   (bist_a_dout)
`else
    .bist_a_dout   (bist_a_dout),
    .bist_b_men    (1'b0),
    .bist_b_wen    (1'b0),
    .bist_b_ren    (1'b0),
    .bist_b_addr   (8'h00),
    .bist_b_din    (32'h0),
    .bist_b_bm     (32'h0),
    .bist_b_dout   (bist_b_dout)
`endif
  );

  // Run settings
  string cases_dir = "tests/cases";
  string case_name = "workload";
  string pattern = "none";
  int    every = 0;
  int    idle_run = 1;
  real   idle_percent = 0.0;
  int    idle_ppm = 0;
  int    seed = 1;
  int    run_cycles = 3000000;

  // Random numbers
  // Own generators, so that runs repeat on every simulator. The gap pattern has a generator to itself, so that
  // the data driven in idle cycles never moves a gap.
  int unsigned gap_state = 32'h2545_f491;
  int unsigned noise_state = 32'h6c07_8965;

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Failure reporting
  int    edge_count = 0;
  int    errors = 0;

  function automatic void finish_run();
    if (errors == 0) $display("source-gaps: PASS");
    else $display("source-gaps: FAIL with %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  // Case file
  logic [32:0] file_words [FILE_WORDS];
  int          file_length;
  int          pixels;
  int          passes;
  int          total_beats;
  logic [15:0] config_words [CONFIG_BEATS];
  logic [15:0] pixel_words [BANDS * MAX_PIXELS];
  logic [31:0] expected_words [MAX_PIXELS];

  function automatic bit load_case(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return 1'b0;
    end
    $fclose(descriptor);

    // Mark every word unread, so that the file's length shows as the first word still marked
    for (int i = 0; i < FILE_WORDS; i++) file_words[i] = {1'b1, 32'h0};
    $readmemh(path, file_words);
    file_length = 0;
    while (file_length < FILE_WORDS && !file_words[file_length][32]) file_length++;
    if (file_length < 2) begin
      fail($sformatf("case file %s holds no header", path));
      return 1'b0;
    end

    pixels = int'(file_words[0][31:0]);
    passes = int'(file_words[1][31:0]);
    if (pixels < 1 || pixels > MAX_PIXELS || passes < 0 || passes > MAX_PASSES) begin
      fail($sformatf("case file %s: bad header N=%0d P=%0d", path, pixels, passes));
      return 1'b0;
    end
    if (file_length != 2 + CONFIG_BEATS + (BANDS + 1) * pixels) begin
      fail($sformatf("case file %s: %0d words, expected %0d", path, file_length,
                     2 + CONFIG_BEATS + (BANDS + 1) * pixels));
      return 1'b0;
    end
    for (int i = 0; i < CONFIG_BEATS; i++) config_words[i] = file_words[2 + i][15:0];
    for (int i = 0; i < BANDS * pixels; i++) pixel_words[i] = file_words[2 + CONFIG_BEATS + i][15:0];
    for (int n = 0; n < pixels; n++) expected_words[n] = file_words[2 + CONFIG_BEATS + BANDS * pixels + n][31:0];
    total_beats = CONFIG_BEATS + (passes + 2) * BANDS * pixels;
    return 1'b1;
  endfunction

  // Stream beats
  // Span 0 is the configuration packet, spans 1 to P the iteration passes, P + 1 the covariance pass and P + 2
  // the scoring pass. A span ends at the edge at which its last beat is accepted, and the scoring pass at
  // tile_done. The work that follows a pass (centroid update, FP32 phase) falls to the next span, because the
  // next pass's first beats are accepted into the input register at once and wait there through it.
  function automatic int span_of(int beat);
    if (beat < CONFIG_BEATS) return 0;
    return 1 + (beat - CONFIG_BEATS) / (BANDS * pixels);
  endfunction

  function automatic string span_name(int span);
    if (span == 0) return "configuration";
    if (span <= passes) return $sformatf("iteration_%0d", span);
    if (span == passes + 1) return "covariance";
    return "scoring";
  endfunction

  function automatic logic [17:0] beat_word(int beat);
    int position;
    if (beat < CONFIG_BEATS) return {beat == CONFIG_BEATS - 1, 1'b1, config_words[beat]};
    position = (beat - CONFIG_BEATS) % (BANDS * pixels);
    return {position == BANDS * pixels - 1, 1'b0, pixel_words[position]};
  endfunction

  // Gap pattern, drawn in each cycle in which no beat is on the bus
  int transfers_since_gap = 0;
  int run_left = 0;

  function automatic bit gap_now();
    case (pattern)
      "fixed": return every > 0 && (transfers_since_gap >= every || run_left > 0);
      "random": return xorshift(gap_state) % 32'd1000000 < 32'(idle_ppm);
      default: return 1'b0;
    endcase
  endfunction

  // Measurements
  int span = -1;
  int span_last_beat [MAX_SPANS];
  int span_idle [MAX_SPANS];
  int span_idle_ready [MAX_SPANS];
  int span_wait [MAX_SPANS];
  int span_longest [MAX_SPANS];
  int pause = 0;
  int span_beats [MAX_SPANS];
  int idle_before = 0;
  int wait_before = 0;
  int beat15_edge [MAX_PIXELS];
  int words_taken = 0;
  int tile_start_edge = -1;
  int tile_done_edge = -1;
  int tile_done_count = 0;
  int tlast_edge = -10;
  int latency_min = 0;
  int latency_max = 0;
  int last_progress_edge = 0;

  // Bus state: what was driven and seen in the cycle before the edge being checked
  int   next_beat = 0;
  bit   armed = 1'b0;
  bit   driven_valid = 1'b0;
  bit   driven_idle = 1'b0;
  logic seen_s_ready;
  logic [31:0] seen_m_data;
  logic seen_m_last;
  logic seen_m_valid;
  logic seen_tile_done;

  always @(posedge clk) edge_count = edge_count + 1;

  // Check each edge half a cycle late, from the inputs driven and the outputs captured at the falling edge before
  // it, so that no check races the design's own updates at the edge.
  function automatic void check_edge(int at);
    bit s_transfer;
    bit m_transfer;
    int beat_span;
    int position;
    int latency;

    s_transfer = driven_valid && seen_s_ready === 1'b1;
    m_transfer = seen_m_valid === 1'b1;
    if (s_transfer || m_transfer || seen_tile_done === 1'b1) last_progress_edge = at;

    // Count the cycle ending at this edge
    if (tile_start_edge >= 0) span = span_of(next_beat < total_beats ? next_beat : total_beats - 1);
    if (span >= 0) begin
      span_idle[span] += int'(driven_idle);
      span_idle_ready[span] += int'(driven_idle && seen_s_ready === 1'b1);
      span_wait[span] += int'(driven_valid && seen_s_ready !== 1'b1);
    end else begin
      idle_before += int'(driven_idle);
      wait_before += int'(driven_valid && seen_s_ready !== 1'b1);
    end

    // Count a pause where it ends, by the beat offered after it
    if (driven_idle) begin
      pause++;
    end else begin
      if (span >= 0 && pause > span_longest[span]) span_longest[span] = pause;
      pause = 0;
    end

    // Input beats
    if (s_transfer) begin
      beat_span = span_of(next_beat);
      if (next_beat == 0) tile_start_edge = at;
      span_beats[beat_span]++;
      span_last_beat[beat_span] = at;
      if (beat_span == passes + 2) begin
        position = (next_beat - CONFIG_BEATS) % (BANDS * pixels);
        if (position % BANDS == BANDS - 1) beat15_edge[position / BANDS] = at;
      end
      next_beat++;
      transfers_since_gap++;
    end

    // Result words
    if (m_transfer) begin
      if (words_taken >= pixels) begin
        fail($sformatf("extra result word %h last %b after %0d words", seen_m_data, seen_m_last, pixels));
      end else begin
        if (seen_m_data !== expected_words[words_taken] || seen_m_last !== (words_taken == pixels - 1)) begin
          fail($sformatf("word %0d: expected %h last %b, got %h last %b", words_taken,
                         expected_words[words_taken], words_taken == pixels - 1, seen_m_data, seen_m_last));
        end
        if (beat15_edge[words_taken] < 0) begin
          fail($sformatf("word %0d taken before its pixel's last scoring beat", words_taken));
        end else begin
          latency = at - beat15_edge[words_taken];
          if (words_taken == 0 || latency < latency_min) latency_min = latency;
          if (words_taken == 0 || latency > latency_max) latency_max = latency;
          if (latency != LATENCY) begin
            fail($sformatf("word %0d: latency %0d cycles, specified %0d", words_taken, latency, LATENCY));
          end
        end
      end
      words_taken++;
      if (seen_m_last === 1'b1) tlast_edge = at;
    end

    // Tile done pulse in the cycle after the TLAST word
    if (seen_tile_done === 1'b1) begin
      tile_done_count++;
      if (tile_done_count > 1) fail("second tile_done pulse");
      else if (tlast_edge != at - 1) fail($sformatf("tile_done without a TLAST word taken at edge %0d", at - 1));
      else tile_done_edge = at;
    end else if (seen_tile_done !== 1'b0) begin
      fail($sformatf("tile_done is %b", seen_tile_done));
    end else if (tlast_edge == at - 1) begin
      fail("no tile_done in the cycle after the TLAST word was taken");
    end
  endfunction

  // Drive the source for the next cycle. A beat once offered stays on the bus until it is taken.
  function automatic void drive_source(bit taken);
    logic [17:0] word;
    driven_idle = 1'b0;
    if (s_axis_tvalid && !taken) return;
    if (next_beat >= total_beats) begin
      s_axis_tvalid = 1'b0;
    end else if (gap_now()) begin
      s_axis_tvalid = 1'b0;
      driven_idle = 1'b1;
      if (transfers_since_gap > 0) run_left = idle_run;
      run_left--;
      transfers_since_gap = 0;
    end else begin
      word = beat_word(next_beat);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = word[15:0];
      s_axis_tuser = word[16];
      s_axis_tlast = word[17];
    end
    if (!s_axis_tvalid) begin
      s_axis_tdata = 16'(xorshift(noise_state));
      s_axis_tuser = xorshift(noise_state) % 2 == 1;
      s_axis_tlast = xorshift(noise_state) % 2 == 1;
    end
  endfunction

  always @(negedge clk) begin
    bit taken;
    if (armed) begin
      taken = driven_valid && seen_s_ready === 1'b1;
      check_edge(edge_count);
      seen_s_ready = s_axis_tready;
      seen_m_data = m_axis_tdata;
      seen_m_last = m_axis_tlast;
      seen_m_valid = m_axis_tvalid;
      seen_tile_done = tile_done;
      drive_source(taken);
      driven_valid = s_axis_tvalid;
    end
  end

  // Report
  function automatic void report();
    int total;
    $display("FIGURE tile_cycles %0d", tile_done_edge - tile_start_edge);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("latency: %0d to %0d cycles over %0d words", latency_min, latency_max, words_taken);
    $display("before the tile: %0d idle cycles, %0d waiting", idle_before, wait_before);
    total = 0;
    for (int s = 0; s <= passes + 2; s++) begin
      int span_begin;
      int span_end;
      span_begin = s == 0 ? tile_start_edge : span_last_beat[s - 1];
      span_end = s == passes + 2 ? tile_done_edge : span_last_beat[s];
      total += span_end - span_begin;
      $display("span %s: cycles %0d, idle %0d, idle while ready %0d, longest pause %0d, waiting %0d, beats %0d",
               span_name(s), span_end - span_begin, span_idle[s], span_idle_ready[s], span_longest[s], span_wait[s],
               span_beats[s]);
    end
    $display("scoring pass: tile_done %0d cycles after its last beat", tile_done_edge - span_last_beat[passes + 2]);
    if (total != tile_done_edge - tile_start_edge) fail("spans do not add up to the tile time");
  endfunction

  // Main sequence
  initial begin
    string pattern_text;
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("every=%d", every));
    void'($value$plusargs("idle_run=%d", idle_run));
    void'($value$plusargs("idle_percent=%f", idle_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    idle_ppm = $rtoi(idle_percent * 10000.0 + 0.5);
    gap_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    noise_state = 32'h6c07_8965 ^ (32'(seed) * 32'h85eb_ca6b);
    if (gap_state == 0) gap_state = 1;
    if (noise_state == 0) noise_state = 1;
    repeat (8) void'(xorshift(gap_state));
    repeat (8) void'(xorshift(noise_state));
    for (int n = 0; n < MAX_PIXELS; n++) beat15_edge[n] = -1;
    for (int s = 0; s < MAX_SPANS; s++) begin
      span_last_beat[s] = 0;
      span_idle[s] = 0;
      span_idle_ready[s] = 0;
      span_wait[s] = 0;
      span_longest[s] = 0;
      span_beats[s] = 0;
    end

    case (pattern)
      "none": pattern_text = "none";
      "fixed": pattern_text = $sformatf("fixed, %0d idle cycles after every %0d beats", idle_run, every);
      "random": pattern_text = $sformatf("random, %0.4f%% idle cycles, seed %0d", real'(idle_ppm) / 10000.0, seed);
      default: pattern_text = pattern;
    endcase
    $display("Edelweiss-MFD source gap testbench: case %s/%s, source %s, clock %0.3f ns", cases_dir, case_name,
             pattern_text, period_ns);
    if (pattern != "none" && pattern != "fixed" && pattern != "random") begin
      fail($sformatf("unknown pattern %s", pattern));
      finish_run();
    end
    if (pattern == "fixed" && (every < 1 || idle_run < 1)) begin
      fail("the fixed pattern needs +every=N and +idle_run=L of 1 or more");
      finish_run();
    end
    if (pattern == "random" && (idle_ppm < 1 || idle_ppm > 900000)) begin
      fail($sformatf("the random pattern needs +idle_percent between 0.0001 and 90, got %0f", idle_percent));
      finish_run();
    end
    if (!load_case($sformatf("%s/%s.tile.hex", cases_dir, case_name))) finish_run();
    $display("case: N %0d, P %0d, %0d beats", pixels, passes, total_beats);

    // Power-on reset, then the sink ready for good
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge clk);
    m_axis_tready = 1'b1;
    seen_s_ready = s_axis_tready;
    seen_m_data = m_axis_tdata;
    seen_m_last = m_axis_tlast;
    seen_m_valid = m_axis_tvalid;
    seen_tile_done = tile_done;
    drive_source(1'b0);
    driven_valid = s_axis_tvalid;
    last_progress_edge = edge_count;
    armed = 1'b1;

    // Run to the tile's end, then watch for stray words
    while (tile_done_edge < 0) begin
      @(negedge clk);
      if (edge_count - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("time-out, no transfer for %0d cycles after %0d beats and %0d words", STALL_LIMIT,
                       next_beat, words_taken));
        finish_run();
      end
      if (edge_count > run_cycles) begin
        fail($sformatf("time-out after %0d cycles, %0d beats of %0d and %0d words of %0d", run_cycles, next_beat,
                       total_beats, words_taken, pixels));
        finish_run();
      end
    end
    repeat (QUIET_CYCLES) @(negedge clk);
    if (next_beat != total_beats) fail($sformatf("%0d beats of %0d accepted", next_beat, total_beats));
    if (words_taken != pixels) fail($sformatf("%0d result words, expected %0d", words_taken, pixels));
    report();
    finish_run();
  end
endmodule
