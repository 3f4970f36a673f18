`timescale 1ns/1ps

// Unit testbench of isp_core: memory models, a pixel-side model and program result checks.
module isp_core_tb;

  import isp_pkg::*;

  // SETTINGS
  real         period_ns = 7.692;
  int unsigned stall_pct = 0;                  // chance of a stall burst starting in a cycle
  int unsigned busy_pct = 0;                   // chance of pix_busy held high with no step
  int unsigned hold_pct = 0;                   // chance of load_hold high in a cycle
  int unsigned host_pct = 0;                   // chance of a host read in a free memory cycle
  int unsigned restart_at = 0;                 // cycle of a restart while running, 0 for none
  int unsigned restart_stalled = 0;            // hold stall high around every restart
  int unsigned max_cycles = 200000;
  int unsigned seed = 1;
  string       imem_file;
  string       dmem_file;

  // RESULT WORDS IN DMEM, BYTE OFFSETS
  localparam int RES_PASS = 'h00;
  localparam int RES_STEPS = 'h04;
  localparam int RES_RUN = 'h08;
  localparam int RES_IRQS = 'h0C;
  localparam int RES_TABS = 'h10;
  localparam int RES_COEFS = 'h14;
  localparam int RES_CFG_WRITES = 'h18;
  localparam int RES_CFG_READS = 'h1C;
  localparam int RES_STEP_SUM = 'h20;
  localparam int RES_TAB_SUM = 'h24;
  localparam int RES_COEF_SUM = 'h28;
  localparam int RES_ILLEGALS = 'h2C;
  localparam int HALT_PC_LOG = 'h200;          // the bench writes pc_ex here at each illegal halt

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        stall;
  logic        restart;
  logic        imem_en;
  logic [8:0]  imem_addr;
  logic [63:0] imem_rdata;
  logic        dmem_en;
  logic        dmem_we;
  logic [8:0]  dmem_addr;
  logic [63:0] dmem_wdata;
  logic [63:0] dmem_bm;
  logic [63:0] dmem_rdata;
  logic        halted;
  logic        illegal;
  logic [31:0] pc_ex;
  logic        step_valid;
  logic [24:0] step_bits;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_re;
  logic        tab_we;
  logic [19:0] tab_mask;
  logic [2:0]  tab_step;
  logic [19:0] tab_entry;
  logic        coef_we;
  logic [5:0]  coef_idx;
  logic [15:0] coef_wdata;
  logic        soft_irq;
  logic        pix_busy;
  logic        load_hold;

  isp_core dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .stall      (stall),
    .scan_en    (1'b0),
    .restart    (restart),
    .imem_en    (imem_en),
    .imem_addr  (imem_addr),
    .imem_rdata (imem_rdata),
    .dmem_en    (dmem_en),
    .dmem_we    (dmem_we),
    .dmem_addr  (dmem_addr),
    .dmem_wdata (dmem_wdata),
    .dmem_bm    (dmem_bm),
    .dmem_rdata (dmem_rdata),
    .halted     (halted),
    .illegal    (illegal),
    .pc_ex      (pc_ex),
    .step_valid (step_valid),
    .step_bits  (step_bits),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_re     (cfg_re),
    .tab_we     (tab_we),
    .tab_mask   (tab_mask),
    .tab_step   (tab_step),
    .tab_entry  (tab_entry),
    .coef_we    (coef_we),
    .coef_idx   (coef_idx),
    .coef_wdata (coef_wdata),
    .soft_irq   (soft_irq),
    .pix_busy   (pix_busy),
    .load_hold  (load_hold)
  );

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MEMORY MODELS
  // Each SRAM samples at the edge and keeps its output until the next enabled
  // read. A host read in a free cycle replaces the output, as in the block.
  logic [63:0] imem [512];
  logic [63:0] dmem [512];
  logic [63:0] imem_q;
  logic [63:0] dmem_q;

  assign imem_rdata = imem_q;
  assign dmem_rdata = dmem_q;

  always @(posedge clk) begin
    if (imem_en) begin
      imem_q <= imem[imem_addr];
    end else if (host_pct != 0 && $urandom_range(99) < host_pct) begin
      imem_q <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (dmem_en && dmem_we) begin
      dmem[dmem_addr] <= (dmem[dmem_addr] & ~dmem_bm) | (dmem_wdata & dmem_bm);
      dmem_q <= {$urandom, $urandom};
    end else if (dmem_en) begin
      dmem_q <= dmem[dmem_addr];
    end else if (host_pct != 0 && $urandom_range(99) < host_pct) begin
      dmem_q <= {$urandom, $urandom};
    end
  end

  function automatic logic [31:0] dmem_word(input int offset);
    logic [63:0] word;
    word = dmem[offset[11:3]];
    return offset[2] ? word[63:32] : word[31:0];
  endfunction

  task automatic dmem_write_word(input int offset, input logic [31:0] value);
    if (offset[2]) begin
      dmem[offset[11:3]][63:32] = value;
    end else begin
      dmem[offset[11:3]][31:0] = value;
    end
  endtask

  // PIXEL SIDE MODEL
  logic [10:0] busy_pipe;                      // steps in A to R2
  logic        busy_extra;
  logic        hold_random;
  logic [31:0] cfg_regs [4096];
  int unsigned steps_issued;
  int unsigned steps_done;

  assign pix_busy = (|busy_pipe) || busy_extra;
  assign load_hold = hold_random;

  // 0xFFE and 0xFFF read the issued and completed step counts. A read of 0x024 clears it.
  always_comb begin
    case (cfg_addr)
      12'hFFE: cfg_rdata = steps_issued;
      12'hFFF: cfg_rdata = steps_done;
      default: cfg_rdata = cfg_regs[cfg_addr];
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_pipe <= '0;
    end else if (!stall) begin
      busy_pipe <= {busy_pipe[9:0], step_valid};
    end
  end

  always @(posedge clk) begin
    if (cfg_we) begin
      cfg_regs[cfg_addr] <= cfg_wdata;
    end else if (cfg_re && cfg_addr == 12'h024) begin
      cfg_regs[cfg_addr] <= '0;
    end
  end

  // STALL, BUSY AND HOLD STIMULUS
  int unsigned stall_burst;
  logic        force_stall;

  always @(posedge clk) begin
    if (stall_burst != 0) begin
      stall <= 1'b1;
      stall_burst <= stall_burst - 1;
    end else if (stall_pct != 0 && $urandom_range(99) < stall_pct) begin
      stall <= 1'b1;
      stall_burst <= $urandom_range(3);
    end else begin
      stall <= force_stall;
    end
    busy_extra <= busy_pct != 0 && $urandom_range(99) < busy_pct;
    hold_random <= hold_pct != 0 && $urandom_range(99) < hold_pct;
  end

  // EVENT COUNTERS
  int unsigned cycle;
  int unsigned irqs;
  int unsigned tabs;
  int unsigned coefs;
  int unsigned cfg_writes;
  int unsigned cfg_reads;
  int unsigned illegals;
  int unsigned step_sum;
  int unsigned tab_sum;
  int unsigned coef_sum;
  int unsigned run_length;
  int unsigned run_max;
  int unsigned errors;

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !stall) begin
      if (step_valid) begin
        steps_issued <= steps_issued + 1;
        step_sum <= step_sum + step_bits;
        run_length <= run_length + 1;
        if (run_length + 1 > run_max) begin
          run_max <= run_length + 1;
        end
      end else begin
        run_length <= 0;
      end
      if (busy_pipe[10]) begin
        steps_done <= steps_done + 1;
      end
    end
    if (soft_irq) begin
      irqs <= irqs + 1;
    end
    if (tab_we) begin
      tabs <= tabs + 1;
      tab_sum <= tab_sum + tab_mask + tab_entry + tab_step;
    end
    if (coef_we) begin
      coefs <= coefs + 1;
      coef_sum <= coef_sum + {coef_idx, coef_wdata};
    end
    if (cfg_we) begin
      cfg_writes <= cfg_writes + 1;
    end
    if (cfg_re) begin
      cfg_reads <= cfg_reads + 1;
    end
    if (illegal) begin
      illegals <= illegals + 1;
    end
  end

  // INTERFACE RULES
  logic        last_stall;
  logic        last_restart;
  logic        last_busy;
  logic        last_halted;
  logic [31:0] last_pc;
  logic [24:0] last_bits;
  logic [8:0]  last_imem_addr;
  logic [8:0]  last_dmem_addr;
  logic [63:0] last_dmem_wdata;

  always @(posedge clk) begin
    if (rst_n) begin
      if (stall && (imem_en || dmem_en)) begin
        fail("memory enable during stall");
      end
      if (stall && (cfg_we || cfg_re || tab_we || coef_we || soft_irq)) begin
        fail("strobe during stall");
      end
      if (step_valid && load_hold) begin
        fail("step offered while load_hold is high");
      end
      if ((tab_we || coef_we) && pix_busy) begin
        fail("PTAB or PCOEF while the pixel pipeline is busy");
      end
      if (halted && (imem_en || step_valid || cfg_we || tab_we || coef_we || soft_irq)) begin
        fail("activity while halted");
      end
      if (last_stall && !last_restart) begin
        if (pc_ex != last_pc || step_bits != last_bits || imem_addr != last_imem_addr
            || dmem_addr != last_dmem_addr || dmem_wdata != last_dmem_wdata || halted != last_halted) begin
          fail("core state moved during stall");
        end
      end
      if (halted && !last_halted && !illegal && last_busy) begin
        fail("halted while the pixel pipeline was busy");
      end
    end
    last_stall <= stall;
    last_restart <= restart;
    last_busy <= pix_busy;
    last_halted <= halted;
    last_pc <= pc_ex;
    last_bits <= step_bits;
    last_imem_addr <= imem_addr;
    last_dmem_addr <= dmem_addr;
    last_dmem_wdata <= dmem_wdata;
  end

  // PIPELINE RULES
  // An instruction that restarts the fetch must never take a load result from
  // WB, because its operand path skips the load alignment.
  logic ex_restarts_fetch;
  logic ex_reads_wb_load;

  assign ex_restarts_fetch = dut.ex_is_branch || dut.ex_is_jalr || dut.ex_is_lpsetup;
  assign ex_reads_wb_load = dut.wb_valid && dut.wb_is_load
                         && (dut.ex_forward_a[3] || (dut.ex_is_branch && dut.ex_forward_b[3]));

  always @(posedge clk) begin
    if (rst_n && dut.ex_valid && !stall && ex_restarts_fetch && ex_reads_wb_load) begin
      fail($sformatf("pc 0x%03x takes a load result from WB", pc_ex));
    end
  end

  // RESTART PULSE
  task automatic pulse_restart();
    if (restart_stalled != 0) begin
      force_stall = 1'b1;
      repeat (3) @(posedge clk);
    end
    restart <= 1'b1;
    @(posedge clk);
    restart <= 1'b0;
    if (restart_stalled != 0) begin
      repeat ($urandom_range(4)) @(posedge clk);
      force_stall = 1'b0;
    end
  endtask

  // CHECKS AT THE END
  task automatic expect_word(input string name, input int offset, input int unsigned seen);
    if (dmem_word(offset) != seen) begin
      fail($sformatf("%s: program expects %0d, bench saw %0d", name, dmem_word(offset), seen));
    end
  endtask

  // SEQUENCE
  int unsigned illegals_seen;
  int unsigned halts;

  initial begin
    void'($value$plusargs("stall_pct=%d", stall_pct));
    void'($value$plusargs("busy_pct=%d", busy_pct));
    void'($value$plusargs("hold_pct=%d", hold_pct));
    void'($value$plusargs("host_pct=%d", host_pct));
    void'($value$plusargs("restart_at=%d", restart_at));
    void'($value$plusargs("restart_stalled=%d", restart_stalled));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("imem=%s", imem_file) || !$value$plusargs("dmem=%s", dmem_file)) begin
      $display("BENCH FAIL: +imem= and +dmem= are required");
      $fatal(1);
    end
    void'($urandom(seed));

    for (int i = 0; i < 512; i++) begin
      imem[i] = '0;
      dmem[i] = '0;
    end
    for (int i = 0; i < 4096; i++) begin
      cfg_regs[i] = '0;
    end
    $readmemh(imem_file, imem);
    $readmemh(dmem_file, dmem);

    rst_n = 1'b0;
    restart = 1'b0;
    stall = 1'b0;
    force_stall = 1'b0;
    stall_burst = 0;
    busy_extra = 1'b0;
    hold_random = 1'b0;
    imem_q = {$urandom, $urandom};
    dmem_q = {$urandom, $urandom};
    cycle = 0;
    steps_issued = 0;
    steps_done = 0;
    irqs = 0;
    tabs = 0;
    coefs = 0;
    cfg_writes = 0;
    cfg_reads = 0;
    illegals = 0;
    step_sum = 0;
    tab_sum = 0;
    coef_sum = 0;
    run_length = 0;
    run_max = 0;
    errors = 0;
    illegals_seen = 0;
    halts = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Run until a halt that no illegal instruction caused. After an illegal
    // halt the bench logs pc_ex for the program and restarts it.
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        fail("watchdog: the program did not finish");
        break;
      end
      if (restart_at != 0 && cycle == restart_at) begin
        pulse_restart();
      end
      if (halted && !last_halted) begin
        halts++;
        @(posedge clk);
        if (illegals > illegals_seen) begin
          illegals_seen = illegals;
          $display("illegal instruction halt at pc 0x%03x", pc_ex);
          dmem_write_word(HALT_PC_LOG + 4 * (illegals - 1), pc_ex);
          repeat ($urandom_range(1, 6)) @(posedge clk);
          pulse_restart();
        end else begin
          break;
        end
      end
    end

    // Let stores behind the halt reach the memory
    repeat (40) @(posedge clk);

    if (dmem_word(RES_PASS) != 32'd1) begin
      fail($sformatf("program result 0x%08x (check %0d failed)", dmem_word(RES_PASS), dmem_word(RES_PASS) >> 1));
    end
    expect_word("steps", RES_STEPS, steps_issued);
    expect_word("step checksum", RES_STEP_SUM, step_sum);
    expect_word("soft interrupts", RES_IRQS, irqs);
    expect_word("PTAB writes", RES_TABS, tabs);
    expect_word("PTAB checksum", RES_TAB_SUM, tab_sum);
    expect_word("PCOEF writes", RES_COEFS, coefs);
    expect_word("PCOEF checksum", RES_COEF_SUM, coef_sum);
    expect_word("PCFG writes", RES_CFG_WRITES, cfg_writes);
    expect_word("PRD reads", RES_CFG_READS, cfg_reads);
    expect_word("illegal halts", RES_ILLEGALS, illegals);
    // load_hold breaks runs of steps, so the rate is checked only without it
    if (hold_pct == 0 && run_max < dmem_word(RES_RUN)) begin
      fail($sformatf("longest run of back-to-back steps %0d, program expects at least %0d", run_max, dmem_word(RES_RUN)));
    end
    if (steps_done != steps_issued) begin
      fail($sformatf("%0d steps issued, %0d completed", steps_issued, steps_done));
    end

    $display("cycles %0d, halts %0d, steps %0d, longest step run %0d", cycle, halts, steps_issued, run_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
