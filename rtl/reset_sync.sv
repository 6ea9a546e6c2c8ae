// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_first;
  logic release_second;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Bypass in test mode so that the scan tester controls reset directly.
  // An OR stands for the multiplexer, because release_second is already low whenever rst_n_in is,
  // and it cannot glitch low when test_mode changes.
  assign rst_n_out = release_second | (test_mode & rst_n_in);

endmodule
