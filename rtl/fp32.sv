// FP32 weight unit
module fp32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [7:0]  class_invalid,
  output logic [63:0] class_exponent,
  output logic        bus_rd,
  output logic [2:0]  bus_rd_bank,
  output logic [7:0]  bus_rd_addr,
  input  logic [31:0] bus_rd_data,
  output logic        bus_wr,
  output logic [2:0]  bus_wr_bank,
  output logic [7:0]  bus_wr_addr,
  output logic [31:0] bus_wr_data,
  output logic [31:0] bus_wr_mask
);

  // Steps of one class: convert, then loops of reads, products and a final divide or root
  typedef enum logic [3:0] {
    IDLE,
    CONVERT_READ,
    CONVERT_DRAIN,
    LOOP_INIT,
    LOOP_CENTER,
    LOOP_DIVISOR,
    LOOP_X,
    LOOP_Y,
    LOOP_DRAIN,
    LOOP_DIVIDE,
    QUANTIZE_READ,
    QUANTIZE_DRAIN,
    CLASS_END
  } state_t;

  typedef enum logic [2:0] {
    CHOLESKY,
    FORWARD,
    BACK,
    NORMALIZE,
    WEIGHT
  } phase_t;

  // Destination of a read word, three cycles after its request
  typedef enum logic [2:0] {
    TAG_INIT,
    TAG_TARGET,
    TAG_CENTER,
    TAG_DIVISOR,
    TAG_X,
    TAG_Y,
    TAG_WORD,
    TAG_WEIGHT
  } tag_t;

  localparam logic [7:0] CENTER_BASE = 8'd152;
  localparam logic [7:0] TARGET_BASE = 8'd184;
  localparam logic [7:0] FORWARD_BASE = 8'd186;
  localparam logic [7:0] BACK_BASE = 8'd188;

  // Sequencer state
  state_t      state;
  phase_t      phase;
  logic [2:0]  class_index;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [3:0]  term;
  logic [7:0]  read_count;
  logic [7:0]  write_count;
  logic [7:0]  exponent_max;
  logic        pivot;
  logic [7:0]  class_base;

  assign pivot = (phase == CHOLESKY) && (row == column);

  // Pair slot of low <= high: the diagonal slot of row low is 16 low - low (low - 1) / 2
  function automatic logic [7:0] pair_index(input logic [3:0] low, input logic [3:0] high);
    logic [7:0] diagonal_offset;
    case (low)
      4'd0:    diagonal_offset = 8'd0;
      4'd1:    diagonal_offset = 8'd15;
      4'd2:    diagonal_offset = 8'd29;
      4'd3:    diagonal_offset = 8'd42;
      4'd4:    diagonal_offset = 8'd54;
      4'd5:    diagonal_offset = 8'd65;
      4'd6:    diagonal_offset = 8'd75;
      4'd7:    diagonal_offset = 8'd84;
      4'd8:    diagonal_offset = 8'd92;
      4'd9:    diagonal_offset = 8'd99;
      4'd10:   diagonal_offset = 8'd105;
      4'd11:   diagonal_offset = 8'd110;
      4'd12:   diagonal_offset = 8'd114;
      4'd13:   diagonal_offset = 8'd117;
      4'd14:   diagonal_offset = 8'd119;
      default: diagonal_offset = 8'd120;
    endcase
    return diagonal_offset + {4'd0, high};
  endfunction

  // Loop word location: a pair of the class, or a band word
  logic        loop_pair;
  logic [3:0]  pair_low;
  logic [3:0]  pair_high;
  logic [3:0]  band;
  logic [7:0]  band_base;
  tag_t        loop_tag;
  logic [7:0]  loop_pair_index;
  logic [2:0]  loop_bank;
  logic [7:0]  loop_address;

  always_comb begin
    loop_pair = 1'b1;
    pair_low = column;
    pair_high = row;
    band = row;
    band_base = BACK_BASE;
    loop_tag = TAG_INIT;
    case (state)
      LOOP_INIT: begin
        loop_pair = (phase == CHOLESKY);
        loop_tag = (phase == FORWARD) ? TAG_TARGET : TAG_INIT;
        band_base = (phase == FORWARD) ? TARGET_BASE : ((phase == BACK) ? FORWARD_BASE : BACK_BASE);
      end
      LOOP_CENTER: begin
        loop_pair = 1'b0;
        loop_tag = TAG_CENTER;
        band_base = CENTER_BASE + {4'd0, class_index, 1'b0};
      end
      LOOP_DIVISOR: begin
        pair_low = row;
        loop_tag = TAG_DIVISOR;
      end
      LOOP_X: begin
        loop_pair = (phase != NORMALIZE);
        pair_low = (phase == BACK) ? row : term;
        pair_high = (phase == BACK) ? term : row;
        band = term;
        band_base = FORWARD_BASE;
        loop_tag = TAG_X;
      end
      LOOP_Y: begin
        loop_pair = (phase == CHOLESKY);
        pair_low = term;
        pair_high = column;
        band = term;
        band_base = (phase == BACK) ? BACK_BASE : FORWARD_BASE;
        loop_tag = TAG_Y;
      end
      default: begin
        loop_pair = (phase == CHOLESKY);
        band_base = (phase == FORWARD) ? FORWARD_BASE : BACK_BASE;
      end
    endcase
    loop_pair_index = pair_index(pair_low, pair_high);
    if (loop_pair) begin
      loop_bank = loop_pair_index[2:0];
      loop_address = class_base + {3'd0, loop_pair_index[7:3]};
    end else begin
      loop_bank = band[3:1];
      loop_address = band_base + {7'd0, band[0]};
    end
  end

  // Loop bounds
  logic        has_terms;
  logic        last_term;
  logic [3:0]  first_term;

  always_comb begin
    case (phase)
      CHOLESKY:  has_terms = (column != 4'd0);
      FORWARD:   has_terms = (row != 4'd0);
      BACK:      has_terms = (row != 4'd15);
      NORMALIZE: has_terms = 1'b1;
      default:   has_terms = 1'b0;
    endcase
    case (phase)
      CHOLESKY: last_term = (term == column - 4'd1);
      FORWARD:  last_term = (term == row - 4'd1);
      default:  last_term = (term == 4'd15);
    endcase
    first_term = (phase == BACK) ? row + 4'd1 : 4'd0;
  end

  // Read pipeline
  tag_t        read_tag;
  logic [2:0]  read_valid_delay;
  tag_t        read_tag_delay [3];
  logic        capture;
  tag_t        capture_tag;

  assign capture = read_valid_delay[2];
  assign capture_tag = read_tag_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_delay <= 3'd0;
      read_tag_delay[0] <= TAG_INIT;
      read_tag_delay[1] <= TAG_INIT;
      read_tag_delay[2] <= TAG_INIT;
    end else begin
      read_valid_delay <= {read_valid_delay[1:0], bus_rd};
      read_tag_delay[0] <= read_tag;
      read_tag_delay[1] <= read_tag_delay[0];
      read_tag_delay[2] <= read_tag_delay[1];
    end
  end

  // Operand registers
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] init_value;
  logic [31:0] divisor;
  logic        operands_ready;
  logic        convert_start;
  logic        quantize_ready;
  logic        running_in_adder;

  // Arithmetic units
  logic        product_busy;
  logic        product_valid;
  logic [31:0] product;
  logic        sum_busy;
  logic        sum_valid;
  logic [31:0] sum;
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic [31:0] quotient;
  logic [31:0] running;
  logic [12:0] offset;
  logic [31:0] integer_value;
  logic        converting;
  logic [15:0] weight_mantissa;

  assign running = (running_in_adder || sum_valid) ? sum : init_value;
  assign offset = {1'b0, operand_x[11:0]} - {1'b0, operand_y[11:0]};
  assign converting = (state == CONVERT_READ) || (state == CONVERT_DRAIN);
  assign integer_value = converting ? operand_x : {{19{offset[12]}}, offset};

  fp32_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (operands_ready),
    .a         (operand_x),
    .b         (operand_y),
    .busy      (product_busy),
    .valid_out (product_valid),
    .product   (product)
  );

  fp32_add u_add (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid_in      (product_valid || convert_start),
    .convert       (convert_start),
    .subtract      (phase != NORMALIZE),
    .a             (running),
    .b             (product),
    .integer_value (integer_value),
    .busy          (sum_busy),
    .valid_out     (sum_valid),
    .sum           (sum)
  );

  fp32_divsqrt u_divsqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .square_root (pivot),
    .a           (running),
    .b           (divisor),
    .busy        (divider_busy),
    .done        (divider_done),
    .result      (quotient)
  );

  fp32_quantize u_quantize (
    .weight       (operand_x),
    .exponent_max (exponent_max),
    .mantissa     (weight_mantissa)
  );

  // Loop completion and validity tests
  logic        drained;
  logic        running_positive;
  logic        quotient_finite;
  logic [7:0]  class_scale;

  assign drained = !bus_rd && (read_valid_delay == 3'd0) && !operands_ready && !product_busy && !convert_start &&
                   !sum_busy && !quantize_ready;
  assign running_positive = !running[31] && (running[30:23] != 8'd0) && (running[30:23] != 8'hFF);
  assign quotient_finite = (quotient[30:23] != 8'hFF);
  assign divider_start = (state == LOOP_DRAIN) && drained && (phase != NORMALIZE) && !(pivot && !running_positive);
  assign class_scale = (exponent_max > 8'd13) ? exponent_max : 8'd13;

  // Start each loop three cycles after the previous loop's result write at the earliest, since the
  // bank returns the old word before then (the first back-solve row reads the last forward-solve result)
  logic        write_previous;
  logic        read_hold;

  assign read_hold = (state == LOOP_INIT) && (bus_wr || write_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_previous <= 1'b0;
    end else begin
      write_previous <= bus_wr;
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= CHOLESKY;
      class_index <= 3'd0;
      class_base <= 8'd0;
      row <= 4'd0;
      column <= 4'd0;
      term <= 4'd0;
      read_count <= 8'd0;
      busy <= 1'b0;
      done <= 1'b0;
      class_invalid <= 8'd0;
      class_exponent <= 64'd0;
      exponent_max <= 8'd0;
      running_in_adder <= 1'b0;
    end else begin
      if (sum_valid) begin
        running_in_adder <= 1'b1;
      end
      case (state)
        IDLE: begin
          done <= 1'b0;
          if (done) begin
            busy <= 1'b0;
          end
          if (start) begin
            busy <= 1'b1;
            class_index <= 3'd0;
            class_base <= 8'd0;
            class_invalid <= 8'd0;
            exponent_max <= 8'd0;
            read_count <= 8'd0;
            state <= CONVERT_READ;
          end
        end

        CONVERT_READ: begin
          read_count <= read_count + 8'd1;
          if (read_count == 8'd135) begin
            state <= CONVERT_DRAIN;
          end
        end

        CONVERT_DRAIN: begin
          if (drained) begin
            phase <= CHOLESKY;
            row <= 4'd0;
            column <= 4'd0;
            state <= LOOP_INIT;
          end
        end

        LOOP_INIT: begin
          if (!read_hold) begin
            term <= first_term;
            running_in_adder <= 1'b0;
            case (phase)
              FORWARD:  state <= LOOP_CENTER;
              BACK:     state <= LOOP_DIVISOR;
              WEIGHT:   state <= LOOP_DRAIN;
              default:  state <= has_terms ? LOOP_X : LOOP_DRAIN;
            endcase
          end
        end

        LOOP_CENTER: begin
          state <= LOOP_DIVISOR;
        end

        LOOP_DIVISOR: begin
          state <= has_terms ? LOOP_X : LOOP_DRAIN;
        end

        LOOP_X: begin
          state <= LOOP_Y;
        end

        LOOP_Y: begin
          term <= term + 4'd1;
          state <= last_term ? LOOP_DRAIN : LOOP_X;
        end

        LOOP_DRAIN: begin
          if (drained) begin
            if ((pivot || (phase == NORMALIZE)) && !running_positive) begin
              class_invalid[class_index] <= 1'b1;
              state <= CLASS_END;
            end else if (phase == NORMALIZE) begin
              phase <= WEIGHT;
              row <= 4'd0;
              state <= LOOP_INIT;
            end else begin
              state <= LOOP_DIVIDE;
            end
          end
        end

        LOOP_DIVIDE: begin
          if (divider_done) begin
            state <= LOOP_INIT;
            case (phase)
              CHOLESKY: begin
                if (row == 4'd15) begin
                  if (column == 4'd15) begin
                    phase <= FORWARD;
                    row <= 4'd0;
                  end else begin
                    column <= column + 4'd1;
                    row <= column + 4'd1;
                  end
                end else begin
                  row <= row + 4'd1;
                end
              end
              FORWARD: begin
                if (row == 4'd15) begin
                  phase <= BACK;
                end else begin
                  row <= row + 4'd1;
                end
              end
              // Form the normalizer after the back solve, which does not need it. The divisor
              // register is then free to hold it for the weight divisions.
              BACK: begin
                if (row == 4'd0) begin
                  phase <= NORMALIZE;
                end else begin
                  row <= row - 4'd1;
                end
              end
              default: begin
                if (!quotient_finite) begin
                  class_invalid[class_index] <= 1'b1;
                  state <= CLASS_END;
                end else begin
                  if (quotient[30:23] > exponent_max) begin
                    exponent_max <= quotient[30:23];
                  end
                  if (row == 4'd15) begin
                    read_count <= 8'd0;
                    state <= QUANTIZE_READ;
                  end else begin
                    row <= row + 4'd1;
                  end
                end
              end
            endcase
          end
        end

        QUANTIZE_READ: begin
          read_count <= read_count + 8'd1;
          // Store E = max(e_max - 14, -128) from the largest biased exponent
          for (int c = 0; c < 8; c++) begin
            if (read_count == 8'd0 && class_index == 3'(c)) begin
              class_exponent[8*c +: 8] <= class_scale - 8'd141;
            end
          end
          if (read_count == 8'd15) begin
            state <= QUANTIZE_DRAIN;
          end
        end

        QUANTIZE_DRAIN: begin
          if (drained) begin
            state <= CLASS_END;
          end
        end

        default: begin
          exponent_max <= 8'd0;
          read_count <= 8'd0;
          if (class_index == 3'd7) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            class_index <= class_index + 3'd1;
            class_base <= class_base + 8'd17;
            state <= CONVERT_READ;
          end
        end
      endcase
    end
  end

  // Read requests
  logic        read_request;
  logic [2:0]  read_bank;
  logic [7:0]  read_address;
  tag_t        request_tag;

  always_comb begin
    read_request = 1'b0;
    read_bank = loop_bank;
    read_address = loop_address;
    request_tag = loop_tag;
    case (state)
      CONVERT_READ: begin
        read_request = 1'b1;
        read_bank = read_count[2:0];
        read_address = class_base + {3'd0, read_count[7:3]};
        request_tag = TAG_WORD;
      end
      QUANTIZE_READ: begin
        read_request = 1'b1;
        read_bank = read_count[3:1];
        read_address = BACK_BASE + {7'd0, read_count[0]};
        request_tag = TAG_WEIGHT;
      end
      LOOP_INIT: begin
        read_request = (phase != NORMALIZE);
      end
      LOOP_CENTER, LOOP_DIVISOR, LOOP_X, LOOP_Y: begin
        read_request = 1'b1;
      end
      default: begin
        read_request = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rd <= 1'b0;
      bus_rd_bank <= 3'd0;
      bus_rd_addr <= 8'd0;
      read_tag <= TAG_INIT;
    end else begin
      bus_rd <= read_request && !read_hold;
      bus_rd_bank <= read_bank;
      bus_rd_addr <= read_address;
      read_tag <= request_tag;
    end
  end

  // Capture read words and start the operation they complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands_ready <= 1'b0;
      convert_start <= 1'b0;
      quantize_ready <= 1'b0;
    end else begin
      operands_ready <= capture && (capture_tag == TAG_Y);
      convert_start <= capture && ((capture_tag == TAG_CENTER) || (capture_tag == TAG_WORD));
      quantize_ready <= capture && (capture_tag == TAG_WEIGHT);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      case (capture_tag)
        TAG_INIT:    init_value <= bus_rd_data;
        TAG_CENTER:  operand_y <= bus_rd_data;
        TAG_Y:       operand_y <= bus_rd_data;
        TAG_DIVISOR: divisor <= bus_rd_data;
        default:     operand_x <= bus_rd_data;
      endcase
    end
    if ((state == LOOP_INIT) && (phase == NORMALIZE)) begin
      init_value <= 32'd0;
    end
    if ((state == LOOP_DRAIN) && (phase == NORMALIZE) && drained) begin
      divisor <= running;
    end
    if ((state == LOOP_DIVIDE) && pivot && divider_done) begin
      divisor <= quotient;
    end
  end

  // Write requests: converted words, loop results and weight mantissas
  logic        write_request;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_whole;

  always_comb begin
    write_request = 1'b0;
    write_bank = loop_bank;
    write_address = loop_address;
    write_data = quotient;
    write_whole = 1'b1;
    if (converting) begin
      write_request = sum_valid;
      write_bank = write_count[2:0];
      write_address = class_base + {3'd0, write_count[7:3]};
      write_data = sum;
    end else if (quantize_ready) begin
      write_request = 1'b1;
      write_bank = write_count[3:1];
      write_address = CENTER_BASE + {3'd0, class_index, write_count[0]};
      write_data = {weight_mantissa, 16'd0};
      write_whole = 1'b0;
    end else if (state == LOOP_DIVIDE) begin
      write_request = divider_done && !((phase == WEIGHT) && !quotient_finite);
    end
  end

  // Every write covers bits 31:16, and only weight mantissas leave bits 15:0 alone
  logic        write_low_half;

  assign bus_wr_mask = {16'hFFFF, {16{write_low_half}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_wr <= 1'b0;
      bus_wr_bank <= 3'd0;
      bus_wr_addr <= 8'd0;
      write_low_half <= 1'b1;
      write_count <= 8'd0;
    end else begin
      bus_wr <= write_request;
      if (write_request) begin
        bus_wr_bank <= write_bank;
        bus_wr_addr <= write_address;
        write_low_half <= write_whole;
      end
      if ((state == IDLE) || (state == CLASS_END) || (state == LOOP_DIVIDE)) begin
        write_count <= 8'd0;
      end else if (write_request) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      bus_wr_data <= write_data;
    end
  end

  // Protocol rules
  assert property (@(posedge clk) !rst_n || !start || (state == IDLE));
  assert property (@(posedge clk) !rst_n || !divider_start || !divider_busy);
  assert property (@(posedge clk) !rst_n || !bus_rd || !bus_wr || (bus_rd_bank != bus_wr_bank) ||
                   (bus_rd_addr != bus_wr_addr));

endmodule
