// Reset from unknown state

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real ClockPeriod = 7.14;
  localparam int ResetEdges = 8;
  localparam int QuietEdges = 50;
  localparam int HeldLowEdges = 2;
  localparam int ReadyWaitEdges = 100000;
  localparam int ConfigBeats = 145;
  localparam int Bands = 16;
  localparam int PassCount = 0;
  localparam int TilePixels = 160;
  localparam int TileDoneWaitEdges = 100000;
  localparam int TrailingEdges = 20;
  localparam int ReportLimit = 20;
  localparam int Outputs = 5;
  localparam string OutputNames [Outputs] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "tile_done",
                                              "bist_ack"};

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         tile_done;
  wire  [7:0]  scan_out;
  wire         bist_ack;
  wire  [31:0] bist_a_dout;
  wire  [31:0] bist_b_dout;

  edelweiss_mfd dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tile_done(tile_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .bist_en(1'b0),
    .bist_ack(bist_ack),
    .bist_sel(3'b000),
    .bist_a_men(1'b0),
    .bist_a_wen(1'b0),
    .bist_a_ren(1'b0),
    .bist_a_addr(8'h00),
    .bist_a_din(32'h0000_0000),
    .bist_a_bm(32'h0000_0000),
    .bist_a_dout(bist_a_dout),
    .bist_b_men(1'b0),
    .bist_b_wen(1'b0),
    .bist_b_ren(1'b0),
    .bist_b_addr(8'h00),
    .bist_b_din(32'h0000_0000),
    .bist_b_bm(32'h0000_0000),
    .bist_b_dout(bist_b_dout)
  );

  int    edges = 0;
  int    first_high_edge = 0;
  int    failures = 0;
  int    results = 0;
  int    last_results = 0;
  int    tile_done_pulses = 0;
  int    unknown_count [Outputs] = '{default: 0};
  string unknown_first [Outputs];

  // Name an edge by reset edge, or by its distance from the first edge with rst_n high (edge m)
  function automatic string where();
    if (first_high_edge == 0) return $sformatf("reset edge %0d", edges);
    return $sformatf("edge m+%0d", edges - first_high_edge);
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= ReportLimit) $display("reset-x: FAIL at %s: %s", where(), message);
  endfunction

  // Check the control outputs after an edge
  function automatic void check_outputs();
    logic [Outputs-1:0] values;
    values = {s_axis_tready, m_axis_tvalid, m_axis_tlast, tile_done, bist_ack};
    for (int index = 0; index < Outputs; index++) begin
      logic value;
      value = values[Outputs - 1 - index];
      if ($isunknown(value)) begin
        if (unknown_count[index] == 0) unknown_first[index] = where();
        unknown_count[index]++;
        fail($sformatf("%s is %b", OutputNames[index], value));
      end
    end

    // Seen low at the next edge while in reset and through edge m+2
    if (first_high_edge == 0 || edges + 1 <= first_high_edge + HeldLowEdges) begin
      if (s_axis_tready === 1'b1) fail("s_axis_tready is high");
      if (m_axis_tvalid === 1'b1) fail("m_axis_tvalid is high");
      if (tile_done === 1'b1) fail("tile_done is high");
      if (bist_ack === 1'b1) fail("bist_ack is high");
    end
  endfunction

  // Run one clock cycle: rising edge, check, falling edge
  task automatic cycle();
    logic result_taken;
    result_taken = m_axis_tvalid === 1'b1 && m_axis_tready;
    if (result_taken) begin
      results++;
      $display("reset-x: result word %0d is %h%s", results, m_axis_tdata, m_axis_tlast === 1'b1 ? " with TLAST" : "");
      if ($isunknown(m_axis_tdata)) fail($sformatf("m_axis_tdata is %h in result word %0d", m_axis_tdata, results));
      if (m_axis_tlast === 1'b1) last_results++;
    end
    #(ClockPeriod / 2.0) clk = 1'b1;
    edges++;
    #(ClockPeriod / 4.0);
    check_outputs();
    if (tile_done === 1'b1) tile_done_pulses++;
    #(ClockPeriod / 4.0) clk = 1'b0;
  endtask

  // Send beats as the block accepts them
  task automatic send(string what, int count, logic user);
    int beat;
    int waited;
    int stalls;
    beat = 0;
    waited = 0;
    stalls = 0;
    while (beat < count) begin
      logic accepted;
      s_axis_tvalid = 1'b1;
      s_axis_tuser = user;
      s_axis_tdata = {4'h0, user ? config_word(beat) : pixel_word(beat)};
      s_axis_tlast = beat == count - 1;
      accepted = s_axis_tready === 1'b1;
      cycle();
      if (accepted) begin
        beat++;
        waited = 0;
      end else begin
        stalls++;
        if ($isunknown(s_axis_tready)) break;
        if (++waited > ReadyWaitEdges) begin
          fail($sformatf("s_axis_tready stays low for %0d cycles at beat %0d of the %s", waited, beat, what));
          break;
        end
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    $display("reset-x: %0d beats of the %s sent, %0d cycles with s_axis_tready low", beat, what, stalls);
  endtask

  function automatic logic [11:0] config_word(int beat);
    if (beat == 0) return 12'(PassCount);
    return 12'((beat * 613 + 97) % 4096);
  endfunction

  function automatic logic [11:0] pixel_word(int beat);
    logic [31:0] hash;
    hash = 32'(beat + 1) * 32'h9E37_79B1;
    hash = (hash ^ (hash >> 15)) * 32'h85EB_CA6B;
    return 12'(hash ^ (hash >> 13));
  endfunction

  // Print the verdict and end the run
  task automatic conclude();
    for (int index = 0; index < Outputs; index++)
      if (unknown_count[index] != 0)
        $display("reset-x: %s unknown after %0d edges, first at %s", OutputNames[index], unknown_count[index],
                 unknown_first[index]);
    if (failures != 0) begin
      $error("reset-x: FAIL, %0d findings", failures);
      $fatal(1);
    end
    $display("reset-x: PASS, %0d edges checked, %0d from edge m on", edges, edges - first_high_edge + 1);
    $finish;
  endtask

  initial begin
    int waited;

    // Reset from power-up
    $display("reset-x: rst_n low for %0d edges at %0.2f ns", ResetEdges, ClockPeriod);
    repeat (ResetEdges) cycle();
    rst_n = 1'b1;
    first_high_edge = edges + 1;
    $display("reset-x: rst_n released after edge %0d, edge m is edge %0d", edges, first_high_edge);
    repeat (QuietEdges) cycle();
    $display("reset-x: %0d quiet cycles after release checked", QuietEdges);

    // Configure, then run a short tile through its covariance and scoring passes
    send("configuration packet", ConfigBeats, 1'b1);
    repeat (PassCount + 2) begin
      if (failures != 0) conclude();
      send("tile pass", TilePixels * Bands, 1'b0);
    end

    // Wait for the results and tile_done
    if (failures != 0) conclude();
    waited = 0;
    while (tile_done_pulses == 0 && waited < TileDoneWaitEdges) begin
      cycle();
      waited++;
    end
    repeat (TrailingEdges) cycle();
    $display("reset-x: %0d result words, %0d with TLAST, %0d tile_done pulses", results, last_results,
             tile_done_pulses);
    if (results != TilePixels || last_results != 1 || tile_done_pulses != 1)
      fail($sformatf("the tile of %0d pixels ends with %0d words, %0d with TLAST, and %0d tile_done pulses",
                     TilePixels, results, last_results, tile_done_pulses));

    conclude();
  end
endmodule
