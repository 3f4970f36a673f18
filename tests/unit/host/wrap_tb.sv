// Unit bench of the synchronizer, reset synchronizer, clock gate and SRAM wrappers.
`timescale 1ns/1ps

module wrap_tb;

  localparam realtime CLK_PERIOD = 7.692ns;

  logic clk = 1'b0;
  int   passed = 0;
  int   failed = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ================================================================
  // DESIGN
  // ================================================================

  logic sync_rst_n = 1'b0;
  logic sync_d = 1'b0;
  logic sync_q0;
  logic sync_q1;

  isp_sync_2ff #(.RESET_VALUE(1'b0)) u_sync0 (.clk(clk), .rst_n(sync_rst_n), .d(sync_d), .q(sync_q0));
  isp_sync_2ff #(.RESET_VALUE(1'b1)) u_sync1 (.clk(clk), .rst_n(sync_rst_n), .d(sync_d), .q(sync_q1));

  logic pin_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  logic rst_sync_n;

  isp_reset_sync u_reset (.clk(clk), .rst_n(pin_n), .test_mode(test_mode), .rst_out_n(rst_out_n), .rst_sync_n(rst_sync_n));

  logic gate_en = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  isp_clock_gate u_gate (.clk(clk), .en(gate_en), .test_en(gate_test), .gclk(gclk));

  always @(posedge gclk) gated_edges++;

  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = 9'd0;
  logic [63:0] din = 64'd0;
  logic [63:0] bm = 64'd0;
  logic [63:0] dout;

  isp_sram_512x64 u_sram (.clk(clk), .test_mode(test_mode), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(din), .bm(bm), .dout(dout));

  task automatic sram_cycle(input logic write, input logic read, input logic [8:0] word, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    men = write || read;
    wen = write;
    ren = read;
    addr = word;
    din = data;
    bm = mask;
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
  endtask

  // ================================================================
  // TESTS
  // ================================================================

  initial begin
    // SYNCHRONIZER: reset values, then two edges of latency
    @(posedge clk);
    #0.1ns;
    check(sync_q0 === 1'b0 && sync_q1 === 1'b1, "synchronizers hold their reset values");
    @(negedge clk);
    sync_rst_n = 1'b1;
    sync_d = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(sync_q1 === 1'b0, "reset value 1 gives way to the input after two edges");
    sync_d = 1'b1;
    @(negedge clk);
    check(sync_q0 === 1'b0, "one edge is not enough");
    @(negedge clk);
    check(sync_q0 === 1'b1 && sync_q1 === 1'b1, "two edges pass the input");
    #2ns;
    sync_rst_n = 1'b0;
    #0.1ns;
    check(sync_q0 === 1'b0 && sync_q1 === 1'b1, "reset acts without a clock edge");

    // RESET SYNCHRONIZER
    @(negedge clk);
    check(rst_out_n === 1'b0 && rst_sync_n === 1'b0, "both resets asserted while the pin is low");
    pin_n = 1'b1;
    @(posedge clk);
    #0.1ns;
    check(rst_out_n === 1'b0, "release waits for the second edge");
    @(posedge clk);
    #0.1ns;
    check(rst_out_n === 1'b1 && rst_sync_n === 1'b0, "release after two edges, memory reset one edge later");
    @(posedge clk);
    #0.1ns;
    check(rst_sync_n === 1'b1, "memory reset released on the third edge");
    repeat (2) @(posedge clk);
    #2ns;
    pin_n = 1'b0;
    #0.1ns;
    check(rst_out_n === 1'b0 && rst_sync_n === 1'b1, "assertion is immediate, the memory reset waits for an edge");
    @(posedge clk);
    #0.1ns;
    check(rst_sync_n === 1'b0, "memory reset asserts on the next edge");
    test_mode = 1'b1;
    #0.1ns;
    pin_n = 1'b1;
    #0.1ns;
    check(rst_out_n === 1'b1 && rst_sync_n === 1'b1, "test mode passes the pin");
    pin_n = 1'b0;
    #0.1ns;
    check(rst_out_n === 1'b0 && rst_sync_n === 1'b0, "test mode passes the pin low");
    test_mode = 1'b0;
    pin_n = 1'b1;

    // CLOCK GATE: an enable set after a rising edge passes the next edge only
    @(posedge clk);
    gated_edges = 0;
    #1ns;
    gate_en = 1'b1;
    @(posedge clk);
    #1ns;
    gate_en = 1'b0;
    repeat (4) @(posedge clk);
    #1ns;
    check(gated_edges == 1, $sformatf("enable for one cycle gives one gated edge, %0d", gated_edges));
    gated_edges = 0;
    gate_test = 1'b1;
    repeat (4) @(posedge clk);
    #1ns;
    check(gated_edges == 4, "test enable opens the gate");
    gate_test = 1'b0;
    gated_edges = 0;
    repeat (4) @(posedge clk);
    #1ns;
    check(gated_edges == 0, "the gate stays closed");

    // SRAM: write with a mask, read, hold while idle, test mode blocks both
    sram_cycle(1'b1, 1'b0, 9'd5, 64'h0123_4567_89AB_CDEF, 64'hFFFF_FFFF_FFFF_FFFF);
    sram_cycle(1'b1, 1'b0, 9'd5, 64'hFFFF_FFFF_0000_0000, 64'hFFFF_FFFF_0000_0000);
    sram_cycle(1'b0, 1'b1, 9'd5, 64'd0, 64'd0);
    check(dout === 64'hFFFF_FFFF_89AB_CDEF, $sformatf("masked write then read, %h", dout));
    repeat (3) @(negedge clk);
    check(dout === 64'hFFFF_FFFF_89AB_CDEF, "read data holds while the memory is idle");
    test_mode = 1'b1;
    sram_cycle(1'b1, 1'b0, 9'd5, 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
    sram_cycle(1'b0, 1'b1, 9'd6, 64'd0, 64'd0);
    check(dout === 64'hFFFF_FFFF_89AB_CDEF, "test mode blocks the read");
    test_mode = 1'b0;
    sram_cycle(1'b0, 1'b1, 9'd5, 64'd0, 64'd0);
    check(dout === 64'hFFFF_FFFF_89AB_CDEF, "test mode blocked the write");

    $display("wrappers: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
