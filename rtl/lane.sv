// Multiply-accumulate lane

module lane #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_enable,
  input  logic [11:0]  beat_data,
  input  logic         band_clear,
  input  logic [1:0]   pass_kind,

  input  logic         class_valid,
  input  logic [2:0]   class_index,
  input  logic [23:0]  pixel_data,

  output logic [25:0]  center_difference,
  input  logic [207:0] difference_bus,

  input  logic         centroid_write,
  input  logic [2:0]   centroid_class,
  input  logic [3:0]   centroid_band,
  input  logic [11:0]  centroid_value,

  input  logic         request_read,
  input  logic [7:0]   request_read_address,
  input  logic         request_write,
  input  logic [7:0]   request_write_address,
  input  logic [31:0]  request_write_data,
  input  logic [31:0]  request_write_mask,

  output logic         bank_a_men,
  output logic         bank_a_ren,
  output logic [7:0]   bank_a_addr,
  output logic         bank_b_men,
  output logic         bank_b_wen,
  output logic         bank_b_ren,
  output logic [7:0]   bank_b_addr,
  output logic [31:0]  bank_b_din,
  output logic [31:0]  bank_b_bm,
  input  logic [31:0]  lr_a_data,
  input  logic [31:0]  lr_b_data,

  output logic [27:0]  distance,
  output logic [29:0]  partial
);

  localparam logic [1:0] PassIteration  = 2'd0;
  localparam logic [1:0] PassCovariance = 2'd1;

  localparam logic [1:0] KindNone       = 2'd0;
  localparam logic [1:0] KindDistance   = 2'd1;
  localparam logic [1:0] KindScore      = 2'd2;
  localparam logic [1:0] KindCovariance = 2'd3;

  localparam int ProductWidth = 30;

  // Bands i <= j of covariance pair p, in the order of the bank map
  function automatic logic [7:0] pair_bands(input int pair);
    int start;
    logic [7:0] bands;
    start = 0;
    bands = '0;
    for (int i = 0; i < 16; i++) begin
      if (pair >= start && pair < start + 16 - i) begin
        bands = {4'(i), 4'(i + pair - start)};
      end
      start = start + 16 - i;
    end
    return bands;
  endfunction

  // Pairs of this lane, slot s holding pair 8s + INDEX, padded to the slot counter's range
  function automatic logic [32*8-1:0] lane_pairs(input int lane_index);
    logic [32*8-1:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 17; s++) begin
      table_bits[8*s +: 8] = pair_bands(8 * s + lane_index);
    end
    return table_bits;
  endfunction

  localparam logic [32*8-1:0] Pairs = lane_pairs(INDEX);

  // Carry-save adder on full product rows
  function automatic logic [2*ProductWidth-1:0] compress(
    input logic [ProductWidth-1:0] x,
    input logic [ProductWidth-1:0] y,
    input logic [ProductWidth-1:0] z
  );
    logic [ProductWidth-1:0] sum_bits;
    logic [ProductWidth-1:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [11:0] centroid [16];

  logic [3:0]  lb_band;
  logic [1:0]  lb_pass;
  logic        lb_enable;
  logic [2:0]  lb_class;
  logic [4:0]  lb_step;
  logic [25:0] lb_center_difference;
  logic [11:0] lb_centroid;
  logic [7:0]  lb_bands;
  logic [12:0] lb_operand;
  logic [15:0] lb_multiplicand;
  logic [1:0]  lb_kind;
  logic        lb_first;
  logic [7:0]  lb_address;

  logic [ProductWidth-1:0] lm1_sum;
  logic [ProductWidth-1:0] lm1_carry;
  logic [1:0]  lm1_kind;
  logic        lm1_first;
  logic [7:0]  lm1_address;

  logic [ProductWidth-1:0] lm2_product;
  logic [1:0]  lm2_kind;
  logic        lm2_first;
  logic [7:0]  lm2_address;

  logic [27:0] la_distance;
  logic [29:0] la_partial;
  logic        la_a_enable;
  logic [7:0]  la_a_address;
  logic        la_b_enable;
  logic        la_b_write;
  logic        la_b_read;
  logic [7:0]  la_b_address;
  logic [31:0] la_b_data;
  logic [31:0] la_b_mask;

  logic        beat_process;
  logic        iteration;
  logic        covariance;
  logic        score_step;
  logic        covariance_step;
  logic        sum_step;
  logic        second_band;
  logic [3:0]  band_next;
  logic [4:0]  slot;
  logic [7:0]  covariance_address;
  logic [7:0]  center_address;
  logic [11:0] own_component;
  logic [31:0] own_word;
  logic [12:0] beat_difference;
  logic [12:0] score_difference;
  logic [12:0] operand;
  logic [15:0] multiplicand;
  logic [1:0]  kind;
  logic        first;
  logic [14:0] operand_bits;
  logic [6:0]  booth_negative;
  logic [6:0]  booth_one;
  logic [6:0]  booth_two;
  logic [ProductWidth-1:0] rows [8];
  logic [2*ProductWidth-1:0] level_a0;
  logic [2*ProductWidth-1:0] level_a1;
  logic [2*ProductWidth-1:0] level_b0;
  logic [2*ProductWidth-1:0] level_b1;
  logic [2*ProductWidth-1:0] level_c;
  logic [2*ProductWidth-1:0] level_d;
  logic signed [31:0] covariance_sum;
  logic [23:0] band_sum;

  assign beat_process = beat_valid && lb_enable;
  assign iteration = lb_pass == PassIteration;
  assign covariance = lb_pass == PassCovariance;
  assign score_step = lb_pass[1] && (lb_step == 5'd3 || lb_step == 5'd4);
  assign sum_step = iteration && (lb_step == 5'd3 || lb_step == 5'd4);
  assign covariance_step = covariance && lb_step >= 5'd4 && lb_step <= 5'd20;
  assign second_band = lb_step == 5'd4;

  // Load centroids from the central write
  always_ff @(posedge clk) begin
    if (centroid_write && centroid_class == 3'(INDEX)) begin
      centroid[centroid_band] <= centroid_value;
    end
  end

  // Keep the lane's own copies of the broadcast controls
  assign band_next = band_clear ? 4'd0 : beat_process ? lb_band + 4'd1 : lb_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_band <= '0;
      lb_pass <= '0;
      lb_enable <= 1'b0;
    end else begin
      lb_pass <= pass_kind;
      lb_enable <= beat_enable;
      lb_band <= band_next;
    end
  end

  // Fetch the centroid of the next beat's band a cycle ahead. A centroid write leaves this copy stale
  // for one cycle, and no beat follows a write that closely.
  always_ff @(posedge clk) begin
    lb_centroid <= centroid[band_next];
  end

  // Step through the work on a classified pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_class <= '0;
      lb_step <= '0;
    end else if (class_valid) begin
      lb_class <= class_index;
      lb_step <= 5'd1;
    end else if (lb_step == (covariance ? 5'd20 : 5'd4)) begin
      lb_step <= '0;
    end else if (lb_step != '0) begin
      lb_step <= lb_step + 5'd1;
    end
  end

  // Look up the bands of the next step's covariance pair, so that the bus select comes from a register
  always_ff @(posedge clk) begin
    lb_bands <= Pairs[8 * 5'(lb_step - 5'd3) +: 8];
  end

  // Select the operands of the multiplier
  assign own_component = second_band ? pixel_data[23:12] : pixel_data[11:0];
  assign own_word = second_band ? lr_b_data : lr_a_data;
  assign beat_difference = {1'b0, beat_data} - {1'b0, lb_centroid};
  assign score_difference = {1'b0, own_component} - {1'b0, own_word[11:0]};
  assign slot = lb_step - 5'd4;
  assign covariance_address = {lb_class, 4'b0000} + {5'b00000, lb_class} + {3'b000, slot};

  // Beats never meet the work on a pixel, so the data select leaves the beat out
  always_comb begin
    if (score_step) begin
      operand = score_difference;
      multiplicand = own_word[31:16];
    end else if (covariance_step) begin
      operand = difference_bus[13 * lb_bands[7:4] +: 13];
      multiplicand = {{3{difference_bus[13 * lb_bands[3:0] + 12]}},
                      difference_bus[13 * lb_bands[3:0] +: 13]};
    end else begin
      operand = beat_difference;
      multiplicand = {{3{beat_difference[12]}}, beat_difference};
    end
  end

  always_comb begin
    kind = KindNone;
    first = lb_band == 4'd0;
    if (beat_process) begin
      kind = KindDistance;
    end else if (score_step) begin
      kind = KindScore;
      first = !second_band;
    end else if (covariance_step) begin
      kind = KindCovariance;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_kind <= KindNone;
    end else begin
      lb_kind <= kind;
    end
  end

  always_ff @(posedge clk) begin
    lb_operand <= operand;
    lb_multiplicand <= multiplicand;
    lb_first <= first;
    lb_address <= covariance_address;
  end

  // Hold the centered differences of the own bands
  always_ff @(posedge clk) begin
    if (covariance && lb_step == 5'd3) begin
      lb_center_difference[12:0] <= {1'b0, pixel_data[11:0]} - {1'b0, lr_a_data[11:0]};
      lb_center_difference[25:13] <= {1'b0, pixel_data[23:12]} - {1'b0, lr_b_data[11:0]};
    end
  end

  assign center_difference = lb_center_difference;

  // Recode the operand in radix 4
  assign operand_bits = {lb_operand[12], lb_operand, 1'b0};

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      booth_negative[i] = operand_bits[2*i+2];
      booth_one[i] = operand_bits[2*i+1] ^ operand_bits[2*i];
      booth_two[i] = (operand_bits[2*i+2] & ~operand_bits[2*i+1] & ~operand_bits[2*i])
                   | (~operand_bits[2*i+2] & operand_bits[2*i+1] & operand_bits[2*i]);
    end
  end

  // Form the partial products and a correction row for the negative digits
  always_comb begin
    logic [17:0] selected;
    logic [ProductWidth-1:0] corrections;
    corrections = '0;
    for (int i = 0; i < 7; i++) begin
      selected = booth_one[i] ? {{2{lb_multiplicand[15]}}, lb_multiplicand}
               : booth_two[i] ? {lb_multiplicand[15], lb_multiplicand, 1'b0}
               : 18'd0;
      if (booth_negative[i]) begin
        selected = ~selected;
      end
      rows[i] = ProductWidth'({{(ProductWidth-18){selected[17]}}, selected} << (2 * i));
      corrections[2*i] = booth_negative[i];
    end
    rows[7] = corrections;
  end

  // Reduce eight rows to the carry-save product
  assign level_a0 = compress(rows[0], rows[1], rows[2]);
  assign level_a1 = compress(rows[3], rows[4], rows[5]);
  assign level_b0 = compress(level_a0[ProductWidth-1:0], level_a0[2*ProductWidth-1:ProductWidth],
                             level_a1[ProductWidth-1:0]);
  assign level_b1 = compress(level_a1[2*ProductWidth-1:ProductWidth], rows[6], rows[7]);
  assign level_c = compress(level_b0[ProductWidth-1:0], level_b0[2*ProductWidth-1:ProductWidth],
                            level_b1[ProductWidth-1:0]);
  assign level_d = compress(level_c[ProductWidth-1:0], level_c[2*ProductWidth-1:ProductWidth],
                            level_b1[2*ProductWidth-1:ProductWidth]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lm1_kind <= KindNone;
    end else begin
      lm1_kind <= lb_kind;
    end
  end

  always_ff @(posedge clk) begin
    lm1_sum <= level_d[ProductWidth-1:0];
    lm1_carry <= level_d[2*ProductWidth-1:ProductWidth];
    lm1_first <= lb_first;
    lm1_address <= lb_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lm2_kind <= KindNone;
    end else begin
      lm2_kind <= lm1_kind;
    end
  end

  // Resolve the product
  always_ff @(posedge clk) begin
    lm2_product <= lm1_sum + lm1_carry;
    lm2_first <= lm1_first;
    lm2_address <= lm1_address;
  end

  // Accumulate distances and score partial sums
  always_ff @(posedge clk) begin
    if (lm2_kind == KindDistance) begin
      la_distance <= (lm2_first ? 28'd0 : la_distance) + lm2_product[27:0];
    end
    if (lm2_kind == KindScore) begin
      la_partial <= (lm2_first ? 30'd0 : la_partial) + lm2_product;
    end
  end

  assign distance = la_distance;
  assign partial = la_partial;

  // Add the floored covariance term to the word read back
  cov_sat_add u_cov_sat_add (
    .acc(lr_a_data),
    .term(lm2_product[24:6]),
    .sum(covariance_sum)
  );

  assign band_sum = (second_band ? lr_b_data[23:0] : lr_a_data[23:0]) + {12'd0, own_component};
  assign center_address = (iteration ? 8'd136 : 8'd152) + {4'd0, class_index, 1'b0};

  // Issue port A requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      la_a_enable <= 1'b0;
    end else begin
      la_a_enable <= class_valid || covariance_step || request_read;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      la_a_address <= center_address;
    end else if (covariance_step) begin
      la_a_address <= covariance_address;
    end else if (request_read) begin
      la_a_address <= request_read_address;
    end
  end

  // Issue port B requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      la_b_enable <= 1'b0;
      la_b_write <= 1'b0;
      la_b_read <= 1'b0;
    end else begin
      la_b_enable <= class_valid || sum_step || lm2_kind == KindCovariance || request_write;
      la_b_write <= !class_valid && (sum_step || lm2_kind == KindCovariance || request_write);
      la_b_read <= class_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      la_b_address <= center_address + 8'd1;
    end else if (sum_step) begin
      la_b_address <= 8'd136 + {4'd0, lb_class, second_band};
      la_b_data <= {8'd0, band_sum};
      la_b_mask <= '1;
    end else if (lm2_kind == KindCovariance) begin
      la_b_address <= lm2_address;
      la_b_data <= covariance_sum;
      la_b_mask <= '1;
    end else if (request_write) begin
      la_b_address <= request_write_address;
      la_b_data <= request_write_data;
      la_b_mask <= request_write_mask;
    end
  end

  assign bank_a_men = la_a_enable;
  assign bank_a_ren = la_a_enable;
  assign bank_a_addr = la_a_address;
  assign bank_b_men = la_b_enable;
  assign bank_b_wen = la_b_write;
  assign bank_b_ren = la_b_read;
  assign bank_b_addr = la_b_address;
  assign bank_b_din = la_b_data;
  assign bank_b_bm = la_b_mask;

  // Beats never meet the work on a classified pixel
  assert property (@(posedge clk) disable iff (!rst_n) !(beat_process && (score_step || covariance_step)));

  // Central requests come only while no pixel is in work
  assert property (@(posedge clk) disable iff (!rst_n)
    !((request_read || request_write) && (class_valid || lb_step != '0 || lm2_kind == KindCovariance)));

  // The prefetched centroid is stale for one cycle after a centroid write
  assert property (@(posedge clk) disable iff (!rst_n)
    centroid_write && centroid_class == 3'(INDEX) |=> !beat_process);

endmodule
