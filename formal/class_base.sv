// FP32 class base proof

module class_base (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [31:0] bus_rd_data
);

  logic        started = 1'b0;
  logic        busy;
  logic        done;
  logic [7:0]  class_invalid;
  logic [63:0] class_exponent;
  logic        bus_rd;
  logic [2:0]  bus_rd_bank;
  logic [7:0]  bus_rd_addr;
  logic        bus_wr;
  logic [2:0]  bus_wr_bank;
  logic [7:0]  bus_wr_addr;
  logic [31:0] bus_wr_data;
  logic [31:0] bus_wr_mask;
  logic        busy_mutant;
  logic        done_mutant;
  logic [7:0]  class_invalid_mutant;
  logic [63:0] class_exponent_mutant;
  logic        bus_rd_mutant;
  logic [2:0]  bus_rd_bank_mutant;
  logic [7:0]  bus_rd_addr_mutant;
  logic        bus_wr_mutant;
  logic [2:0]  bus_wr_bank_mutant;
  logic [7:0]  bus_wr_addr_mutant;
  logic [31:0] bus_wr_data_mutant;
  logic [31:0] bus_wr_mask_mutant;

  // Every input is free, start included, so the unit's clock gate and the sequencer's start rule need no model
  fp32 u_original (.*);

  fp32_mutant u_mutant (
    .*,
    .busy(busy_mutant),
    .done(done_mutant),
    .class_invalid(class_invalid_mutant),
    .class_exponent(class_exponent_mutant),
    .bus_rd(bus_rd_mutant),
    .bus_rd_bank(bus_rd_bank_mutant),
    .bus_rd_addr(bus_rd_addr_mutant),
    .bus_wr(bus_wr_mutant),
    .bus_wr_bank(bus_wr_bank_mutant),
    .bus_wr_addr(bus_wr_addr_mutant),
    .bus_wr_data(bus_wr_data_mutant),
    .bus_wr_mask(bus_wr_mask_mutant)
  );

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);

    assert (busy_mutant == busy && done_mutant == done);
    assert (class_invalid_mutant == class_invalid && class_exponent_mutant == class_exponent);
    assert (bus_rd_mutant == bus_rd && bus_wr_mutant == bus_wr);

    // Compare the bus fields only with their request, because the lanes load them only on a request
    if (bus_rd) assert (bus_rd_bank_mutant == bus_rd_bank && bus_rd_addr_mutant == bus_rd_addr);
    if (bus_wr) begin
      assert (bus_wr_bank_mutant == bus_wr_bank && bus_wr_addr_mutant == bus_wr_addr);
      assert (bus_wr_data_mutant == bus_wr_data && bus_wr_mask_mutant == bus_wr_mask);
    end
  end

endmodule
