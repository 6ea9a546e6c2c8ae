// Score unit bench

`timescale 1ns/1ps

module score_tb;

  localparam int VECTORS = 100000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         class_valid = 1'b0;
  logic [2:0]   class_index = '0;
  logic [7:0]   class_invalid = '0;
  logic [63:0]  class_exponent = '0;
  logic [239:0] partial = '0;
  logic         sum_enable = 1'b0;
  logic         result_enable = 1'b0;
  logic         result_last = 1'b0;
  logic         error_word = 1'b0;
  logic         push;
  logic [31:0]  push_data;
  logic         push_last;

  int checks = 0;
  int errors = 0;

  always #5 clk = ~clk;

  score dut (.*);

  // Score of the specification, with an arithmetic shift that floors
  function automatic logic [23:0] expected_score(longint total, int exponent);
    longint scaled;
    int shift;
    shift = exponent + 16;
    if (shift > 30) begin
      scaled = total > 0 ? 64'sd1 <<< 40 : total < 0 ? -(64'sd1 <<< 40) : 0;
    end else if (shift >= 0) begin
      scaled = total <<< shift;
    end else begin
      scaled = total >>> (-shift > 62 ? 62 : -shift);
    end
    if (scaled > 8388607) begin
      scaled = 8388607;
    end
    if (scaled < -8388608) begin
      scaled = -8388608;
    end
    return 24'(scaled);
  endfunction

  // Partial sum of one lane, from tiny to full width
  function automatic int random_partial(int vector);
    if (vector % 5 == 0) begin
      return int'($urandom % 2001) - 1000;
    end
    return int'($signed(30'($urandom))) >>> ($urandom % 30);
  endfunction

  task automatic check_vector(int vector);
    longint total;
    int exponent;
    int pixel_class;
    logic [31:0] expected;
    pixel_class = $urandom % 8;
    exponent = vector % 3 == 0 ? int'($urandom % 60) - 40 : int'($signed(8'($urandom)));
    total = 0;
    @(negedge clk);
    class_exponent = {$urandom, $urandom};
    class_exponent[8*pixel_class +: 8] = 8'(exponent);
    class_invalid = 8'($urandom) & 8'h11;
    for (int k = 0; k < 8; k++) begin
      int value;
      value = vector % 7 == 0 && k > 0 ? 0 : random_partial(vector);
      partial[30*k +: 30] = 30'(value);
      total += longint'(value);
    end
    class_index = 3'(pixel_class);
    class_valid = 1'b1;
    @(negedge clk);
    class_valid = 1'b0;
    sum_enable = 1'b1;
    @(negedge clk);
    sum_enable = 1'b0;
    result_enable = 1'b1;
    result_last = vector[0];
    @(negedge clk);
    result_enable = 1'b0;
    expected = {4'd0, class_invalid[pixel_class], 3'(pixel_class),
                class_invalid[pixel_class] ? 24'd0 : expected_score(total, exponent)};
    checks++;
    if (!push || push_data !== expected || push_last !== vector[0]) begin
      errors++;
      $error("sum %0d, exponent %0d: word %08x, expected %08x", total, exponent, push_data, expected);
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // Check random sums over the whole exponent range
    $display("score_tb: %0d random sums", VECTORS);
    for (int vector = 0; vector < VECTORS; vector++) begin
      check_vector(vector);
    end

    // Check the error word
    @(negedge clk);
    error_word = 1'b1;
    @(negedge clk);
    error_word = 1'b0;
    checks++;
    if (!push || push_data !== 32'h1000_0000 || !push_last) begin
      errors++;
      $error("error word %08x", push_data);
    end

    $display("score_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("score_tb PASS");
    end
    $finish;
  end

endmodule
