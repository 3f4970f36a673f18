// Output buffer bench: random pushes and tready, order, stability and reset in mid-traffic.
module tb_axis_out;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_last = 1'b0;
  logic        push_user = 1'b0;
  logic [3:0]  count;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  always #5 clk = !clk;

  isp_axis_out dut (.*);

  // SCOREBOARD
  logic [65:0] expected [$];
  logic [65:0] held;
  logic        was_waiting = 1'b0;
  int          sent = 0;
  int          received = 0;
  int          errors = 0;
  int          full_cycles = 0;
  int          next_tag = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (m_axis_tvalid && m_axis_tready) begin
        if (expected.size() == 0) begin
          $error("beat %h with nothing pushed", m_axis_tdata);
          errors++;
        end else begin
          if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected[0]) begin
            $error("beat %h, expected %h", {m_axis_tlast, m_axis_tuser, m_axis_tdata}, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
          received++;
        end
      end
      if (was_waiting && {m_axis_tlast, m_axis_tuser, m_axis_tdata} != held) begin
        $error("output changed while waiting for tready");
        errors++;
      end
      if (was_waiting && !m_axis_tvalid) begin
        $error("tvalid fell without a transfer");
        errors++;
      end
      if (push) begin
        expected.push_back({push_last, push_user, push_data});
        sent++;
      end
      if (count == 4'd8) begin
        full_cycles++;
      end
    end
    was_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
    held = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  always @(negedge clk) begin
    if (rst_n && int'(count) != expected.size()) begin
      $error("count %0d, holding %0d", count, expected.size());
      errors++;
    end
  end

  // DRIVERS
  // The stall lets a beat in only while fewer than eight are held, whatever drains.
  task automatic run(input int cycles, input int push_percent, input int ready_percent);
    repeat (cycles) begin
      @(negedge clk);
      #1;
      push = rst_n && count < 4'd8 && $urandom_range(0, 99) < push_percent;
      push_data = {$urandom, $urandom};
      push_last = $urandom_range(0, 3) == 0;
      push_user = $urandom_range(0, 7) == 0;
      m_axis_tready = $urandom_range(0, 99) < ready_percent;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // first cycle after reset
    push = 1'b1;
    push_data = 64'h0123_4567_89ab_cdef;
    m_axis_tready = 1'b1;
    run(2000, 60, 50);
    run(2000, 90, 20);
    run(2000, 20, 90);
    run(500, 100, 100);

    // reset in mid-traffic, off the clock edge
    run(37, 80, 30);
    #3;
    rst_n = 1'b0;
    #0.1;
    if (m_axis_tvalid !== 1'b0 || count !== 4'd0) begin
      $error("tvalid or count not cleared at once by reset");
      errors++;
    end
    expected.delete();
    push = 1'b0;
    repeat (4) @(posedge clk);
    if (m_axis_tvalid !== 1'b0) begin
      $error("tvalid high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    push = 1'b1;
    push_data = 64'hfeed_0000_0000_0001;
    run(3000, 60, 60);

    // drain
    push = 1'b0;
    m_axis_tready = 1'b1;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats never came out", expected.size());
      errors++;
    end
    if (full_cycles < 50) begin
      $error("buffer full in only %0d cycles", full_cycles);
      errors++;
    end
    $display("tb_axis_out: %0d pushed, %0d received, %0d full cycles, %0d errors", sent, received, full_cycles, errors);
    if (errors == 0) begin
      $display("PASS tb_axis_out");
    end else begin
      $display("FAIL tb_axis_out");
    end
    $finish;
  end

endmodule
