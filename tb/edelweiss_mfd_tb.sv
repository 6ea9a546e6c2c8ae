// Edelweiss-MFD top-level testbench

// Every delay below is a fraction of the clock period, which is never zero
/* verilator lint_off ZERODLY */

module edelweiss_mfd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONFIG_BEATS = 145;
  localparam int BANDS = 16;
  localparam int MAX_PIXELS = 4096;
  localparam int LATENCY = 17;
  localparam int TILE_CYCLE_LIMIT = 600000;
  localparam int ACK_ENTRY_EDGES = 9;
  localparam int FILE_WORDS = 1 << 17;
  localparam int STALL_LIMIT = 300000;
  localparam int RUN_EDGE_LIMIT = 6000000;
  localparam int ERROR_LIMIT = 25;

  // Result sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_en = 1'b0;
  wire         bist_ack;
  logic [2:0]  bist_sel = '0;
  logic        bist_a_men = 1'b0;
  logic        bist_a_wen = 1'b0;
  logic        bist_a_ren = 1'b0;
  logic [7:0]  bist_a_addr = '0;
  logic [31:0] bist_a_din = '0;
  logic [31:0] bist_a_bm = '0;
  wire  [31:0] bist_a_dout;
  logic        bist_b_men = 1'b0;
  logic        bist_b_wen = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [7:0]  bist_b_addr = '0;
  logic [31:0] bist_b_din = '0;
  logic [31:0] bist_b_bm = '0;
  wire  [31:0] bist_b_dout;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_en       (bist_en),
    .bist_ack      (bist_ack),
    .bist_sel      (bist_sel),
    .bist_a_men    (bist_a_men),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_addr   (bist_a_addr),
    .bist_a_din    (bist_a_din),
    .bist_a_bm     (bist_a_bm),
    .bist_a_dout   (bist_a_dout),
    .bist_b_men    (bist_b_men),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_addr   (bist_b_addr),
    .bist_b_din    (bist_b_din),
    .bist_b_bm     (bist_b_bm),
    .bist_b_dout   (bist_b_dout)
  );

  // Run state
  string test_name = "workload";
  int    seed = 1;
  int    errors = 0;
  string context_name = "start";
  int    edge_count = 0;
  int    last_progress_edge = 0;

  // Random numbers
  // Own generators, so that runs repeat on every simulator. Draws made once per cycle come from a second
  // generator, so that a seed selects the same cases and settings whatever the design's timing.
  int unsigned random_state = 32'h2545_f491;
  int unsigned noise_state = 32'h6c07_8965;

  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random32();
    return xorshift(random_state);
  endfunction

  function automatic int unsigned noise32();
    return xorshift(noise_state);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Failure reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d (%0.2f ns) [%s]: %s", edge_count, $realtime, context_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("Stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[edge %0d] %s", edge_count, message);
  endfunction

  // Step verdicts
  string step_label = "";
  int    step_errors = 0;

  function automatic void step(string label);
    if (step_label != "") begin
      if (errors == step_errors) note($sformatf("%s: pass", step_label));
      else note($sformatf("%s: FAILED with %0d errors", step_label, errors - step_errors));
    end
    step_label = label;
    step_errors = errors;
    context_name = label;
  endfunction

  // Case storage
  logic [32:0] file_words [FILE_WORDS];
  int          file_length;
  string       case_name = "";
  int          case_pixels_count;
  int          case_passes;
  logic [15:0] case_config [CONFIG_BEATS];
  logic [15:0] case_pixels [BANDS * MAX_PIXELS];
  logic [31:0] case_expected [MAX_PIXELS];
  logic [17:0] stream_beats [$];
  logic [31:0] stream_words [$];
  bit          stream_lasts [$];
  int          stream_tile_done;

  // Case files
  function automatic bit read_hex(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot open case file %s", path));
      return 1'b0;
    end
    $fclose(descriptor);
    for (int i = 0; i < FILE_WORDS; i++) file_words[i] = {1'b1, 32'h0};
    $readmemh(path, file_words);
    file_length = 0;
    while (file_length < FILE_WORDS && !file_words[file_length][32]) file_length++;
    for (int i = file_length; i < FILE_WORDS; i++) begin
      if (!file_words[i][32]) begin
        fail($sformatf("case file %s has a gap at word %0d", path, file_length));
        return 1'b0;
      end
    end
    if (file_length == FILE_WORDS) begin
      fail($sformatf("case file %s is larger than the bench buffer", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_tile(string name);
    int length;
    case_name = name;
    if (!read_hex($sformatf("tests/cases/%s.tile.hex", name))) return 1'b0;
    case_pixels_count = int'(file_words[0][31:0]);
    case_passes = int'(file_words[1][31:0]);
    if (case_pixels_count < 1 || case_pixels_count > MAX_PIXELS || case_passes > 15) begin
      fail($sformatf("case %s: bad header N=%0d P=%0d", name, case_pixels_count, case_passes));
      return 1'b0;
    end
    length = 2 + CONFIG_BEATS + 17 * case_pixels_count;
    if (file_length != length) begin
      fail($sformatf("case %s: %0d words, expected %0d", name, file_length, length));
      return 1'b0;
    end
    for (int i = 0; i < CONFIG_BEATS; i++) case_config[i] = file_words[2 + i][15:0];
    for (int i = 0; i < BANDS * case_pixels_count; i++) begin
      case_pixels[i] = file_words[2 + CONFIG_BEATS + i][15:0];
    end
    for (int n = 0; n < case_pixels_count; n++) begin
      case_expected[n] = file_words[2 + CONFIG_BEATS + BANDS * case_pixels_count + n][31:0];
    end
    return 1'b1;
  endfunction

  function automatic bit load_stream(string name);
    int beats;
    int words;
    int position;
    case_name = name;
    if (!read_hex($sformatf("tests/cases/%s.stream.hex", name))) return 1'b0;
    beats = int'(file_words[0][31:0]);
    if (beats < 0 || beats + 1 >= file_length) begin
      fail($sformatf("case %s: bad beat count %0d", name, beats));
      return 1'b0;
    end
    words = int'(file_words[1 + beats][31:0]);
    if (file_length != 3 + beats + 2 * words) begin
      fail($sformatf("case %s: %0d words, expected %0d", name, file_length, 3 + beats + 2 * words));
      return 1'b0;
    end
    stream_beats.delete();
    stream_words.delete();
    stream_lasts.delete();
    for (int i = 0; i < beats; i++) stream_beats.push_back(file_words[1 + i][17:0]);
    position = 2 + beats;
    for (int i = 0; i < words; i++) stream_words.push_back(file_words[position + i][31:0]);
    position += words;
    for (int i = 0; i < words; i++) stream_lasts.push_back(file_words[position + i][0]);
    stream_tile_done = int'(file_words[position + words][31:0]);
    return 1'b1;
  endfunction

  // Expected results and tiles in flight
  typedef struct {
    logic [31:0] data;
    bit          last;
    int          index;
    int          tile;
    bit          check_latency;
  } result_t;

  typedef struct {
    int    id;
    string name;
    int    words;
    int    errors_before;
  } tile_t;

  result_t expected [$];
  tile_t   tiles_pending [$];
  int      tile_start_edge [int];
  string   tile_names [int];
  int      beat15_edge [MAX_PIXELS];
  int      next_tile_id = 0;
  bit      stream_mode = 1'b0;
  int      tiles_passed = 0;
  int      tiles_failed = 0;
  int      words_checked = 0;
  int      last_tile_cycles = 0;
  int      max_latency = 0;
  int      latency_samples = 0;

  // Stimulus settings
  int sink_mode = SINK_READY;
  int sink_ready_percent = 100;
  int sink_burst = 0;
  int source_gap_percent = 0;
  int source_gap_max = 1;
  bit randomize_unused_bits = 1'b0;

  function automatic void set_backpressure(bit enable);
    if (!enable) begin
      sink_mode = SINK_READY;
      source_gap_percent = 0;
      return;
    end
    sink_mode = SINK_RANDOM;
    case (random_below(4))
      0: sink_ready_percent = 90;
      1: sink_ready_percent = 60;
      2: sink_ready_percent = 35;
      default: sink_ready_percent = 10;
    endcase
    case (random_below(4))
      0: source_gap_percent = 5;
      1: source_gap_percent = 20;
      2: source_gap_percent = 50;
      default: source_gap_percent = 80;
    endcase
    source_gap_max = 1 + random_below(6);
  endfunction

  // Monitor state
  logic        in_rst_n;
  logic        in_s_valid;
  logic        in_m_ready;
  logic        in_bist_en;
  logic [2:0]  in_bist_sel;
  logic        in_a_men;
  logic        in_a_wen;
  logic        in_a_ren;
  logic [7:0]  in_a_addr;
  logic [31:0] in_a_din;
  logic [31:0] in_a_bm;
  logic        in_b_men;
  logic        in_b_wen;
  logic        in_b_ren;
  logic [7:0]  in_b_addr;
  logic [31:0] in_b_din;
  logic [31:0] in_b_bm;

  bit          seen_valid = 1'b0;
  logic        seen_s_ready;
  logic [31:0] seen_m_data;
  logic        seen_m_last;
  logic        seen_m_valid;
  logic        seen_tile_done;
  logic        seen_bist_ack;
  logic [31:0] seen_a_dout;
  logic [31:0] seen_b_dout;

  bit          armed = 1'b0;
  int          reset_low_edges = 0;
  int          reset_guard_until = -1;
  int          reset_count = 0;
  int          reset_release_edge = -1;
  bit          stall_pending = 1'b0;
  logic [31:0] stall_data;
  logic        stall_last;
  int          last_tlast_edge = -10;
  int          last_tile_done_edge = -10;
  int          tile_done_count = 0;
  int          ready_low_after = -1;
  logic        ready_history [3];
  bit          ack_previous = 1'b0;
  int          ack_rise_edge = -1;
  int          ack_fall_edge = -1;
  int          ack_last_high_edge = -10;
  int          s_accepted_in_bist = 0;
  int          monitor_edge = 0;

  // Bank image, with its known bits
  logic [31:0] bank_word [8][256];
  logic [31:0] bank_known [8][256];

  typedef struct {
    int          at_edge;
    logic [31:0] value;
    logic [31:0] known;
  } readback_t;

  readback_t   a_returns [$];
  readback_t   b_returns [$];
  bit          a_tracking = 1'b0;
  bit          b_tracking = 1'b0;
  logic [31:0] a_expect;
  logic [31:0] b_expect;
  logic [31:0] a_expect_known;
  logic [31:0] b_expect_known;
  logic [31:0] a_previous;
  logic [31:0] b_previous;
  int          bist_reads_checked = 0;

  function automatic void bank_forget();
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address++) bank_known[bank][address] = '0;
    end
  endfunction

  // Input sampling and watchdog
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    in_rst_n = rst_n;
    in_s_valid = s_axis_tvalid;
    in_m_ready = m_axis_tready;
    in_bist_en = bist_en;
    in_bist_sel = bist_sel;
    in_a_men = bist_a_men;
    in_a_wen = bist_a_wen;
    in_a_ren = bist_a_ren;
    in_a_addr = bist_a_addr;
    in_a_din = bist_a_din;
    in_a_bm = bist_a_bm;
    in_b_men = bist_b_men;
    in_b_wen = bist_b_wen;
    in_b_ren = bist_b_ren;
    in_b_addr = bist_b_addr;
    in_b_din = bist_b_din;
    in_b_bm = bist_b_bm;
    if (edge_count - last_progress_edge > STALL_LIMIT) begin
      $display("ERROR edge %0d [%s]: watchdog, no transfer for %0d cycles", edge_count, context_name,
               STALL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
    if (edge_count > RUN_EDGE_LIMIT) begin
      $display("ERROR edge %0d [%s]: watchdog, run longer than %0d cycles", edge_count, context_name,
               RUN_EDGE_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Edge checks
  function automatic void check_edge(int at);
    bit s_transfer;
    bit m_transfer;
    result_t item;
    tile_t tile;
    int latency;
    int cycles;

    monitor_edge = at;

    // Reset window
    if (!in_rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 3) armed = 1'b1;
      reset_guard_until = at + 3;
    end
    if (!in_rst_n && reset_low_edges == 1) begin
      reset_count++;
      expected.delete();
      tiles_pending.delete();
      ready_low_after = -1;
      stall_pending = 1'b0;
      last_tlast_edge = -10;
      a_returns.delete();
      b_returns.delete();
      a_tracking = 1'b0;
      b_tracking = 1'b0;
    end
    if (in_rst_n) begin
      if (reset_low_edges > 0) reset_release_edge = at;
      reset_low_edges = 0;
    end
    if (!armed) return;
    if (at <= reset_guard_until) begin
      if (seen_s_ready || seen_m_valid || seen_tile_done || seen_bist_ack) begin
        fail($sformatf("outputs not low in reset: s_axis_tready %b m_axis_tvalid %b tile_done %b bist_ack %b",
                       seen_s_ready, seen_m_valid, seen_tile_done, seen_bist_ack));
      end
    end

    s_transfer = in_s_valid && seen_s_ready;
    m_transfer = seen_m_valid && in_m_ready;
    if (s_transfer || m_transfer) last_progress_edge = at;

    // Input held after scoring
    if (ready_low_after >= 0 && at > ready_low_after && seen_s_ready && !seen_tile_done) begin
      fail($sformatf("s_axis_tready high after the last scoring beat (edge %0d) before tile_done",
                     ready_low_after));
      ready_low_after = -1;
    end

    // Result held under backpressure
    if (stall_pending && in_rst_n) begin
      if (!seen_m_valid || seen_m_data !== stall_data || seen_m_last !== stall_last) begin
        fail($sformatf("result changed while stalled: was %h last %b, now valid %b %h last %b",
                       stall_data, stall_last, seen_m_valid, seen_m_data, seen_m_last));
      end
    end
    stall_pending = seen_m_valid && !in_m_ready && in_rst_n;
    stall_data = seen_m_data;
    stall_last = seen_m_last;

    // Result words
    if (m_transfer) begin
      words_checked++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result word %h last %b", seen_m_data, seen_m_last));
      end else begin
        item = expected.pop_front();
        if (seen_m_data !== item.data || seen_m_last !== item.last) begin
          fail($sformatf("%s word %0d: expected %h last %b, got %h last %b", case_label(item.tile),
                         item.index, item.data, item.last, seen_m_data, seen_m_last));
        end
        if (item.check_latency) begin
          latency = at - beat15_edge[item.index];
          latency_samples++;
          if (latency > max_latency) max_latency = latency;
          if (latency != LATENCY) begin
            fail($sformatf("%s pixel %0d: latency %0d cycles, specified %0d", case_label(item.tile),
                           item.index, latency, LATENCY));
          end
        end
      end
      if (seen_m_last) last_tlast_edge = at;
    end

    // Tile done pulse
    if (seen_tile_done) begin
      last_progress_edge = at;
      if (last_tlast_edge != at - 1) begin
        fail($sformatf("tile_done without a TLAST word taken at the edge before (last at %0d)",
                       last_tlast_edge));
      end
      tile_done_count++;
      last_tile_done_edge = at;
      ready_low_after = -1;
      if (tiles_pending.size() > 0) begin
        tile = tiles_pending.pop_front();
        cycles = tile_start_edge.exists(tile.id) ? at - tile_start_edge[tile.id] : -1;
        last_tile_cycles = cycles;
        if (expected.size() > 0 && expected[0].tile == tile.id) begin
          fail($sformatf("tile %s done with %0d words missing", tile.name, expected.size()));
        end
        if (errors == tile.errors_before) begin
          tiles_passed++;
          note($sformatf("tile %s: %0d words bit-exact, %0d cycles", tile.name, tile.words, cycles));
        end else begin
          tiles_failed++;
          note($sformatf("tile %s: FAILED with %0d errors", tile.name, errors - tile.errors_before));
        end
      end else if (!stream_mode) begin
        fail("unexpected tile_done");
      end
    end else if (last_tlast_edge == at - 1) begin
      fail("no tile_done in the cycle after the TLAST word was taken");
    end

    // BIST handshake and input hold-off
    if (seen_bist_ack) begin
      if (seen_s_ready) fail("s_axis_tready high while bist_ack is high");
      if (seen_m_valid) fail("m_axis_tvalid high while bist_ack is high");
      if (!ack_previous) begin
        ack_rise_edge = at;
        if (ready_history[0] || ready_history[1]) begin
          fail("s_axis_tready high in the two edges before bist_ack rose");
        end
      end
      ack_last_high_edge = at;
    end else begin
      if (ack_previous) ack_fall_edge = at;
      if (at <= ack_last_high_edge + 2 && seen_s_ready) begin
        fail("s_axis_tready high within two edges after bist_ack fell");
      end
    end
    ack_previous = seen_bist_ack;
    ready_history[1] = ready_history[0];
    ready_history[0] = seen_s_ready;

    // Counted BIST requests
    if (in_rst_n && in_bist_en && seen_bist_ack) begin
      bist_request(at);
      last_progress_edge = at;
    end
    check_dout(at);
  endfunction

  function automatic string case_label(int tile);
    if (tile_names.exists(tile)) return $sformatf("tile %0d (%s)", tile, tile_names[tile]);
    return case_name;
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [31:0] mask);
    return (old & ~mask) | (data & mask);
  endfunction

  // BIST requests
  function automatic void bist_request(int at);
    int bank;
    bit a_read;
    bit a_write;
    bit b_read;
    bit b_write;
    bit same;
    readback_t back;

    bank = int'(in_bist_sel);
    a_read = in_a_men && in_a_ren;
    a_write = in_a_men && in_a_wen;
    b_read = in_b_men && in_b_ren;
    b_write = in_b_men && in_b_wen;
    same = in_a_addr == in_b_addr;

    if (a_read) begin
      back.at_edge = at + 4;
      if (a_write) begin
        back.value = merge(bank_word[bank][in_a_addr], in_a_din, in_a_bm);
        back.known = bank_known[bank][in_a_addr] | in_a_bm;
      end else begin
        back.value = bank_word[bank][in_a_addr];
        back.known = bank_known[bank][in_a_addr];
      end
      if (b_write && same) back.known = '0;
      a_returns.push_back(back);
    end
    if (b_read) begin
      back.at_edge = at + 4;
      if (b_write) begin
        back.value = merge(bank_word[bank][in_b_addr], in_b_din, in_b_bm);
        back.known = bank_known[bank][in_b_addr] | in_b_bm;
      end else begin
        back.value = bank_word[bank][in_b_addr];
        back.known = bank_known[bank][in_b_addr];
      end
      if (a_write && same) back.known = '0;
      b_returns.push_back(back);
    end

    if (a_write && b_write && same) begin
      bank_known[bank][in_a_addr] = '0;
    end else begin
      if (a_write) begin
        bank_word[bank][in_a_addr] = merge(bank_word[bank][in_a_addr], in_a_din, in_a_bm);
        bank_known[bank][in_a_addr] = bank_known[bank][in_a_addr] | in_a_bm;
      end
      if (b_write) begin
        bank_word[bank][in_b_addr] = merge(bank_word[bank][in_b_addr], in_b_din, in_b_bm);
        bank_known[bank][in_b_addr] = bank_known[bank][in_b_addr] | in_b_bm;
      end
    end
  endfunction

  // BIST read data
  function automatic void check_dout(int at);
    readback_t back;
    if (a_returns.size() > 0 && a_returns[0].at_edge == at) begin
      back = a_returns.pop_front();
      a_expect = back.value;
      a_expect_known = back.known;
      a_tracking = 1'b1;
      if (back.known != 0) bist_reads_checked++;
    end else if (a_tracking && seen_a_dout !== a_previous) begin
      fail($sformatf("bist_a_dout changed from %h to %h with no read returning", a_previous, seen_a_dout));
    end
    if (a_tracking && ((seen_a_dout ^ a_expect) & a_expect_known) != 0) begin
      fail($sformatf("bist_a_dout %h, expected %h (known bits %h)", seen_a_dout, a_expect, a_expect_known));
      a_expect_known = '0;
    end
    a_previous = seen_a_dout;

    if (b_returns.size() > 0 && b_returns[0].at_edge == at) begin
      back = b_returns.pop_front();
      b_expect = back.value;
      b_expect_known = back.known;
      b_tracking = 1'b1;
      if (back.known != 0) bist_reads_checked++;
    end else if (b_tracking && seen_b_dout !== b_previous) begin
      fail($sformatf("bist_b_dout changed from %h to %h with no read returning", b_previous, seen_b_dout));
    end
    if (b_tracking && ((seen_b_dout ^ b_expect) & b_expect_known) != 0) begin
      fail($sformatf("bist_b_dout %h, expected %h (known bits %h)", seen_b_dout, b_expect, b_expect_known));
      b_expect_known = '0;
    end
    b_previous = seen_b_dout;
  endfunction

  // Result sink
  function automatic logic sink_ready();
    if (sink_mode == SINK_HOLD) return 1'b0;
    if (sink_mode == SINK_READY) return 1'b1;
    if (sink_burst > 0) begin
      sink_burst--;
      return 1'b0;
    end
    if (noise32() % 100 < 1) begin
      sink_burst = 10 + int'(noise32() % 90);
      return 1'b0;
    end
    return noise32() % 100 < 32'(sink_ready_percent);
  endfunction

  // Check each edge half a cycle late, from the inputs sampled at it and the outputs captured at the
  // falling edge before it, so that no check races the design's own updates at the edge.
  always @(negedge clk) begin
    if (seen_valid) check_edge(edge_count);
    seen_s_ready = s_axis_tready;
    seen_m_data = m_axis_tdata;
    seen_m_last = m_axis_tlast;
    seen_m_valid = m_axis_tvalid;
    seen_tile_done = tile_done;
    seen_bist_ack = bist_ack;
    seen_a_dout = bist_a_dout;
    seen_b_dout = bist_b_dout;
    seen_valid = 1'b1;
    m_axis_tready = sink_ready();
  end

  // Source tasks, which start and end at a falling edge
  int beats_accepted = 0;
  int last_accept_edge = -1;
  int tile_resets_seen = 0;

  task automatic idle_source();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 16'(noise32());
    s_axis_tuser = noise32() % 2 == 1;
    s_axis_tlast = noise32() % 2 == 1;
  endtask

  task automatic send_beat(input logic [15:0] data, input logic user, input logic last,
                           output int accepted_edge);
    int gap;
    if (source_gap_percent > 0 && random_percent(source_gap_percent)) begin
      gap = random_percent(2) ? 20 + random_below(200) : 1 + random_below(source_gap_max);
      repeat (gap) begin
        idle_source();
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    while (!s_axis_tready) @(negedge clk);
    accepted_edge = edge_count + 1;
    last_accept_edge = accepted_edge;
    beats_accepted++;
    @(negedge clk);
    idle_source();
  endtask

  // Beat contents
  function automatic logic [15:0] config_beat(int beat);
    logic [15:0] value;
    value = case_config[beat];
    if (randomize_unused_bits) begin
      if (beat == 0) value[15:4] = 12'(random32());
      else value[15:12] = 4'(random32());
    end
    return value;
  endfunction

  function automatic logic [15:0] pixel_beat(int position);
    logic [15:0] value;
    value = case_pixels[position];
    if (randomize_unused_bits) value[15:12] = 4'(random32());
    return value;
  endfunction

  // Queue a tile's results only once its first beat is accepted, because the monitor clears the queue
  // when it checks the first edge of a reset, which can be after the reset task has returned.
  function automatic void expect_tile(int id, bit check_latency);
    tile_t tile;
    result_t item;
    for (int n = 0; n < case_pixels_count; n++) begin
      item.data = case_expected[n];
      item.last = n == case_pixels_count - 1;
      item.index = n;
      item.tile = id;
      item.check_latency = check_latency;
      expected.push_back(item);
    end
    tile.id = id;
    tile.name = case_name;
    tile.words = case_pixels_count;
    tile.errors_before = errors;
    tiles_pending.push_back(tile);
  endfunction

  // Tile source
  task automatic send_tile(input bit with_config, input bit expect_results, input bit check_latency);
    int id;
    int accepted;
    int resets_before;

    id = next_tile_id++;
    tile_names[id] = case_name;
    resets_before = reset_count;
    bank_forget();

    if (with_config) begin
      for (int beat = 0; beat < CONFIG_BEATS; beat++) begin
        send_beat(config_beat(beat), 1'b1, beat == CONFIG_BEATS - 1, accepted);
        if (beat == 0) begin
          tile_start_edge[id] = accepted;
          if (expect_results) expect_tile(id, check_latency);
        end
      end
    end

    for (int pass = 0; pass < case_passes + 2; pass++) begin
      for (int n = 0; n < case_pixels_count; n++) begin
        for (int b = 0; b < BANDS; b++) begin
          send_beat(pixel_beat(BANDS * n + b), 1'b0, n == case_pixels_count - 1 && b == BANDS - 1, accepted);
          if (!with_config && pass == 0 && n == 0 && b == 0) begin
            tile_start_edge[id] = accepted;
            if (expect_results) expect_tile(id, check_latency);
          end
          if (pass == case_passes + 1 && b == BANDS - 1) beat15_edge[n] = accepted;
        end
      end
    end

    if (expect_results && reset_count == resets_before) ready_low_after = accepted;
  endtask

  // Drain
  task automatic drain(input int quiet);
    int start;
    start = edge_count;
    while (expected.size() > 0 || tiles_pending.size() > 0) begin
      @(negedge clk);
      if (edge_count - start > STALL_LIMIT) begin
        fail($sformatf("%0d result words and %0d tiles still missing", expected.size(), tiles_pending.size()));
        expected.delete();
        tiles_pending.delete();
      end
    end
    repeat (quiet) @(negedge clk);
  endtask

  task automatic run_tile(input string name, input bit with_config, input bit check_latency);
    context_name = name;
    if (!load_tile(name)) return;
    send_tile(with_config, 1'b1, check_latency);
  endtask

  // Reset between edges
  task automatic apply_reset(input int length);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic reset_block(input int length);
    apply_reset(length);
    @(negedge clk);
  endtask

  // BIST port drive
  typedef struct {
    bit          men;
    bit          wen;
    bit          ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } bist_access_t;

  function automatic bist_access_t bist_none();
    bist_access_t access;
    access.men = 1'b0;
    access.wen = noise32() % 2 == 1;
    access.ren = noise32() % 2 == 1;
    access.addr = 8'(noise32());
    access.din = noise32();
    access.bm = noise32();
    return access;
  endfunction

  function automatic bist_access_t bist_write(logic [7:0] addr, logic [31:0] data, logic [31:0] mask);
    bist_access_t access;
    access.men = 1'b1;
    access.wen = 1'b1;
    access.ren = 1'b0;
    access.addr = addr;
    access.din = data;
    access.bm = mask;
    return access;
  endfunction

  function automatic bist_access_t bist_read(logic [7:0] addr);
    bist_access_t access;
    access = bist_none();
    access.men = 1'b1;
    access.wen = 1'b0;
    access.ren = 1'b1;
    access.addr = addr;
    return access;
  endfunction

  task automatic bist_cycle(input logic [2:0] bank, input bist_access_t a, input bist_access_t b);
    bist_sel = bank;
    bist_a_men = a.men;
    bist_a_wen = a.wen;
    bist_a_ren = a.ren;
    bist_a_addr = a.addr;
    bist_a_din = a.din;
    bist_a_bm = a.bm;
    bist_b_men = b.men;
    bist_b_wen = b.wen;
    bist_b_ren = b.ren;
    bist_b_addr = b.addr;
    bist_b_din = b.din;
    bist_b_bm = b.bm;
    @(negedge clk);
    bist_a_men = 1'b0;
    bist_b_men = 1'b0;
  endtask

  task automatic bist_quiet(input int cycles);
    repeat (cycles) bist_cycle(3'(noise32()), bist_none(), bist_none());
  endtask

  function automatic logic [31:0] pattern(int bank, int address, int salt);
    logic [31:0] value;
    value = 32'(bank * 32'h0101_0101 + address * 32'h0001_0003) ^ 32'(salt * 32'h9e37_79b9);
    return value ^ {value[15:0], value[31:16]};
  endfunction

  // Monitor catch-up
  task automatic wait_checked(input int at);
    while (monitor_edge < at) @(negedge clk);
  endtask

  // BIST entry
  // Entry begins where bist_en is first sampled high (`since`, -1 for the next edge), at the last tile_done,
  // or two edges after rst_n is seen high, when the synchronized reset lets go.
  localparam int ENTRY_AT_REQUEST = 0;
  localparam int ENTRY_AFTER_TILE = 1;
  localparam int ENTRY_AFTER_RESET = 2;

  task automatic bist_enter(input int since, input int entry_kind);
    int entry_edge;
    if (since < 0) since = edge_count + 1;
    bist_en = 1'b1;
    bist_a_men = 1'b0;
    bist_b_men = 1'b0;
    while (!(ack_rise_edge >= since && ack_previous)) begin
      bist_cycle(3'(noise32()), bist_none(), bist_none());
      if (edge_count - since > STALL_LIMIT) begin
        fail("bist_ack never rose");
        return;
      end
    end
    case (entry_kind)
      ENTRY_AFTER_TILE: entry_edge = last_tile_done_edge;
      ENTRY_AFTER_RESET: entry_edge = reset_release_edge + 2;
      default: entry_edge = since;
    endcase
    note($sformatf("bist_ack seen high %0d edges after entry began at edge %0d", ack_rise_edge - entry_edge,
                   entry_edge));
    if (ack_rise_edge - entry_edge > ACK_ENTRY_EDGES) begin
      fail($sformatf("bist_ack seen high %0d edges after entry began, specified raised within 8",
                     ack_rise_edge - entry_edge));
    end
  endtask

  // BIST exit, with a write offered while bist_en is low
  task automatic bist_leave(input bit check_timing);
    int low_edge;
    low_edge = edge_count + 1;
    bist_en = 1'b0;
    bist_cycle(3'd0, bist_write(8'd200, 32'hdead_beef, '1), bist_write(8'd201, 32'hfeed_f00d, '1));
    bist_quiet(6);
    wait_checked(low_edge + 2);
    if (check_timing && ack_fall_edge != low_edge + 2) begin
      fail($sformatf("bist_ack fell at edge %0d, bist_en was sampled low at %0d, specified %0d", ack_fall_edge,
                     low_edge, low_edge + 2));
    end
  endtask

  // Full bank test
  task automatic bist_full_test(input int salt);
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address += 2) begin
        bist_cycle(3'(bank), bist_write(8'(address), pattern(bank, address, salt), '1),
                   bist_write(8'(address + 1), pattern(bank, address + 1, salt), '1));
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int address = 0; address < 256; address += 2) begin
        bist_cycle(3'(bank), bist_read(8'(address + 1)), bist_read(8'(address)));
      end
    end

    // Banks in turn
    for (int address = 0; address < 16; address++) begin
      for (int bank = 0; bank < 8; bank++) begin
        bist_cycle(3'(bank), bist_read(8'(address * 16 + bank)), bist_read(8'(255 - address * 16 - bank)));
      end
    end

    // Masked writes, read back at once
    for (int step = 0; step < 64; step++) begin
      logic [2:0] bank;
      logic [7:0] address;
      logic [31:0] mask;
      bank = 3'(random32());
      address = 8'(random32());
      mask = random32() & random32();
      if (step % 2 == 0) begin
        bist_cycle(bank, bist_write(address, random32(), mask), bist_none());
        bist_cycle(bank, bist_none(), bist_read(address));
      end else begin
        bist_cycle(bank, bist_none(), bist_write(address, random32(), mask));
        bist_cycle(bank, bist_read(address), bist_none());
      end
    end

    // Write-through on both ports
    for (int step = 0; step < 32; step++) begin
      bist_access_t a;
      bist_access_t b;
      logic [2:0] bank;
      bank = 3'(random32());
      a = bist_write(8'(2 * step), random32(), random32());
      a.ren = 1'b1;
      b = bist_write(8'(2 * step + 65), random32(), random32());
      b.ren = 1'b1;
      bist_cycle(bank, a, b);
      bist_cycle(bank, bist_read(8'(2 * step)), bist_read(8'(2 * step + 65)));
    end

    // Enables without men
    for (int step = 0; step < 16; step++) begin
      bist_access_t a;
      bist_access_t b;
      a = bist_write(8'(step), 32'hffff_ffff, '1);
      a.men = 1'b0;
      a.ren = 1'b1;
      b = bist_write(8'(step + 128), 32'h0, '1);
      b.men = 1'b0;
      b.ren = 1'b1;
      bist_cycle(3'(step % 8), a, b);
    end
    for (int step = 0; step < 16; step++) begin
      bist_cycle(3'(step % 8), bist_read(8'(step)), bist_read(8'(step + 128)));
    end
    bist_quiet(6);
  endtask

  // Short bank test
  task automatic bist_short_test(input int salt);
    logic [2:0] bank;
    bank = 3'(salt);
    for (int address = 0; address < 8; address++) begin
      bist_cycle(bank, bist_write(8'(address), pattern(int'(bank), address, salt), '1),
                 bist_write(8'(address + 8), pattern(int'(bank), address + 8, salt), '1));
    end
    for (int address = 0; address < 8; address++) begin
      bist_cycle(bank, bist_read(8'(address + 8)), bist_read(8'(address)));
    end
    bist_quiet(6);
  endtask

  // Tests

  task automatic test_workload();
    set_backpressure(1'b0);
    run_tile("workload", 1'b1, 1'b1);
    drain(50);
    if (tiles_passed + tiles_failed == 1) begin
      $display("FIGURE tile_cycles %0d", last_tile_cycles);
      $display("FIGURE latency_cycles %0d", max_latency);
      if (last_tile_cycles > TILE_CYCLE_LIMIT) begin
        fail($sformatf("tile took %0d cycles, limit %0d", last_tile_cycles, TILE_CYCLE_LIMIT));
      end
      if (latency_samples != case_pixels_count) begin
        fail($sformatf("latency measured on %0d pixels of %0d", latency_samples, case_pixels_count));
      end
    end else begin
      fail("workload tile did not complete");
    end
  endtask

  string random_cases [10] = '{"rand_00", "rand_01", "rand_02", "rand_03", "rand_04",
                               "rand_05", "rand_06", "rand_07", "rand_08", "rand_09"};

  task automatic test_random();
    string order [10];
    string in_force;
    int pick;
    string swap;
    string source;
    bit with_config;

    randomize_unused_bits = 1'b1;
    order = random_cases;
    for (int i = 9; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    in_force = "";
    for (int i = 0; i < 10; i++) begin
      set_backpressure(1'b1);
      with_config = order[i] != in_force || random_percent(50);
      source = with_config ? string'("with its configuration") : string'("on the configuration in force");
      note($sformatf("tile %s %s, sink ready %0d%%, source gaps %0d%%", order[i], source, sink_ready_percent,
                     source_gap_percent));
      run_tile(order[i], with_config, 1'b0);
      in_force = order[i];

      // Configuration reuse
      if (random_percent(40)) begin
        set_backpressure(1'b1);
        note($sformatf("tile %s again on the configuration in force", order[i]));
        run_tile(order[i], 1'b0, 1'b0);
      end
    end
    drain(20);

    set_backpressure(1'b1);
    note("tiles r1_a then r1_b back to back");
    run_tile("r1_a", 1'b1, 1'b0);
    run_tile("r1_b", 1'b1, 1'b0);
    drain(50);
  endtask

  string stream_cases [9] = '{"err_config_in_tile", "err_tlast_misplaced", "err_tile_too_long",
                              "err_pass_short", "err_pass_long", "err_packet_short", "err_packet_long",
                              "err_packet_tuser_drop", "pix_no_config"};

  task automatic run_stream(input string name);
    result_t item;
    int done_before;
    int accepted;
    int start;

    step(name);
    if (!load_stream(name)) return;
    reset_block(4);
    stream_mode = 1'b1;
    set_backpressure(1'b1);
    done_before = tile_done_count;
    for (int i = 0; i < stream_words.size(); i++) begin
      item.data = stream_words[i];
      item.last = stream_lasts[i];
      item.index = i;
      item.tile = -1;
      item.check_latency = 1'b0;
      expected.push_back(item);
    end
    bank_forget();
    note($sformatf("stream %s: %0d beats, sink ready %0d%%, source gaps %0d%%", name, stream_beats.size(),
                   sink_ready_percent, source_gap_percent));
    foreach (stream_beats[i]) begin
      send_beat(stream_beats[i][15:0], stream_beats[i][16], stream_beats[i][17], accepted);
    end
    start = edge_count;
    while ((expected.size() > 0 || tile_done_count - done_before < stream_tile_done) &&
           edge_count - start < 50000) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);
    if (expected.size() > 0) fail($sformatf("%0d result words missing", expected.size()));
    if (tile_done_count - done_before != stream_tile_done) begin
      fail($sformatf("%0d tile_done pulses, expected %0d", tile_done_count - done_before, stream_tile_done));
    end
    note($sformatf("stream %s: %0d words and %0d tile_done checked", name, stream_words.size(),
                   tile_done_count - done_before));
    expected.delete();
    stream_mode = 1'b0;
  endtask

  task automatic test_errors();
    foreach (stream_cases[i]) run_stream(stream_cases[i]);
    reset_block(4);
    step("after streams");
    set_backpressure(1'b1);
    run_tile("rand_07", 1'b1, 1'b0);
    drain(20);
  endtask

  // Reset after a given beat of the loaded tile
  // The source carries on as a DMA that does not see the reset would, so every later beat must be dropped.
  task automatic reset_at_beat(input string label, input int beat);
    int base;
    step(label);
    base = beats_accepted;
    fork
      send_tile(1'b1, 1'b1, 1'b0);
      begin
        wait (beats_accepted == base + beat + 1);
        apply_reset(4);
      end
    join
    drain(20);
  endtask

  task automatic check_tile_after(input string label, input string name);
    step(label);
    set_backpressure(random_percent(50));
    run_tile(name, 1'b1, 1'b0);
    drain(10);
  endtask

  task automatic test_resets();
    int release_edge;
    int first_beat;
    int base;
    int pixels;
    int passes;
    int target;
    int config_spread [5] = '{0, 1, 77, 143, 144};
    int pixel_spread [5] = '{0, 1, 8, 14, 15};

    // Idle reset, then an early beat
    step("idle reset");
    repeat (20) @(negedge clk);
    reset_block(4);
    repeat (20) @(negedge clk);
    if (!load_tile("rand_07")) return;
    base = beats_accepted;
    fork
      apply_reset(4);
      begin
        wait (rst_n == 1'b0);
        @(negedge clk);
        send_tile(1'b1, 1'b1, 1'b0);
      end
    join
    release_edge = reset_release_edge;
    first_beat = tile_start_edge[next_tile_id - 1];
    note($sformatf("reset of 4 edges: first beat accepted %0d edges after rst_n was seen high",
                   first_beat - release_edge));
    if (first_beat - release_edge < 3) begin
      fail($sformatf("beat accepted %0d edges after rst_n was seen high", first_beat - release_edge));
    end
    drain(10);

    // Reset in a configuration packet
    for (int i = 0; i < 5; i++) begin
      set_backpressure(random_percent(50));
      if (!load_tile("rand_07")) return;
      reset_at_beat($sformatf("reset after configuration beat %0d", config_spread[i]), config_spread[i]);
      check_tile_after($sformatf("tile after reset at configuration beat %0d", config_spread[i]), "rand_07");
    end

    // Reset in a pixel
    for (int i = 0; i < 5; i++) begin
      set_backpressure(random_percent(50));
      if (!load_tile("rand_07")) return;
      pixels = case_pixels_count;
      reset_at_beat($sformatf("reset after beat %0d of pixel %0d", pixel_spread[i], pixels / 2),
                    CONFIG_BEATS + BANDS * (pixels / 2) + pixel_spread[i]);
      check_tile_after($sformatf("tile after reset at pixel beat %0d", pixel_spread[i]), "rand_07");
    end

    // Mid-pass reset, then P = 0
    set_backpressure(1'b1);
    if (!load_tile("r1_a")) return;
    pixels = case_pixels_count;
    reset_at_beat("reset in iteration pass 3 of r1_a", CONFIG_BEATS + 2 * BANDS * pixels + BANDS * pixels / 2);
    check_tile_after("r1_b after mid-pass reset", "r1_b");

    // Reset in the FP32 phase
    set_backpressure(1'b0);
    if (!load_tile("rand_08")) return;
    pixels = case_pixels_count;
    passes = case_passes;
    step("reset in the FP32 phase");
    base = beats_accepted;
    target = base + CONFIG_BEATS + (passes + 1) * BANDS * pixels;
    fork
      send_tile(1'b1, 1'b1, 1'b0);
      begin
        wait (beats_accepted == target);
        repeat (300) @(negedge clk);
        if (beats_accepted != target) fail("scoring pass began less than 300 cycles after the covariance pass");
        apply_reset(4);
      end
    join
    drain(20);
    check_tile_after("tile after reset in the FP32 phase", "rand_08");

    // Reset with results queued
    set_backpressure(1'b0);
    if (!load_tile("rand_08")) return;
    pixels = case_pixels_count;
    passes = case_passes;
    step("reset during the output of results");
    base = beats_accepted;
    target = base + CONFIG_BEATS + (passes + 1) * BANDS * pixels;
    fork
      send_tile(1'b1, 1'b1, 1'b0);
      begin
        int stalled;
        wait (beats_accepted == target);
        sink_mode = SINK_HOLD;
        wait (beats_accepted == target + 1);
        stalled = 0;
        while (stalled < 40) begin
          base = beats_accepted;
          @(negedge clk);
          stalled = beats_accepted == base ? stalled + 1 : 0;
        end
        note($sformatf("input stalled after %0d scoring beats with the sink held", beats_accepted - target));
        sink_mode = SINK_READY;
        repeat (2) @(negedge clk);
        sink_mode = SINK_HOLD;
        repeat (3) @(negedge clk);
        if (!m_axis_tvalid) fail("no result word waiting when the reset was applied");
        apply_reset(4);
        sink_mode = SINK_READY;
      end
    join
    drain(20);
    check_tile_after("tile after reset during output", "rand_08");

    // Reset after a tile
    set_backpressure(1'b0);
    run_tile("rand_07", 1'b1, 1'b0);
    wait (tiles_pending.size() == 0);
    while (edge_count + 1 < last_tile_done_edge + 12) @(negedge clk);
    step("reset 12 edges after tile_done");
    reset_block(4);
    check_tile_after("tile after reset after tile_done", "rand_07");
  endtask

  // BIST request at a given beat
  task automatic bist_at_beat(input string label, input int beat, input bit in_tile);
    int base;
    int since;
    step(label);
    base = beats_accepted;
    fork
      send_tile(1'b1, in_tile, 1'b0);
      begin
        wait (beats_accepted == base + beat + 1);
        since = edge_count + 1;
        if (in_tile) begin
          bist_en = 1'b1;
          wait (tiles_pending.size() == 0);
          @(negedge clk);
          bist_enter(since, ENTRY_AFTER_TILE);
        end else begin
          bist_enter(since, ENTRY_AT_REQUEST);
        end
        bist_short_test(beat);
        bist_leave(1'b1);
      end
    join
    drain(20);
  endtask

  task automatic test_bist();
    int config_spread [5] = '{0, 1, 72, 143, 144};
    int after_tile [4] = '{1, 4, 12, 40};
    int pixels;
    int passes;

    // Full session from idle
    set_backpressure(1'b1);
    run_tile("rand_07", 1'b1, 1'b0);
    drain(10);
    step("BIST from idle");
    bist_enter(-1, ENTRY_AT_REQUEST);
    bist_full_test(1);
    bist_leave(1'b1);
    note($sformatf("BIST session checked %0d reads", bist_reads_checked));

    // Requests before bist_ack
    step("BIST requests before bist_ack");
    begin
      int since;
      since = edge_count + 1;
      bist_en = 1'b1;
      repeat (2) bist_cycle(3'd5, bist_write(8'd17, 32'h5555_aaaa, '1), bist_read(8'd18));
      bist_enter(since, ENTRY_AT_REQUEST);
    end
    bist_cycle(3'd5, bist_read(8'd17), bist_read(8'd18));
    bist_cycle(3'd0, bist_read(8'd200), bist_read(8'd201));
    bist_quiet(6);
    bist_leave(1'b1);

    // Pixels dropped after BIST
    step("tile without configuration after BIST");
    if (!load_tile("rand_07")) return;
    send_tile(1'b0, 1'b0, 1'b0);
    repeat (200) @(negedge clk);
    check_tile_after("tile after BIST", "rand_07");

    // BIST in a configuration packet
    for (int i = 0; i < 5; i++) begin
      set_backpressure(random_percent(50));
      if (!load_tile("rand_07")) return;
      bist_at_beat($sformatf("bist_en at configuration beat %0d", config_spread[i]), config_spread[i], 1'b0);
      check_tile_after($sformatf("tile after BIST at configuration beat %0d", config_spread[i]), "rand_07");
    end

    // BIST requested in a tile
    if (!load_tile("rand_08")) return;
    pixels = case_pixels_count;
    passes = case_passes;
    set_backpressure(1'b1);
    bist_at_beat("bist_en at the first pixel beat", CONFIG_BEATS, 1'b1);
    set_backpressure(1'b1);
    bist_at_beat("bist_en in iteration pass 1", CONFIG_BEATS + BANDS * pixels / 2 + 5, 1'b1);
    set_backpressure(1'b0);
    bist_at_beat("bist_en at the last covariance beat", CONFIG_BEATS + (passes + 1) * BANDS * pixels - 1, 1'b1);
    set_backpressure(1'b1);
    bist_at_beat("bist_en in the scoring pass",
                 CONFIG_BEATS + (passes + 1) * BANDS * pixels + BANDS * pixels / 2 + 7, 1'b1);
    set_backpressure(1'b0);
    bist_at_beat("bist_en at the last scoring beat", CONFIG_BEATS + (passes + 2) * BANDS * pixels - 1, 1'b1);
    check_tile_after("tile after BIST during tiles", "rand_08");

    // BIST just after a tile
    foreach (after_tile[i]) begin
      set_backpressure(1'b0);
      step($sformatf("bist_en %0d edges after tile_done", after_tile[i]));
      run_tile("rand_07", 1'b1, 1'b0);
      wait (tiles_pending.size() == 0);
      while (edge_count + 1 < last_tile_done_edge + after_tile[i]) @(negedge clk);
      bist_enter(-1, ENTRY_AT_REQUEST);
      bist_short_test(i);
      bist_leave(1'b1);
    end

    // BIST around reset
    step("bist_en through reset");
    bist_en = 1'b1;
    reset_block(4);
    bist_enter(-1, ENTRY_AFTER_RESET);
    bist_short_test(3);
    step("reset during BIST");
    reset_block(4);
    bist_enter(-1, ENTRY_AFTER_RESET);
    bist_short_test(4);
    bist_leave(1'b1);
    step("bist_en in the first cycle after reset");
    fork
      apply_reset(4);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        @(negedge clk);
        bist_enter(-1, ENTRY_AFTER_RESET);
      end
    join
    bist_short_test(6);
    bist_leave(1'b1);
    check_tile_after("tile after BIST at reset", "rand_07");

    // One-cycle bist_en
    step("one-cycle bist_en");
    bist_en = 1'b1;
    @(negedge clk);
    bist_en = 1'b0;
    repeat (40) @(negedge clk);
    check_tile_after("tile after a one-cycle bist_en", "rand_07");
  endtask

  string special_cases [7] = '{"degenerate", "ties", "extremes", "nan_norm", "r3_p0", "r3_p4", "p15"};

  // Tiles that sit on one rounding, comparison or empty-class decision
  string margin_cases [5] = '{"argmin_margins", "empty_class_return", "large_weights", "quantize_tie",
                              "product_tie"};

  task automatic test_special();
    foreach (special_cases[i]) begin
      set_backpressure(1'b0);
      note($sformatf("tile %s without backpressure", special_cases[i]));
      run_tile(special_cases[i], 1'b1, 1'b1);
      drain(5);
    end
    foreach (special_cases[i]) begin
      set_backpressure(1'b1);
      note($sformatf("tile %s with backpressure, sink ready %0d%%, source gaps %0d%%", special_cases[i],
                     sink_ready_percent, source_gap_percent));
      run_tile(special_cases[i], 1'b1, 1'b0);
      drain(5);
    end
    set_backpressure(1'b0);
    note("tiles r1_a then r1_b back to back");
    run_tile("r1_a", 1'b1, 1'b1);
    run_tile("r1_b", 1'b1, 1'b1);
    drain(20);
    foreach (margin_cases[i]) begin
      note($sformatf("tile %s without backpressure", margin_cases[i]));
      run_tile(margin_cases[i], 1'b1, 1'b1);
      drain(5);
    end
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    noise_state = 32'h6c07_8965 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    if (noise_state == 0) noise_state = 1;
    repeat (8) void'(random32());
    repeat (8) void'(noise32());
    bank_forget();
    $display("Edelweiss-MFD testbench: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // Power-on reset
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(negedge clk);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "resets": test_resets();
      "bist": test_bist();
      "special": test_special();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain(10);
    step("");
    $display("Summary: %0d tiles bit-exact, %0d tiles failed, %0d words, %0d BIST reads, %0d cycles, %0d errors",
             tiles_passed, tiles_failed, words_checked, bist_reads_checked, edge_count, errors);
    if (errors == 0 && tiles_failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
