// RV32I five-stage core with hardware loops and pixel-step dispatch.
module isp_core (
  input  logic        clk,
  input  logic        rst_n,                    // rst_mem_n, used as a synchronous reset
  input  logic        stall,                    // global stall, copy 0
  input  logic        scan_en,                  // test enable of the capture clock gates
  input  logic        restart,                  // one-cycle pulse: PC to 0, leave the halted state

  // INSTRUCTION MEMORY, read data straight from the SRAM pins
  output logic        imem_en,                  // already gated by stall
  output logic [8:0]  imem_addr,
  input  logic [63:0] imem_rdata,

  // DATA MEMORY
  output logic        dmem_en,                  // already gated by stall
  output logic        dmem_we,
  output logic [8:0]  dmem_addr,
  output logic [63:0] dmem_wdata,
  output logic [63:0] dmem_bm,
  input  logic [63:0] dmem_rdata,

  // STATUS
  output logic        halted,
  output logic        illegal,                  // one-cycle pulse when an illegal instruction halts the core
  output logic [31:0] pc_ex,

  // PIXEL SIDE
  output logic        step_valid,               // EX holds a step that issues unless stall is high
  output logic [24:0] step_bits,                // instruction bits 31:7
  output logic        cfg_we,                   // PCFG, qualified by stall
  output logic [11:0] cfg_addr,                 // PCFG and PRD address
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,                // PRD data, combinational from cfg_addr
  output logic        cfg_re,                   // PRD, qualified by stall
  output logic        tab_we,                   // PTAB, qualified by stall
  output logic [19:0] tab_mask,
  output logic [2:0]  tab_step,
  output logic [19:0] tab_entry,
  output logic        coef_we,                  // PCOEF, qualified by stall
  output logic [5:0]  coef_idx,
  output logic [15:0] coef_wdata,
  output logic        soft_irq,                 // PIRQ, qualified by stall
  input  logic        pix_busy,                 // a step between A and R2
  input  logic        load_hold                 // the EX step must wait for result writes
);

  // PIPELINE CONTROL
  logic        running;
  logic        front_hold;                      // IF1, IF2 and ID keep their instructions
  logic        id_interlock;
  logic        ex_wait;
  logic        ex_leave;
  logic        ex_redirect;
  logic        ex_halt;
  logic        flush_front;
  logic        fetch_advance;
  logic [11:0] redirect_target;
  logic        fetch_block;                     // EX waited last cycle
  logic        imem_useful_q;                   // the last read moved the fetch on

  // IF1: FETCH ADDRESS
  logic [11:0] if1_pc;
  logic [1:0]  fetch_tag;
  logic        loop_back;
  logic [11:0] loop_start;

  assign running = ~halted;
  assign front_hold = id_interlock | ex_wait | fetch_block;
  assign fetch_advance = running & ~front_hold & ~stall;

  // The read enable sees registers and stall only. A read in a cycle that the
  // front end holds is dropped: the capture register does not take it. During
  // a long wait in EX the reads stop one cycle late, and the fetch moves on one
  // cycle after the wait ends.
  assign imem_en = running & ~fetch_block & ~stall;
  assign imem_addr = if1_pc[11:3];

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      fetch_block <= 1'b0;
    end else if (!stall) begin
      fetch_block <= ex_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      if1_pc <= '0;
    end else if (ex_redirect) begin
      if1_pc <= redirect_target;
    end else if (fetch_advance) begin
      if1_pc <= loop_back ? loop_start : if1_pc + 12'd4;
    end
  end

  // IF2: INSTRUCTION SRAM ACCESS
  logic        if2_valid;
  logic [11:0] if2_pc;
  logic [1:0]  if2_tag;
  logic [63:0] imem_capture;
  logic        imem_capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      if2_valid <= 1'b0;
    end else if (flush_front) begin
      if2_valid <= 1'b0;
    end else if (!stall && !front_hold) begin
      if2_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && !front_hold) begin
      if2_pc <= if1_pc;
      if2_tag <= fetch_tag;
    end
  end

  // The capture register loads only after the core's own read that moved the
  // fetch on, because the host may read the SRAM in any cycle that the core
  // leaves free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imem_useful_q <= 1'b0;
    end else begin
      imem_useful_q <= fetch_advance;
    end
  end

  // The read data arrives about 0.9 ns before the edge, so the capture register
  // takes the SRAM pins directly and its enable goes to a clock gate.
  isp_clock_gate u_imem_capture_gate (
    .clk     (clk),
    .en      (imem_useful_q),
    .test_en (scan_en),
    .gclk    (imem_capture_clk)
  );

  always_ff @(posedge imem_capture_clk) begin
    imem_capture <= imem_rdata;
  end

  // ID: DECODE AND REGISTER READ
  logic        id_valid;
  logic [11:0] id_pc;
  logic [1:0]  id_tag;
  logic        id_from_hold;
  logic [31:0] id_hold;
  logic [31:0] id_instr;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      id_valid <= 1'b0;
      id_from_hold <= 1'b0;
    end else if (flush_front) begin
      id_valid <= 1'b0;
      id_from_hold <= 1'b0;
    end else if (!stall && !front_hold) begin
      id_valid <= if2_valid;
      id_from_hold <= 1'b0;
    end else begin
      id_from_hold <= 1'b1;
    end
  end

  // The next core read replaces the capture register, so an instruction that
  // stays in ID keeps its own copy.
  always_ff @(posedge clk) begin
    if (!stall && !front_hold) begin
      id_pc <= if2_pc;
      id_tag <= if2_tag;
    end else begin
      id_hold <= id_instr;
    end
  end

  assign id_instr = id_from_hold ? id_hold
                  : id_pc[2] ? imem_capture[63:32] : imem_capture[31:0];

  logic        id_illegal;
  logic        id_uses_rs1;
  logic        id_uses_rs2;
  logic        id_writes_rd;
  logic [31:0] id_imm;
  logic        id_operand_imm;
  logic        id_subtract;
  logic [8:0]  id_result_sel;
  logic        id_shift_left;
  logic        id_shift_arith;
  logic        id_is_branch;
  logic        id_is_jal;
  logic        id_is_jalr;
  logic        id_is_auipc;
  logic        id_is_load;
  logic        id_is_store;
  logic        id_is_step;
  logic        id_is_lpsetup;
  logic        id_is_pcfg;
  logic        id_is_prd;
  logic        id_is_psync;
  logic        id_is_ptab;
  logic        id_is_pcoef;
  logic        id_is_pirq;
  logic        id_is_halt;

  isp_core_decode u_decode (
    .instr       (id_instr),
    .illegal     (id_illegal),
    .uses_rs1    (id_uses_rs1),
    .uses_rs2    (id_uses_rs2),
    .writes_rd   (id_writes_rd),
    .imm         (id_imm),
    .operand_imm (id_operand_imm),
    .subtract    (id_subtract),
    .result_sel  (id_result_sel),
    .shift_left  (id_shift_left),
    .shift_arith (id_shift_arith),
    .is_branch   (id_is_branch),
    .is_jal      (id_is_jal),
    .is_jalr     (id_is_jalr),
    .is_auipc    (id_is_auipc),
    .is_load     (id_is_load),
    .is_store    (id_is_store),
    .is_step     (id_is_step),
    .is_lpsetup  (id_is_lpsetup),
    .is_pcfg     (id_is_pcfg),
    .is_prd      (id_is_prd),
    .is_psync    (id_is_psync),
    .is_ptab     (id_is_ptab),
    .is_pcoef    (id_is_pcoef),
    .is_pirq     (id_is_pirq),
    .is_halt     (id_is_halt)
  );

  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic        id_we;

  assign id_rs1 = id_instr[19:15];
  assign id_rs2 = id_instr[24:20];
  assign id_rd = id_instr[11:7];
  assign id_we = id_writes_rd && id_rd != 5'd0;

  // Link, LUI and AUIPC values and the PC-relative target are formed here,
  // so EX holds a single adder on the forwarded operands.
  logic [12:0] id_pc_plus4;
  logic [11:0] id_offset;
  logic [11:0] id_target;
  logic [31:0] id_const;

  assign id_pc_plus4 = {1'b0, id_pc} + 13'd4;
  assign id_offset = id_is_lpsetup ? {id_imm[9:0], 2'b00} : id_imm[11:0];
  assign id_target = id_pc + id_offset;

  always_comb begin
    id_const = id_imm;
    if (id_is_jal || id_is_jalr || id_is_lpsetup) begin
      id_const = {19'b0, id_pc_plus4};
    end else if (id_is_auipc) begin
      id_const = {id_imm[31:12], id_pc};
    end
  end

  // REGISTER FILE
  logic        wb_write;
  logic [4:0]  wb_rd;
  logic [31:0] wb_value;
  logic [31:0] rf_data_a;
  logic [31:0] rf_data_b;
  logic [31:0] id_rs1_value;
  logic [31:0] id_rs2_value;

  isp_core_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (wb_write),
    .write_addr   (wb_rd),
    .write_data   (wb_value),
    .read_addr_a  (id_rs1),
    .read_data_a  (rf_data_a),
    .read_addr_b  (id_rs2),
    .read_data_b  (rf_data_b)
  );

  // WB writes at the edge that moves ID into EX, so its value passes through.
  assign id_rs1_value = wb_write && wb_rd == id_rs1 ? wb_value : rf_data_a;
  assign id_rs2_value = wb_write && wb_rd == id_rs2 ? wb_value : rf_data_b;

  // FORWARD SELECT AND LOAD-USE INTERLOCK
  logic        ex_valid;
  logic        ex_we;
  logic [4:0]  ex_rd;
  logic        ex_is_load;
  logic        mem1_valid;
  logic        mem1_we;
  logic [4:0]  mem1_rd;
  logic        mem1_is_load;
  logic        mem2_valid;
  logic        mem2_we;
  logic [4:0]  mem2_rd;
  logic        mem2_is_load;
  logic [3:0]  id_forward_a;                    // one-hot: register, MEM1, MEM2, WB
  logic [3:0]  id_forward_b;
  logic        id_hazard_a;
  logic        id_hazard_b;
  logic        id_redirects;                    // branch, JALR or LP.SETUP

  function automatic logic [3:0] forward_select(input logic [4:0] rs,
                                                input logic ex_hit,
                                                input logic mem1_hit,
                                                input logic mem2_hit);
    logic [3:0] select;
    select[1] = ex_hit && rs != 5'd0;
    select[2] = mem1_hit && rs != 5'd0 && !select[1];
    select[3] = mem2_hit && rs != 5'd0 && !select[1] && !select[2];
    select[0] = !select[1] && !select[2] && !select[3];
    return select;
  endfunction

  assign id_forward_a = forward_select(id_rs1,
                                       ex_valid && ex_we && ex_rd == id_rs1,
                                       mem1_valid && mem1_we && mem1_rd == id_rs1,
                                       mem2_valid && mem2_we && mem2_rd == id_rs1);
  assign id_forward_b = forward_select(id_rs2,
                                       ex_valid && ex_we && ex_rd == id_rs2,
                                       mem1_valid && mem1_we && mem1_rd == id_rs2,
                                       mem2_valid && mem2_we && mem2_rd == id_rs2);

  // Load data reaches the forward path in WB, so a use waits while its load is
  // in EX or MEM1. An instruction that restarts the fetch also waits while the
  // load is in MEM2, so the load alignment never feeds the branch decision or
  // the redirect in the same cycle.
  assign id_redirects = id_is_branch || id_is_jalr || id_is_lpsetup;

  assign id_hazard_a = id_uses_rs1 && id_rs1 != 5'd0
                    && ((ex_valid && ex_is_load && ex_rd == id_rs1)
                     || (mem1_valid && mem1_is_load && mem1_rd == id_rs1)
                     || (id_redirects && mem2_valid && mem2_is_load && mem2_rd == id_rs1));
  assign id_hazard_b = id_uses_rs2 && id_rs2 != 5'd0
                    && ((ex_valid && ex_is_load && ex_rd == id_rs2)
                     || (mem1_valid && mem1_is_load && mem1_rd == id_rs2)
                     || (id_redirects && mem2_valid && mem2_is_load && mem2_rd == id_rs2));
  assign id_interlock = id_valid && (id_hazard_a || id_hazard_b);

  // EX: EXECUTE
  logic [11:0] ex_pc;
  logic [24:0] ex_bits;                         // instruction bits 31:7
  logic [1:0]  ex_tag;
  logic        ex_illegal;
  logic [31:0] ex_rs1_value;
  logic [31:0] ex_rs2_value;
  logic [3:0]  ex_forward_a;
  logic [3:0]  ex_forward_b;
  logic [31:0] ex_imm;
  logic [31:0] ex_const;
  logic [11:0] ex_target;
  logic        ex_operand_imm;
  logic        ex_subtract;
  logic [8:0]  ex_result_sel;
  logic        ex_shift_left;
  logic        ex_shift_arith;
  logic        ex_is_branch;
  logic        ex_is_jal;
  logic        ex_is_jalr;
  logic        ex_is_store;
  logic        ex_is_step;
  logic        ex_is_lpsetup;
  logic        ex_is_pcfg;
  logic        ex_is_prd;
  logic        ex_is_ptab;
  logic        ex_is_pcoef;
  logic        ex_is_pirq;
  logic        ex_is_halt;
  logic        ex_waits_empty;                  // PSYNC, PTAB, PCOEF, EBREAK, ECALL
  logic        id_to_ex;

  assign id_to_ex = !stall && !front_hold;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ex_valid <= 1'b0;
    end else if (flush_front) begin
      ex_valid <= 1'b0;
    end else if (!stall && !ex_wait) begin
      ex_valid <= id_valid && !id_interlock && !fetch_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      ex_pc <= '0;
    end else if (id_to_ex && id_valid && !flush_front) begin
      ex_pc <= id_pc;
    end
  end

  logic [31:0] ex_operand_a;
  logic [31:0] ex_operand_rs2;

  // An instruction that waits in EX takes its forwarded operands now, because
  // the stages that it forwards from move on without it.
  always_ff @(posedge clk) begin
    if (id_to_ex) begin
      ex_rs1_value <= id_rs1_value;
      ex_rs2_value <= id_rs2_value;
      ex_forward_a <= id_forward_a;
      ex_forward_b <= id_forward_b;
    end else if (!stall && ex_wait) begin
      ex_rs1_value <= ex_operand_a;
      ex_rs2_value <= ex_operand_rs2;
      ex_forward_a <= 4'b0001;
      ex_forward_b <= 4'b0001;
    end
  end

  always_ff @(posedge clk) begin
    if (id_to_ex) begin
      ex_bits <= id_instr[31:7];
      ex_tag <= id_tag;
      ex_rd <= id_rd;
      ex_we <= id_we;
      ex_illegal <= id_illegal;
      ex_imm <= id_imm;
      ex_const <= id_const;
      ex_target <= id_target;
      ex_operand_imm <= id_operand_imm;
      ex_subtract <= id_subtract;
      ex_result_sel <= id_result_sel;
      ex_shift_left <= id_shift_left;
      ex_shift_arith <= id_shift_arith;
      ex_is_branch <= id_is_branch;
      ex_is_jal <= id_is_jal;
      ex_is_jalr <= id_is_jalr;
      ex_is_load <= id_is_load;
      ex_is_store <= id_is_store;
      ex_is_step <= id_is_step;
      ex_is_lpsetup <= id_is_lpsetup;
      ex_is_pcfg <= id_is_pcfg;
      ex_is_prd <= id_is_prd;
      ex_is_ptab <= id_is_ptab;
      ex_is_pcoef <= id_is_pcoef;
      ex_is_pirq <= id_is_pirq;
      ex_is_halt <= id_is_halt;
      ex_waits_empty <= id_is_psync || id_is_ptab || id_is_pcoef || id_is_halt;
    end
  end

  // FORWARDING MUX
  logic [31:0] mem1_result;
  logic [31:0] mem2_result;
  logic [31:0] wb_result;
  logic [31:0] ex_operand_b;
  logic [31:0] ex_control_a;
  logic [31:0] ex_control_b;

  assign ex_operand_a = ({32{ex_forward_a[0]}} & ex_rs1_value)
                      | ({32{ex_forward_a[1]}} & mem1_result)
                      | ({32{ex_forward_a[2]}} & mem2_result)
                      | ({32{ex_forward_a[3]}} & wb_value);
  assign ex_operand_rs2 = ({32{ex_forward_b[0]}} & ex_rs2_value)
                        | ({32{ex_forward_b[1]}} & mem1_result)
                        | ({32{ex_forward_b[2]}} & mem2_result)
                        | ({32{ex_forward_b[3]}} & wb_value);
  assign ex_operand_b = ex_operand_imm ? ex_imm : ex_operand_rs2;

  // Branches, JALR and LP.SETUP take the WB input from the ALU result register
  // instead of the load alignment. The MEM2 interlock makes this exact, and it
  // keeps the load data out of the redirect paths in the timing graph.
  assign ex_control_a = ({32{ex_forward_a[0]}} & ex_rs1_value)
                      | ({32{ex_forward_a[1]}} & mem1_result)
                      | ({32{ex_forward_a[2]}} & mem2_result)
                      | ({32{ex_forward_a[3]}} & wb_result);
  assign ex_control_b = ({32{ex_forward_b[0]}} & ex_rs2_value)
                      | ({32{ex_forward_b[1]}} & mem1_result)
                      | ({32{ex_forward_b[2]}} & mem2_result)
                      | ({32{ex_forward_b[3]}} & wb_result);

  // ALU
  logic [31:0] ex_result;

  isp_core_alu u_alu (
    .operand_a   (ex_operand_a),
    .operand_b   (ex_operand_b),
    .subtract    (ex_subtract),
    .shift_left  (ex_shift_left),
    .shift_arith (ex_shift_arith),
    .result_sel  (ex_result_sel),
    .const_value (ex_const),
    .cfg_value   (cfg_rdata),
    .result      (ex_result)
  );

  // BRANCH AND JUMP
  logic [2:0]  ex_funct3;
  logic        ex_equal;
  logic        ex_less;
  logic        ex_less_unsigned;
  logic [11:0] ex_jump_sum;
  logic [11:0] ex_jump_target;
  logic        ex_condition;
  logic        ex_taken;

  assign ex_funct3 = ex_bits[7:5];

  assign ex_equal = ex_control_a == ex_control_b;
  assign ex_less = $signed(ex_control_a) < $signed(ex_control_b);
  assign ex_less_unsigned = ex_control_a < ex_control_b;

  // The PC is 12 bits, so the JALR target needs only the low 12 bits of rs1 + imm.
  assign ex_jump_sum = ex_control_a[11:0] + ex_imm[11:0];
  assign ex_jump_target = ex_jump_sum & 12'hFFE;

  always_comb begin
    case (ex_funct3)
      3'b000: ex_condition = ex_equal;
      3'b001: ex_condition = !ex_equal;
      3'b100: ex_condition = ex_less;
      3'b101: ex_condition = !ex_less;
      3'b110: ex_condition = ex_less_unsigned;
      default: ex_condition = !ex_less_unsigned;
    endcase
  end

  assign ex_taken = ex_is_jal || ex_is_jalr || ex_is_lpsetup || (ex_is_branch && ex_condition);

  always_comb begin
    redirect_target = ex_target;
    if (ex_is_jalr) begin
      redirect_target = ex_jump_target;
    end else if (ex_is_lpsetup) begin
      redirect_target = ex_const[11:0];
    end
  end

  // EX WAITS AND EXITS
  assign ex_wait = ex_valid && ((ex_waits_empty && pix_busy) || (ex_is_step && load_hold));
  assign ex_leave = ex_valid && !stall && !ex_wait;
  assign ex_redirect = ex_leave && ex_taken;
  assign ex_halt = ex_leave && (ex_is_halt || ex_illegal);
  assign flush_front = ex_redirect || ex_halt;

  // HALT
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      halted <= 1'b0;
      illegal <= 1'b0;
    end else begin
      if (ex_halt) begin
        halted <= 1'b1;
      end
      illegal <= ex_leave && ex_illegal;
    end
  end

  assign pc_ex = {20'b0, ex_pc};

  // HARDWARE LOOPS
  isp_core_hwloop u_hwloop (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .fetch_pc      (if1_pc),
    .fetch_advance (fetch_advance),
    .fetch_tag     (fetch_tag),
    .loop_back     (loop_back),
    .loop_start    (loop_start),
    .flush         (flush_front),
    .retire        (ex_leave && !ex_illegal),
    .retire_tag    (ex_tag),
    .setup         (ex_leave && ex_is_lpsetup),
    .setup_loop    (ex_bits[0]),
    .setup_start   (ex_const[11:0]),
    .setup_end     (ex_target),
    .setup_count   (ex_control_a)
  );

  // PIXEL SIDE
  // load_hold comes back combinationally from step_bits, so it must not
  // depend on step_valid.
  assign step_valid = ex_valid && ex_is_step && !load_hold;
  assign step_bits = ex_bits;

  assign cfg_addr = ex_bits[24:13];
  assign cfg_wdata = ex_operand_a;
  assign cfg_we = ex_valid && ex_is_pcfg && !stall;
  assign cfg_re = ex_valid && ex_is_prd && !stall;

  assign tab_mask = ex_operand_a[19:0];
  assign tab_step = ex_operand_a[22:20];
  assign tab_entry = ex_operand_rs2[19:0];
  assign tab_we = ex_valid && ex_is_ptab && !pix_busy && !stall;

  assign coef_idx = ex_bits[18:13];
  assign coef_wdata = ex_operand_a[15:0];
  assign coef_we = ex_valid && ex_is_pcoef && !pix_busy && !stall;

  assign soft_irq = ex_valid && ex_is_pirq && !stall;

  // MEM1: DATA SRAM ADDRESS
  logic        mem1_is_store;
  logic [1:0]  mem1_size;
  logic        mem1_unsigned;
  logic [31:0] mem1_store_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem1_valid <= 1'b0;
    end else if (!stall) begin
      mem1_valid <= ex_leave && !ex_illegal;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      mem1_we <= ex_we;
      mem1_rd <= ex_rd;
      mem1_result <= ex_result;
      mem1_is_load <= ex_is_load;
      mem1_is_store <= ex_is_store;
      mem1_size <= ex_funct3[1:0];
      mem1_unsigned <= ex_funct3[2];
      mem1_store_data <= ex_operand_rs2;
    end
  end

  // Accesses are aligned down to their size.
  logic [7:0] mem1_byte_mask;

  always_comb begin
    case (mem1_size)
      2'd0: mem1_byte_mask = 8'b0000_0001 << mem1_result[2:0];
      2'd1: mem1_byte_mask = 8'b0000_0011 << {mem1_result[2:1], 1'b0};
      default: mem1_byte_mask = 8'b0000_1111 << {mem1_result[2], 2'b00};
    endcase
  end

  for (genvar i = 0; i < 8; i++) begin : g_mask
    assign dmem_bm[8 * i +: 8] = {8{mem1_byte_mask[i]}};
  end

  always_comb begin
    case (mem1_size)
      2'd0: dmem_wdata = {8{mem1_store_data[7:0]}};
      2'd1: dmem_wdata = {4{mem1_store_data[15:0]}};
      default: dmem_wdata = {2{mem1_store_data}};
    endcase
  end

  assign dmem_en = mem1_valid && (mem1_is_load || mem1_is_store) && !stall;
  assign dmem_we = mem1_valid && mem1_is_store;
  assign dmem_addr = mem1_result[11:3];

  // MEM2: DATA SRAM ACCESS
  logic [1:0]  mem2_size;
  logic        mem2_unsigned;
  logic        dmem_read_q;
  logic [63:0] dmem_capture;
  logic        dmem_capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem2_valid <= 1'b0;
    end else if (!stall) begin
      mem2_valid <= mem1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      mem2_we <= mem1_we;
      mem2_rd <= mem1_rd;
      mem2_result <= mem1_result;
      mem2_is_load <= mem1_is_load;
      mem2_size <= mem1_size;
      mem2_unsigned <= mem1_unsigned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmem_read_q <= 1'b0;
    end else begin
      dmem_read_q <= dmem_en && !dmem_we;
    end
  end

  // Clock gate in front of the capture register, as for the instruction memory
  isp_clock_gate u_dmem_capture_gate (
    .clk     (clk),
    .en      (dmem_read_q),
    .test_en (scan_en),
    .gclk    (dmem_capture_clk)
  );

  always_ff @(posedge dmem_capture_clk) begin
    dmem_capture <= dmem_rdata;
  end

  // WB: LOAD ALIGN AND REGISTER WRITE
  // The load data comes from the capture register late in the cycle and feeds
  // the forwarding mux, so the byte selects are decoded one stage early and the
  // alignment is a flat AND-OR.
  logic [7:0]  mem2_low_select;                 // byte lane of bits 7:0
  logic [3:0]  mem2_byte1_select;               // odd byte lane of bits 15:8
  logic [1:0]  mem2_upper_select;               // half of bits 31:16
  logic [7:0]  mem2_sign_select;                // byte lane that holds the sign
  logic        mem2_extend_byte1;
  logic        mem2_extend_upper;

  always_comb begin
    mem2_low_select = 8'b0000_0001 << mem2_result[2:0];
    mem2_byte1_select = '0;
    mem2_upper_select = '0;
    mem2_sign_select = mem2_unsigned ? 8'b0 : 8'b0000_0001 << mem2_result[2:0];
    mem2_extend_byte1 = 1'b1;
    mem2_extend_upper = 1'b1;
    if (mem2_size == 2'd1) begin
      mem2_low_select = 8'b0000_0001 << {mem2_result[2:1], 1'b0};
      mem2_byte1_select = 4'b0001 << mem2_result[2:1];
      mem2_sign_select = mem2_unsigned ? 8'b0 : 8'b0000_0010 << {mem2_result[2:1], 1'b0};
      mem2_extend_byte1 = 1'b0;
    end else if (mem2_size[1]) begin
      mem2_low_select = 8'b0000_0001 << {mem2_result[2], 2'b00};
      mem2_byte1_select = 4'b0001 << {mem2_result[2], 1'b0};
      mem2_upper_select = 2'b01 << mem2_result[2];
      mem2_sign_select = '0;
      mem2_extend_byte1 = 1'b0;
      mem2_extend_upper = 1'b0;
    end
  end

  logic        wb_valid;
  logic        wb_we;
  logic        wb_is_load;
  logic        wb_from_hold;
  logic [31:0] wb_hold;
  logic [7:0]  wb_low_select;
  logic [3:0]  wb_byte1_select;
  logic [1:0]  wb_upper_select;
  logic [7:0]  wb_sign_select;
  logic        wb_extend_byte1;
  logic        wb_extend_upper;
  logic        wb_sign;
  logic [31:0] wb_aligned;
  logic [31:0] wb_load_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_from_hold <= 1'b0;
    end else begin
      if (!stall) begin
        wb_valid <= mem2_valid;
      end
      wb_from_hold <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      wb_we <= mem2_we;
      wb_rd <= mem2_rd;
      wb_result <= mem2_result;
      wb_is_load <= mem2_is_load;
      wb_low_select <= mem2_low_select;
      wb_byte1_select <= mem2_byte1_select;
      wb_upper_select <= mem2_upper_select;
      wb_sign_select <= mem2_sign_select;
      wb_extend_byte1 <= mem2_extend_byte1;
      wb_extend_upper <= mem2_extend_upper;
    end
  end

  // A later core read may replace the capture register while WB is stalled.
  always_ff @(posedge clk) begin
    if (stall) begin
      wb_hold <= wb_load_value;
    end
  end

  always_comb begin
    wb_aligned = '0;
    wb_sign = 1'b0;
    for (int k = 0; k < 8; k++) begin
      wb_aligned[7:0] = wb_aligned[7:0] | ({8{wb_low_select[k]}} & dmem_capture[8 * k +: 8]);
      wb_sign = wb_sign | (wb_sign_select[k] & dmem_capture[8 * k + 7]);
    end
    for (int j = 0; j < 4; j++) begin
      wb_aligned[15:8] = wb_aligned[15:8] | ({8{wb_byte1_select[j]}} & dmem_capture[16 * j + 8 +: 8]);
    end
    for (int j = 0; j < 2; j++) begin
      wb_aligned[31:16] = wb_aligned[31:16] | ({16{wb_upper_select[j]}} & dmem_capture[32 * j + 16 +: 16]);
    end
    wb_aligned[15:8] = wb_aligned[15:8] | {8{wb_extend_byte1 & wb_sign}};
    wb_aligned[31:16] = wb_aligned[31:16] | {16{wb_extend_upper & wb_sign}};
  end

  assign wb_load_value = wb_from_hold ? wb_hold : wb_aligned;
  assign wb_value = ({32{wb_is_load & ~wb_from_hold}} & wb_aligned)
                  | ({32{wb_is_load & wb_from_hold}} & wb_hold)
                  | ({32{~wb_is_load}} & wb_result);
  assign wb_write = wb_valid && wb_we && !stall;

endmodule
