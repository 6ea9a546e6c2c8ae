// Reset synchronizer and clock gate unit bench

`timescale 1ns/1ps

module wrappers_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n_out;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;

  int errors = 0;
  int checks = 0;
  int pulses = 0;

  reset_sync u_reset_sync (.clk, .rst_n_in, .test_mode, .rst_n_out);
  clock_gate u_clock_gate (.clk, .enable, .scan_en, .gclk);

  always #5 clk = ~clk;

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Count gated pulses and catch any high level outside the high phase of clk
  always @(posedge gclk) begin
    pulses++;
  end
  always @(gclk or clk) begin
    #0.1;
    if (gclk && !clk) begin
      errors++;
      $error("gated clock high while clk is low");
    end
  end

  task automatic count_pulses(input logic gate, input logic scan, input int cycles, input int expected);
    int start;
    @(negedge clk);
    enable = gate;
    scan_en = scan;
    start = pulses;
    repeat (cycles) @(negedge clk);
    check($sformatf("gated pulses %0d, expected %0d", pulses - start, expected), pulses - start == expected);
  endtask

  initial begin
    $display("wrappers_tb: reset release after two edges");
    repeat (3) @(posedge clk);
    #1;
    check("reset held", !rst_n_out);
    @(negedge clk);
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check("still in reset after one edge", !rst_n_out);
    @(posedge clk);
    #1;
    check("released after two edges", rst_n_out);

    $display("wrappers_tb: asynchronous assertion");
    #2;
    rst_n_in = 1'b0;
    #0.1;
    check("asserted without an edge", !rst_n_out);
    #1;
    rst_n_in = 1'b1;
    #0.1;
    check("no release without edges", !rst_n_out);
    repeat (2) @(posedge clk);
    #1;
    check("released again", rst_n_out);

    $display("wrappers_tb: test mode bypass");
    @(negedge clk);
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #0.1;
    check("bypass asserts", !rst_n_out);
    rst_n_in = 1'b1;
    #0.1;
    check("bypass releases at once", rst_n_out);
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check("synchronizer released again", rst_n_out);

    $display("wrappers_tb: clock gate");
    count_pulses(1'b0, 1'b0, 5, 0);
    count_pulses(1'b1, 1'b0, 5, 5);
    count_pulses(1'b0, 1'b0, 5, 0);
    count_pulses(1'b0, 1'b1, 5, 5);
    count_pulses(1'b1, 1'b1, 5, 5);
    count_pulses(1'b0, 1'b0, 5, 0);

    $display("wrappers_tb: enable changes while clk is high have no effect until the next edge");
    @(posedge clk);
    #1;
    enable = 1'b1;
    #2;
    check("no pulse from an enable in the high phase", !gclk);
    enable = 1'b0;
    repeat (3) @(negedge clk);

    $display("wrappers_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("wrappers_tb PASS");
    end else begin
      $display("wrappers_tb FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #10us;
    $display("wrappers_tb FAIL: watchdog");
    $finish;
  end

endmodule
