// Pixel and configuration input

module axis_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [15:0]  s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         allow,
  input  logic         take,
  output logic         head_valid,
  output logic         head_user,
  output logic         head_last,
  output logic [11:0]  head_data,
  output logic [1:0]   held,

  input  logic         pixel_process,
  input  logic         counters_clear,
  output logic [3:0]   band,
  output logic [11:0]  pixel,
  output logic [191:0] post_pixel,

  input  logic         config_process,
  input  logic         packet_abort,
  output logic         packet_active,
  output logic         packet_discard,
  output logic [7:0]   packet_count,
  output logic         config_begin,
  output logic         config_commit,
  output logic [3:0]   config_passes,
  output logic         config_write,
  output logic [2:0]   config_write_bank,
  output logic [7:0]   config_write_address,
  output logic [11:0]  config_write_data
);

  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic [11:0] in_data;
  logic        skid_valid;
  logic        skid_user;
  logic        skid_last;
  logic [11:0] skid_data;
  logic        ready;
  logic        skid_valid_next;

  logic [11:0] buffer [15];

  logic [7:0]  beat_index;
  logic        packet_beat;

  // Register the beat at the pins, and hold an unconsumed one in the skid register
  assign skid_valid_next = ready ? (in_valid && !take) : (skid_valid && !take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      ready <= allow && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (ready) begin
        in_valid <= s_axis_tvalid;
      end else if (take && !skid_valid) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      in_user <= s_axis_tuser;
      in_last <= s_axis_tlast;
      in_data <= s_axis_tdata[11:0];
      if (in_valid && !take) begin
        skid_user <= in_user;
        skid_last <= in_last;
        skid_data <= in_data;
      end
    end
  end

  assign s_axis_tready = ready;

  // Offer the older beat first
  assign head_valid = skid_valid || in_valid;
  assign head_user = skid_valid ? skid_user : in_user;
  assign head_last = skid_valid ? skid_last : in_last;
  assign head_data = skid_valid ? skid_data : in_data;
  assign held = 2'(skid_valid) + 2'(in_valid);

  // Count bands and pixels of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
      pixel <= '0;
    end else if (counters_clear) begin
      band <= '0;
      pixel <= '0;
    end else if (pixel_process) begin
      band <= band + 4'd1;
      if (band == 4'd15) begin
        pixel <= pixel + 12'd1;
      end
    end
  end

  // Collect the first fifteen bands, and hand the whole pixel to the lanes with its last band. The lanes
  // then read a register, not a select of two buffers that fans out to every lane.
  always_ff @(posedge clk) begin
    if (pixel_process && band != 4'd15) begin
      buffer[band] <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_process && band == 4'd15) begin
      post_pixel[191:180] <= head_data;
      for (int b = 0; b < 15; b++) begin
        post_pixel[12*b +: 12] <= buffer[b];
      end
    end
  end

  // Parse configuration packets
  assign packet_beat = config_process && packet_active && !packet_discard;
  assign beat_index = packet_count - 8'd1;
  assign config_begin = config_process && !packet_active;
  assign config_commit = packet_beat && head_last && packet_count == 8'd144;
  assign config_write = packet_beat && packet_count != 8'd0;
  assign config_write_bank = beat_index[3:1];
  assign config_write_address = beat_index[7] ? {7'b1011100, beat_index[0]}
                              : 8'd168 + {4'd0, beat_index[6:4], beat_index[0]};
  assign config_write_data = head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_discard <= 1'b0;
      packet_count <= '0;
      config_passes <= '0;
    end else if (packet_abort) begin
      packet_active <= 1'b0;
      packet_discard <= 1'b0;
    end else if (config_process) begin
      if (!packet_active) begin
        packet_active <= !head_last;
        packet_count <= 8'd1;
        config_passes <= head_data[3:0];
      end else if (packet_discard) begin
        if (head_last) begin
          packet_active <= 1'b0;
          packet_discard <= 1'b0;
        end
      end else begin
        packet_count <= packet_count + 8'd1;
        if (head_last) begin
          packet_active <= 1'b0;
        end else if (packet_count == 8'd144) begin
          packet_discard <= 1'b1;
        end
      end
    end
  end

endmodule
