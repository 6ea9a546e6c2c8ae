// FP32 unit bench

`timescale 1ns/1ps

module fp32_tb;

  localparam int MAX_CASES = 64;
  localparam int IMAGE_WORDS = 8 * 256;
  localparam int CLASS_WORDS = 2 + 16 + 136;
  localparam int CASE_WORDS = IMAGE_WORDS + 8 * CLASS_WORDS;
  localparam int CYCLE_LIMIT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;

  always #5 clk = ~clk;

  // Clock gate of the unit, enabled while start or busy
  logic        gate_enable;
  logic        unit_clk;
  logic        busy;

  always_latch begin
    if (!clk) begin
      gate_enable = start || busy;
    end
  end

  assign unit_clk = clk && gate_enable;

  // Unit under test
  logic        done;
  logic [7:0]  class_invalid;
  logic [63:0] class_exponent;
  logic        bus_rd;
  logic [2:0]  bus_rd_bank;
  logic [7:0]  bus_rd_addr;
  logic [31:0] bus_rd_data;
  logic        bus_wr;
  logic [2:0]  bus_wr_bank;
  logic [7:0]  bus_wr_addr;
  logic [31:0] bus_wr_data;
  logic [31:0] bus_wr_mask;

  fp32 dut (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .start          (start),
    .busy           (busy),
    .done           (done),
    .class_invalid  (class_invalid),
    .class_exponent (class_exponent),
    .bus_rd         (bus_rd),
    .bus_rd_bank    (bus_rd_bank),
    .bus_rd_addr    (bus_rd_addr),
    .bus_rd_data    (bus_rd_data),
    .bus_wr         (bus_wr),
    .bus_wr_bank    (bus_wr_bank),
    .bus_wr_addr    (bus_wr_addr),
    .bus_wr_data    (bus_wr_data),
    .bus_wr_mask    (bus_wr_mask)
  );

  // Banks: read data in the third cycle after the request, noise otherwise
  logic [31:0] banks [8][256];
  longint      written_at [8][256];
  longint      cycle = 0;
  logic        read_valid [2];
  logic [31:0] read_word [2];
  int          errors = 0;
  logic        inject = 1'b0;
  int          current_class = 0;
  int          injected_class = -1;
  int          reads = 0;
  int          writes = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    read_valid[0] <= bus_rd;
    read_word[0] <= banks[bus_rd_bank][bus_rd_addr];
    read_valid[1] <= read_valid[0];
    read_word[1] <= read_word[0];
    bus_rd_data <= read_valid[1] ? read_word[1] : $urandom;

    if (bus_rd && rst_n) begin
      reads++;
      if (cycle - written_at[bus_rd_bank][bus_rd_addr] < 3) begin
        fail($sformatf("read of bank %0d word %0d within 3 cycles of its write", bus_rd_bank, bus_rd_addr));
      end
    end

    if (bus_wr && rst_n) begin
      writes++;
      if (bus_rd && (bus_rd_bank == bus_wr_bank) && (bus_rd_addr == bus_wr_addr)) begin
        fail($sformatf("read and write of bank %0d word %0d in one cycle", bus_wr_bank, bus_wr_addr));
      end
      if (bus_wr_addr >= 8'd152 && bus_wr_addr < 8'd168) begin
        if (bus_wr_mask !== 32'hFFFF_0000) begin
          fail($sformatf("centering word written with mask %08x", bus_wr_mask));
        end
      end else if (bus_wr_addr < 8'd136 || (bus_wr_addr >= 8'd186 && bus_wr_addr < 8'd190)) begin
        if (bus_wr_mask !== 32'hFFFF_FFFF) begin
          fail($sformatf("word %0d written with mask %08x", bus_wr_addr, bus_wr_mask));
        end
      end else begin
        fail($sformatf("write outside the unit's words: bank %0d word %0d", bus_wr_bank, bus_wr_addr));
      end
      banks[bus_wr_bank][bus_wr_addr] <= (banks[bus_wr_bank][bus_wr_addr] & ~bus_wr_mask) |
                                         (bus_wr_data & bus_wr_mask);
      written_at[bus_wr_bank][bus_wr_addr] <= cycle;
      if (bus_wr_addr < 8'd136) begin
        current_class <= int'(bus_wr_addr) / 17;
      end

      // Turn the first back-solve result z(0) into +infinity, so that weight w(0) is not finite
      if (inject && bus_wr_bank == 3'd0 && bus_wr_addr == 8'd188) begin
        banks[0][188] <= 32'h7F80_0000;
        injected_class <= current_class;
        inject <= 1'b0;
      end
    end
  end

  // Cases: bank image, then per class valid, exponent, mantissas and factor
  logic [31:0] cases [MAX_CASES * CASE_WORDS];
  logic [31:0] initial_image [8][256];
  int          case_count;
  string       case_file;

  function automatic int pair_index(input int i, input int j);
    return 16 * i - i * (i - 1) / 2 + (j - i);
  endfunction

  task automatic load_case(input int index);
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        banks[bank][word] = cases[index * CASE_WORDS + 256 * bank + word];
        initial_image[bank][word] = banks[bank][word];
        written_at[bank][word] = -10;
      end
    end
  endtask

  // Compare weights, exponents, factors and untouched words with the model
  task automatic check_case(input int index, inout int classes_valid, inout int classes_invalid);
    int base;
    logic [31:0] expected;
    logic [31:0] actual;
    logic [7:0] touched [8][256];

    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        touched[bank][word] = 8'd0;
      end
    end

    for (int c = 0; c < 8; c++) begin
      base = index * CASE_WORDS + IMAGE_WORDS + c * CLASS_WORDS;
      if (c == injected_class) begin
        if (class_invalid[c] !== 1'b1) begin
          fail($sformatf("case %0d class %0d: an infinite weight left the class valid", index, c));
        end
      end else if (class_invalid[c] !== !cases[base][0]) begin
        fail($sformatf("case %0d class %0d: invalid flag %b, model %b", index, c, class_invalid[c], !cases[base][0]));
      end
      if (c == injected_class) begin
        classes_invalid++;
      end else if (cases[base][0]) begin
        classes_valid++;
        if (class_exponent[8 * c +: 8] !== cases[base + 1][7:0]) begin
          fail($sformatf("case %0d class %0d: exponent %0d, model %0d", index, c,
                         $signed(class_exponent[8 * c +: 8]), $signed(cases[base + 1][7:0])));
        end
        for (int b = 0; b < 16; b++) begin
          actual = banks[b / 2][152 + 2 * c + b % 2];
          expected = {cases[base + 2 + b][15:0], initial_image[b / 2][152 + 2 * c + b % 2][15:0]};
          if (actual !== expected) begin
            fail($sformatf("case %0d class %0d band %0d: centering word %08x, model %08x", index, c, b, actual, expected));
          end
        end
        for (int i = 0; i < 16; i++) begin
          for (int j = i; j < 16; j++) begin
            int p;
            p = pair_index(i, j);
            actual = banks[p % 8][17 * c + p / 8];
            expected = cases[base + 18 + p];
            if (actual !== expected) begin
              fail($sformatf("case %0d class %0d: L(%0d,%0d) %08x, model %08x", index, c, j, i, actual, expected));
            end
          end
        end
      end else begin
        classes_invalid++;
      end

      // The unit may write its own class words, centering words and working words
      for (int p = 0; p < 136; p++) begin
        touched[p % 8][17 * c + p / 8] = 8'd1;
      end
      for (int b = 0; b < 16; b++) begin
        touched[b / 2][152 + 2 * c + b % 2] = 8'd1;
        if (banks[b / 2][152 + 2 * c + b % 2][15:0] !== initial_image[b / 2][152 + 2 * c + b % 2][15:0]) begin
          fail($sformatf("case %0d class %0d band %0d: centroid half of the centering word changed", index, c, b));
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 186; word < 190; word++) begin
        touched[bank][word] = 8'd1;
      end
      for (int word = 0; word < 256; word++) begin
        if (touched[bank][word] == 8'd0 && banks[bank][word] !== initial_image[bank][word]) begin
          fail($sformatf("case %0d: bank %0d word %0d changed", index, bank, word));
        end
      end
    end
  endtask

  // Run the unit once, return the cycles from start to done
  task automatic run(output int cycles);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    if (!busy) begin
      fail("busy low in the cycle after start");
    end
    while (!done && cycles < CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
      if (!busy) begin
        fail("busy low before done");
      end
    end
    if (!done) begin
      fail("no done");
    end
    @(negedge clk);
    if (done || busy) begin
      fail("done or busy high after the done cycle");
    end
  endtask

  initial begin
    int cycles;
    int classes_valid;
    int classes_invalid;
    logic [7:0] invalid_after;
    logic [63:0] exponent_after;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases= file given");
    end
    if (!$value$plusargs("count=%d", case_count)) begin
      $fatal(1, "no +count= given");
    end
    if (case_count > MAX_CASES || case_count < 1) begin
      $fatal(1, "case count %0d out of range", case_count);
    end
    $readmemh(case_file, cases, 0, case_count * CASE_WORDS - 1);
    classes_valid = 0;
    classes_invalid = 0;

    // Reset for four cycles
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Reset in the middle of the first case, then every case in turn
    load_case(0);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (20000) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy || done || bus_rd || bus_wr || class_invalid != 8'd0) begin
      fail("unit not idle after reset");
    end
    $display("fp32_tb: reset during a run left the unit idle");

    for (int index = 0; index < case_count; index++) begin
      load_case(index);
      run(cycles);
      invalid_after = class_invalid;
      exponent_after = class_exponent;
      repeat (50) @(negedge clk);
      if (class_invalid !== invalid_after || class_exponent !== exponent_after) begin
        fail("class flags or exponents changed after done");
      end
      check_case(index, classes_valid, classes_invalid);
      $display("fp32_tb: case %0d, %0d cycles, invalid classes %08b, errors so far %0d", index, cycles,
               class_invalid, errors);
      if (class_invalid == 8'd0) begin
        $display("FIGURE fp32_cycles %0d", cycles);
      end
    end

    // Run the first case with valid classes again, with an infinite back-solve result
    for (int index = 0; index < case_count; index++) begin
      if (cases[index * CASE_WORDS + IMAGE_WORDS][0]) begin
        load_case(index);
        inject = 1'b1;
        run(cycles);
        check_case(index, classes_valid, classes_invalid);
        $display("fp32_tb: case %0d with z(0) of class %0d made infinite, invalid classes %08b, errors so far %0d",
                 index, injected_class, class_invalid, errors);
        if (injected_class < 0) begin
          fail("no back-solve result was replaced");
        end
        break;
      end
    end

    $display("fp32_tb: %0d reads, %0d writes, %0d valid and %0d invalid classes checked", reads, writes,
             classes_valid, classes_invalid);
    $display("%0d passed, %0d failed", (errors == 0) ? case_count : 0, (errors == 0) ? 0 : case_count);
    if (errors != 0) begin
      $fatal(1, "%0d mismatches", errors);
    end
    $finish;
  end

endmodule
