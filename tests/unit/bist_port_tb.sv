// BIST port unit bench, with eight banks

`timescale 1ns/1ps

module bist_port_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         bist_en = 1'b0;
  logic [2:0]   bist_sel = '0;
  logic         bist_a_men = 1'b0;
  logic         bist_a_wen = 1'b0;
  logic         bist_a_ren = 1'b0;
  logic [7:0]   bist_a_addr = '0;
  logic [31:0]  bist_a_din = '0;
  logic [31:0]  bist_a_bm = '0;
  logic         bist_b_men = 1'b0;
  logic         bist_b_wen = 1'b0;
  logic         bist_b_ren = 1'b0;
  logic [7:0]   bist_b_addr = '0;
  logic [31:0]  bist_b_din = '0;
  logic [31:0]  bist_b_bm = '0;
  logic         bist_ack;
  logic [31:0]  bist_a_dout;
  logic [31:0]  bist_b_dout;
  logic         bist_en_q;
  logic         grant;
  logic [7:0]   bank_a_men;
  logic [7:0]   bank_b_men;
  logic         bank_a_wen;
  logic         bank_a_ren;
  logic [7:0]   bank_a_addr;
  logic [31:0]  bank_a_din;
  logic [31:0]  bank_a_bm;
  logic         bank_b_wen;
  logic         bank_b_ren;
  logic [7:0]   bank_b_addr;
  logic [31:0]  bank_b_din;
  logic [31:0]  bank_b_bm;
  logic [255:0] bank_lr_a_data;
  logic [255:0] bank_lr_b_data;
  logic         bist_mode;

  int errors = 0;
  int checks = 0;

  bist_port dut (.*);

  // Eight banks with idle functional ports
  for (genvar k = 0; k < 8; k++) begin : lane_bank
    bank u_bank (
      .clk,
      .rst_n,
      .bist_mode,
      .a_men(1'b0),
      .a_wen(1'b0),
      .a_ren(1'b0),
      .a_addr('0),
      .a_din('0),
      .a_bm('0),
      .b_men(1'b0),
      .b_wen(1'b0),
      .b_ren(1'b0),
      .b_addr('0),
      .b_din('0),
      .b_bm('0),
      .bist_a_men(bank_a_men[k]),
      .bist_a_wen(bank_a_wen),
      .bist_a_ren(bank_a_ren),
      .bist_a_addr(bank_a_addr),
      .bist_a_din(bank_a_din),
      .bist_a_bm(bank_a_bm),
      .bist_b_men(bank_b_men[k]),
      .bist_b_wen(bank_b_wen),
      .bist_b_ren(bank_b_ren),
      .bist_b_addr(bank_b_addr),
      .bist_b_din(bank_b_din),
      .bist_b_bm(bank_b_bm),
      .lr_a_data(bank_lr_a_data[32 * k +: 32]),
      .lr_b_data(bank_lr_b_data[32 * k +: 32])
    );
  end

  always #5 clk = ~clk;

  // Grant sequence of the block, with a quiet cycle on each side of the mode change
  typedef enum logic [2:0] {Idle, EnterGuard, EnterSettle, Granted, ExitAck, ExitGuard, ExitSwitch, ExitSettle} phase_t;
  phase_t phase;

  assign grant = phase == Granted && bist_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= Idle;
      bist_mode <= 1'b0;
    end else begin
      case (phase)
        Idle: if (bist_en_q) phase <= EnterGuard;
        EnterGuard: begin
          bist_mode <= 1'b1;
          phase <= EnterSettle;
        end
        EnterSettle: phase <= Granted;
        Granted: if (!bist_en_q) phase <= ExitAck;
        ExitAck: phase <= ExitGuard;
        ExitGuard: phase <= ExitSwitch;
        ExitSwitch: begin
          bist_mode <= 1'b0;
          phase <= ExitSettle;
        end
        default: phase <= Idle;
      endcase
    end
  end

  // Shadow of every bank and the expected port outputs
  logic [31:0] shadow [8][256];
  logic        known [8][256];
  logic [31:0] want_a = '0;
  logic [31:0] want_b = '0;
  logic [32:0] pending_a [4];
  logic [32:0] pending_b [4];

  task automatic expect_word(input string what, input logic [31:0] seen, input logic [31:0] want);
    checks++;
    if (seen !== want) begin
      errors++;
      $error("%s: got %08h, expected %08h", what, seen, want);
    end
  endtask

  task automatic expect_bit(input string what, input logic seen, input logic want);
    checks++;
    if (seen !== want) begin
      errors++;
      $error("%s: got %b, expected %b", what, seen, want);
    end
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] din,
                                        input logic [31:0] bm);
    return (old & ~bm) | (din & bm);
  endfunction

  // Model the requests sampled at every edge, and check the outputs three edges later
  always @(posedge clk) begin
    logic counted;
    logic [32:0] read_a;
    logic [32:0] read_b;
    logic [2:0] sampled_sel;
    sampled_sel = bist_sel;
    counted = bist_en && bist_ack && rst_n;
    read_a = '0;
    read_b = '0;
    if (counted && bist_a_men && bist_a_wen) begin
      shadow[bist_sel][bist_a_addr] = merge(shadow[bist_sel][bist_a_addr], bist_a_din, bist_a_bm);
      known[bist_sel][bist_a_addr] = known[bist_sel][bist_a_addr] || bist_a_bm == 32'hffff_ffff;
    end
    if (counted && bist_b_men && bist_b_wen) begin
      shadow[bist_sel][bist_b_addr] = merge(shadow[bist_sel][bist_b_addr], bist_b_din, bist_b_bm);
      known[bist_sel][bist_b_addr] = known[bist_sel][bist_b_addr] || bist_b_bm == 32'hffff_ffff;
    end
    if (counted && bist_a_men && bist_a_ren) begin
      read_a = {1'b1, shadow[bist_sel][bist_a_addr]};
    end
    if (counted && bist_b_men && bist_b_ren) begin
      read_b = {1'b1, shadow[bist_sel][bist_b_addr]};
    end
    #1;
    if (pending_a[3][32]) begin
      want_a = pending_a[3][31:0];
    end
    if (pending_b[3][32]) begin
      want_b = pending_b[3][31:0];
    end
    if (rst_n) begin
      expect_word("bist_a_dout", bist_a_dout, want_a);
      expect_word("bist_b_dout", bist_b_dout, want_b);
      checks++;
      if ((bank_a_men & ~(8'd1 << sampled_sel)) != '0 || (bank_b_men & ~(8'd1 << sampled_sel)) != '0) begin
        errors++;
        $error("enable outside the selected bank: %b %b", bank_a_men, bank_b_men);
      end
    end
    pending_a[3] = pending_a[2];
    pending_b[3] = pending_b[2];
    pending_a[2] = pending_a[1];
    pending_b[2] = pending_b[1];
    pending_a[1] = read_a;
    pending_b[1] = read_b;
  end

  // Drive the pins at the falling edge, with random enables but MEN low, because Verilator runs nonblocking assignments of an initial block at once
  task automatic drive_idle();
    @(negedge clk);
    bist_a_men = 1'b0;
    bist_a_wen = 1'($urandom);
    bist_a_ren = 1'($urandom);
    bist_b_men = 1'b0;
    bist_b_wen = 1'($urandom);
    bist_b_ren = 1'($urandom);
    bist_a_din = $urandom;
    bist_b_din = $urandom;
    bist_a_addr = 8'($urandom);
    bist_b_addr = 8'($urandom);
  endtask

  task automatic drive_port(input logic port_b, input logic wen, input logic ren,
                            input logic [7:0] addr, input logic [31:0] din, input logic [31:0] bm);
    if (port_b) begin
      {bist_b_men, bist_b_wen, bist_b_ren, bist_b_addr, bist_b_din, bist_b_bm} = {wen | ren, wen, ren, addr, din, bm};
    end else begin
      {bist_a_men, bist_a_wen, bist_a_ren, bist_a_addr, bist_a_din, bist_a_bm} = {wen | ren, wen, ren, addr, din, bm};
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_idle();
    end
  endtask

  task automatic enter();
    @(negedge clk);
    bist_en = 1'b1;
    do begin
      @(posedge clk);
    end while (!bist_ack);
  endtask

  task automatic leave();
    @(negedge clk);
    bist_en = 1'b0;
    idle(10);
  endtask

  // Random requests on one bank at a time, with no two accesses on one word in a cycle
  task automatic random_traffic(input int cycles);
    logic [7:0] addr_a;
    logic [7:0] addr_b;
    logic wen;
    logic ren;
    repeat (cycles) begin
      drive_idle();
      bist_sel = 3'($urandom);
      addr_a = 8'($urandom_range(0, 11));
      addr_b = 8'($urandom_range(12, 23));
      if ($urandom_range(0, 3) != 0) begin
        wen = 1'($urandom);
        ren = 1'($urandom);
        if (!known[bist_sel][addr_a]) begin
          drive_port(1'b0, 1'b1, ren, addr_a, $urandom, 32'hffff_ffff);
        end else begin
          drive_port(1'b0, wen, ren | ~wen, addr_a, $urandom, $urandom);
        end
      end
      if ($urandom_range(0, 3) != 0) begin
        wen = 1'($urandom);
        ren = 1'($urandom);
        if (!known[bist_sel][addr_b]) begin
          drive_port(1'b1, 1'b1, ren, addr_b, $urandom, 32'hffff_ffff);
        end else begin
          drive_port(1'b1, wen, ren | ~wen, addr_b, $urandom, $urandom);
        end
      end
    end
  endtask

  initial begin
    for (int i = 0; i < 4; i++) begin
      pending_a[i] = '0;
      pending_b[i] = '0;
    end
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 256; i++) begin
        known[k][i] = 1'b0;
        shadow[k][i] = '0;
      end
    end

    $display("bist_port_tb: reset");
    repeat (4) @(posedge clk);
    #1;
    expect_bit("bist_ack in reset", bist_ack, 1'b0);
    expect_word("bist_a_dout in reset", bist_a_dout, 32'h0);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);

    $display("bist_port_tb: requests before the grant and after bist_en falls have no effect");
    enter();
    drive_idle();
    bist_sel = 3'd5;
    drive_port(1'b0, 1'b1, 1'b0, 8'd40, 32'h2222_2222, 32'hffff_ffff);
    drive_port(1'b1, 1'b1, 1'b0, 8'd41, 32'h4444_4444, 32'hffff_ffff);
    leave();
    @(negedge clk);
    bist_en = 1'b1;
    bist_sel = 3'd5;
    drive_port(1'b0, 1'b1, 1'b0, 8'd41, 32'h1111_1111, 32'hffff_ffff);
    @(posedge clk);
    #1;
    expect_bit("bist_en_q follows bist_en", bist_en_q, 1'b1);
    while (!bist_ack) begin
      @(posedge clk);
      #1;
    end
    drive_idle();
    drive_idle();
    bist_sel = 3'd5;
    drive_port(1'b0, 1'b1, 1'b0, 8'd40, 32'h3333_3333, 32'hffff_ffff);
    bist_en = 1'b0;
    idle(10);
    enter();
    drive_idle();
    bist_sel = 3'd5;
    drive_port(1'b0, 1'b0, 1'b1, 8'd41, '0, '0);
    drive_port(1'b1, 1'b0, 1'b1, 8'd40, '0, '0);
    idle(5);
    expect_word("word kept across the entry", bist_a_dout, 32'h4444_4444);
    expect_word("word kept across the exit", bist_b_dout, 32'h2222_2222);

    $display("bist_port_tb: read latency and hold");
    drive_idle();
    bist_sel = 3'd2;
    drive_port(1'b0, 1'b1, 1'b0, 8'd7, 32'habcd_0123, 32'hffff_ffff);
    drive_idle();
    bist_sel = 3'd2;
    drive_port(1'b0, 1'b0, 1'b1, 8'd7, '0, '0);
    @(posedge clk);
    drive_idle();
    drive_idle();
    @(posedge clk);
    #2;
    expect_bit("no word two edges after the read", bist_a_dout == 32'habcd_0123, 1'b0);
    @(posedge clk);
    #2;
    expect_word("word three edges after the read", bist_a_dout, 32'habcd_0123);
    idle(4);
    expect_word("word held", bist_a_dout, 32'habcd_0123);

    $display("bist_port_tb: write-through and bit mask");
    drive_idle();
    bist_sel = 3'd2;
    drive_port(1'b0, 1'b1, 1'b1, 8'd7, 32'h5a5a_5a5a, 32'h0000_ffff);
    idle(4);
    expect_word("write-through word", bist_a_dout, 32'habcd_5a5a);

    $display("bist_port_tb: random traffic over the eight banks");
    random_traffic(2000);
    idle(4);
    leave();

    $display("bist_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("bist_port_tb PASS");
    end else begin
      $display("bist_port_tb FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("bist_port_tb FAIL: watchdog");
    $finish;
  end

endmodule
