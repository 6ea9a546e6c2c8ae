// FP32 divide and square root
module fp32_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        square_root,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam logic [3:0] STEPS = 4'd12;

  // Unpack, subnormal inputs read as zero
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_infinite = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a[22:0]};
  assign b_mantissa = {1'b1, b[22:0]};

  // Classify special operands
  logic        special_nan;
  logic        special_infinite;
  logic        special_zero;
  logic        result_sign;

  always_comb begin
    if (square_root) begin
      special_nan = a_nan || (a_sign && !a_zero);
      special_infinite = a_infinite;
      special_zero = a_zero;
      result_sign = a_sign;
    end else begin
      special_nan = a_nan || b_nan || (a_infinite && b_infinite) || (a_zero && b_zero);
      special_infinite = a_infinite || b_zero;
      special_zero = a_zero || b_infinite;
      result_sign = a_sign ^ b_sign;
    end
  end

  // Take the first quotient or root bit, which is always 1
  logic        dividend_low;
  logic [24:0] dividend;
  logic [24:0] first_remainder;
  logic [9:0]  first_exponent;

  assign dividend_low = (a_mantissa < b_mantissa);
  assign dividend = dividend_low ? {a_mantissa, 1'b0} : {1'b0, a_mantissa};

  always_comb begin
    if (square_root) begin
      first_remainder = a_exponent[0] ? 25'd0 : {23'd0, a_mantissa[22], !a_mantissa[22]};
      first_exponent = ({2'b00, a_exponent} + 10'd127) >> 1;
    end else begin
      first_remainder = dividend - {1'b0, b_mantissa};
      first_exponent = {2'b00, a_exponent} - {2'b00, b_exponent} + 10'd127 - {9'd0, dividend_low};
    end
  end

  // Iteration registers
  logic        fd_busy;
  logic [3:0]  fd_count;
  logic        fd_square_root;
  logic [25:0] fd_remainder;
  logic [24:0] fd_quotient;
  logic [22:0] fd_divisor;
  logic [23:1] fd_radicand;
  logic [9:0]  fd_exponent;
  logic        fd_sign;
  logic        fd_nan;
  logic        fd_infinite;
  logic        fd_zero;

  // Two restoring steps per cycle: 2 R - D to divide, 4 R + next radicand pair - (4 Q + 1) for the root
  logic [27:0] first_partial;
  logic [27:0] first_trial;
  logic [28:0] first_difference;
  logic        first_bit;
  logic [25:0] first_next;
  logic [24:0] middle_quotient;
  logic [27:0] second_partial;
  logic [27:0] second_trial;
  logic [28:0] second_difference;
  logic        second_bit;
  logic [25:0] second_next;

  always_comb begin
    if (fd_square_root) begin
      first_partial = {fd_remainder[25:0], fd_radicand[23:22]};
      first_trial = {1'b0, fd_quotient, 2'b01};
    end else begin
      first_partial = {2'd0, fd_remainder[24:0], 1'b0};
      first_trial = {4'd0, 1'b1, fd_divisor};
    end
    first_difference = {1'b0, first_partial} - {1'b0, first_trial};
    first_bit = !first_difference[28];
    first_next = first_bit ? first_difference[25:0] : first_partial[25:0];
    middle_quotient = {fd_quotient[23:0], first_bit};

    if (fd_square_root) begin
      second_partial = {first_next[25:0], fd_radicand[21:20]};
      second_trial = {1'b0, middle_quotient, 2'b01};
    end else begin
      second_partial = {2'd0, first_next[24:0], 1'b0};
      second_trial = {4'd0, 1'b1, fd_divisor};
    end
    second_difference = {1'b0, second_partial} - {1'b0, second_trial};
    second_bit = !second_difference[28];
    second_next = second_bit ? second_difference[25:0] : second_partial[25:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_busy <= 1'b0;
      fd_count <= 4'd0;
    end else if (start) begin
      fd_busy <= 1'b1;
      fd_count <= 4'd0;
    end else if (fd_busy) begin
      fd_busy <= (fd_count != STEPS);
      fd_count <= fd_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fd_square_root <= square_root;
      fd_remainder <= {1'b0, first_remainder};
      fd_quotient <= 25'd1;
      fd_divisor <= b[22:0];
      fd_radicand <= a_exponent[0] ? a_mantissa[22:0] : {a_mantissa[21:0], 1'b0};
      fd_exponent <= first_exponent;
      fd_sign <= result_sign;
      fd_nan <= special_nan;
      fd_infinite <= special_infinite;
      fd_zero <= special_zero;
    end else if (fd_busy && (fd_count != STEPS)) begin
      fd_remainder <= second_next;
      fd_quotient <= {middle_quotient[23:0], second_bit};
      fd_radicand <= {fd_radicand[19:1], 4'd0};
    end
  end

  // Round the 25-bit quotient to nearest. A quotient or root of 24-bit mantissas is never exactly
  // halfway between two FP32 values, so the round bit alone decides and no remainder test is needed.
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_result;

  assign rounded = {1'b0, fd_quotient[24:1]} + {24'd0, fd_quotient[0]};
  assign final_exponent = fd_exponent + {9'd0, rounded[24]};

  always_comb begin
    if (fd_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (fd_infinite) begin
      packed_result = {fd_sign, 8'hFF, 23'd0};
    end else if (fd_zero) begin
      packed_result = {fd_sign, 31'd0};
    end else if (!final_exponent[9] && (final_exponent[8:0] >= 9'd255)) begin
      packed_result = {fd_sign, 8'hFF, 23'd0};
    end else if (final_exponent[9] || (final_exponent == 10'd0)) begin
      packed_result = {fd_sign, 31'd0};
    end else begin
      packed_result = {fd_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Result register
  logic        fd_done;
  logic [31:0] fd_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fd_done <= 1'b0;
    end else begin
      fd_done <= fd_busy && (fd_count == STEPS);
    end
  end

  always_ff @(posedge clk) begin
    if (fd_busy && (fd_count == STEPS)) begin
      fd_result <= packed_result;
    end
  end

  assign busy = fd_busy || fd_done;
  assign done = fd_done;
  assign result = fd_result;

endmodule
