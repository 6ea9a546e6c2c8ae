// Pass and tile sequencer

module sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_user,
  input  logic        head_last,
  input  logic [1:0]  held,
  input  logic        ready,
  output logic        allow,
  output logic        take,
  output logic        pixel_process,
  output logic        counters_clear,
  output logic        config_process,
  output logic        packet_abort,
  input  logic [3:0]  band,
  input  logic [11:0] pixel,
  input  logic        packet_active,
  input  logic        packet_discard,
  input  logic [7:0]  packet_count,
  input  logic        config_begin,
  input  logic        config_commit,
  input  logic [3:0]  config_passes,
  input  logic        config_write,
  input  logic [2:0]  config_write_bank,
  input  logic [7:0]  config_write_address,
  input  logic [11:0] config_write_data,

  output logic [1:0]  pass_kind,
  output logic        beat_enable,
  output logic        lanes_on,
  output logic        argmin_strobe,

  output logic        bank_read,
  output logic [2:0]  bank_read_bank,
  output logic [7:0]  bank_read_address,
  output logic        bank_write,
  output logic        bank_write_all,
  output logic [2:0]  bank_write_bank,
  output logic [7:0]  bank_write_address,
  output logic [31:0] bank_write_data,
  output logic [31:0] bank_write_mask,
  output logic        centroid_write,
  output logic [2:0]  centroid_class,
  output logic [3:0]  centroid_band,
  output logic [11:0] centroid_value,
  input  logic [31:0] read_data,

  output logic        divider_start,
  output logic [2:0]  divider_class,
  input  logic        divider_done,
  input  logic [11:0] quotient,
  input  logic [7:0]  class_empty,
  output logic        counts_clear,
  output logic        count_enable,

  output logic        fp32_start,
  output logic        fp32_phase,
  input  logic        fp32_done,

  output logic        score_sum_enable,
  output logic        score_result_enable,
  output logic        score_last,
  output logic        error_word,
  input  logic [2:0]  free,
  input  logic        tile_done,

  input  logic        bist_en_q,
  output logic        grant,
  output logic        bist_mode
);

  localparam logic [1:0] PassIteration  = 2'd0;
  localparam logic [1:0] PassCovariance = 2'd1;
  localparam logic [1:0] PassScoring    = 2'd2;

  typedef enum logic [3:0] {
    Idle,
    PrepareCopy,
    PrepareClear,
    Run,
    PassDrain,
    Update,
    Clear,
    Fp32,
    TileEnd,
    ErrorDrain,
    ErrorPush,
    ErrorWait,
    BistEnter,
    BistOn,
    BistLeave
  } state_t;

  typedef enum logic [1:0] {
    UpdateIssue,
    UpdateWait,
    UpdateDivide
  } update_step_t;

  localparam logic [4:0] PostIdle = 5'd31;

  state_t       state;
  state_t       state_next;
  logic         config_valid;
  logic [3:0]   pass_count;
  logic [3:0]   pass_number;
  logic         tile_active;
  logic         first_pass;
  logic [11:0]  last_pixel;
  logic [4:0]   post_count;
  logic         post_last;
  logic [2:0]   pending;
  logic         result_pushing;
  logic [1:0]   bist_count;
  logic [7:0]   work_address;
  logic [7:0]   copy_index;
  logic [3:0]   copy_valid;
  logic [6:0]   copy_tag [4];
  logic [11:0]  copy_value;
  logic [6:0]   update_index;
  update_step_t update_step;
  logic [1:0]   update_wait;

  logic         scoring;
  logic         covariance;
  logic         window;
  logic         lane_busy;
  logic         bist_entry;
  logic         tile_start;
  logic         error_config;
  logic         error_now;
  logic         beat_last_band;
  logic         first_of_tile;
  logic         pixel_done;
  logic         pass_end;
  logic         post_idle;
  logic [16:0]  pass_beats;
  logic         pass_full;
  logic [8:0]   packet_beats;
  logic         packet_full;
  logic [3:0]   next_band;
  logic         might_end_pixel;
  logic         credit;
  logic         clear_last;
  logic         copy_issue;
  logic         copy_write;
  logic         update_issue;
  logic         update_write;
  logic [2:0]   update_class;
  logic [3:0]   update_band;
  logic [2:0]   copy_class;
  logic [3:0]   copy_band;
  logic         update_finished;
  logic         clear_covariance;
  logic         config_valid_next;
  logic [1:0]   pass_kind_next;
  logic [4:0]   post_count_next;
  logic         pixel_enable;
  logic         pixel_enable_next;

  assign scoring = pass_kind == PassScoring;
  assign covariance = pass_kind == PassCovariance;
  assign post_idle = post_count == PostIdle;

  // Lane multipliers taken by the products of the previous pixel, which enter the lanes 9 and 10
  // cycles (scoring) or 10 to 26 cycles (covariance) after its last band
  function automatic logic multipliers_taken(input logic [1:0] kind, input logic [4:0] count);
    if (kind == PassScoring) begin
      return count == 5'd8 || count == 5'd9;
    end else if (kind == PassCovariance) begin
      return count >= 5'd9 && count <= 5'd25;
    end
    return 1'b0;
  endfunction

  // Stop accepting two edges before the multipliers are taken
  assign window = multipliers_taken(pass_kind, post_count + 5'd2);
  assign lane_busy = multipliers_taken(pass_kind, post_count);

  // Decide what happens to the oldest held beat
  always_comb begin
    take = 1'b0;
    pixel_process = 1'b0;
    config_process = 1'b0;
    packet_abort = 1'b0;
    tile_start = 1'b0;
    error_config = 1'b0;
    bist_entry = 1'b0;
    if ((state == Idle || state == PrepareCopy || state == PrepareClear) && bist_en_q
        && !(state == Idle && head_valid && !head_user && config_valid)) begin
      bist_entry = 1'b1;
      packet_abort = 1'b1;
      take = head_valid;
    end else if (head_valid) begin
      case (state)
        Idle: begin
          take = 1'b1;
          if (head_user) begin
            config_process = 1'b1;
          end else if (packet_active) begin
            packet_abort = 1'b1;
          end else if (config_valid) begin
            tile_start = 1'b1;
            pixel_process = 1'b1;
          end
        end
        Run: begin
          if (head_user) begin
            take = 1'b1;
            config_process = 1'b1;
            error_config = 1'b1;
          end else if (!lane_busy) begin
            take = 1'b1;
            pixel_process = 1'b1;
          end
        end
        ErrorDrain, ErrorPush, ErrorWait: begin
          if (!head_user) begin
            take = 1'b1;
            packet_abort = packet_active;
          end
        end
        BistEnter, BistOn, BistLeave: begin
          take = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Check the pixel and pass lengths on the last band of each pixel
  assign beat_last_band = pixel_process && band == 4'd15;
  assign first_of_tile = tile_start || first_pass;

  always_comb begin
    error_now = error_config;
    if (pixel_process && head_last && band != 4'd15) begin
      error_now = 1'b1;
    end
    if (beat_last_band) begin
      if (first_of_tile) begin
        if (!head_last && pixel == 12'd4095) begin
          error_now = 1'b1;
        end
      end else if (head_last != (pixel == last_pixel)) begin
        error_now = 1'b1;
      end
    end
  end

  assign pixel_done = beat_last_band && !error_now;
  assign pass_end = pixel_done && head_last;

  // Look two edges ahead before letting the source send
  assign pass_beats = 17'({pixel, band}) + 17'(held) + 17'(ready);
  assign pass_full = !first_pass && pass_beats >= {last_pixel + 13'd1, 4'd0};
  assign packet_beats = (packet_active ? {1'b0, packet_count} : 9'd0) + 9'(held) + 9'(ready);
  assign packet_full = !packet_discard && packet_beats >= 9'd145;
  assign next_band = band + 4'(held);
  assign might_end_pixel = next_band == 4'd15 || (ready && next_band == 4'd14);
  assign credit = {1'b0, free} > {1'b0, pending} + 4'(pixel_done && scoring);

  always_comb begin
    allow = 1'b0;
    if (!bist_entry && !error_now && !pass_end) begin
      if (state == Idle) begin
        allow = !packet_full && !config_commit;
      end else if (state == Run) begin
        allow = !window && !pass_full && !(scoring && might_end_pixel && !credit);
      end
    end
  end

  // Keep the result words that are owed to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      result_pushing <= 1'b0;
    end else begin
      result_pushing <= score_result_enable;
      pending <= pending + 3'(pixel_done && scoring) - 3'(result_pushing);
    end
  end

  // Time the work on each classified pixel from its last band
  assign post_count_next = pixel_done ? 5'd1 : post_idle ? PostIdle : post_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_count <= PostIdle;
      post_last <= 1'b0;
    end else begin
      post_count <= post_count_next;
      if (pixel_done) begin
        post_last <= head_last;
      end
    end
  end

  // Enable the pixel beats of the next cycle, so that every lane can keep its own copy
  assign pixel_enable_next = (state_next == Run && !multipliers_taken(pass_kind_next, post_count_next))
                          || (state_next == Idle && config_valid_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_enable <= 1'b0;
    end else begin
      pixel_enable <= pixel_enable_next;
    end
  end

  assign beat_enable = pixel_enable_next;

  // The lanes see a beat exactly when it is processed here
  assert property (@(posedge clk) disable iff (!rst_n) pixel_process == (head_valid && !head_user && pixel_enable));

  assign argmin_strobe = post_count == 5'd4;
  assign score_sum_enable = scoring && post_count == 5'd13;
  assign score_result_enable = scoring && post_count == 5'd14;
  assign score_last = post_last;
  assign count_enable = pass_kind == PassIteration;

  // Clear the accumulated words of the coming pass
  assign clear_last = covariance ? work_address == 8'd135 : work_address == 8'd151;

  assign clear_covariance = state_next == PrepareClear ? pass_count == 4'd0 : pass_number == pass_count;

  // Copy the initial centroids to the lanes and the centering words. BIST entry can cut the copy
  // short, so reads still in flight are dropped rather than written after the entry.
  assign copy_issue = state == PrepareCopy && !copy_index[7];
  assign copy_write = copy_valid[3] && state == PrepareCopy;
  assign copy_class = copy_tag[3][6:4];
  assign copy_band = copy_tag[3][3:0];

  // Update the centroids with one divider
  assign update_class = update_index[6:4];
  assign update_band = update_index[3:0];
  assign update_issue = state == Update && update_step == UpdateIssue && !class_empty[update_class];
  assign update_write = state == Update && update_step == UpdateDivide && divider_done;
  assign update_finished = (update_step == UpdateIssue && class_empty[update_class] && update_class == 3'd7)
                        || (update_write && update_index == 7'd127);
  assign divider_start = state == Update && update_step == UpdateWait && update_wait == 2'd2;
  assign divider_class = update_class;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else if (state != PrepareCopy) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= {copy_valid[2:0], copy_issue};
    end
  end

  always_ff @(posedge clk) begin
    copy_tag[0] <= copy_index[6:0];
    copy_tag[1] <= copy_tag[0];
    copy_tag[2] <= copy_tag[1];
    copy_tag[3] <= copy_tag[2];
  end

  // Register each copied word here, so that the read from a far bank and the write to every lane
  // take a cycle each
  always_ff @(posedge clk) begin
    copy_value <= read_data[11:0];
  end

  // Drive the central bank requests
  always_comb begin
    bank_read = 1'b0;
    bank_read_bank = '0;
    bank_read_address = '0;
    if (copy_issue) begin
      bank_read = 1'b1;
      bank_read_bank = copy_index[3:1];
      bank_read_address = 8'd168 + {4'd0, copy_index[6:4], copy_index[0]};
    end else if (update_issue) begin
      bank_read = 1'b1;
      bank_read_bank = update_band[3:1];
      bank_read_address = 8'd136 + {4'd0, update_class, update_band[0]};
    end
  end

  always_comb begin
    bank_write = 1'b0;
    bank_write_all = 1'b0;
    bank_write_bank = '0;
    bank_write_address = '0;
    bank_write_data = '0;
    bank_write_mask = '1;
    centroid_write = 1'b0;
    centroid_class = copy_class;
    centroid_band = copy_band;
    centroid_value = copy_value;
    if (config_write) begin
      bank_write = 1'b1;
      bank_write_bank = config_write_bank;
      bank_write_address = config_write_address;
      bank_write_data = {20'd0, config_write_data};
    end else if (copy_write) begin
      bank_write = 1'b1;
      bank_write_bank = copy_band[3:1];
      bank_write_address = 8'd152 + {4'd0, copy_class, copy_band[0]};
      bank_write_data = {20'd0, copy_value};
      bank_write_mask = 32'h0000_0fff;
      centroid_write = 1'b1;
    end else if (update_write) begin
      bank_write = 1'b1;
      bank_write_bank = update_band[3:1];
      bank_write_address = 8'd152 + {4'd0, update_class, update_band[0]};
      bank_write_data = {20'd0, quotient};
      bank_write_mask = 32'h0000_0fff;
      centroid_write = 1'b1;
      centroid_class = update_class;
      centroid_band = update_band;
      centroid_value = quotient;
    end else if (state == PrepareClear || state == Clear) begin
      bank_write = 1'b1;
      bank_write_all = 1'b1;
      bank_write_address = work_address;
    end
  end

  assign counts_clear = state == PrepareClear || state == Clear;
  assign counters_clear = !(state == Idle || state == Run);
  assign lanes_on = !(state == Idle || state == Fp32 || state == BistOn) || pixel_process
                 || pixel_enable_next != pixel_enable;
  assign fp32_phase = state == Fp32;
  assign error_word = state == ErrorPush && free != 3'd0;
  assign grant = state == BistOn && bist_en_q;

  // Step through the phases of a tile
  always_comb begin
    state_next = state;
    case (state)
      Idle: begin
        if (bist_entry) begin
          state_next = BistEnter;
        end else if (error_now) begin
          state_next = ErrorDrain;
        end else if (tile_start) begin
          state_next = Run;
        end else if (config_commit) begin
          state_next = PrepareCopy;
        end
      end
      PrepareCopy: begin
        if (bist_entry) begin
          state_next = BistEnter;
        end else if (copy_index[7] && copy_valid == '0) begin
          state_next = PrepareClear;
        end
      end
      PrepareClear: begin
        if (bist_entry) begin
          state_next = BistEnter;
        end else if (clear_last) begin
          state_next = Idle;
        end
      end
      Run: begin
        if (error_now) begin
          state_next = ErrorDrain;
        end else if (pass_end) begin
          state_next = scoring ? TileEnd : PassDrain;
        end
      end
      PassDrain: begin
        if (post_idle) begin
          state_next = covariance ? Fp32 : Update;
        end
      end
      Update: begin
        if (update_finished) begin
          state_next = Clear;
        end
      end
      Clear: begin
        if (clear_last) begin
          state_next = Run;
        end
      end
      Fp32: begin
        if (fp32_done) begin
          state_next = Run;
        end
      end
      TileEnd: begin
        if (tile_done) begin
          state_next = bist_en_q ? BistEnter : config_valid ? PrepareCopy : Idle;
        end
      end
      ErrorDrain: begin
        if (post_idle && pending == '0) begin
          state_next = ErrorPush;
        end
      end
      ErrorPush: begin
        if (free != 3'd0) begin
          state_next = ErrorWait;
        end
      end
      ErrorWait: begin
        if (tile_done) begin
          state_next = Idle;
        end
      end
      BistEnter: begin
        if (bist_count == 2'd2) begin
          state_next = BistOn;
        end
      end
      BistOn: begin
        if (!bist_en_q) begin
          state_next = BistLeave;
        end
      end
      BistLeave: begin
        if (bist_count == 2'd1) begin
          state_next = Idle;
        end
      end
      default: begin
        state_next = Idle;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
    end else begin
      state <= state_next;
    end
  end

  // Track the configuration, the tile and its passes
  always_comb begin
    config_valid_next = config_valid;
    if (bist_entry || error_now || config_begin || (state == TileEnd && tile_done && bist_en_q)) begin
      config_valid_next = 1'b0;
    end else if (config_commit) begin
      config_valid_next = 1'b1;
    end
    pass_kind_next = pass_kind;
    if (state == PrepareCopy && state_next == PrepareClear) begin
      pass_kind_next = pass_count == 4'd0 ? PassCovariance : PassIteration;
    end
    if (state == Update && update_finished && pass_number == pass_count) begin
      pass_kind_next = PassCovariance;
    end
    if (state == Fp32 && fp32_done) begin
      pass_kind_next = PassScoring;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      pass_count <= '0;
      pass_kind <= PassIteration;
      pass_number <= '0;
      tile_active <= 1'b0;
      first_pass <= 1'b0;
      last_pixel <= '0;
      fp32_start <= 1'b0;
    end else begin
      fp32_start <= state == PassDrain && post_idle && covariance;
      config_valid <= config_valid_next;
      pass_kind <= pass_kind_next;
      if (config_commit) begin
        pass_count <= config_passes;
      end
      if (tile_start) begin
        tile_active <= 1'b1;
        first_pass <= 1'b1;
        pass_number <= 4'd1;
      end
      if (pass_end) begin
        first_pass <= 1'b0;
        if (first_of_tile) begin
          last_pixel <= pixel;
        end
      end
      if (state == Update && update_finished && pass_number != pass_count) begin
        pass_number <= pass_number + 4'd1;
      end
      if ((state == TileEnd || state == ErrorWait) && tile_done) begin
        tile_active <= 1'b0;
      end
    end
  end

  // Walk the addresses of copies and clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_index <= '0;
      work_address <= '0;
    end else begin
      if (state != PrepareCopy) begin
        copy_index <= '0;
      end else if (copy_issue) begin
        copy_index <= copy_index + 8'd1;
      end
      if (state_next == PrepareClear || state_next == Clear) begin
        if (state != state_next) begin
          work_address <= clear_covariance ? 8'd0 : 8'd136;
        end else begin
          work_address <= work_address + 8'd1;
        end
      end
    end
  end

  // Sequence reads and divides of the centroid update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= '0;
      update_step <= UpdateIssue;
      update_wait <= '0;
    end else if (state != Update) begin
      update_index <= '0;
      update_step <= UpdateIssue;
      update_wait <= '0;
    end else begin
      case (update_step)
        UpdateIssue: begin
          if (class_empty[update_class]) begin
            update_index <= {update_class + 3'd1, 4'd0};
          end else begin
            update_step <= UpdateWait;
            update_wait <= '0;
          end
        end
        UpdateWait: begin
          update_wait <= update_wait + 2'd1;
          if (update_wait == 2'd2) begin
            update_step <= UpdateDivide;
          end
        end
        UpdateDivide: begin
          if (divider_done) begin
            update_index <= update_index + 7'd1;
            update_step <= UpdateIssue;
          end
        end
        default: begin
          update_step <= UpdateIssue;
        end
      endcase
    end
  end

  // Grant BIST access with a quiet cycle on each side of the mode change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_count <= '0;
    end else if (state == BistEnter || state == BistLeave) begin
      bist_count <= bist_count + 2'd1;
    end else begin
      bist_count <= '0;
    end
  end

  // Clear the BIST enable on the first edge of reset rather than at its assertion, so that
  // the SRAMs see a cycle with every memory enable low before BIST_EN falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
    end else if (state == BistEnter && bist_count == 2'd1) begin
      bist_mode <= 1'b1;
    end else if (state == BistLeave && bist_count == 2'd0) begin
      bist_mode <= 1'b0;
    end
  end

  // Pixels are only counted while a tile runs
  assert property (@(posedge clk) disable iff (!rst_n) !pixel_process || tile_active || tile_start);

endmodule
