// Edelweiss-MFD matched-filter detector

module edelweiss_mfd #(
  // Lane k serves class k and owns bank k. Fewer lanes than eight would need lane k to serve
  // classes k and k + LANES in turn, which this version does not build.
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        tile_done,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        bist_en,
  output logic        bist_ack,
  input  logic [2:0]  bist_sel,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  output logic [31:0] bist_a_dout,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  output logic [31:0] bist_b_dout
);

  logic         reset_n;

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
  logic         class_valid;
  logic [2:0]   class_index;
  logic [7:0]   lane_class_valid;
  logic [23:0]  lane_class_index;

  logic         sequencer_read;
  logic [2:0]   sequencer_read_bank;
  logic [7:0]   sequencer_read_address;
  logic         sequencer_write;
  logic         sequencer_write_all;
  logic [2:0]   sequencer_write_bank;
  logic [7:0]   sequencer_write_address;
  logic [31:0]  sequencer_write_data;
  logic [31:0]  sequencer_write_mask;
  logic         centroid_write;
  logic [2:0]   centroid_class;
  logic [3:0]   centroid_band;
  logic [11:0]  centroid_value;

  logic         central_read;
  logic [2:0]   central_read_bank;
  logic [7:0]   central_read_address;
  logic         central_write;
  logic         central_write_all;
  logic [2:0]   central_write_bank;
  logic [7:0]   central_write_address;
  logic [31:0]  central_write_data;
  logic [31:0]  central_write_mask;
  logic [2:0]   read_bank [3];
  logic [31:0]  read_data;

  logic         divider_start;
  logic [2:0]   divider_class;
  logic         divider_done;
  logic [11:0]  quotient;
  logic [7:0]   class_empty;
  logic         counts_clear;
  logic         count_enable;

  logic         fp32_clk;
  logic         fp32_start;
  logic         fp32_phase;
  logic         fp32_busy;
  logic         fp32_done;
  logic [7:0]   class_invalid;
  logic [63:0]  class_exponent;
  logic         bus_rd;
  logic [2:0]   bus_rd_bank;
  logic [7:0]   bus_rd_addr;
  logic         bus_wr;
  logic [2:0]   bus_wr_bank;
  logic [7:0]   bus_wr_addr;
  logic [31:0]  bus_wr_data;
  logic [31:0]  bus_wr_mask;

  logic         score_sum_enable;
  logic         score_result_enable;
  logic         score_last;
  logic         error_word;
  logic         push;
  logic [31:0]  push_data;
  logic         push_last;
  logic [2:0]   free;

  logic         bist_en_q;
  logic         grant;
  logic         bist_mode;
  logic [7:0]   bist_bank_a_men;
  logic [7:0]   bist_bank_b_men;
  logic         bist_bank_a_wen;
  logic         bist_bank_a_ren;
  logic [7:0]   bist_bank_a_addr;
  logic [31:0]  bist_bank_a_din;
  logic [31:0]  bist_bank_a_bm;
  logic         bist_bank_b_wen;
  logic         bist_bank_b_ren;
  logic [7:0]   bist_bank_b_addr;
  logic [31:0]  bist_bank_b_din;
  logic [31:0]  bist_bank_b_bm;

  logic [223:0] distance;
  logic [239:0] partial;
  logic [207:0] difference_bus;
  logic [255:0] lr_a_data;
  logic [255:0] lr_b_data;
  logic [7:0]   lane_hit;
  logic [7:0]   lane_hit_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  axis_in u_axis_in (
    .clk(clk),
    .rst_n(reset_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .allow(allow),
    .take(take),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .head_data(head_data),
    .held(held),
    .pixel_process(pixel_process),
    .counters_clear(counters_clear),
    .band(band),
    .pixel(pixel),
    .post_pixel(post_pixel),
    .config_process(config_process),
    .packet_abort(packet_abort),
    .packet_active(packet_active),
    .packet_discard(packet_discard),
    .packet_count(packet_count),
    .config_begin(config_begin),
    .config_commit(config_commit),
    .config_passes(config_passes),
    .config_write(config_write),
    .config_write_bank(config_write_bank),
    .config_write_address(config_write_address),
    .config_write_data(config_write_data)
  );

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(reset_n),
    .head_valid(head_valid),
    .head_user(head_user),
    .head_last(head_last),
    .held(held),
    .ready(s_axis_tready),
    .allow(allow),
    .take(take),
    .pixel_process(pixel_process),
    .counters_clear(counters_clear),
    .config_process(config_process),
    .packet_abort(packet_abort),
    .band(band),
    .pixel(pixel),
    .packet_active(packet_active),
    .packet_discard(packet_discard),
    .packet_count(packet_count),
    .config_begin(config_begin),
    .config_commit(config_commit),
    .config_passes(config_passes),
    .config_write(config_write),
    .config_write_bank(config_write_bank),
    .config_write_address(config_write_address),
    .config_write_data(config_write_data),
    .pass_kind(pass_kind),
    .beat_enable(beat_enable),
    .lanes_on(lanes_on),
    .argmin_strobe(argmin_strobe),
    .bank_read(sequencer_read),
    .bank_read_bank(sequencer_read_bank),
    .bank_read_address(sequencer_read_address),
    .bank_write(sequencer_write),
    .bank_write_all(sequencer_write_all),
    .bank_write_bank(sequencer_write_bank),
    .bank_write_address(sequencer_write_address),
    .bank_write_data(sequencer_write_data),
    .bank_write_mask(sequencer_write_mask),
    .centroid_write(centroid_write),
    .centroid_class(centroid_class),
    .centroid_band(centroid_band),
    .centroid_value(centroid_value),
    .read_data(read_data),
    .divider_start(divider_start),
    .divider_class(divider_class),
    .divider_done(divider_done),
    .quotient(quotient),
    .class_empty(class_empty),
    .counts_clear(counts_clear),
    .count_enable(count_enable),
    .fp32_start(fp32_start),
    .fp32_phase(fp32_phase),
    .fp32_done(fp32_done),
    .score_sum_enable(score_sum_enable),
    .score_result_enable(score_result_enable),
    .score_last(score_last),
    .error_word(error_word),
    .free(free),
    .tile_done(tile_done),
    .bist_en_q(bist_en_q),
    .grant(grant),
    .bist_mode(bist_mode)
  );

  divider u_divider (
    .clk(clk),
    .rst_n(reset_n),
    .counts_clear(counts_clear),
    .count_increment(class_valid && count_enable),
    .count_class(class_index),
    .class_empty(class_empty),
    .start(divider_start),
    .class_index(divider_class),
    .sum(read_data[23:0]),
    .done(divider_done),
    .quotient(quotient)
  );

  // Hand the banks to the FP32 unit during its phase
  assign central_read = fp32_phase ? bus_rd : sequencer_read;
  assign central_read_bank = fp32_phase ? bus_rd_bank : sequencer_read_bank;
  assign central_read_address = fp32_phase ? bus_rd_addr : sequencer_read_address;
  assign central_write = fp32_phase ? bus_wr : sequencer_write;
  assign central_write_all = !fp32_phase && sequencer_write_all;
  assign central_write_bank = fp32_phase ? bus_wr_bank : sequencer_write_bank;
  assign central_write_address = fp32_phase ? bus_wr_addr : sequencer_write_address;
  assign central_write_data = fp32_phase ? bus_wr_data : sequencer_write_data;
  assign central_write_mask = fp32_phase ? bus_wr_mask : sequencer_write_mask;

  // Return the read word of the bank addressed three cycles earlier
  always_ff @(posedge clk) begin
    read_bank[0] <= central_read_bank;
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  assign read_data = lr_a_data[32 * read_bank[2] +: 32];

  // Keep a lane clocked for one more edge after a central request, to retire it
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_hit[k] = (central_read && central_read_bank == 3'(k))
                 || (central_write && (central_write_all || central_write_bank == 3'(k)))
                 || (centroid_write && centroid_class == 3'(k));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_hit_q <= '0;
    end else begin
      lane_hit_q <= lane_hit;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : lane_bank
    logic        lane_clk;
    logic        a_men;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;

    // Open the gate during reset as well, so that the lane clears even where a simulation
    // starts with the reset already low and the asynchronous clear never sees an edge.
    clock_gate u_lane_cg (
      .clk(clk),
      .enable(lanes_on || lane_hit[k] || lane_hit_q[k] || !reset_n),
      .scan_en(scan_en),
      .gclk(lane_clk)
    );

    lane #(
      .INDEX(k)
    ) u_lane (
      .clk(lane_clk),
      .rst_n(reset_n),
      .beat_valid(head_valid && !head_user),
      .beat_enable(beat_enable),
      .beat_data(head_data),
      .band_clear(counters_clear),
      .pass_kind(pass_kind),
      .class_valid(lane_class_valid[k]),
      .class_index(lane_class_index[3*k +: 3]),
      .pixel_data(post_pixel[24*k +: 24]),
      .center_difference(difference_bus[26*k +: 26]),
      .difference_bus(difference_bus),
      .centroid_write(centroid_write),
      .centroid_class(centroid_class),
      .centroid_band(centroid_band),
      .centroid_value(centroid_value),
      .request_read(central_read && central_read_bank == 3'(k)),
      .request_read_address(central_read_address),
      .request_write(central_write && (central_write_all || central_write_bank == 3'(k))),
      .request_write_address(central_write_address),
      .request_write_data(central_write_data),
      .request_write_mask(central_write_mask),
      .bank_a_men(a_men),
      .bank_a_ren(a_ren),
      .bank_a_addr(a_addr),
      .bank_b_men(b_men),
      .bank_b_wen(b_wen),
      .bank_b_ren(b_ren),
      .bank_b_addr(b_addr),
      .bank_b_din(b_din),
      .bank_b_bm(b_bm),
      .lr_a_data(lr_a_data[32*k +: 32]),
      .lr_b_data(lr_b_data[32*k +: 32]),
      .distance(distance[28*k +: 28]),
      .partial(partial[30*k +: 30])
    );

    bank u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .bist_mode(bist_mode),
      .a_men(a_men),
      .a_wen(1'b0),
      .a_ren(a_ren),
      .a_addr(a_addr),
      .a_din(32'd0),
      .a_bm(32'd0),
      .b_men(b_men),
      .b_wen(b_wen),
      .b_ren(b_ren),
      .b_addr(b_addr),
      .b_din(b_din),
      .b_bm(b_bm),
      .bist_a_men(bist_bank_a_men[k]),
      .bist_a_wen(bist_bank_a_wen),
      .bist_a_ren(bist_bank_a_ren),
      .bist_a_addr(bist_bank_a_addr),
      .bist_a_din(bist_bank_a_din),
      .bist_a_bm(bist_bank_a_bm),
      .bist_b_men(bist_bank_b_men[k]),
      .bist_b_wen(bist_bank_b_wen),
      .bist_b_ren(bist_bank_b_ren),
      .bist_b_addr(bist_bank_b_addr),
      .bist_b_din(bist_bank_b_din),
      .bist_b_bm(bist_bank_b_bm),
      .lr_a_data(lr_a_data[32*k +: 32]),
      .lr_b_data(lr_b_data[32*k +: 32])
    );
  end

  argmin u_argmin (
    .clk(clk),
    .rst_n(reset_n),
    .strobe(argmin_strobe),
    .distance(distance),
    .class_valid(class_valid),
    .class_index(class_index),
    .lane_class_valid(lane_class_valid),
    .lane_class_index(lane_class_index)
  );

  clock_gate u_fp32_cg (
    .clk(clk),
    .enable(fp32_start || fp32_busy || fp32_done || !reset_n),
    .scan_en(scan_en),
    .gclk(fp32_clk)
  );

  fp32 u_fp32 (
    .clk(fp32_clk),
    .rst_n(reset_n),
    .start(fp32_start),
    .busy(fp32_busy),
    .done(fp32_done),
    .class_invalid(class_invalid),
    .class_exponent(class_exponent),
    .bus_rd(bus_rd),
    .bus_rd_bank(bus_rd_bank),
    .bus_rd_addr(bus_rd_addr),
    .bus_rd_data(read_data),
    .bus_wr(bus_wr),
    .bus_wr_bank(bus_wr_bank),
    .bus_wr_addr(bus_wr_addr),
    .bus_wr_data(bus_wr_data),
    .bus_wr_mask(bus_wr_mask)
  );

  score u_score (
    .clk(clk),
    .rst_n(reset_n),
    .class_valid(class_valid),
    .class_index(class_index),
    .class_invalid(class_invalid),
    .class_exponent(class_exponent),
    .partial(partial),
    .sum_enable(score_sum_enable),
    .result_enable(score_result_enable),
    .result_last(score_last),
    .error_word(error_word),
    .push(push),
    .push_data(push_data),
    .push_last(push_last)
  );

  axis_out u_axis_out (
    .clk(clk),
    .rst_n(reset_n),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .free(free),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tile_done(tile_done)
  );

  bist_port u_bist_port (
    .clk(clk),
    .rst_n(reset_n),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_a_men(bist_a_men),
    .bist_a_wen(bist_a_wen),
    .bist_a_ren(bist_a_ren),
    .bist_a_addr(bist_a_addr),
    .bist_a_din(bist_a_din),
    .bist_a_bm(bist_a_bm),
    .bist_b_men(bist_b_men),
    .bist_b_wen(bist_b_wen),
    .bist_b_ren(bist_b_ren),
    .bist_b_addr(bist_b_addr),
    .bist_b_din(bist_b_din),
    .bist_b_bm(bist_b_bm),
    .bist_ack(bist_ack),
    .bist_a_dout(bist_a_dout),
    .bist_b_dout(bist_b_dout),
    .bist_en_q(bist_en_q),
    .grant(grant),
    .bank_a_men(bist_bank_a_men),
    .bank_b_men(bist_bank_b_men),
    .bank_a_wen(bist_bank_a_wen),
    .bank_a_ren(bist_bank_a_ren),
    .bank_a_addr(bist_bank_a_addr),
    .bank_a_din(bist_bank_a_din),
    .bank_a_bm(bist_bank_a_bm),
    .bank_b_wen(bist_bank_b_wen),
    .bank_b_ren(bist_bank_b_ren),
    .bank_b_addr(bist_bank_b_addr),
    .bank_b_din(bist_bank_b_din),
    .bank_b_bm(bist_bank_b_bm),
    .bank_lr_a_data(lr_a_data),
    .bank_lr_b_data(lr_b_data)
  );

endmodule
