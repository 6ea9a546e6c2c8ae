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

  // Score of the specification, with an arithmetic shift that floors, and its clamp flag in bit 24
  function automatic logic [24:0] expected_score(longint total, int exponent);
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
      return {1'b1, 24'h7f_ffff};
    end
    if (scaled < -8388608) begin
      return {1'b1, 24'h80_0000};
    end
    return {1'b0, 24'(scaled)};
  endfunction

  // Partial sum of one lane, from tiny to full width
  function automatic int random_partial(int vector);
    if (vector % 5 == 0) begin
      return int'($urandom % 2001) - 1000;
    end
    return int'($signed(30'($urandom))) >>> ($urandom % 30);
  endfunction

  // Apply one pixel's class and lane partial sums, and check its result word
  task automatic check_word(int pixel_class, int exponent, logic [7:0] invalid, int values [8], bit last);
    longint total;
    logic [24:0] score;
    logic [31:0] expected;
    total = 0;
    @(negedge clk);
    class_exponent = {$urandom, $urandom};
    class_exponent[8*pixel_class +: 8] = 8'(exponent);
    class_invalid = invalid;
    for (int k = 0; k < 8; k++) begin
      partial[30*k +: 30] = 30'(values[k]);
      total += longint'(values[k]);
    end
    class_index = 3'(pixel_class);
    class_valid = 1'b1;
    @(negedge clk);
    class_valid = 1'b0;
    sum_enable = 1'b1;
    @(negedge clk);
    sum_enable = 1'b0;
    result_enable = 1'b1;
    result_last = last;
    @(negedge clk);
    result_enable = 1'b0;
    score = expected_score(total, exponent);
    if (invalid[pixel_class]) begin
      expected = {4'd0, 1'b1, 3'(pixel_class), 24'd0};
    end else begin
      expected = {2'd0, score[24], 1'b0, 1'b0, 3'(pixel_class), score[23:0]};
    end
    checks++;
    if (!push || push_data !== expected || push_last !== last) begin
      errors++;
      $error("sum %0d, exponent %0d: word %08x, expected %08x", total, exponent, push_data, expected);
    end
  endtask

  task automatic check_vector(int vector);
    int pixel_class;
    int exponent;
    logic [7:0] invalid;
    int values [8];
    pixel_class = $urandom % 8;
    exponent = vector % 3 == 0 ? int'($urandom % 60) - 40 : int'($signed(8'($urandom)));
    invalid = 8'($urandom) & 8'h11;
    for (int k = 0; k < 8; k++) begin
      values[k] = vector % 7 == 0 && k > 0 ? 0 : random_partial(vector);
    end
    check_word(pixel_class, exponent, invalid, values, vector[0]);
  endtask

  // Sum whose score before the clamp is bound + step, at the low or high end of the floor's range
  int bounds [2] = '{8388608, -8388608};
  int bound_shifts [4] = '{0, -1, -3, 2};

  function automatic int bound_sum(int bound, int shift, int step, int high);
    if (shift >= 0) begin
      return (bound >>> shift) + step;
    end
    return ((bound + step) <<< -shift) + (high != 0 ? (1 <<< -shift) - 1 : 0);
  endfunction

  // Put a sum of total on one lane, the others at 0
  task automatic check_sum(int pixel_class, int exponent, logic [7:0] invalid, int total);
    int values [8];
    values = '{default: 0};
    values[pixel_class] = total;
    check_word(pixel_class, exponent, invalid, values, 1'b0);
  endtask

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // Check random sums over the whole exponent range
    $display("score_tb: %0d random sums", VECTORS);
    for (int vector = 0; vector < VECTORS; vector++) begin
      check_vector(vector);
    end

    // Check sums on either side of both bounds, at both ends of the floor's range
    $display("score_tb: sums at the clamp bounds");
    foreach (bound_shifts[i]) begin
      foreach (bounds[j]) begin
        for (int step = -2; step <= 1; step++) begin
          for (int high = 0; high < 2; high++) begin
            int total;
            total = bound_sum(bounds[j], bound_shifts[i], step, high);
            for (int pixel_class = 0; pixel_class < 8; pixel_class += 3) begin
              check_sum(pixel_class, bound_shifts[i] - 16, 8'h00, total);
              check_sum(pixel_class, bound_shifts[i] - 16, 8'(1 << pixel_class), total);
            end
          end
        end
      end
    end

    // Check the error word after a clamped score
    check_sum(1, -16, 8'h00, 8388608);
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
