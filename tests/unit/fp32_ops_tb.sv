// FP32 operator unit bench

`timescale 1ns/1ps

module fp32_ops_tb;

  localparam int MAX_VECTORS = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #5 clk = ~clk;

  // Adder under test
  logic        add_valid = 1'b0;
  logic        add_convert = 1'b0;
  logic        add_subtract = 1'b0;
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [31:0] add_integer = '0;
  logic        add_busy;
  logic        add_done;
  logic [31:0] add_sum;

  fp32_add u_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid_in      (add_valid),
    .convert       (add_convert),
    .subtract      (add_subtract),
    .a             (add_a),
    .b             (add_b),
    .integer_value (add_integer),
    .busy          (add_busy),
    .valid_out     (add_done),
    .sum           (add_sum)
  );

  // Multiplier under test
  logic        mul_valid = 1'b0;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic        mul_busy;
  logic        mul_done;
  logic [31:0] mul_product;

  fp32_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (mul_valid),
    .a         (mul_a),
    .b         (mul_b),
    .busy      (mul_busy),
    .valid_out (mul_done),
    .product   (mul_product)
  );

  // Divider under test
  logic        div_start = 1'b0;
  logic        div_square_root = 1'b0;
  logic [31:0] div_a = '0;
  logic [31:0] div_b = '0;
  logic        div_busy;
  logic        div_done;
  logic [31:0] div_result;

  fp32_divsqrt u_divsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .square_root (div_square_root),
    .a           (div_a),
    .b           (div_b),
    .busy        (div_busy),
    .done        (div_done),
    .result      (div_result)
  );

  // Quantizer under test
  logic [31:0] quantize_weight = '0;
  logic [7:0]  quantize_largest = '0;
  logic [15:0] quantize_mantissa;

  fp32_quantize u_quantize (
    .weight       (quantize_weight),
    .exponent_max (quantize_largest),
    .mantissa     (quantize_mantissa)
  );

  // Vectors: operation, a, b, expected
  logic [31:0] vectors [4 * MAX_VECTORS];
  int          vector_count;
  string       vector_file;
  string       names [7] = '{"add", "sub", "mul", "div", "sqrt", "convert", "quantize"};
  int          passed [7] = '{0, 0, 0, 0, 0, 0, 0};
  int          failed [7] = '{0, 0, 0, 0, 0, 0, 0};

  // Expected results of the pipelined units, in issue order
  int          add_queue [$];
  int          mul_queue [$];

  task automatic check(input int index, input logic [31:0] actual);
    int operation;
    operation = int'(vectors[4 * index]);
    if (actual === vectors[4 * index + 3]) begin
      passed[operation]++;
    end else begin
      failed[operation]++;
      if (failed[operation] <= 5) begin
        $display("FAIL %s a=%08x b=%08x expected %08x got %08x", names[operation], vectors[4 * index + 1],
                 vectors[4 * index + 2], vectors[4 * index + 3], actual);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && add_done) begin
      check(add_queue.pop_front(), add_sum);
    end
    if (rst_n && mul_done) begin
      check(mul_queue.pop_front(), mul_product);
    end
  end

  initial begin
    int latency;
    int total_failed;
    int operation;
    int gap_seed;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file given");
    end
    if (!$value$plusargs("count=%d", vector_count)) begin
      $fatal(1, "no +count= given");
    end
    if (vector_count > MAX_VECTORS || vector_count < 1) begin
      $fatal(1, "vector count %0d out of range", vector_count);
    end
    $readmemh(vector_file, vectors, 0, 4 * vector_count - 1);
    gap_seed = 7;

    // Release reset
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    // Issue every vector, the adder back to back and the multiplier every other cycle, with random gaps. Inputs change at the falling
    // edge, so that the units sample them at the next rising edge without a race.
    @(negedge clk);
    for (int index = 0; index < vector_count; index++) begin
      operation = int'(vectors[4 * index]);
      add_valid = 1'b0;
      mul_valid = 1'b0;
      case (operation)
        0, 1, 5: begin
          add_valid = 1'b1;
          add_convert = (operation == 5);
          add_subtract = (operation == 1);
          add_a = vectors[4 * index + 1];
          add_b = vectors[4 * index + 2];
          add_integer = vectors[4 * index + 1];
          add_queue.push_back(index);
          @(negedge clk);
        end
        2: begin
          mul_valid = 1'b1;
          mul_a = vectors[4 * index + 1];
          mul_b = vectors[4 * index + 2];
          mul_queue.push_back(index);
          @(negedge clk);
          mul_valid = 1'b0;
          mul_a = '1;
          @(negedge clk);
        end
        6: begin
          quantize_weight = vectors[4 * index + 1];
          quantize_largest = vectors[4 * index + 2][7:0];
          #1;
          check(index, {16'd0, quantize_mantissa});
        end
        default: begin
          div_start = 1'b1;
          div_square_root = (operation == 4);
          div_a = vectors[4 * index + 1];
          div_b = vectors[4 * index + 2];
          @(negedge clk);
          div_start = 1'b0;
          div_a = '1;
          div_b = '1;
          latency = 1;
          while (!div_done) begin
            @(negedge clk);
            latency++;
          end
          if (latency != 14) begin
            $display("FAIL divider latency %0d", latency);
            failed[operation]++;
          end
          check(index, div_result);
        end
      endcase
      if ($urandom(gap_seed) % 8 == 0) begin
        add_valid = 1'b0;
        mul_valid = 1'b0;
        add_a = '1;
        mul_a = '1;
        @(negedge clk);
      end
      gap_seed = gap_seed + 1;
    end
    add_valid = 1'b0;
    mul_valid = 1'b0;
    repeat (5) @(posedge clk);
    if (add_queue.size() != 0 || mul_queue.size() != 0) begin
      $display("FAIL results missing: adder %0d, multiplier %0d", add_queue.size(), mul_queue.size());
      failed[0]++;
    end

    // Report per operation
    total_failed = 0;
    for (int op = 0; op < 7; op++) begin
      $display("fp32_ops_tb: %-8s %6d passed, %0d failed", names[op], passed[op], failed[op]);
      total_failed += failed[op];
    end
    $display("%0d passed, %0d failed", passed.sum(), total_failed);
    if (total_failed != 0) begin
      $fatal(1, "operator results differ from the model");
    end
    $finish;
  end

endmodule
