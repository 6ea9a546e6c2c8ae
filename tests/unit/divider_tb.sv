// Centroid divider unit bench

`timescale 1ns/1ps

module divider_tb;

  localparam int VECTORS = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        counts_clear = 1'b0;
  logic        count_increment = 1'b0;
  logic [2:0]  count_class = '0;
  logic [7:0]  class_empty;
  logic        start = 1'b0;
  logic [2:0]  class_index = '0;
  logic [23:0] sum = '0;
  logic        done;
  logic [11:0] quotient;

  int count [8];
  int checks = 0;
  int errors = 0;

  always #5 clk = ~clk;

  divider dut (.*);

  // Count a random number of pixels into one class
  task automatic fill(int target, int pixels);
    @(negedge clk);
    for (int n = 0; n < pixels; n++) begin
      count_increment = 1'b1;
      count_class = 3'(target);
      @(negedge clk);
    end
    count_increment = 1'b0;
    count[target] += pixels;
  endtask

  // Divide and compare with floor((2S + n) / 2n)
  task automatic divide(int target, int band_sum);
    longint expected;
    expected = (2 * longint'(band_sum) + count[target]) / (2 * count[target]);
    @(negedge clk);
    start = 1'b1;
    class_index = 3'(target);
    sum = 24'(band_sum);
    @(negedge clk);
    start = 1'b0;
    sum = 'x;
    while (!done) begin
      @(negedge clk);
    end
    checks++;
    if (quotient !== 12'(expected)) begin
      errors++;
      $error("S %0d, n %0d: quotient %0d, expected %0d", band_sum, count[target], quotient, expected);
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // Clear the counts and check that every class reads empty
    @(negedge clk);
    counts_clear = 1'b1;
    @(negedge clk);
    counts_clear = 1'b0;
    checks++;
    if (class_empty !== 8'hff) begin
      errors++;
      $error("class_empty %02x after a clear", class_empty);
    end

    // Divide at the largest count, with the extreme sums
    fill(7, 4096);
    foreach (count[c]) begin
      if (c != 7) begin
        fill(c, 1 + $urandom % (c == 0 ? 3 : 400));
      end
    end
    for (int s = 0; s < 4; s++) begin
      divide(7, s);
      divide(7, 4095 * 4096 - s);
    end
    divide(0, 0);
    divide(0, 4095 * count[0]);

    // Divide random sums of every class
    $display("divider_tb: %0d random divisions", VECTORS);
    for (int vector = 0; vector < VECTORS; vector++) begin
      int target;
      int band_sum;
      target = $urandom % 8;
      band_sum = vector % 4 == 0 ? 4095 * count[target] - int'($urandom % 3)
               : int'($urandom % (4095 * count[target] + 1));
      if (band_sum < 0) begin
        band_sum = 0;
      end
      divide(target, band_sum);
    end

    $display("divider_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("divider_tb PASS");
    end
    $finish;
  end

endmodule
