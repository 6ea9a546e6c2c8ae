// Centroid divider

module divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        counts_clear,
  input  logic        count_increment,
  input  logic [2:0]  count_class,
  output logic [7:0]  class_empty,

  input  logic        start,
  input  logic [2:0]  class_index,
  input  logic [23:0] sum,
  output logic        done,
  output logic [11:0] quotient
);

  logic [12:0] count [8];
  logic        load;
  logic [23:0] sum_held;
  logic [12:0] count_held;
  logic [13:0] divisor;
  logic [15:0] divisor_triple;
  logic [13:0] remainder;
  logic [11:0] dividend_low;
  logic [2:0]  steps;
  logic [25:0] dividend;
  logic [15:0] shifted;
  logic [16:0] minus_one;
  logic [16:0] minus_two;
  logic [16:0] minus_three;
  logic [1:0]  digit;
  logic [15:0] reduced;

  // Count the pixels of each class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        count[c] <= '0;
      end
    end else if (counts_clear) begin
      for (int c = 0; c < 8; c++) begin
        count[c] <= '0;
      end
    end else if (count_increment) begin
      count[count_class] <= count[count_class] + 13'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      class_empty[c] = count[c] == '0;
    end
  end

  // Take the band sum from the far bank read in one cycle, and start dividing in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sum_held <= sum;
      count_held <= count[class_index];
    end
  end

  // Divide 2S + n by 2n, which rounds the mean half up. The quotient is below 4,096
  // because S is at most 4,095 n, so the top 14 dividend bits start below the divisor.
  assign dividend = {1'b0, sum_held, 1'b0} + {13'd0, count_held};

  assign shifted = {remainder, dividend_low[11:10]};

  // Try the three multiples of the divisor side by side
  assign minus_one = {1'b0, shifted} - {3'b000, divisor};
  assign minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_three[16]) begin
      digit = 2'd3;
      reduced = minus_three[15:0];
    end else if (!minus_two[16]) begin
      digit = 2'd2;
      reduced = minus_two[15:0];
    end else if (!minus_one[16]) begin
      digit = 2'd1;
      reduced = minus_one[15:0];
    end else begin
      digit = 2'd0;
      reduced = shifted;
    end
  end

  // Retire two quotient bits per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= '0;
      done <= 1'b0;
    end else begin
      done <= steps == 3'd1;
      if (load) begin
        steps <= 3'd6;
      end else if (steps != '0) begin
        steps <= steps - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= {count_held, 1'b0};
      divisor_triple <= {2'b00, count_held, 1'b0} + {1'b0, count_held, 2'b00};
      remainder <= dividend[25:12];
      dividend_low <= dividend[11:0];
    end else if (steps != '0) begin
      remainder <= reduced[13:0];
      dividend_low <= {dividend_low[9:0], 2'b00};
      quotient <= {quotient[9:0], digit};
    end
  end

endmodule
