// Control and status registers, interrupt, and the host's memory and coefficient port.
module isp_ctrl #(parameter int LANES = 16) (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic        rst_mem_n,                // synchronous, for the memory port registers
  input  logic        test_mode,

  // HOST REQUESTS FROM THE BRIDGE
  input  logic        c_start,
  input  logic [15:0] c_addr,
  input  logic [31:0] c_wdata,
  input  logic        c_write,
  output logic        c_done,
  output logic [31:0] c_rdata,
  output logic        c_err,

  // CORE MEMORY REQUESTS
  input  logic        core_imem_en,
  input  logic [8:0]  core_imem_addr,
  input  logic        core_dmem_en,
  input  logic        core_dmem_we,
  input  logic [8:0]  core_dmem_addr,
  input  logic [63:0] core_dmem_wdata,
  input  logic [63:0] core_dmem_bm,

  // MEMORY PINS
  output logic        imem_men,
  output logic        imem_wen,
  output logic        imem_ren,
  output logic [8:0]  imem_addr,
  output logic [63:0] imem_din,
  output logic [63:0] imem_bm,
  input  logic [63:0] imem_dout,
  output logic        dmem_men,
  output logic        dmem_wen,
  output logic        dmem_ren,
  output logic [8:0]  dmem_addr,
  output logic [63:0] dmem_din,
  output logic [63:0] dmem_bm,
  input  logic [63:0] dmem_dout,

  // COEFFICIENTS
  output logic        coef_we,
  output logic [5:0]  coef_idx,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata,

  // CORE CONTROL AND STATUS
  output logic        core_hold_next,           // core hold in the next cycle
  output logic        restart,
  input  logic        halted,
  input  logic        illegal,
  input  logic [31:0] pc_ex,
  input  logic        pix_busy,
  input  logic [3:0]  conds,
  input  logic [15:0] slot_state,
  input  logic        soft_irq,
  input  logic        err_conflict,
  input  logic        err_row,
  input  logic        err_long,
  input  logic        err_free,
  input  logic        err_short,
  output logic        irq                       // compute domain level
);

  localparam logic [31:0] ID_VALUE = 32'h5049_0000 + 32'(LANES);

  // REGISTER WORDS, c_addr[5:2]
  localparam logic [3:0] REG_CTRL = 4'h0;
  localparam logic [3:0] REG_STATUS = 4'h1;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h2;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h3;
  localparam logic [3:0] REG_PC = 4'h4;
  localparam logic [3:0] REG_ERROR = 4'h5;
  localparam logic [3:0] REG_ID = 4'h6;
  localparam logic [3:0] REG_CYCLES = 4'h7;

  // ADDRESS SPACES, c_addr[13:12]
  logic space_imem;
  logic space_dmem;
  logic space_coef;
  logic space_ctrl;

  assign space_imem = (c_addr[13:12] == 2'd0);
  assign space_dmem = (c_addr[13:12] == 2'd1);
  assign space_coef = (c_addr[13:12] == 2'd2);
  assign space_ctrl = (c_addr[13:12] == 2'd3);

  // Every address that reaches this side was decoded by the AHB slave.
  assign c_err = 1'b0;

  // Bits 15:14 and 1:0 are not read here, because the AHB slave decodes them
  // and answers ERROR itself for an unmapped or unaligned address.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] decoded_addr_bits;
  /* verilator lint_on UNUSEDSIGNAL */

  assign decoded_addr_bits = {c_addr[15:14], c_addr[1:0]};

  // ================================================================
  // HOST MEMORY PORT
  // ================================================================

  logic        imem_pending;                    // host access waits for imem
  logic        dmem_pending;                    // host access waits for dmem
  logic        imem_grant;
  logic        dmem_grant;
  logic        imem_read_q;                     // host read of imem at the last edge
  logic        dmem_read_q;
  logic [3:0]  wait_count;
  logic        force_cycle;
  logic [63:0] host_bm;
  logic        imem_gclk;
  logic        dmem_gclk;
  logic [63:0] imem_capture;
  logic [63:0] dmem_capture;

  assign imem_grant = imem_pending && !core_imem_en;
  assign dmem_grant = dmem_pending && !core_dmem_en;

  // Pending flags drive memory enables, so they take the synchronous reset only.
  always_ff @(posedge clk) begin
    if (!rst_mem_n) begin
      imem_pending <= 1'b0;
      dmem_pending <= 1'b0;
    end else begin
      if (c_start && space_imem) begin
        imem_pending <= 1'b1;
      end else if (imem_grant) begin
        imem_pending <= 1'b0;
      end
      if (c_start && space_dmem) begin
        dmem_pending <= 1'b1;
      end else if (dmem_grant) begin
        dmem_pending <= 1'b0;
      end
    end
  end

  // Wait for a free cycle, then force one through core hold. The count wraps, so a
  // grant that is still missing after the forced cycle raises core hold again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
    end else if ((imem_pending && !imem_grant) || (dmem_pending && !dmem_grant)) begin
      wait_count <= wait_count + 4'd1;
    end else begin
      wait_count <= 4'd0;
    end
  end

  assign force_cycle = (imem_pending || dmem_pending) && (wait_count == 4'd8);

  // Host word n is half n%2 of SRAM word n/2, low half first
  assign host_bm = c_addr[2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // Memory pins, the core first
  assign imem_men = (core_imem_en || imem_pending) && !test_mode;
  assign imem_wen = !core_imem_en && imem_pending && c_write && !test_mode;
  assign imem_ren = (core_imem_en || (imem_pending && !c_write)) && !test_mode;
  assign imem_addr = core_imem_en ? core_imem_addr : c_addr[11:3];
  assign imem_din = {c_wdata, c_wdata};
  assign imem_bm = host_bm;

  assign dmem_men = (core_dmem_en || dmem_pending) && !test_mode;
  assign dmem_wen = (core_dmem_en ? core_dmem_we : (dmem_pending && c_write)) && !test_mode;
  assign dmem_ren = (core_dmem_en ? !core_dmem_we : (dmem_pending && !c_write)) && !test_mode;
  assign dmem_addr = core_dmem_en ? core_dmem_addr : c_addr[11:3];
  assign dmem_din = core_dmem_en ? core_dmem_wdata : {c_wdata, c_wdata};
  assign dmem_bm = core_dmem_en ? core_dmem_bm : host_bm;

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      imem_read_q <= 1'b0;
      dmem_read_q <= 1'b0;
    end else begin
      imem_read_q <= imem_grant && !c_write;
      dmem_read_q <= dmem_grant && !c_write;
    end
  end

  // The read data arrives late in the cycle, so each capture register takes the SRAM
  // pins with no select in front and is loaded through its own clock gate.
  isp_clock_gate u_imem_capture_gate (
    .clk    (clk),
    .en     (imem_read_q),
    .test_en(test_mode),
    .gclk   (imem_gclk)
  );

  isp_clock_gate u_dmem_capture_gate (
    .clk    (clk),
    .en     (dmem_read_q),
    .test_en(test_mode),
    .gclk   (dmem_gclk)
  );

  always_ff @(posedge imem_gclk) begin
    imem_capture <= imem_dout;
  end

  always_ff @(posedge dmem_gclk) begin
    dmem_capture <= dmem_dout;
  end

  // ================================================================
  // REGISTERS
  // ================================================================

  logic        reg_write;
  logic        run;
  logic        step_q;
  logic        hold_on_error;                   // CTRL bit 3
  logic        halted_q;
  logic [2:0]  irq_enable;
  logic        irq_done;
  logic        irq_soft;
  logic        irq_error;
  logic [5:0]  error_bits;
  logic [5:0]  error_set;
  logic [31:0] cycles;
  logic [2:0]  irq_status;
  logic [7:0]  slot_full;

  assign reg_write = c_start && c_write && space_ctrl;
  assign error_set = {err_short, err_free, err_long, err_row, err_conflict, illegal};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      step_q <= 1'b0;
      hold_on_error <= 1'b0;
      restart <= 1'b0;
      halted_q <= 1'b0;
      irq_enable <= 3'd0;
      irq_done <= 1'b0;
      irq_soft <= 1'b0;
      error_bits <= 6'd0;
      cycles <= 32'd0;
      irq <= 1'b0;
    end else begin
      cycles <= cycles + 32'd1;
      halted_q <= halted;
      step_q <= 1'b0;
      restart <= 1'b0;
      irq <= |(irq_status & irq_enable);

      // CTRL
      if (reg_write && c_addr[5:2] == REG_CTRL) begin
        run <= c_wdata[0];
        step_q <= c_wdata[1] && !c_wdata[0];
        restart <= c_wdata[2];
        hold_on_error <= c_wdata[3];
      end

      // IRQ_STATUS and ERROR, a new event wins over a clear in the same cycle
      if (reg_write && c_addr[5:2] == REG_IRQ_STATUS && c_wdata[0]) begin
        irq_done <= 1'b0;
      end
      if (halted && !halted_q) begin
        irq_done <= 1'b1;
      end
      if (reg_write && c_addr[5:2] == REG_IRQ_STATUS && c_wdata[2]) begin
        irq_soft <= 1'b0;
      end
      if (soft_irq) begin
        irq_soft <= 1'b1;
      end
      if (reg_write && c_addr[5:2] == REG_ERROR) begin
        error_bits <= (error_bits & ~c_wdata[5:0]) | error_set;
      end else begin
        error_bits <= error_bits | error_set;
      end

      // IRQ_ENABLE
      if (reg_write && c_addr[5:2] == REG_IRQ_ENABLE) begin
        irq_enable <= c_wdata[2:0];
      end
    end
  end

  assign irq_error = |error_bits;
  assign irq_status = {irq_soft, irq_error, irq_done};
  assign core_hold_next = (!run && !step_q) || force_cycle || (hold_on_error && irq_error);

  // COEFFICIENT PORT
  logic [15:0] coef_read;                       // host read word, one cycle ahead of the answer

  assign coef_we = c_start && c_write && space_coef;
  assign coef_idx = c_addr[7:2];
  assign coef_wdata = c_wdata[15:0];

  // The read word is taken in the cycle after the request, a cycle before the answer, so that the 64-entry
  // select and the answer select each get a cycle of their own.
  always_ff @(posedge clk) begin
    if (c_start && space_coef) begin
      coef_read <= coef_rdata;
    end
  end

  // ================================================================
  // ANSWER
  // ================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_done <= 1'b0;
    end else begin
      c_done <= (c_start && (space_coef || space_ctrl)) || ((imem_grant || dmem_grant) && c_write) || imem_read_q || dmem_read_q;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_full[slot] = (slot_state[2*slot +: 2] == 2'd2);
    end
  end

  always_comb begin
    c_rdata = 32'd0;
    if (!c_write) begin
      case (c_addr[13:12])
        2'd0: c_rdata = c_addr[2] ? imem_capture[63:32] : imem_capture[31:0];
        2'd1: c_rdata = c_addr[2] ? dmem_capture[63:32] : dmem_capture[31:0];
        2'd2: c_rdata = {16'd0, coef_read};
        default: begin
          case (c_addr[5:2])
            REG_CTRL: c_rdata = {28'd0, hold_on_error, 2'd0, run};
            REG_STATUS: c_rdata = {8'd0, slot_full, 8'd0, conds, 1'b0, pix_busy, halted, run && !halted};
            REG_IRQ_STATUS: c_rdata = {29'd0, irq_status};
            REG_IRQ_ENABLE: c_rdata = {29'd0, irq_enable};
            REG_PC: c_rdata = pc_ex;
            REG_ERROR: c_rdata = {26'd0, error_bits};
            REG_ID: c_rdata = ID_VALUE;
            REG_CYCLES: c_rdata = cycles;
            default: c_rdata = 32'd0;
          endcase
        end
      endcase
    end
  end

endmodule
