// Saturating covariance add properties

module cov_sat_add_props (
  input logic signed [31:0] acc,
  input logic signed [18:0] term
);

  localparam longint Maximum = 64'sd2147483647;
  localparam longint Minimum = -64'sd2147483648;
  localparam longint WordBound = 64'sd1073221632;
  localparam longint TermHigh = 64'sd262016;
  localparam longint TermLow = -64'sd262017;

  logic signed [31:0] sum;
  logic signed [63:0] exact;
  logic signed [63:0] clamped;
  logic               term_in_range;

  cov_sat_add u_add (
    .acc(acc),
    .term(term),
    .sum(sum)
  );

  // Form the mathematical sum and its clamp in 64 bits
  assign exact = 64'(acc) + 64'(term);
  assign clamped = exact > Maximum ? Maximum : (exact < Minimum ? Minimum : exact);

  // Terms floor(d_i d_j / 64) with |d| <= 4,095 lie in -262,017 to 262,016
  assign term_in_range = 64'(term) >= TermLow && 64'(term) <= TermHigh;

  always_comb begin
    // Match the clamped sum for every input
    assert (64'(sum) == clamped);

    // Reach both saturation branches
    cover (exact > Maximum && sum == 32'sh7fff_ffff);
    cover (exact < Minimum && sum == 32'sh8000_0000);

    // Never saturate within the specification's bound
    if (64'(acc) >= -(WordBound - TermHigh) && 64'(acc) <= WordBound - TermHigh
        && 64'(term) >= -TermHigh && 64'(term) <= TermHigh) begin
      assert (64'(sum) == exact);
    end

    // Keep a word within the bound when it was one term below it, for every term
    if (64'(acc) >= -(WordBound + TermLow) && 64'(acc) <= WordBound + TermLow && term_in_range) begin
      assert (64'(sum) == exact && 64'(sum) >= -WordBound && 64'(sum) <= WordBound);
    end

    // Never saturate from any reachable word
    if (64'(acc) >= -WordBound && 64'(acc) <= WordBound && term_in_range) begin
      assert (64'(sum) == exact);
    end
  end

endmodule
