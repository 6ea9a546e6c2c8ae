// Output FIFO credit proof

module push_into_free (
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
  input  logic         bist_en_q,
  input  logic         class_valid,
  input  logic [2:0]   class_index,
  input  logic [7:0]   class_invalid,
  input  logic [63:0]  class_exponent,
  input  logic [239:0] partial,
  input  logic         m_axis_tready
);

  logic         started = 1'b0;
  logic         reset_n;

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

  logic         push;
  logic [31:0]  push_data;
  logic         push_last;
  logic [2:0]   free;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         tile_done;

  // Begin in reset
  assign reset_n = rst_n && started;

  always_ff @(posedge clk) started <= 1'b1;

  // Input stage, sequencer, score and output FIFO, with the lanes, banks and FP32 unit left free
  axis_in u_axis_in (.*, .rst_n(reset_n));

  sequencer u_sequencer (.*, .rst_n(reset_n), .ready(s_axis_tready));

  score u_score (.*, .rst_n(reset_n), .sum_enable(score_sum_enable), .result_enable(score_result_enable),
                 .result_last(score_last));

  axis_out u_axis_out (.*, .rst_n(reset_n));

  // Push a result or error word only into a free slot
  always_comb assert (!push || free != 3'd0);

endmodule
