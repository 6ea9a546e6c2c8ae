// Matched-filter score and result word

module score (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         class_valid,
  input  logic [2:0]   class_index,
  input  logic [7:0]   class_invalid,
  input  logic [63:0]  class_exponent,

  input  logic [239:0] partial,
  input  logic         sum_enable,
  input  logic         result_enable,
  input  logic         result_last,
  input  logic         error_word,

  output logic         push,
  output logic [31:0]  push_data,
  output logic         push_last
);

  logic [2:0]         pixel_class;
  logic               pixel_invalid;
  logic               pixel_left;
  logic [4:0]         pixel_amount;
  logic               pixel_any;
  logic [31:0]        pixel_mask;
  logic signed [8:0]  shift;
  logic [31:0]        mask;
  logic signed [31:0] total;
  logic signed [31:0] sum;
  logic [23:0]        scaled;
  logic               overflow;
  logic [23:0]        clamped;

  // Take the shift of the pixel's class when its class is known
  assign shift = 9'($signed(class_exponent[8*class_index +: 8])) + 9'sd16;

  // Mark the sum bits that must all equal the sign for the scaled value to fit 24 bits
  always_comb begin
    if (!shift[8]) begin
      mask = shift > 9'sd23 ? '1 : ~((32'd1 << (5'd23 - shift[4:0])) - 32'd1);
    end else if (shift < -9'sd8) begin
      mask = 32'h8000_0000;
    end else begin
      mask = ~((32'd1 << (5'd23 + 5'(-shift))) - 32'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      pixel_class <= class_index;
      pixel_invalid <= class_invalid[class_index];
      pixel_left <= !shift[8];
      pixel_any <= shift > 9'sd23;
      pixel_mask <= mask;
      if (!shift[8]) begin
        pixel_amount <= shift > 9'sd24 ? 5'd24 : shift[4:0];
      end else begin
        pixel_amount <= shift < -9'sd31 ? 5'd31 : 5'(-shift);
      end
    end
  end

  // Add the lane partial sums
  always_comb begin
    total = '0;
    for (int k = 0; k < 8; k++) begin
      total = total + 32'($signed(partial[30*k +: 30]));
    end
  end

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      sum <= total;
    end
  end

  // Scale by the class exponent with floor, and saturate to 24 bits
  assign scaled = pixel_left ? 24'(sum <<< pixel_amount) : 24'(sum >>> pixel_amount);
  assign overflow = pixel_any ? sum != '0 : |((sum ^ {32{sum[31]}}) & pixel_mask);
  assign clamped = !overflow ? scaled : sum[31] ? 24'h80_0000 : 24'h7f_ffff;

  // Assemble the result word, or the error word that ends a tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_last <= 1'b0;
      push_data <= '0;
    end else begin
      push <= result_enable || error_word;
      if (error_word) begin
        push_data <= 32'h1000_0000;
        push_last <= 1'b1;
      end else if (result_enable) begin
        push_data <= {4'd0, pixel_invalid, pixel_class, pixel_invalid ? 24'd0 : clamped};
        push_last <= result_last;
      end
    end
  end

endmodule
