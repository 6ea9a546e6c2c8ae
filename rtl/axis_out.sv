// Result stream output

module axis_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic [2:0]  free,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        tile_done
);

  localparam int Depth = 4;

  logic [31:0]      slot_data [Depth];
  logic [Depth-1:0] slot_last;
  logic             pop;
  logic [Depth-1:0] fill_kept;
  logic [Depth-1:0] fill_moved;
  logic [2:0]       free_kept;
  logic [2:0]       free_moved;

  // Drive the stream from slot 0 and shift the others towards it
  assign m_axis_tdata = slot_data[0];
  assign m_axis_tlast = slot_last[0];
  assign pop = m_axis_tvalid & m_axis_tready;

  // Find the slot of a push with and without a transfer, so that tready only selects
  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      fill_kept[i] = push && free == 3'(Depth - i);
      fill_moved[i] = push && free == 3'(Depth - 1 - i);
    end
  end

  assign free_kept = free - 3'(push);
  assign free_moved = free_kept + 3'd1;

  // Shift on a transfer and write the new word behind the last one kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Depth; i++) begin
        slot_data[i] <= '0;
      end
      slot_last <= '0;
    end else begin
      for (int i = 0; i < Depth - 1; i++) begin
        if (pop ? fill_moved[i] : fill_kept[i]) begin
          slot_data[i] <= push_data;
          slot_last[i] <= push_last;
        end else if (pop) begin
          slot_data[i] <= slot_data[i + 1];
          slot_last[i] <= slot_last[i + 1];
        end
      end
      if (pop ? fill_moved[Depth - 1] : fill_kept[Depth - 1]) begin
        slot_data[Depth - 1] <= push_data;
        slot_last[Depth - 1] <= push_last;
      end
    end
  end

  // Keep the free count, the valid flag and the done pulse in registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= 3'(Depth);
      m_axis_tvalid <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      free <= pop ? free_moved : free_kept;
      m_axis_tvalid <= pop ? free_moved != 3'(Depth) : free_kept != 3'(Depth);
      tile_done <= pop & m_axis_tlast;
    end
  end

  // Push only into a free slot
  push_into_free: assert property (@(posedge clk) disable iff (!rst_n) !push || free != '0);

endmodule
