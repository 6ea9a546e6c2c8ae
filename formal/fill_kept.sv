// Output FIFO slot proof

module fill_kept (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic [31:0] push_data,
  input logic        push_last,
  input logic        m_axis_tready
);

  logic        started = 1'b0;
  logic [2:0]  free;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        tile_done;
  logic [2:0]  free_mutant;
  logic [31:0] data_mutant;
  logic        last_mutant;
  logic        valid_mutant;
  logic        done_mutant;

  axis_out u_original (.*);

  axis_out_mutant u_mutant (.*, .free(free_mutant), .m_axis_tdata(data_mutant), .m_axis_tlast(last_mutant),
                            .m_axis_tvalid(valid_mutant), .tile_done(done_mutant));

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);

    // Push only into a free slot, as push_into_free.sby proves of the sequencer
    assume (!push || free != 3'd0);

    assert (free_mutant == free && valid_mutant == m_axis_tvalid && done_mutant == tile_done);

    // Compare the word only while it is valid, since the interface gives it no meaning otherwise
    if (m_axis_tvalid) assert (data_mutant == m_axis_tdata && last_mutant == m_axis_tlast);
  end

endmodule
