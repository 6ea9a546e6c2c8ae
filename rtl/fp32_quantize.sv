// Weight quantizer
module fp32_quantize (
  input  logic [31:0] weight,
  input  logic [7:0]  exponent_max,
  output logic [15:0] mantissa
);

  // Scale so that the largest weight keeps 15 integer bits
  logic [7:0]  scale;
  logic [7:0]  distance;
  logic [23:0] significand;
  logic [23:0] shifted;
  logic [23:0] lost_mask;
  logic        lost;

  assign scale = (exponent_max > 8'd13) ? exponent_max : 8'd13;
  assign distance = scale - weight[30:23];
  assign significand = {1'b1, weight[22:0]};
  assign shifted = (distance > 8'd23) ? 24'd0 : (significand >> distance[4:0]);
  assign lost_mask = (distance > 8'd23) ? 24'hFF_FFFF : ~(24'hFF_FFFF << distance[4:0]);
  assign lost = |(significand & lost_mask);

  // Round the integer part to nearest even
  logic [15:0] magnitude;
  logic        sticky;

  assign sticky = lost || (|shifted[7:0]);
  assign magnitude = {1'b0, shifted[23:9]} + {15'd0, shifted[8] && (sticky || shifted[9])};

  // Clamp and apply the sign
  always_comb begin
    if (weight[30:23] == 8'd0) begin
      mantissa = 16'd0;
    end else if (weight[31]) begin
      mantissa = -magnitude;
    end else if (magnitude[15]) begin
      mantissa = 16'h7FFF;
    end else begin
      mantissa = magnitude;
    end
  end

endmodule
