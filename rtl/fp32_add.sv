// FP32 adder and integer converter
module fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic        convert,
  input  logic        subtract,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] integer_value,
  output logic        busy,
  output logic        valid_out,
  output logic [31:0] sum
);

  // Unpack, subnormal inputs read as zero
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;

  assign a_sign = a[31];
  assign b_sign = b[31] ^ subtract;
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_fraction = (a_exponent == 8'd0) ? 23'd0 : a[22:0];
  assign b_fraction = (b_exponent == 8'd0) ? 23'd0 : b[22:0];
  assign a_special = (a_exponent == 8'hFF);
  assign b_special = (b_exponent == 8'hFF);
  assign a_nan = a_special && (a[22:0] != 23'd0);
  assign b_nan = b_special && (b[22:0] != 23'd0);

  // Order the operands by magnitude
  logic        swap;
  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exponent;
  logic [7:0]  small_exponent;
  logic [22:0] big_fraction;
  logic [22:0] small_fraction;

  assign swap = {b_exponent, b_fraction} > {a_exponent, a_fraction};
  assign big_sign = swap ? b_sign : a_sign;
  assign small_sign = swap ? a_sign : b_sign;
  assign big_exponent = swap ? b_exponent : a_exponent;
  assign small_exponent = swap ? a_exponent : b_exponent;
  assign big_fraction = swap ? b_fraction : a_fraction;
  assign small_fraction = swap ? a_fraction : b_fraction;

  // Align the smaller operand, jamming lost bits into bit 0. With seven bits below the mantissa, the
  // round and sticky bits stay exact, because a sum that lost bits needs at most two places of shift.
  logic [7:0]  distance;
  logic [31:0] big_field;
  logic [31:0] small_field;
  logic [31:0] shifted;
  logic [31:0] lost_mask;
  logic        lost;
  logic [31:0] aligned;

  assign distance = big_exponent - small_exponent;
  assign big_field = {1'b0, big_exponent != 8'd0, big_fraction, 7'd0};
  assign small_field = {1'b0, small_exponent != 8'd0, small_fraction, 7'd0};
  assign shifted = (distance > 8'd31) ? 32'd0 : (small_field >> distance[4:0]);
  assign lost_mask = (distance > 8'd31) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << distance[4:0]);
  assign lost = |(small_field & lost_mask);
  assign aligned = {shifted[31:1], shifted[0] | lost};

  // Share one adder between addition and integer magnitude
  logic [31:0] left_operand;
  logic [31:0] right_operand;
  logic        negate_right;
  logic [31:0] magnitude;

  assign left_operand = convert ? 32'd0 : big_field;
  assign right_operand = convert ? integer_value : aligned;
  assign negate_right = convert ? integer_value[31] : (big_sign ^ small_sign);
  assign magnitude = negate_right ? (left_operand - right_operand) : (left_operand + right_operand);

  // Stage 1: unnormalized magnitude, and the biased exponent of its bit 31 (2^31 for an integer, twice
  // the leading bit of the larger operand for a sum)
  logic        fa1_valid;
  logic [31:0] fa1_magnitude;
  logic [8:0]  fa1_exponent;
  logic        fa1_sign;
  logic        fa1_zero_sign;
  logic        fa1_nan;
  logic        fa1_infinite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa1_valid <= 1'b0;
    end else begin
      fa1_valid <= valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      fa1_magnitude <= magnitude;
      if (convert) begin
        fa1_exponent <= 9'd158;
        fa1_sign <= integer_value[31];
        fa1_zero_sign <= 1'b0;
        fa1_nan <= 1'b0;
        fa1_infinite <= 1'b0;
      end else begin
        fa1_exponent <= {1'b0, big_exponent} + 9'd1;
        fa1_sign <= big_sign;
        fa1_zero_sign <= a_sign && b_sign;
        fa1_nan <= a_nan || b_nan || (a_special && b_special && (a_sign != b_sign));
        fa1_infinite <= a_special || b_special;
      end
    end
  end

  // Count leading zeros
  logic [5:0]  leading;

  always_comb begin
    leading = 6'd32;
    for (int position = 0; position < 32; position++) begin
      if (fa1_magnitude[position]) begin
        leading = 6'(31 - position);
      end
    end
  end

  // Normalize and round to nearest even
  logic [31:0] normalized;
  logic [23:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_result;

  assign normalized = fa1_magnitude << leading[4:0];
  assign kept = normalized[31:8];
  assign round_bit = normalized[7];
  assign sticky = |normalized[6:0];
  assign rounded = {1'b0, kept} + {24'd0, round_bit && (sticky || kept[0])};
  assign final_exponent = {1'b0, fa1_exponent} - {4'd0, leading} + {9'd0, rounded[24]};

  // Select special, zero, overflow and flushed results
  always_comb begin
    if (fa1_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (fa1_infinite) begin
      packed_result = {fa1_sign, 8'hFF, 23'd0};
    end else if (leading[5]) begin
      packed_result = {fa1_zero_sign, 31'd0};
    end else if (!final_exponent[9] && (final_exponent[8:0] >= 9'd255)) begin
      packed_result = {fa1_sign, 8'hFF, 23'd0};
    end else if (final_exponent[9] || (final_exponent == 10'd0)) begin
      packed_result = {fa1_sign, 31'd0};
    end else begin
      packed_result = {fa1_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 2: packed sum
  logic        fa2_valid;
  logic [31:0] fa2_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fa2_valid <= 1'b0;
    end else begin
      fa2_valid <= fa1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fa1_valid) begin
      fa2_sum <= packed_result;
    end
  end

  assign busy = fa1_valid || fa2_valid;
  assign valid_out = fa2_valid;
  assign sum = fa2_sum;

endmodule
