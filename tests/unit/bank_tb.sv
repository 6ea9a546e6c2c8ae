// Bank wrapper unit bench

`timescale 1ns/1ps

module bank_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_mode = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_din = '0;
  logic [31:0] a_bm = '0;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic        b_ren = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_din = '0;
  logic [31:0] b_bm = '0;
  logic        bist_a_men = 1'b0;
  logic        bist_a_wen = 1'b0;
  logic        bist_a_ren = 1'b0;
  logic [7:0]  bist_a_addr = '0;
  logic [31:0] bist_a_din = '0;
  logic [31:0] bist_a_bm = '0;
  logic        bist_b_men = 1'b0;
  logic        bist_b_wen = 1'b0;
  logic        bist_b_ren = 1'b0;
  logic [7:0]  bist_b_addr = '0;
  logic [31:0] bist_b_din = '0;
  logic [31:0] bist_b_bm = '0;
  logic [31:0] lr_a_data;
  logic [31:0] lr_b_data;

  logic [31:0] shadow [256];
  logic [255:0] written = '0;
  int errors = 0;
  int checks = 0;

  bank dut (.*);

  always #5 clk = ~clk;

  // Request of one port, driven after an edge and sampled at the next
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [31:0] din;
    logic [31:0] bm;
  } request_t;

  localparam request_t Idle = '0;

  // Drive at the falling edge, because Verilator runs nonblocking assignments of an initial block at once
  task automatic drive(input request_t a, input request_t b);
    @(negedge clk);
    if (bist_mode) begin
      {bist_a_men, bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din, bist_a_bm} = a;
      {bist_b_men, bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din, bist_b_bm} = b;
      {a_men, a_wen, a_ren, a_addr, a_din, a_bm} = '0;
      {b_men, b_wen, b_ren, b_addr, b_din, b_bm} = '0;
    end else begin
      {a_men, a_wen, a_ren, a_addr, a_din, a_bm} = a;
      {b_men, b_wen, b_ren, b_addr, b_din, b_bm} = b;
      {bist_a_men, bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din, bist_a_bm} = '0;
      {bist_b_men, bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din, bist_b_bm} = '0;
    end
  endtask

  function automatic request_t read_request(input logic [7:0] addr);
    return '{men: 1'b1, wen: 1'b0, ren: 1'b1, addr: addr, din: '0, bm: '0};
  endfunction

  function automatic request_t write_request(input logic [7:0] addr, input logic [31:0] din,
                                             input logic [31:0] bm, input logic through);
    return '{men: 1'b1, wen: 1'b1, ren: through, addr: addr, din: din, bm: bm};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] din,
                                        input logic [31:0] bm);
    return (old & ~bm) | (din & bm);
  endfunction

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] want);
    checks++;
    if (seen !== want) begin
      errors++;
      $error("%s: got %08h, expected %08h", what, seen, want);
    end
  endtask

  // Expected capture values, two edges after a request
  logic [32:0] want_a [3];
  logic [32:0] want_b [3];
  logic [31:0] hold_a = '0;
  logic [31:0] hold_b = '0;

  // Apply one cycle of requests, update the shadow and queue the reads
  task automatic cycle(input request_t a, input request_t b);
    logic [32:0] next_a;
    logic [32:0] next_b;
    next_a = '0;
    next_b = '0;
    if (a.men && a.wen) begin
      shadow[a.addr] = merge(shadow[a.addr], a.din, a.bm);
      written[a.addr] = 1'b1;
    end
    if (b.men && b.wen) begin
      shadow[b.addr] = merge(shadow[b.addr], b.din, b.bm);
      written[b.addr] = 1'b1;
    end
    if (a.men && a.ren) begin
      next_a = {1'b1, shadow[a.addr]};
    end
    if (b.men && b.ren) begin
      next_b = {1'b1, shadow[b.addr]};
    end
    drive(a, b);
    @(posedge clk);
    want_a[0] = next_a;
    want_b[0] = next_b;
  endtask

  // Check the capture registers after every edge against the queued reads.
  // The macro's output is undefined after a cycle without a read, so the model's is scrambled then.
  always @(posedge clk) begin
    if (rst_n) begin
      #1;
      if (want_a[1][32]) begin
        hold_a = want_a[1][31:0];
      end
      if (want_b[1][32]) begin
        hold_b = want_b[1][31:0];
      end
      expect_word("port A capture", lr_a_data, hold_a);
      expect_word("port B capture", lr_b_data, hold_b);
      if (!want_a[0][32]) begin
        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_a_r = $urandom;
      end
      if (!want_b[0][32]) begin
        dut.u_sram.i_SRAM_2P_behavioral_bm_bist.dr_b_r = $urandom;
      end
      want_a[1] = want_a[0];
      want_b[1] = want_b[0];
      want_a[0] = '0;
      want_b[0] = '0;
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      cycle(Idle, Idle);
    end
  endtask

  // Switch the macro inputs with a quiet cycle on each side
  task automatic switch_mode(input logic mode);
    idle(1);
    @(negedge clk);
    bist_mode = mode;
    idle(1);
  endtask

  // Random traffic on both ports, with no two accesses on one word in a cycle
  task automatic random_traffic(input int cycles);
    request_t a;
    request_t b;
    repeat (cycles) begin
      a = Idle;
      b = Idle;
      if ($urandom_range(0, 3) != 0) begin
        a.men = 1'b1;
        a.addr = 8'($urandom_range(0, 15));
        a.ren = 1'($urandom_range(0, 1));
        a.wen = 1'($urandom_range(0, 1));
        a.din = $urandom;
        a.bm = $urandom_range(0, 1) != 0 ? $urandom : 32'hffff_ffff;
        if (a.wen == 1'b0 && written[a.addr] == 1'b0) begin
          a.wen = 1'b1;
        end
      end
      if ($urandom_range(0, 3) != 0) begin
        b.men = 1'b1;
        b.addr = 8'($urandom_range(16, 31));
        b.ren = 1'($urandom_range(0, 1));
        b.wen = 1'($urandom_range(0, 1));
        b.din = $urandom;
        b.bm = $urandom_range(0, 1) != 0 ? $urandom : 32'hffff_ffff;
        if (b.wen == 1'b0 && written[b.addr] == 1'b0) begin
          b.wen = 1'b1;
        end
      end
      if (a.wen && a.bm != 32'hffff_ffff && !written[a.addr]) begin
        a.bm = 32'hffff_ffff;
      end
      if (b.wen && b.bm != 32'hffff_ffff && !written[b.addr]) begin
        b.bm = 32'hffff_ffff;
      end
      cycle(a, b);
    end
  endtask

  initial begin
    string violation;
    for (int i = 0; i < 3; i++) begin
      want_a[i] = '0;
      want_b[i] = '0;
    end
    if (!$value$plusargs("violate=%s", violation)) begin
      violation = "";
    end

    $display("bank_tb: reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    $display("bank_tb: write and read latency");
    cycle(write_request(8'd3, 32'hcafe_f00d, 32'hffff_ffff, 1'b0), write_request(8'd200, 32'h1234_5678, 32'hffff_ffff, 1'b0));
    cycle(read_request(8'd200), read_request(8'd3));
    #1;
    expect_word("port A empty one edge after the read", lr_a_data, 32'h0);
    cycle(Idle, Idle);
    #1;
    expect_word("port A word two edges after the read", lr_a_data, 32'h1234_5678);
    expect_word("port B word two edges after the read", lr_b_data, 32'hcafe_f00d);

    $display("bank_tb: byte mask and write-through");
    cycle(write_request(8'd3, 32'h0000_00aa, 32'h0000_00ff, 1'b0), Idle);
    cycle(Idle, write_request(8'd200, 32'hbbbb_bbbb, 32'h00ff_0000, 1'b1));
    cycle(read_request(8'd3), Idle);
    idle(3);
    expect_word("bit mask result", shadow[3], 32'hcafe_f0aa);

    $display("bank_tb: capture holds between reads");
    cycle(write_request(8'd3, 32'h5555_5555, 32'hffff_ffff, 1'b0), write_request(8'd200, 32'h6666_6666, 32'hffff_ffff, 1'b0));
    idle(5);
    expect_word("port A held", lr_a_data, 32'hcafe_f0aa);
    expect_word("port B held", lr_b_data, 32'h12bb_5678);
    cycle('{men: 1'b1, wen: 1'b0, ren: 1'b0, addr: 8'd3, din: '0, bm: '0}, '{men: 1'b0, wen: 1'b0, ren: 1'b1, addr: 8'd200, din: '0, bm: '0});
    idle(3);
    expect_word("port A held after an enable without read", lr_a_data, 32'hcafe_f0aa);

    $display("bank_tb: random functional traffic");
    random_traffic(400);
    idle(3);

    if (violation == "functional_in_bist") begin
      $display("bank_tb: functional enable in BIST mode, must fail");
      switch_mode(1'b1);
      @(negedge clk);
      a_men = 1'b1;
      @(posedge clk);
      @(posedge clk);
    end
    if (violation == "guard_before") begin
      $display("bank_tb: read in the cycle before a mode change, must fail");
      cycle(read_request(8'd3), Idle);
      @(negedge clk);
      a_men = 1'b0;
      bist_mode = 1'b1;
      @(posedge clk);
      @(posedge clk);
    end
    if (violation == "guard_after") begin
      $display("bank_tb: read in the cycle after a mode change, must fail");
      idle(1);
      @(negedge clk);
      bist_mode = 1'b1;
      bist_b_men = 1'b1;
      bist_b_ren = 1'b1;
      @(posedge clk);
      @(posedge clk);
    end

    $display("bank_tb: BIST path");
    switch_mode(1'b1);
    cycle(read_request(8'd3), read_request(8'd200));
    cycle(write_request(8'd7, 32'h0bad_cafe, 32'hffff_ffff, 1'b0), write_request(8'd9, 32'hfeed_beef, 32'hffff_ffff, 1'b1));
    cycle(read_request(8'd9), read_request(8'd7));
    random_traffic(400);
    idle(3);

    if (violation == "bist_in_functional") begin
      $display("bank_tb: BIST enable in functional mode, must fail");
      switch_mode(1'b0);
      @(negedge clk);
      bist_b_men = 1'b1;
      @(posedge clk);
      @(posedge clk);
    end

    $display("bank_tb: back to functional inputs");
    switch_mode(1'b0);
    cycle(read_request(8'd7), read_request(8'd9));
    random_traffic(200);
    idle(3);

    $display("bank_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("bank_tb PASS");
    end else begin
      $display("bank_tb FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("bank_tb FAIL: watchdog");
    $finish;
  end

endmodule
