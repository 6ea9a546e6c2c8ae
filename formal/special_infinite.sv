// Divide special-case proof

module special_infinite (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        square_root,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic        started = 1'b0;
  logic        busy;
  logic        done;
  logic [31:0] result;
  logic        busy_mutant;
  logic        done_mutant;
  logic [31:0] result_mutant;

  fp32_divsqrt u_original (.*);

  fp32_divsqrt_mutant u_mutant (.*, .busy(busy_mutant), .done(done_mutant), .result(result_mutant));

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);

    // Divide only by a normal number, as the weight unit does (its divisors are checked roots and normalizers)
    if (start && !square_root) assume (b[30:23] != 8'd0);

    assert (busy_mutant == busy && done_mutant == done);
    assert (result_mutant == result);
  end

endmodule
