// Unit bench of the AHB slave, bridge, control registers and host memory port.
`timescale 1ns/1ps

module host_tb;

  // ================================================================
  // CLOCKS AND RESETS
  // ================================================================

  localparam realtime HCLK_PERIOD = 13.333ns;
  localparam realtime CLK_PERIOD = 7.692ns;
  localparam int LANES = 16;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   seed = 1;
  int   passed = 0;
  int   failed = 0;
  string test_name = "all";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    #(((seed * 4801) % 13333) * 1ps);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(((seed * 2953) % 7692) * 1ps);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  logic rst_hclk_n;
  logic rst_hclk_mem_n;
  logic rst_clk_n;
  logic rst_mem_n;

  isp_reset_sync u_hreset (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_hclk_n),
    .rst_sync_n(rst_hclk_mem_n)
  );

  isp_reset_sync u_creset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n),
    .rst_sync_n(rst_mem_n)
  );

  // ================================================================
  // DESIGN
  // ================================================================

  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic        hwrite = 1'b0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        b_start;
  logic [15:0] b_addr;
  logic [31:0] b_wdata;
  logic        b_write;
  logic        b_idle;
  logic        b_done;
  logic [31:0] b_rdata;
  logic        b_err;
  logic        b_comp_reset;
  logic        h_irq;

  logic        c_start;
  logic [15:0] c_addr;
  logic [31:0] c_wdata;
  logic        c_write;
  logic        c_done;
  logic [31:0] c_rdata;
  logic        c_err;
  logic        c_irq;

  logic        core_imem_en;
  logic [8:0]  core_imem_addr;
  logic        core_dmem_en;
  logic        core_dmem_we;
  logic [8:0]  core_dmem_addr;
  logic [63:0] core_dmem_wdata;
  logic [63:0] core_dmem_bm;

  logic        imem_men;
  logic        imem_wen;
  logic        imem_ren;
  logic [8:0]  imem_addr;
  logic [63:0] imem_din;
  logic [63:0] imem_bm;
  logic [63:0] imem_dout;
  logic        dmem_men;
  logic        dmem_wen;
  logic        dmem_ren;
  logic [8:0]  dmem_addr;
  logic [63:0] dmem_din;
  logic [63:0] dmem_bm;
  logic [63:0] dmem_dout;

  logic        coef_we;
  logic [5:0]  coef_idx;
  logic [15:0] coef_wdata;
  logic [15:0] coef_rdata;

  logic        core_hold_next;
  logic        restart;
  logic        halted = 1'b0;
  logic        illegal = 1'b0;
  logic [31:0] pc_ex = 32'h0000_0124;
  logic        pix_busy = 1'b0;
  logic [3:0]  conds = 4'd0;
  logic [15:0] slot_state = 16'd0;
  logic        soft_irq = 1'b0;
  logic        err_conflict = 1'b0;
  logic        err_row = 1'b0;
  logic        err_long = 1'b0;
  logic        err_free = 1'b0;

  isp_ahb_slave u_ahb (
    .hclk         (hclk),
    .hrst_n       (rst_hclk_n),
    .ahb_hsel     (hsel),
    .ahb_haddr    (haddr),
    .ahb_hwrite   (hwrite),
    .ahb_htrans   (htrans),
    .ahb_hsize    (hsize),
    .ahb_hwdata   (hwdata),
    .ahb_hready   (hreadyout),
    .ahb_hrdata   (hrdata),
    .ahb_hreadyout(hreadyout),
    .ahb_hresp    (hresp),
    .b_start      (b_start),
    .b_addr       (b_addr),
    .b_wdata      (b_wdata),
    .b_write      (b_write),
    .b_idle       (b_idle),
    .b_done       (b_done),
    .b_rdata      (b_rdata),
    .b_err        (b_err),
    .b_comp_reset (b_comp_reset)
  );

  isp_cdc_bridge u_bridge (
    .hclk        (hclk),
    .hrst_n      (rst_hclk_n),
    .h_start     (b_start),
    .h_addr      (b_addr),
    .h_wdata     (b_wdata),
    .h_write     (b_write),
    .h_idle      (b_idle),
    .h_done      (b_done),
    .h_rdata     (b_rdata),
    .h_err       (b_err),
    .h_comp_reset(b_comp_reset),
    .c_irq       (c_irq),
    .h_irq       (h_irq),
    .clk         (clk),
    .crst_n      (rst_clk_n),
    .c_start     (c_start),
    .c_addr      (c_addr),
    .c_wdata     (c_wdata),
    .c_write     (c_write),
    .c_done      (c_done),
    .c_rdata     (c_rdata),
    .c_err       (c_err)
  );

  isp_ctrl #(.LANES(LANES)) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
    .c_start        (c_start),
    .c_addr         (c_addr),
    .c_wdata        (c_wdata),
    .c_write        (c_write),
    .c_done         (c_done),
    .c_rdata        (c_rdata),
    .c_err          (c_err),
    .core_imem_en   (core_imem_en),
    .core_imem_addr (core_imem_addr),
    .core_dmem_en   (core_dmem_en),
    .core_dmem_we   (core_dmem_we),
    .core_dmem_addr (core_dmem_addr),
    .core_dmem_wdata(core_dmem_wdata),
    .core_dmem_bm   (core_dmem_bm),
    .imem_men       (imem_men),
    .imem_wen       (imem_wen),
    .imem_ren       (imem_ren),
    .imem_addr      (imem_addr),
    .imem_din       (imem_din),
    .imem_bm        (imem_bm),
    .imem_dout      (imem_dout),
    .dmem_men       (dmem_men),
    .dmem_wen       (dmem_wen),
    .dmem_ren       (dmem_ren),
    .dmem_addr      (dmem_addr),
    .dmem_din       (dmem_din),
    .dmem_bm        (dmem_bm),
    .dmem_dout      (dmem_dout),
    .coef_we        (coef_we),
    .coef_idx       (coef_idx),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .core_hold_next (core_hold_next),
    .restart        (restart),
    .halted         (halted),
    .illegal        (illegal),
    .pc_ex          (pc_ex),
    .pix_busy       (pix_busy),
    .conds          (conds),
    .slot_state     (slot_state),
    .soft_irq       (soft_irq),
    .err_conflict   (err_conflict),
    .err_row        (err_row),
    .err_long       (err_long),
    .err_free       (err_free),
    .irq            (c_irq)
  );

  isp_sram_512x64 u_imem (
    .clk      (clk),
    .test_mode(test_mode),
    .men      (imem_men),
    .wen      (imem_wen),
    .ren      (imem_ren),
    .addr     (imem_addr),
    .din      (imem_din),
    .bm       (imem_bm),
    .dout     (imem_dout)
  );

  isp_sram_512x64 u_dmem (
    .clk      (clk),
    .test_mode(test_mode),
    .men      (dmem_men),
    .wen      (dmem_wen),
    .ren      (dmem_ren),
    .addr     (dmem_addr),
    .din      (dmem_din),
    .bm       (dmem_bm),
    .dout     (dmem_dout)
  );

  // ================================================================
  // COMPUTE SIDE MODELS
  // ================================================================

  // Core hold as the stall unit registers it
  logic stall;

  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      stall <= 1'b1;
    end else begin
      stall <= core_hold_next;
    end
  end

  // Coefficients
  logic [15:0] coef_regs [64];

  always_ff @(posedge clk) begin
    if (coef_we) begin
      coef_regs[coef_idx] <= coef_wdata;
    end
  end

  assign coef_rdata = coef_regs[coef_idx];

  // A core that uses both memories in every cycle it is not stalled. It writes dmem
  // words 448 to 511 only, which the host tests leave alone.
  logic        core_active = 1'b0;
  logic [8:0]  core_fetch = 9'd0;
  logic [8:0]  core_data = 9'd0;
  logic [63:0] core_random = 64'd0;

  assign core_imem_en = core_active && !stall;
  assign core_dmem_en = core_active && !stall;
  assign core_imem_addr = core_fetch;
  assign core_dmem_addr = core_data;
  assign core_dmem_we = core_random[0] && (core_data >= 9'd448);
  assign core_dmem_wdata = {core_random[63:1], 1'b1};
  assign core_dmem_bm = {8{core_random[15:8]}};

  always @(posedge clk) begin
    if (core_imem_en) begin
      core_fetch <= 9'($urandom);
      core_data <= 9'($urandom);
      core_random <= {$urandom, $urandom};
    end
  end

  // ================================================================
  // MEMORY SHADOWS AND PIN CHECKS
  // ================================================================

  logic [63:0] imem_shadow [512];
  logic [63:0] dmem_shadow [512];
  logic        imem_expect_valid = 1'b0;
  logic        dmem_expect_valid = 1'b0;
  logic [63:0] imem_expect;
  logic [63:0] dmem_expect;
  int          host_mem_writes = 0;           // host writes seen at the pins since the last c_start
  int          pin_errors = 0;

  initial begin
    for (int word = 0; word < 512; word++) begin
      imem_shadow[word] = {$urandom, $urandom};
      dmem_shadow[word] = {$urandom, $urandom};
      u_imem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = imem_shadow[word];
      u_dmem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = dmem_shadow[word];
    end
  end

  always @(posedge clk) begin
    if (imem_expect_valid && imem_dout !== imem_expect) begin
      $display("FAIL imem read data %h, expected %h", imem_dout, imem_expect);
      pin_errors++;
    end
    if (dmem_expect_valid && dmem_dout !== dmem_expect) begin
      $display("FAIL dmem read data %h, expected %h", dmem_dout, dmem_expect);
      pin_errors++;
    end
    imem_expect_valid <= 1'b0;
    dmem_expect_valid <= 1'b0;
    if (imem_men && !test_mode) begin
      if (^{imem_wen, imem_ren, imem_addr} === 1'bx) begin
        $display("FAIL imem pins unknown while enabled");
        pin_errors++;
      end
      if (imem_wen) begin
        imem_shadow[imem_addr] = (imem_shadow[imem_addr] & ~imem_bm) | (imem_din & imem_bm);
        host_mem_writes++;
      end else if (imem_ren) begin
        imem_expect <= imem_shadow[imem_addr];
        imem_expect_valid <= 1'b1;
      end
    end
    if (dmem_men && !test_mode) begin
      if (^{dmem_wen, dmem_ren, dmem_addr} === 1'bx) begin
        $display("FAIL dmem pins unknown while enabled");
        pin_errors++;
      end
      if (dmem_wen) begin
        dmem_shadow[dmem_addr] = (dmem_shadow[dmem_addr] & ~dmem_bm) | (dmem_din & dmem_bm);
        if (!core_dmem_en) begin
          host_mem_writes++;
        end
      end else if (dmem_ren) begin
        dmem_expect <= dmem_shadow[dmem_addr];
        dmem_expect_valid <= 1'b1;
      end
    end
    if (c_start) begin
      host_mem_writes = 0;
    end
    if (host_mem_writes > 1) begin
      $display("FAIL one host request wrote memory %0d times", host_mem_writes);
      pin_errors++;
    end
  end

  // ================================================================
  // BRIDGE MONITOR: NO PHANTOM, NO REPLAY
  // ================================================================

  logic [48:0] issued;                         // the last request handed to the bridge
  logic        issued_open = 1'b0;
  int          bridge_errors = 0;
  int          compute_starts = 0;

  // A request is open from its start until the host has its answer
  always @(posedge hclk) begin
    if (b_start && b_idle && rst_hclk_n) begin
      issued = {b_addr, b_wdata, b_write};
      issued_open = 1'b1;
    end
    if (b_done && rst_hclk_n) begin
      issued_open = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (c_start && rst_clk_n) begin
      compute_starts++;
      if (!issued_open) begin
        $display("FAIL compute side started a request the host did not issue: %h", {c_addr, c_wdata, c_write});
        bridge_errors++;
      end else if ({c_addr, c_wdata, c_write} !== issued) begin
        $display("FAIL compute side started %h, last issued %h", {c_addr, c_wdata, c_write}, issued);
        bridge_errors++;
      end
      issued_open = 1'b0;
    end
  end

  // Event trace with +trace
  bit trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(posedge hclk) begin
    if (trace && (b_start || b_done || b_comp_reset !== $past(b_comp_reset))) begin
      $display("%t hclk start %b done %b err %b comp_reset %b req %b ack_seen %b", $realtime, b_start && b_idle, b_done, b_err, b_comp_reset, u_bridge.host_req, u_bridge.host_ack_seen);
    end
  end

  always @(posedge clk) begin
    if (trace && (c_start || c_done || rst_clk_n !== $past(rst_clk_n) || u_bridge.comp_req_seen !== $past(u_bridge.comp_req_seen))) begin
      $display("%t clk rst %b start %b done %b req_seen %b armed %b ack %b busy %b host_reset %b", $realtime, rst_clk_n, c_start, c_done, u_bridge.comp_req_seen, u_bridge.comp_armed, u_bridge.comp_ack, u_bridge.comp_busy, u_bridge.comp_host_reset);
    end
  end

  // A host access must reach its memory within the forced cycle
  int pending_run = 0;
  int pending_max = 0;

  always @(posedge clk) begin
    if (u_ctrl.imem_pending || u_ctrl.dmem_pending) begin
      pending_run++;
    end else begin
      pending_run = 0;
    end
    if (pending_run > pending_max) begin
      pending_max = pending_run;
    end
  end

  // AHB rules: ERROR takes two cycles, and reset leaves the bus ready
  logic hresp_first = 1'b0;
  int   ahb_errors = 0;
  int   hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges++;
    if (hclk_edges > 2 && !rst_hclk_n && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      $display("FAIL slave not ready and OKAY in reset");
      ahb_errors++;
    end
    if (rst_hclk_n && hresp_first && !(hresp && hreadyout)) begin
      $display("FAIL ERROR response without its second cycle");
      ahb_errors++;
    end
    hresp_first <= rst_hclk_n && hresp && !hreadyout;
  end

  // ================================================================
  // AHB MASTER
  // ================================================================

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int TRANSFER_LIMIT = 120;          // hclk cycles for one data phase

  typedef struct {
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [31:0] rdata;
    logic        err;
    logic        cut;                            // hresetn fell during the transfer
    int          cycles;
  } transfer_t;

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Transfers back to back, the next address phase in the last data phase cycle
  task automatic ahb_run(ref transfer_t list [$]);
    int count = list.size();
    @(posedge hclk);
    #1ns;
    for (int index = 0; index <= count; index++) begin
      int waited = 0;
      if (index < count) begin
        hsel = 1'b1;
        haddr = list[index].addr;
        hwrite = list[index].write;
        hsize = list[index].size;
        htrans = (index == 0) ? NONSEQ : SEQ;
      end else begin
        bus_idle();
      end
      if (index > 0) begin
        hwdata = list[index - 1].wdata;
      end
      do begin
        @(posedge hclk);
        waited++;
        if (!hresetn || !rst_hclk_n) begin
          if (index > 0) list[index - 1].cut = 1'b1;
          if (index < count) list[index].cut = 1'b1;
        end
      end while (!hreadyout && waited < TRANSFER_LIMIT);
      if (index > 0) begin
        list[index - 1].rdata = hrdata;
        list[index - 1].err = hresp;
        list[index - 1].cycles = waited;
        if (waited >= TRANSFER_LIMIT) begin
          failed++;
          $display("FAIL transfer to %h hangs", list[index - 1].addr);
        end
      end
      #1ns;
    end
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output logic err);
    transfer_t list [$];
    list.push_back('{addr: addr, write: 1'b1, wdata: data, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    ahb_run(list);
    err = list[0].err;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output logic err);
    transfer_t list [$];
    list.push_back('{addr: addr, write: 1'b0, wdata: 32'd0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    ahb_run(list);
    data = list[0].rdata;
    err = list[0].err;
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data);
    logic err;
    ahb_write(addr, data, err);
    check(!err, $sformatf("write %h to %h answered OKAY", data, addr));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic err;
    ahb_read(addr, value, err);
    check(!err && value === data, $sformatf("read %h gives %h, got %h err %b", addr, data, value, err));
  endtask

  task automatic expect_error(input logic [15:0] addr, input logic write, input logic [2:0] size);
    transfer_t list [$];
    list.push_back('{addr: addr, write: write, wdata: 32'hDEAD_BEEF, size: size, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    ahb_run(list);
    check(list[0].err && list[0].rdata === 32'd0, $sformatf("access to %h size %0d gets ERROR and zero", addr, size));
  endtask

  function automatic logic [31:0] host_word(input logic [15:0] addr);
    logic [63:0] word;
    word = addr[12] ? dmem_shadow[addr[11:3]] : imem_shadow[addr[11:3]];
    return addr[2] ? word[63:32] : word[31:0];
  endfunction

  // ================================================================
  // RESETS
  // ================================================================

  localparam realtime RESET_MIN = 4 * HCLK_PERIOD;

  task automatic pulse_reset(input bit host, input bit compute, input realtime length);
    if (host) hresetn = 1'b0;
    if (compute) rst_n = 1'b0;
    #(length);
    if (host) hresetn = 1'b1;
    if (compute) rst_n = 1'b1;
  endtask

  // Return at the first edge with the host side out of its own reset, so the next
  // address phase is sampled at the edge after it
  task automatic host_ready();
    while (!rst_hclk_n) @(posedge hclk);
  endtask

  // The host's view of a short compute reset can lag the pin by three cycles
  task automatic compute_ready();
    repeat (4) @(posedge hclk);
    while (b_comp_reset || !rst_hclk_n) @(posedge hclk);
  endtask

  // ================================================================
  // TESTS
  // ================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] old_value;
    logic err;
    int low_cycles;

    expect_read(16'h3018, 32'h5049_0000 + LANES);
    expect_read(16'h3000, 32'd0);
    expect_read(16'h3010, 32'h0000_0124);
    expect_read(16'h303C, 32'd0);

    // CYCLES runs on clk
    ahb_read(16'h301C, old_value, err);
    ahb_read(16'h301C, value, err);
    check(value - old_value > 32'd8 && value - old_value < 32'd80, $sformatf("CYCLES advances, %0d", value - old_value));

    // STATUS fields
    conds = 4'b1010;
    slot_state = 16'b10_00_10_01_11_10_00_10;
    pix_busy = 1'b1;
    expect_read(16'h3004, {8'd0, 8'b1010_0101, 8'd0, 4'b1010, 4'b0100});
    conds = 4'd0;
    slot_state = 16'd0;
    pix_busy = 1'b0;

    // RUN, and STEP releases core hold for exactly one cycle
    expect_write(16'h3000, 32'd1);
    expect_read(16'h3000, 32'd1);
    expect_read(16'h3004, 32'd1);
    expect_write(16'h3000, 32'd0);
    repeat (4) @(posedge clk);
    check(stall === 1'b1, "RUN 0 holds the core");
    low_cycles = 0;
    fork
      expect_write(16'h3000, 32'd2);
      repeat (200) begin
        @(posedge clk);
        if (!stall) low_cycles++;
      end
    join
    check(low_cycles == 1, $sformatf("STEP releases the hold for one cycle, %0d", low_cycles));
    expect_read(16'h3000, 32'd0);

    // RESTART gives one pulse
    fork
      expect_write(16'h3000, 32'd4);
      begin
        int pulses = 0;
        repeat (200) begin
          @(posedge clk);
          if (restart) pulses++;
        end
        check(pulses == 1, $sformatf("RESTART gives one pulse, %0d", pulses));
      end
    join

    // DONE on the rising edge of halted, cleared by a write of 1
    @(posedge clk) halted <= 1'b1;
    expect_read(16'h3008, 32'd1);
    expect_read(16'h3004, 32'd2);
    expect_write(16'h3008, 32'd1);
    expect_read(16'h3008, 32'd0);
    @(posedge clk) halted <= 1'b0;

    // ERROR bits and IRQ_STATUS.ERROR
    @(posedge clk) err_row <= 1'b1;
    @(posedge clk) err_row <= 1'b0;
    @(posedge clk) illegal <= 1'b1;
    @(posedge clk) illegal <= 1'b0;
    expect_read(16'h3014, 32'h05);
    expect_read(16'h3008, 32'h2);
    expect_write(16'h3014, 32'h04);
    expect_read(16'h3014, 32'h01);
    @(posedge clk) err_conflict <= 1'b1;
    @(posedge clk) err_conflict <= 1'b0;
    @(posedge clk) err_long <= 1'b1;
    @(posedge clk) err_long <= 1'b0;
    @(posedge clk) err_free <= 1'b1;
    @(posedge clk) err_free <= 1'b0;
    expect_read(16'h3014, 32'h1B);
    expect_write(16'h3014, 32'h1F);
    expect_read(16'h3014, 32'h00);
    expect_read(16'h3008, 32'h0);

    // SOFT and the interrupt line
    expect_write(16'h300C, 32'h7);
    expect_read(16'h300C, 32'h7);
    check(h_irq === 1'b0, "no interrupt while IRQ_STATUS is clear");
    @(posedge clk) soft_irq <= 1'b1;
    @(posedge clk) soft_irq <= 1'b0;
    repeat (5) @(posedge hclk);
    check(h_irq === 1'b1, "SOFT raises irq");
    expect_read(16'h3008, 32'h4);
    expect_write(16'h300C, 32'h3);
    repeat (5) @(posedge hclk);
    check(h_irq === 1'b0, "IRQ_ENABLE masks SOFT");
    expect_write(16'h3008, 32'h4);
    expect_read(16'h3008, 32'h0);
    expect_write(16'h300C, 32'h0);

    // Unlisted control words read zero and ignore writes
    expect_write(16'h3020, 32'hFFFF_FFFF);
    expect_read(16'h3020, 32'd0);
    expect_write(16'h3004, 32'hFFFF_FFFF);
    expect_read(16'h3004, 32'd0);
    expect_write(16'h3018, 32'd0);
    expect_read(16'h3018, 32'h5049_0000 + LANES);
  endtask

  task automatic test_memories();
    transfer_t list [$];
    logic [31:0] value;
    logic err;

    // Preloaded words read back through both halves
    expect_read(16'h0000, host_word(16'h0000));
    expect_read(16'h0004, host_word(16'h0004));
    expect_read(16'h1FFC, host_word(16'h1FFC));

    // Writes land in their half only
    expect_write(16'h0010, 32'h1111_0010);
    expect_write(16'h0014, 32'h2222_0014);
    expect_write(16'h1020, 32'h3333_1020);
    expect_write(16'h1FFC, 32'h4444_1FFC);
    check(imem_shadow[2] === 64'h2222_0014_1111_0010, "imem word 2 holds both halves");
    expect_read(16'h0010, 32'h1111_0010);
    expect_read(16'h0014, 32'h2222_0014);
    expect_read(16'h1020, 32'h3333_1020);
    expect_read(16'h1FFC, 32'h4444_1FFC);
    expect_read(16'h1024, host_word(16'h1024));

    // Coefficients keep bits 15:0
    expect_write(16'h2000, 32'hABCD_1234);
    expect_write(16'h20FC, 32'h0000_FFFF);
    expect_read(16'h2000, 32'h0000_1234);
    expect_read(16'h20FC, 32'h0000_FFFF);

    // Back to back through every space
    for (int index = 0; index < 24; index++) begin
      logic [15:0] addr;
      case (index % 4)
        0: addr = 16'h0000 + 16'(index * 8);
        1: addr = 16'h1000 + 16'(index * 4);
        2: addr = 16'h2000 + 16'(index * 4);
        default: addr = 16'h300C;
      endcase
      list.push_back('{addr: addr, write: 1'b1, wdata: 32'h0000_0000 + 32'(index * 32'h10001) & ((index % 4 == 3) ? 32'h7 : 32'hFFFF_FFFF), size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
      list.push_back('{addr: addr, write: 1'b0, wdata: 32'd0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
      list.push_back('{addr: 16'h303C, write: 1'b0, wdata: 32'd0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    end
    ahb_run(list);
    for (int index = 0; index < list.size(); index += 3) begin
      logic [31:0] expected = list[index].wdata;
      if (list[index].addr[15:12] == 4'h2) expected = {16'd0, expected[15:0]};
      check(!list[index].err && !list[index + 1].err, $sformatf("back to back at %h answered OKAY", list[index].addr));
      check(list[index + 1].rdata === expected, $sformatf("back to back at %h reads %h, got %h", list[index].addr, expected, list[index + 1].rdata));
      check(!list[index + 2].err && list[index + 2].rdata === 32'd0 && list[index + 2].cycles == 1, "HOST_STATUS answers at once");
    end
    ahb_read(16'h0000, value, err);
    expect_write(16'h300C, 32'h0);
  endtask

  task automatic test_errors();
    transfer_t list [$];

    expect_error(16'h1001, 1'b0, 3'd2);
    expect_error(16'h1002, 1'b1, 3'd2);
    expect_error(16'h1000, 1'b0, 3'd1);
    expect_error(16'h1000, 1'b1, 3'd0);
    expect_error(16'h303C, 1'b0, 3'd0);
    expect_error(16'h2100, 1'b0, 3'd2);
    expect_error(16'h2F00, 1'b1, 3'd2);
    expect_error(16'h3040, 1'b0, 3'd2);
    expect_error(16'h3100, 1'b1, 3'd2);
    expect_error(16'h4000, 1'b0, 3'd2);
    expect_error(16'hF000, 1'b1, 3'd2);

    // A refused write has no effect
    expect_write(16'h1040, 32'h5555_AAAA);
    expect_error(16'h1040, 1'b1, 3'd0);
    expect_read(16'h1040, 32'h5555_AAAA);

    // Error, OKAY and error back to back
    list.push_back('{addr: 16'h4000, write: 1'b1, wdata: 32'h1, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    list.push_back('{addr: 16'h1040, write: 1'b0, wdata: 32'h0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    list.push_back('{addr: 16'h1041, write: 1'b0, wdata: 32'h0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    list.push_back('{addr: 16'h3018, write: 1'b0, wdata: 32'h0, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
    ahb_run(list);
    check(list[0].err && list[0].cycles == 2, "unmapped ERROR takes two cycles");
    check(!list[1].err && list[1].rdata === 32'h5555_AAAA, "read after ERROR");
    check(list[2].err && list[2].cycles == 2, "misaligned ERROR takes two cycles");
    check(!list[3].err && list[3].rdata === 32'h5049_0000 + LANES, "read after the second ERROR");

    // Compute domain held in reset: ERROR, and HOST_STATUS shows it
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_read(16'h303C, 32'd1);
    expect_error(16'h3018, 1'b0, 3'd2);
    expect_error(16'h1000, 1'b1, 3'd2);
    expect_error(16'h0000, 1'b0, 3'd2);
    rst_n = 1'b1;
    compute_ready();
    expect_read(16'h303C, 32'd0);
    expect_read(16'h3018, 32'h5049_0000 + LANES);
  endtask

  // The core uses both memories in every cycle. The host still gets each access in
  // the forced cycle, and the pin checks keep the core's own reads honest.
  task automatic test_forced_cycle();
    logic [31:0] value;
    logic err;
    expect_write(16'h3000, 32'd1);
    core_active = 1'b1;
    pending_max = 0;
    for (int index = 0; index < 16; index++) begin
      logic [15:0] addr = (index % 2 == 1) ? (16'h1000 + 16'(index * 12)) : (16'h0000 + 16'(index * 20));
      expect_write(addr, 32'hC0DE_0000 + 32'(index));
      ahb_read(addr, value, err);
      check(!err && value === 32'hC0DE_0000 + 32'(index), $sformatf("read under core traffic at %h", addr));
    end
    check(pending_max >= 9 && pending_max <= 10, $sformatf("host waits 9 to 10 cycles for a forced cycle, longest %0d", pending_max));
    core_active = 1'b0;
    expect_write(16'h3000, 32'd0);
  endtask

  // One reset alone, or both, asserted at each phase of a transfer. Every transfer
  // ends, the compute side starts only requests the host issued, and each only once.
  task automatic test_reset_sweep(input bit host, input bit compute, input bit write, input logic [15:0] base, input realtime length = RESET_MIN);
    int steps = 0;
    int answered_okay = 0;
    int answered_error = 0;
    int answered_cut = 0;
    for (int offset = 0; offset < 260; offset += 3) begin
      transfer_t list [$];
      logic [15:0] addr = (base[15:12] == 4'h3) ? base : base + 16'((steps % 64) * 4);
      logic [31:0] data = {16'hA5A5, 16'(steps)};
      logic [31:0] old_value;
      logic [31:0] value;
      logic err;
      bit   done_ok;

      steps++;
      old_value = host_word(addr);
      if (addr[15:12] == 4'h3) begin
        data = 32'(steps % 7 + 1);
      end
      list.push_back('{addr: addr, write: write, wdata: data, size: 3'd2, rdata: 32'd0, err: 1'b0, cut: 1'b0, cycles: 0});
      fork
        ahb_run(list);
        begin
          #(offset * 1ns + 1ns * $urandom_range(0, 2));
          pulse_reset(host, compute, length);
        end
      join
      bus_idle();
      host_ready();
      if (compute) begin
        compute_ready();
      end
      done_ok = !list[0].err && !list[0].cut;
      if (list[0].cut) answered_cut++;
      else if (list[0].err) answered_error++;
      else answered_okay++;

      // An access in the first cycle after the release, then the outcome of the cut one
      if (addr[15:12] == 4'h3) begin
        ahb_read(addr, value, err);
        check(!err, "first access after the reset answered OKAY");
        if (compute) begin
          check(value === 32'd0, $sformatf("IRQ_ENABLE cleared and not replayed after the reset, %h", value));
        end else if (write && done_ok) begin
          check(value === data, "write answered OKAY has landed");
        end else if (write) begin
          check(value === data || value === 32'd0, "cut write either landed or not");
        end
        expect_write(addr, 32'd0);
      end else begin
        ahb_read(addr, value, err);
        check(!err, $sformatf("first access after the reset answered OKAY, offset %0d", offset));
        if (write && done_ok) begin
          check(value === data, $sformatf("write answered OKAY has landed at %h, offset %0d: %h", addr, offset, value));
        end else if (write) begin
          check(value === data || value === old_value, $sformatf("cut write at %h either landed or not, offset %0d: %h", addr, offset, value));
        end else begin
          check(value === old_value, "a read changes nothing");
          check(!done_ok || list[0].rdata === old_value, "read answered OKAY has the data");
        end
      end
      check(!list[0].err || list[0].rdata === 32'd0, "ERROR read returns zero");
    end
    $display("reset sweep host %0d compute %0d write %0d at %h: %0d OKAY, %0d ERROR, %0d cut", host, compute, write, base, answered_okay, answered_error, answered_cut);
  endtask

  // ================================================================
  // SEQUENCE
  // ================================================================

  initial begin
    #(RESET_MIN);
    hresetn = 1'b1;
    rst_n = 1'b1;
    host_ready();

    // A transfer started in the first host cycle after release waits for the settle
    expect_read(16'h3018, 32'h5049_0000 + LANES);

    if (test_name == "all" || test_name == "registers") test_registers();
    if (test_name == "all" || test_name == "memories") test_memories();
    if (test_name == "all" || test_name == "errors") test_errors();
    if (test_name == "all" || test_name == "forced") test_forced_cycle();
    if (test_name == "all" || test_name == "resets") begin
      test_reset_sweep(1'b1, 1'b0, 1'b1, 16'h1100);
      test_reset_sweep(1'b0, 1'b1, 1'b1, 16'h1200);
      test_reset_sweep(1'b1, 1'b1, 1'b1, 16'h0300);
      test_reset_sweep(1'b1, 1'b0, 1'b0, 16'h1300);
      test_reset_sweep(1'b0, 1'b1, 1'b0, 16'h0400);
      test_reset_sweep(1'b1, 1'b0, 1'b1, 16'h300C);
      test_reset_sweep(1'b0, 1'b1, 1'b1, 16'h300C);
    end

    // The core takes every memory cycle, so host accesses last until the forced cycle.
    // Host resets also go below the minimum, which the bridge must survive without
    // replay or hang. A compute reset below the minimum can let a request issued before
    // the host saw it start after the abort, so it is run at the minimum only.
    if (test_name == "all" || test_name == "busy") begin
      expect_write(16'h3000, 32'd1);
      core_active = 1'b1;
      test_reset_sweep(1'b1, 1'b0, 1'b1, 16'h1100, HCLK_PERIOD);
      test_reset_sweep(1'b1, 1'b0, 1'b0, 16'h0300, 2 * HCLK_PERIOD);
      test_reset_sweep(1'b1, 1'b0, 1'b1, 16'h1100);
      test_reset_sweep(1'b0, 1'b1, 1'b1, 16'h1200);
      test_reset_sweep(1'b0, 1'b1, 1'b0, 16'h0400);
      test_reset_sweep(1'b1, 1'b1, 1'b1, 16'h0500);
      core_active = 1'b0;
    end

    check(pin_errors == 0, "memory pins and read data match the shadows");
    check(bridge_errors == 0, "no phantom or replayed request");
    check(ahb_errors == 0, "AHB response shapes");
    $display("host: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
