// Result stream unit bench

`timescale 1ns/1ps

module axis_out_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [31:0] push_data = '0;
  logic        push_last = 1'b0;
  logic [2:0]  free;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        tile_done;

  int errors = 0;
  int checks = 0;
  int taken = 0;
  int done_pulses = 0;
  logic [32:0] queue [$];
  logic [32:0] held;
  logic        was_stalled = 1'b0;
  logic        done_due = 1'b0;

  axis_out dut (.*);

  always #5 clk = ~clk;

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Check the stream against the words pushed, at every edge
  always @(posedge clk) begin
    logic handshake;
    logic pushed;
    logic [32:0] word;
    handshake = m_axis_tvalid && m_axis_tready && rst_n;
    pushed = push && rst_n;
    word = {push_last, push_data};
    if (rst_n) begin
      check("free count", free == 3'(4 - queue.size()));
      check("valid when words are held", m_axis_tvalid == (queue.size() != 0));
      check("done pulse after a last word", tile_done == done_due);
      if (queue.size() != 0) begin
        check("head word", {m_axis_tlast, m_axis_tdata} == queue[0]);
      end
      if (was_stalled) begin
        check("stable while stalled", m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == held);
      end
    end
    if (tile_done) begin
      done_pulses++;
    end
    was_stalled = m_axis_tvalid && !m_axis_tready && rst_n;
    held = {m_axis_tlast, m_axis_tdata};
    done_due = handshake && m_axis_tlast;
    if (handshake) begin
      void'(queue.pop_front());
      taken++;
    end
    if (pushed) begin
      queue.push_back(word);
    end
  end

  // Drive at the falling edge, because Verilator runs nonblocking assignments of an initial block at once
  task automatic step(input int push_percent, input int ready_percent, input int last_percent);
    @(negedge clk);
    push = free != 0 && $urandom_range(0, 99) < push_percent;
    push_data = $urandom;
    push_last = $urandom_range(0, 99) < last_percent;
    m_axis_tready = $urandom_range(0, 99) < ready_percent;
  endtask

  initial begin
    int start;
    $display("axis_out_tb: reset");
    repeat (3) @(posedge clk);
    #1;
    check("no valid in reset", !m_axis_tvalid);
    check("no done in reset", !tile_done);
    check("empty in reset", free == 3'd4);
    @(negedge clk);
    rst_n = 1'b1;

    $display("axis_out_tb: a word into an empty buffer is valid at once");
    @(negedge clk);
    push = 1'b1;
    push_data = 32'h1234_abcd;
    push_last = 1'b1;
    @(posedge clk);
    #1;
    check("valid in the next cycle", m_axis_tvalid && m_axis_tdata == 32'h1234_abcd && m_axis_tlast);
    @(negedge clk);
    push = 1'b0;
    m_axis_tready = 1'b1;
    @(posedge clk);
    #1;
    check("done pulse", tile_done);
    @(posedge clk);
    #1;
    check("done lasts one cycle", !tile_done);

    $display("axis_out_tb: fill to four words under a stall");
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      m_axis_tready = 1'b0;
      push = 1'b1;
      push_data = 32'(i);
      push_last = 1'b0;
    end
    @(negedge clk);
    push = 1'b0;
    check("full", free == 3'd0);
    repeat (3) step(0, 0, 0);

    $display("axis_out_tb: one word per cycle with a push at every cycle");
    start = taken;
    for (int i = 0; i < 200; i++) begin
      step(100, 100, 5);
    end
    check("full rate", taken - start >= 199);

    $display("axis_out_tb: random pushes and stalls");
    for (int i = 0; i < 5000; i++) begin
      step(60, 60, 10);
    end
    for (int i = 0; i < 5000; i++) begin
      step(90, 30, 10);
    end
    for (int i = 0; i < 20; i++) begin
      step(0, 100, 0);
    end

    $display("axis_out_tb: reset with words held");
    for (int i = 0; i < 3; i++) begin
      step(100, 0, 0);
    end
    @(negedge clk);
    push = 1'b0;
    rst_n = 1'b0;
    queue.delete();
    #1;
    check("reset empties the buffer", !m_axis_tvalid && free == 3'd4 && !tile_done);
    @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 200; i++) begin
      step(50, 50, 20);
    end

    if ($test$plusargs("violate=overflow")) begin
      $display("axis_out_tb: push into a full buffer, must fail");
      for (int i = 0; i < 5; i++) begin
        @(negedge clk);
        m_axis_tready = 1'b0;
        push = 1'b1;
      end
      @(posedge clk);
    end

    $display("axis_out_tb: %0d words, %0d done pulses, %0d checks, %0d errors", taken, done_pulses, checks, errors);
    if (errors == 0) begin
      $display("axis_out_tb PASS");
    end else begin
      $display("axis_out_tb FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #500us;
    $display("axis_out_tb FAIL: watchdog");
    $finish;
  end

endmodule
