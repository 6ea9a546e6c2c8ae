// Saturating covariance add

module cov_sat_add (
  input  logic signed [31:0] acc,
  input  logic signed [18:0] term,
  output logic signed [31:0] sum
);

  logic signed [32:0] exact;

  // Add with one guard bit, which holds every sum exactly
  assign exact = 33'(acc) + 33'(term);

  // Clamp when the guard bit and the sign differ
  always_comb begin
    if (exact[32] == exact[31]) begin
      sum = exact[31:0];
    end else if (exact[32]) begin
      sum = 32'sh8000_0000;
    end else begin
      sum = 32'sh7fff_ffff;
    end
  end

endmodule
