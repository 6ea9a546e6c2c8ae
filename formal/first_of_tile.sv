// Tile start proof

module first_of_tile (
  input logic clk,
  input logic rst_n
);

  logic       started = 1'b0;
  logic [3:0] state;
  logic [3:0] band;

  always_ff @(posedge clk) started <= 1'b1;

  // Every input but the clock and reset is left free
  first_of_tile_miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n && started),
    .\gold_u_unit.unit.u_sequencer.state (state),
    .\gold_u_unit.u_axis_in.band (band)
  );

  // Count no band while idle, so that no tile starts on a last band, where alone the tile start is read
  always_comb begin
    if (state == 4'd0) assert (band == 4'd0);
  end

endmodule
