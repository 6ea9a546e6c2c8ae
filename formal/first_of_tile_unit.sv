// Sequencer and input stage for the tile start proof

module first_of_tile_unit #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic [31:0]  read_data,
  input  logic         divider_done,
  input  logic [11:0]  quotient,
  input  logic [7:0]   class_empty,
  input  logic         fp32_done,
  input  logic [2:0]   free,
  input  logic         tile_done,
  input  logic         bist_en_q,
  output logic [134:0] observed
);

  logic         s_axis_tready;
  logic         allow;
  logic         take;
  logic         head_valid;
  logic         head_user;
  logic         head_last;
  logic [11:0]  head_data;
  logic [1:0]   held;
  logic         pixel_process;
  logic         counters_clear;
  logic [3:0]   band;
  logic [11:0]  pixel;
  logic [191:0] post_pixel;
  logic         config_process;
  logic         packet_abort;
  logic         packet_active;
  logic         packet_discard;
  logic [7:0]   packet_count;
  logic         config_begin;
  logic         config_commit;
  logic [3:0]   config_passes;
  logic         config_write;
  logic [2:0]   config_write_bank;
  logic [7:0]   config_write_address;
  logic [11:0]  config_write_data;
  logic [1:0]   pass_kind;
  logic         beat_enable;
  logic         lanes_on;
  logic         argmin_strobe;
  logic         bank_read;
  logic [2:0]   bank_read_bank;
  logic [7:0]   bank_read_address;
  logic         bank_write;
  logic         bank_write_all;
  logic [2:0]   bank_write_bank;
  logic [7:0]   bank_write_address;
  logic [31:0]  bank_write_data;
  logic [31:0]  bank_write_mask;
  logic         centroid_write;
  logic [2:0]   centroid_class;
  logic [3:0]   centroid_band;
  logic [11:0]  centroid_value;
  logic         divider_start;
  logic [2:0]   divider_class;
  logic         counts_clear;
  logic         count_enable;
  logic         fp32_start;
  logic         fp32_phase;
  logic         score_sum_enable;
  logic         score_result_enable;
  logic         score_last;
  logic         error_word;
  logic         grant;
  logic         bist_mode;

  axis_in u_axis_in (.*);

  if (MUTANT) begin : unit
    sequencer_mutant u_sequencer (.*, .ready(s_axis_tready));
  end else begin : unit
    sequencer u_sequencer (.*, .ready(s_axis_tready));
  end

  // Compare the sequencer's outputs, which with the shared ports decide every input and so every output of
  // the input stage
  assign observed = {
    s_axis_tready, allow, take, pixel_process, counters_clear, config_process, packet_abort, pass_kind,
    beat_enable, lanes_on, argmin_strobe, bank_read, bank_read_bank, bank_read_address, bank_write,
    bank_write_all, bank_write_bank, bank_write_address, bank_write_data, bank_write_mask, centroid_write,
    centroid_class, centroid_band, centroid_value, divider_start, divider_class, counts_clear, count_enable,
    fp32_start, fp32_phase, score_sum_enable, score_result_enable, score_last, error_word, grant, bist_mode
  };


endmodule

module first_of_tile_original (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic [31:0]  read_data,
  input  logic         divider_done,
  input  logic [11:0]  quotient,
  input  logic [7:0]   class_empty,
  input  logic         fp32_done,
  input  logic [2:0]   free,
  input  logic         tile_done,
  input  logic         bist_en_q,
  output logic [134:0] observed
);

  first_of_tile_unit #(.MUTANT(1'b0)) u_unit (.*);

endmodule

module first_of_tile_mutant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic [31:0]  read_data,
  input  logic         divider_done,
  input  logic [11:0]  quotient,
  input  logic [7:0]   class_empty,
  input  logic         fp32_done,
  input  logic [2:0]   free,
  input  logic         tile_done,
  input  logic         bist_en_q,
  output logic [134:0] observed
);

  first_of_tile_unit #(.MUTANT(1'b1)) u_unit (.*);

endmodule
