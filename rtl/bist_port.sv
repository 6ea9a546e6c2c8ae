// SRAM BIST port

module bist_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_en,
  input  logic [2:0]   bist_sel,
  input  logic         bist_a_men,
  input  logic         bist_a_wen,
  input  logic         bist_a_ren,
  input  logic [7:0]   bist_a_addr,
  input  logic [31:0]  bist_a_din,
  input  logic [31:0]  bist_a_bm,
  input  logic         bist_b_men,
  input  logic         bist_b_wen,
  input  logic         bist_b_ren,
  input  logic [7:0]   bist_b_addr,
  input  logic [31:0]  bist_b_din,
  input  logic [31:0]  bist_b_bm,
  output logic         bist_ack,
  output logic [31:0]  bist_a_dout,
  output logic [31:0]  bist_b_dout,
  output logic         bist_en_q,
  input  logic         grant,
  output logic [7:0]   bank_a_men,
  output logic [7:0]   bank_b_men,
  output logic         bank_a_wen,
  output logic         bank_a_ren,
  output logic [7:0]   bank_a_addr,
  output logic [31:0]  bank_a_din,
  output logic [31:0]  bank_a_bm,
  output logic         bank_b_wen,
  output logic         bank_b_ren,
  output logic [7:0]   bank_b_addr,
  output logic [31:0]  bank_b_din,
  output logic [31:0]  bank_b_bm,
  input  logic [255:0] bank_lr_a_data,
  input  logic [255:0] bank_lr_b_data
);

  logic       request_valid;
  logic [7:0] bank_select;
  logic [2:0] request_sel;
  logic [2:0] access_sel;
  logic       access_a_read;
  logic       access_b_read;
  logic [2:0] capture_sel;
  logic       capture_a_read;
  logic       capture_b_read;

  // Count a request only while BIST access is granted
  assign request_valid = bist_en & bist_ack;

  // Decode the addressed bank
  always_comb begin
    bank_select = '0;
    bank_select[bist_sel] = 1'b1;
  end

  // Register the grant and the enable request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_ack <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_ack <= grant;
    end
  end

  // Register the requests next to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_a_men <= '0;
      bank_a_wen <= 1'b0;
      bank_a_ren <= 1'b0;
      bank_a_addr <= '0;
      bank_a_din <= '0;
      bank_a_bm <= '0;
      bank_b_men <= '0;
      bank_b_wen <= 1'b0;
      bank_b_ren <= 1'b0;
      bank_b_addr <= '0;
      bank_b_din <= '0;
      bank_b_bm <= '0;
      request_sel <= '0;
    end else begin
      bank_a_men <= bank_select & {8{bist_a_men & request_valid}};
      bank_a_wen <= bist_a_wen;
      bank_a_ren <= bist_a_ren;
      bank_a_addr <= bist_a_addr;
      bank_a_din <= bist_a_din;
      bank_a_bm <= bist_a_bm;
      bank_b_men <= bank_select & {8{bist_b_men & request_valid}};
      bank_b_wen <= bist_b_wen;
      bank_b_ren <= bist_b_ren;
      bank_b_addr <= bist_b_addr;
      bank_b_din <= bist_b_din;
      bank_b_bm <= bist_b_bm;
      request_sel <= bist_sel;
    end
  end

  // Follow each read through the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_a_read <= 1'b0;
      access_b_read <= 1'b0;
      access_sel <= '0;
      capture_sel <= '0;
      capture_a_read <= 1'b0;
      capture_b_read <= 1'b0;
    end else begin
      access_a_read <= (|bank_a_men) & bank_a_ren;
      access_b_read <= (|bank_b_men) & bank_b_ren;
      access_sel <= request_sel;
      capture_sel <= access_sel;
      capture_a_read <= access_a_read;
      capture_b_read <= access_b_read;
    end
  end

  // Load the read data of the bank that took the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_dout <= '0;
      bist_b_dout <= '0;
    end else begin
      if (capture_a_read) begin
        bist_a_dout <= bank_lr_a_data[32 * capture_sel +: 32];
      end
      if (capture_b_read) begin
        bist_b_dout <= bank_lr_b_data[32 * capture_sel +: 32];
      end
    end
  end

endmodule
