// FP32 multiplier
module fp32_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        valid_out,
  output logic [31:0] product
);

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

  // Stage 1: two passes through one 24 x 12 array, the low half of b first. The second pass adds the
  // upper bits of the first, so a new product can start every other cycle only.
  logic        fm1_high_pass;
  logic        fm1_valid;
  logic [47:0] fm1_product;
  logic [22:0] fm1_multiplicand;
  logic [10:0] fm1_multiplier_high;
  logic [9:0]  fm1_exponent;
  logic        fm1_sign;
  logic        fm1_nan;
  logic        fm1_infinite;
  logic        fm1_zero;
  logic [23:0] array_multiplicand;
  logic [11:0] array_multiplier;
  logic [23:0] array_addend;
  logic [35:0] array_result;

  assign array_multiplicand = fm1_high_pass ? {1'b1, fm1_multiplicand} : a_mantissa;
  assign array_multiplier = fm1_high_pass ? {1'b1, fm1_multiplier_high} : b[11:0];
  assign array_addend = fm1_high_pass ? fm1_product[35:12] : 24'd0;
  assign array_result = array_multiplicand * array_multiplier + {12'd0, array_addend};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm1_high_pass <= 1'b0;
      fm1_valid <= 1'b0;
    end else begin
      fm1_high_pass <= valid_in;
      fm1_valid <= fm1_high_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      fm1_product[35:0] <= array_result;
      fm1_multiplicand <= a[22:0];
      fm1_multiplier_high <= b[22:12];
      fm1_exponent <= {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
      fm1_sign <= a_sign ^ b_sign;
      fm1_nan <= a_nan || b_nan || (a_infinite && b_zero) || (a_zero && b_infinite);
      fm1_infinite <= a_infinite || b_infinite;
      fm1_zero <= a_zero || b_zero;
    end else if (fm1_high_pass) begin
      fm1_product[47:12] <= array_result;
    end
  end

  // The array is busy for two cycles
  assert property (@(posedge clk) !rst_n || !fm1_high_pass || !valid_in);

  // Normalize by one place
  logic [23:0] kept;
  logic        round_bit;
  logic        sticky;
  logic [9:0]  normal_exponent;

  always_comb begin
    if (fm1_product[47]) begin
      kept = fm1_product[47:24];
      round_bit = fm1_product[23];
      sticky = |fm1_product[22:0];
      normal_exponent = fm1_exponent + 10'd1;
    end else begin
      kept = fm1_product[46:23];
      round_bit = fm1_product[22];
      sticky = |fm1_product[21:0];
      normal_exponent = fm1_exponent;
    end
  end

  // Round to nearest even
  logic [24:0] rounded;
  logic [9:0]  final_exponent;
  logic [31:0] packed_result;

  assign rounded = {1'b0, kept} + {24'd0, round_bit && (sticky || kept[0])};
  assign final_exponent = normal_exponent + {9'd0, rounded[24]};

  // Select special, overflow and flushed results
  always_comb begin
    if (fm1_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (fm1_infinite) begin
      packed_result = {fm1_sign, 8'hFF, 23'd0};
    end else if (fm1_zero) begin
      packed_result = {fm1_sign, 31'd0};
    end else if (!final_exponent[9] && (final_exponent[8:0] >= 9'd255)) begin
      packed_result = {fm1_sign, 8'hFF, 23'd0};
    end else if (final_exponent[9] || (final_exponent == 10'd0)) begin
      packed_result = {fm1_sign, 31'd0};
    end else begin
      packed_result = {fm1_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 2: packed product
  logic        fm2_valid;
  logic [31:0] fm2_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm2_valid <= 1'b0;
    end else begin
      fm2_valid <= fm1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fm1_valid) begin
      fm2_product <= packed_result;
    end
  end

  assign busy = fm1_high_pass || fm1_valid || fm2_valid;
  assign valid_out = fm2_valid;
  assign product = fm2_product;

endmodule
