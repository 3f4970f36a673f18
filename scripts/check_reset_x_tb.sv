// Four-state check that no control output of the block is unknown after either reset.
`timescale 1ns / 1ps

module check_reset_x_tb;

  localparam real CLK_HALF = 3.846;
  localparam real HCLK_HALF = 6.6665;
  localparam int RESET_HCLK_CYCLES = 4;         // the specification's minimum reset length
  localparam int SETTLE_CYCLES = 4;             // own-clock cycles after a release before outputs are checked
  localparam int RUN_CLK_CYCLES = 120;
  localparam int HOST_TIMEOUT = 200;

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
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  pauillac_isp dut (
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
    .m_axis_tready(1'b1),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwrite   (1'b0),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq)
  );

  // CHECK WINDOWS
  // Each domain's outputs are checked except while its own reset is asserted and for SETTLE_CYCLES of its clock
  // after the release. The other domain's reset must not make them unknown.
  int clk_settle = 0;
  int hclk_settle = 0;
  logic clk_checking;
  logic hclk_checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_settle <= SETTLE_CYCLES;
    end else if (clk_settle > 0) begin
      clk_settle <= clk_settle - 1;
    end
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_settle <= SETTLE_CYCLES;
    end else if (hclk_settle > 0) begin
      hclk_settle <= hclk_settle - 1;
    end
  end

  assign clk_checking = rst_n && clk_settle == 0;
  assign hclk_checking = hresetn && hclk_settle == 0;

  // SAMPLES
  // Outputs are read in the middle of their clock's cycle. Index order: s_axis_tready, m_axis_tvalid,
  // m_axis_tlast, m_axis_tuser, scan_out[15:0] (clk), then ahb_hreadyout, ahb_hresp, irq, scan_out[16] (hclk).
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                             "ahb_hreadyout", "ahb_hresp", "irq", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];

  task automatic sample(int index, logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      sample(0, {15'd0, s_axis_tready});
      sample(1, {15'd0, m_axis_tvalid});
      sample(2, {15'd0, m_axis_tlast});
      sample(3, {15'd0, m_axis_tuser});
      sample(7, scan_out[15:0]);
    end
  end

  always @(negedge hclk) begin
    if (hclk_checking) begin
      sample(4, {15'd0, ahb_hreadyout});
      sample(5, {15'd0, ahb_hresp});
      sample(6, {15'd0, irq});
      sample(7, {15'd0, scan_out[16]});
    end
  end

  // HOST READS
  // One read of the ID register after both resets, so that the bridge runs once in each direction, and one of CTRL,
  // whose bit 3 (HOLD_ON_ERROR) is a register of its own from release 1.3 on and resets to 0.
  logic id_done = 1'b0;
  logic id_known = 1'b0;
  logic ctrl_done = 1'b0;
  logic ctrl_known = 1'b0;
  logic [31:0] ctrl_data = '0;

  task automatic host_read(logic [15:0] address, output logic done, output logic known, output logic [31:0] data);
    done = 1'b0;
    known = 1'b0;
    data = 'x;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    for (int cycle = 0; cycle < HOST_TIMEOUT; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        known = !$isunknown(ahb_hrdata);
        data = ahb_hrdata;
        break;
      end
    end
  endtask

  task automatic hold_reset(ref logic reset);
    reset = 1'b0;
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge clk);
    reset = 1'b1;
  endtask

  // SEQUENCE
  // Both resets from time 0, released together, then each alone at its minimum length, between idle stretches.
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

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
    end

    repeat (2 * RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    host_read(16'h3018, id_done, id_known, ctrl_data);
    host_read(16'h3000, ctrl_done, ctrl_known, ctrl_data);
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    hold_reset(rst_n);
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    hold_reset(hresetn);
    repeat (RUN_CLK_CYCLES) @(posedge clk);

    // RESULTS
    $display("NOTE  outputs are checked from %0d cycles of their own clock after each release of their reset", SETTLE_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        report(1'b0, $sformatf("%s: never sampled", names[index]));
      end else if (unknown[index] > 0) begin
        report(1'b0, $sformatf("%s: unknown in %0d of %0d samples, first at %0t", names[index], unknown[index],
                               samples[index], first_unknown[index]));
      end else begin
        report(1'b1, $sformatf("%s: known in all %0d samples", names[index], samples[index]));
      end
    end
    report(id_done && id_known, $sformatf("host read of ID after both resets: %s",
                                          !id_done ? "no response" : id_known ? "data known" : "data unknown"));
    report(ctrl_done && ctrl_known && ctrl_data[3] === 1'b0,
           $sformatf("host read of CTRL after both resets: %s", !ctrl_done ? "no response" :
                     !ctrl_known ? "data unknown" : $sformatf("data known, 0x%08h, bit 3 (HOLD_ON_ERROR) %b",
                                                             ctrl_data, ctrl_data[3])));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
