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
  logic [13:0] divisor;
  logic [15:0] divisor_triple;
  logic [13:0] remainder;
  logic [11:0] dividend_low;
  logic [2:0]  steps;
  logic [25:0] dividend;
  logic [15:0] shifted;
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

  // Divide 2S + n by 2n, which rounds the mean half up. The quotient is below 4,096
  // because S is at most 4,095 n, so the top 14 dividend bits start below the divisor.
  assign dividend = {1'b0, sum, 1'b0} + {13'd0, count[class_index]};

  assign shifted = {remainder, dividend_low[11:10]};

  always_comb begin
    if (shifted >= divisor_triple) begin
      digit = 2'd3;
      reduced = shifted - divisor_triple;
    end else if (shifted >= {1'b0, divisor, 1'b0}) begin
      digit = 2'd2;
      reduced = shifted - {1'b0, divisor, 1'b0};
    end else if (shifted >= {2'b00, divisor}) begin
      digit = 2'd1;
      reduced = shifted - {2'b00, divisor};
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
      if (start) begin
        steps <= 3'd6;
      end else if (steps != '0) begin
        steps <= steps - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {count[class_index], 1'b0};
      divisor_triple <= {2'b00, count[class_index], 1'b0} + {1'b0, count[class_index], 2'b00};
      remainder <= dividend[25:12];
      dividend_low <= dividend[11:0];
    end else if (steps != '0) begin
      remainder <= reduced[13:0];
      dividend_low <= {dividend_low[9:0], 2'b00};
      quotient <= {quotient[9:0], digit};
    end
  end

endmodule
