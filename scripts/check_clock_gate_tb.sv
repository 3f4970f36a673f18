// Simulation check that every lane's gated clock rises in exactly the cycles in which a lane step moves through it.
`timescale 1ns / 1ps

module check_clock_gate_tb;

  import isp_pkg::*;

  localparam int LANES = 12;
  localparam real CLK_HALF = 3.846;
  localparam real HCLK_HALF = 6.6665;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;             // clk cycles after the release before edges are judged
  localparam int HOST_TIMEOUT = 200;            // hclk cycles for one transfer
  localparam int RUN_LIMIT = 2000;              // clk cycles from CTRL.RUN to the halt
  localparam int STALLED_BEFORE_DRAIN = 12;     // stalled cycles with steps in flight before the output drains

  // INSTRUCTIONS
  localparam logic [31:0] STEP = 32'h0000_000B;            // lane step, entry 0, no load, no push
  localparam logic [31:0] STEP_PUSH = 32'h000C_000B;       // the same, pushed to the output stream
  localparam logic [31:0] PCFG_K0 = 32'h0040_102B;         // K0 = x0, one cycle of core hold
  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] EBREAK = 32'h0010_0073;

  // HOST ADDRESSES
  localparam logic [15:0] CTRL = 16'h3000;
  localparam logic [31:0] CTRL_RUN = 32'h1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // PORTS
  logic [16:0] scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic        ahb_hwrite = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  pauillac_isp #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
    .s_axis_tdata (64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (1'b0),
    .s_axis_tuser (1'b0),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq)
  );

  // LANE ENABLE
  // Taken from the step pipeline and the lanes' stall copy, not from the lanes, so that a fault in a lane's own
  // enable shows.
  logic steps_in_lanes;
  logic lane_enable;

  always_comb begin
    steps_in_lanes = 1'b0;
    for (int stage = 4; stage < 8; stage++) begin
      steps_in_lanes = steps_in_lanes || (dut.stage_valid[stage] && dut.stage_step[stage].func == FN_PSTEP);
    end
  end

  assign lane_enable = steps_in_lanes && !dut.stall[3];

  // GATED EDGES
  int edges [LANES];
  realtime last_edge [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always @(posedge dut.u_lane[l].lane.lane_clk) begin
      edges[l]++;
      last_edge[l] = $realtime;
    end
  end

  // CYCLE ACCOUNTS
  // The enable is read in the low phase of clk, while the gate's latch is open, and judged against the edges that
  // each gated clock made at the rising edge that follows.
  int settle = SETTLE_CYCLES;
  logic judging = 1'b0;
  logic enabled_before;
  logic steps_before;
  logic stall_before;
  int edges_before [LANES];
  int running_cycles = 0;
  int idle_cycles = 0;
  int stalled_step_cycles = 0;
  int stalled_idle_cycles = 0;
  int running_edges [LANES];
  int missing_edges [LANES];
  int idle_edges [LANES];
  realtime first_idle_edge [LANES];
  realtime first_missing_edge [LANES];

  always @(negedge clk) begin
    if (judging) begin
      if (enabled_before) begin
        running_cycles++;
      end else if (!steps_before) begin
        if (stall_before) begin
          stalled_idle_cycles++;
        end else begin
          idle_cycles++;
        end
      end else begin
        stalled_step_cycles++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        automatic int count = edges[lane] - edges_before[lane];
        if (enabled_before) begin
          running_edges[lane] += count;
          if (count != 1) begin
            if (missing_edges[lane] == 0) begin
              first_missing_edge[lane] = $realtime - CLK_HALF;
            end
            missing_edges[lane]++;
          end
        end else if (count > 0) begin
          if (idle_edges[lane] == 0) begin
            first_idle_edge[lane] = last_edge[lane];
          end
          idle_edges[lane] += count;
        end
      end
    end

    judging = rst_n && settle == 0;
    if (rst_n && settle > 0) begin
      settle--;
    end
    enabled_before = lane_enable;
    steps_before = steps_in_lanes;
    stall_before = dut.stall[3];
    edges_before = edges;
  end

  // OUTPUT STREAM
  // The output is held until the lanes have been stalled with steps in flight, then drains one cycle in three,
  // so that output-full stalls come and go while steps are in the lanes.
  int clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    m_axis_tready <= stalled_step_cycles >= STALLED_BEFORE_DRAIN && clk_cycles % 3 == 0;
  end

  // HOST WRITES
  int host_errors = 0;
  int host_writes = 0;

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    bit done = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int cycle = 0; cycle < HOST_TIMEOUT; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    host_writes++;
    if (!done || ahb_hresp !== 1'b0) begin
      host_errors++;
    end
  endtask

  // PROGRAM
  // Free lane steps, idle cycles with the core running, lane steps held by one cycle of core hold, then pushed steps
  // against the held output stream.
  logic [31:0] program_words [$];

  task automatic add(logic [31:0] word, int count);
    repeat (count) program_words.push_back(word);
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic report(logic ok, string text);
    if (ok) begin
      passed++;
      $display("PASS  %s", text);
    end else begin
      failed++;
      $display("FAIL  %s", text);
    end
  endtask

  // SEQUENCE
  initial begin
    int run_cycles = 0;

    $timeformat(-9, 1, " ns", 0);
    for (int lane = 0; lane < LANES; lane++) begin
      edges[lane] = 0;
      running_edges[lane] = 0;
      missing_edges[lane] = 0;
      idle_edges[lane] = 0;
    end

    add(STEP, 4);
    add(NOP, 10);
    add(STEP, 8);
    add(PCFG_K0, 1);
    add(NOP, 10);
    add(STEP_PUSH, 20);
    add(EBREAK, 1);

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    foreach (program_words[index]) begin
      host_write(16'(4 * index), program_words[index]);
    end
    host_write(CTRL, CTRL_RUN);

    while (dut.halted !== 1'b1 && run_cycles < RUN_LIMIT) begin
      @(posedge clk);
      run_cycles++;
    end
    repeat (40) @(posedge clk);

    // RESULTS
    report(host_errors == 0, $sformatf("host writes: %0d, %0d without an OKAY response", host_writes, host_errors));
    report(dut.halted === 1'b1, $sformatf("program: %0d instructions, %s", program_words.size(),
                                          dut.halted === 1'b1 ? $sformatf("halted %0d cycles after the start",
                                                                          run_cycles)
                                                              : $sformatf("no halt within %0d cycles", RUN_LIMIT)));
    report(running_cycles > 0 && idle_cycles > 0 && stalled_step_cycles > 0,
           $sformatf("cycle mix: %0d with lane steps moving, %0d idle, %0d stalled with steps in the lanes, %0d stalled without",
                     running_cycles, idle_cycles, stalled_step_cycles, stalled_idle_cycles));
    for (int lane = 0; lane < LANES; lane++) begin
      if (idle_edges[lane] == 0) begin
        report(1'b1, $sformatf("lane %0d idle: no rising edge in %0d cycles without a moving lane step", lane,
                               idle_cycles + stalled_step_cycles + stalled_idle_cycles));
      end else begin
        report(1'b0, $sformatf("lane %0d idle: %0d rising edges in %0d cycles without a moving lane step, first at %0t",
                               lane, idle_edges[lane], idle_cycles + stalled_step_cycles + stalled_idle_cycles,
                               first_idle_edge[lane]));
      end
      if (running_cycles > 0 && missing_edges[lane] == 0) begin
        report(1'b1, $sformatf("lane %0d running: %0d rising edges in %0d cycles with a moving lane step", lane,
                               running_edges[lane], running_cycles));
      end else begin
        report(1'b0, $sformatf("lane %0d running: %0d rising edges in %0d cycles with a moving lane step, %0d cycles wrong%s",
                               lane, running_edges[lane], running_cycles, missing_edges[lane],
                               missing_edges[lane] > 0 ? $sformatf(", first at %0t", first_missing_edge[lane]) : ""));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("lane clock gates run outside their lane steps");
    end
    $finish;
  end

endmodule
