// Nearest class

module argmin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         strobe,
  input  logic [223:0] distance,
  output logic         class_valid,
  output logic [2:0]   class_index,
  output logic [7:0]   lane_class_valid,
  output logic [23:0]  lane_class_index
);

  logic [27:0] value [8];
  logic [7:0]  wins;
  logic [2:0]  winner;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      value[c] = distance[28*c +: 28];
    end
  end

  // Compare every pair at once, so that ties go to the lower index
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      wins[c] = 1'b1;
      for (int other = 0; other < 8; other++) begin
        if (other < c && value[other] <= value[c]) begin
          wins[c] = 1'b0;
        end
        if (other > c && value[other] < value[c]) begin
          wins[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = '0;
    for (int c = 7; c >= 0; c--) begin
      if (wins[c]) begin
        winner = 3'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_index <= '0;
    end else begin
      class_valid <= strobe;
      if (strobe) begin
        class_index <= winner;
      end
    end
  end

  // Give every lane its own copy of the class, because a single register reaching all lanes across the
  // die took about half the period in placed timing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_class_valid <= '0;
      lane_class_index <= '0;
    end else begin
      lane_class_valid <= {8{strobe}};
      if (strobe) begin
        lane_class_index <= {8{winner}};
      end
    end
  end

endmodule
