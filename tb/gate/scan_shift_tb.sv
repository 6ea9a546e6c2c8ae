// Scan shift through every chain

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam real ShiftPeriod = 40.0;
  localparam int ShiftCycles = 2 * ScanLongest + 64;
  localparam int ReportLimit = 10;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire         tile_done;
  wire         bist_ack;
  wire  [31:0] bist_a_dout;
  wire  [31:0] bist_b_dout;

  edelweiss_mfd dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(16'h0000),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .tile_done(tile_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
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

  // Pattern of each chain, a 16-bit maximal-length LFSR with its own seed
  logic [15:0] lfsr [ScanChains];
  logic        sent [ScanChains][ShiftCycles];
  int          mismatches [ScanChains];
  int          unknowns [ScanChains];

  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Compare one chain's output after an edge
  // After edge n the last flop of a chain of L flops holds the bit set before edge n - L + 1.
  task automatic check_chain(int chain, int cycle);
    int   source;
    logic expected;
    logic seen;
    source = cycle - ScanLength[chain] + 1;
    if (source < 0) return;
    expected = sent[chain][source] ^ ScanInverted[chain];
    seen = scan_out[chain];
    if ($isunknown(seen)) begin
      unknowns[chain]++;
      if (unknowns[chain] + mismatches[chain] <= ReportLimit)
        $display("scan-shift: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, seen, expected);
    end else if (seen !== expected) begin
      mismatches[chain]++;
      if (unknowns[chain] + mismatches[chain] <= ReportLimit)
        $display("scan-shift: chain %0d cycle %0d: scan_out is %b, expected %b (bit %0d of the pattern)",
                 chain, cycle, seen, expected, source);
    end
  endtask

  initial begin
    int failed;

    if (ScanChains != $bits(scan_in)) begin
      $display("scan-shift: FAIL, the netlist has %0d chains for %0d scan inputs", ScanChains, $bits(scan_in));
      $fatal(1);
    end
    for (int chain = 0; chain < ScanChains; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      $display("scan-shift: chain %0d length %0d%s", chain, ScanLength[chain],
               ScanInverted[chain] ? " inverted" : "");
    end
    $display("scan-shift: shifting %0d bits at %0.1f ns", ShiftCycles, ShiftPeriod);

    // Shift, with scan_in set while clk is low and scan_out checked while it is high
    for (int cycle = 0; cycle < ShiftCycles; cycle++) begin
      for (int chain = 0; chain < ScanChains; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(ShiftPeriod / 2.0) clk = 1'b1;
      #(ShiftPeriod / 4.0);
      for (int chain = 0; chain < ScanChains; chain++) check_chain(chain, cycle);
      #(ShiftPeriod / 4.0) clk = 1'b0;
      if (cycle % 512 == 511) $display("scan-shift: %0d of %0d bits shifted", cycle + 1, ShiftCycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < ScanChains; chain++) begin
      if (mismatches[chain] + unknowns[chain] == 0) begin
        $display("scan-shift: chain %0d pass, %0d bits compared", chain, ShiftCycles - ScanLength[chain] + 1);
      end else begin
        failed++;
        $display("scan-shift: chain %0d FAIL, %0d wrong and %0d unknown bits of %0d", chain,
                 mismatches[chain], unknowns[chain], ShiftCycles - ScanLength[chain] + 1);
      end
    end
    if (failed != 0) begin
      $error("scan-shift: FAIL in %0d of %0d chains", failed, ScanChains);
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d chains", ScanChains);
    $finish;
  end
endmodule
