// Input skid buffer bench: random tvalid and downstream ready, order, and tready in reset.
module tb_axis_in;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_user;

  always #5 clk = !clk;

  isp_axis_in dut (.*);

  // SCOREBOARD
  logic [65:0] expected [$];
  int          sent = 0;
  int          received = 0;
  int          errors = 0;
  int          full_cycles = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_n) begin
        $error("beat taken in reset");
        errors++;
      end
      expected.push_back({s_axis_tlast, s_axis_tuser, s_axis_tdata});
      sent++;
    end
    if (rst_n && out_valid && out_ready) begin
      if (expected.size() == 0 || {out_last, out_user, out_data} != expected[0]) begin
        $error("beat %h out of order", out_data);
        errors++;
      end else begin
        void'(expected.pop_front());
      end
      received++;
    end
    if (rst_n && !s_axis_tready) begin
      full_cycles++;
    end
  end

  // SOURCE AND SINK
  // The source keeps a beat until it is taken, as AXI4-Stream asks.
  logic [31:0] tag = 0;

  always @(negedge clk) begin
    if (!s_axis_tvalid || s_axis_tready) begin
      s_axis_tvalid <= $urandom_range(0, 99) < 70;
      s_axis_tdata <= {tag, $urandom};
      s_axis_tlast <= $urandom_range(0, 3) == 0;
      s_axis_tuser <= $urandom_range(0, 7) == 0;
      tag <= tag + 1;
    end
    out_ready <= $urandom_range(0, 99) < 55;
  end

  initial begin
    repeat (3) @(posedge clk);
    #2;
    if (s_axis_tready !== 1'b0) begin
      $error("tready high in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5000) @(posedge clk);

    // reset in mid-traffic
    #3;
    rst_n = 1'b0;
    #0.1;
    if (s_axis_tready !== 1'b0 || out_valid !== 1'b0) begin
      $error("tready or out_valid not low at once in reset");
      errors++;
    end
    expected.delete();
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5000) @(posedge clk);

    // drain
    @(negedge clk);
    force s_axis_tvalid = 1'b0;
    force out_ready = 1'b1;
    repeat (5) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d beats never came out", expected.size());
      errors++;
    end
    if (full_cycles < 100) begin
      $error("the buffer filled in only %0d cycles", full_cycles);
      errors++;
    end
    $display("tb_axis_in: %0d taken, %0d passed on, %0d cycles with tready low, %0d errors", sent, received, full_cycles, errors);
    if (errors == 0) begin
      $display("PASS tb_axis_in");
    end else begin
      $display("FAIL tb_axis_in");
    end
    $finish;
  end

endmodule
