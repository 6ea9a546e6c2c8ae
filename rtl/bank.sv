// SRAM bank wrapper

module bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  input  logic [31:0] bist_b_bm,
  output logic [31:0] lr_a_data,
  output logic [31:0] lr_b_data
);

  logic [31:0] sram_a_dout;
  logic [31:0] sram_b_dout;
  logic        a_read_issued;
  logic        b_read_issued;

  // Instantiate the macro with its delay pins tied to 1, as its datasheet demands
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(sram_a_dout),
    .A_BM(a_bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_mode),
    .A_BIST_MEN(bist_a_men),
    .A_BIST_WEN(bist_a_wen),
    .A_BIST_REN(bist_a_ren),
    .A_BIST_ADDR(bist_a_addr),
    .A_BIST_DIN(bist_a_din),
    .A_BIST_BM(bist_a_bm),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(sram_b_dout),
    .B_BM(b_bm),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_mode),
    .B_BIST_MEN(bist_b_men),
    .B_BIST_WEN(bist_b_wen),
    .B_BIST_REN(bist_b_ren),
    .B_BIST_ADDR(bist_b_addr),
    .B_BIST_DIN(bist_b_din),
    .B_BIST_BM(bist_b_bm)
  );

  // Track reads taken by the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_issued <= 1'b0;
      b_read_issued <= 1'b0;
    end else begin
      a_read_issued <= bist_mode ? (bist_a_men & bist_a_ren) : (a_men & a_ren);
      b_read_issued <= bist_mode ? (bist_b_men & bist_b_ren) : (b_men & b_ren);
    end
  end

  // Capture read data, and hold it until the next read of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_a_data <= '0;
      lr_b_data <= '0;
    end else begin
      if (a_read_issued) begin
        lr_a_data <= sram_a_dout;
      end
      if (b_read_issued) begin
        lr_b_data <= sram_b_dout;
      end
    end
  end

  // Keep every enable low in the cycles on both sides of a BIST_EN change
  quiet_mode_change: assert property (@(posedge clk) disable iff (!rst_n)
    bist_mode == $past(bist_mode)
    || !(a_men || b_men || bist_a_men || bist_b_men || $past(a_men || b_men || bist_a_men || bist_b_men)));

  // Keep each port set to its own mode
  functional_idle_in_bist: assert property (@(posedge clk) disable iff (!rst_n) !bist_mode || !(a_men || b_men));
  bist_idle_in_functional: assert property (@(posedge clk) disable iff (!rst_n) bist_mode || !(bist_a_men || bist_b_men));

endmodule
