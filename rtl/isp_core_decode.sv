// Instruction decoder of the core: RV32I, custom-0 pixel steps and custom-1 control.
module isp_core_decode (
  input  logic [31:0] instr,
  output logic        illegal,
  output logic        uses_rs1,
  output logic        uses_rs2,
  output logic        writes_rd,
  output logic [31:0] imm,
  output logic        operand_imm,             // B operand is the immediate
  output logic        subtract,
  output logic [8:0]  result_sel,              // one-hot, see RESULT SELECT
  output logic        shift_left,
  output logic        shift_arith,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_auipc,
  output logic        is_load,
  output logic        is_store,
  output logic        is_step,
  output logic        is_lpsetup,
  output logic        is_pcfg,
  output logic        is_prd,
  output logic        is_psync,
  output logic        is_ptab,
  output logic        is_pcoef,
  output logic        is_pirq,
  output logic        is_halt                  // EBREAK or ECALL
);

  import isp_pkg::*;

  // RESULT SELECT
  localparam int RES_ADD = 0;
  localparam int RES_SLT = 1;
  localparam int RES_SLTU = 2;
  localparam int RES_XOR = 3;
  localparam int RES_OR = 4;
  localparam int RES_AND = 5;
  localparam int RES_SHIFT = 6;
  localparam int RES_CONST = 7;                // LUI, AUIPC and link values, formed in ID
  localparam int RES_CFG = 8;                  // PRD

  // RV32I OPCODES
  localparam logic [6:0] OPC_LUI = 7'b0110111;
  localparam logic [6:0] OPC_AUIPC = 7'b0010111;
  localparam logic [6:0] OPC_JAL = 7'b1101111;
  localparam logic [6:0] OPC_JALR = 7'b1100111;
  localparam logic [6:0] OPC_BRANCH = 7'b1100011;
  localparam logic [6:0] OPC_LOAD = 7'b0000011;
  localparam logic [6:0] OPC_STORE = 7'b0100011;
  localparam logic [6:0] OPC_OPIMM = 7'b0010011;
  localparam logic [6:0] OPC_OP = 7'b0110011;
  localparam logic [6:0] OPC_FENCE = 7'b0001111;
  localparam logic [6:0] OPC_SYSTEM = 7'b1110011;

  logic [6:0] opcode;
  logic [2:0] funct3;
  logic [6:0] funct7;
  logic       funct7_zero;
  logic       funct7_alt;
  logic [2:0] step_func;

  assign opcode = instr[6:0];
  assign funct3 = instr[14:12];
  assign funct7 = instr[31:25];
  assign funct7_zero = funct7 == 7'b0000000;
  assign funct7_alt = funct7 == 7'b0100000;
  assign step_func = instr[14:12];

  // IMMEDIATES
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_b;
  logic [31:0] imm_u;
  logic [31:0] imm_j;

  assign imm_i = {{20{instr[31]}}, instr[31:20]};
  assign imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
  assign imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
  assign imm_u = {instr[31:12], 12'b0};
  assign imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};

  always_comb begin
    illegal = 1'b0;
    uses_rs1 = 1'b0;
    uses_rs2 = 1'b0;
    writes_rd = 1'b0;
    imm = imm_i;
    operand_imm = 1'b0;
    subtract = 1'b0;
    result_sel = '0;
    shift_left = 1'b0;
    shift_arith = 1'b0;
    is_branch = 1'b0;
    is_jal = 1'b0;
    is_jalr = 1'b0;
    is_auipc = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    is_step = 1'b0;
    is_lpsetup = 1'b0;
    is_pcfg = 1'b0;
    is_prd = 1'b0;
    is_psync = 1'b0;
    is_ptab = 1'b0;
    is_pcoef = 1'b0;
    is_pirq = 1'b0;
    is_halt = 1'b0;

    case (opcode)
      OPC_LUI: begin
        writes_rd = 1'b1;
        imm = imm_u;
        result_sel[RES_CONST] = 1'b1;
      end

      OPC_AUIPC: begin
        writes_rd = 1'b1;
        imm = imm_u;
        is_auipc = 1'b1;
        result_sel[RES_CONST] = 1'b1;
      end

      OPC_JAL: begin
        writes_rd = 1'b1;
        imm = imm_j;
        is_jal = 1'b1;
        result_sel[RES_CONST] = 1'b1;
      end

      OPC_JALR: begin
        uses_rs1 = 1'b1;
        writes_rd = 1'b1;
        operand_imm = 1'b1;
        is_jalr = 1'b1;
        result_sel[RES_CONST] = 1'b1;
        illegal = funct3 != 3'b000;
      end

      OPC_BRANCH: begin
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        imm = imm_b;
        is_branch = 1'b1;
        illegal = funct3 == 3'b010 || funct3 == 3'b011;
      end

      OPC_LOAD: begin
        uses_rs1 = 1'b1;
        writes_rd = 1'b1;
        operand_imm = 1'b1;
        is_load = 1'b1;
        result_sel[RES_ADD] = 1'b1;
        illegal = funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111;
      end

      OPC_STORE: begin
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        imm = imm_s;
        operand_imm = 1'b1;
        is_store = 1'b1;
        result_sel[RES_ADD] = 1'b1;
        illegal = funct3[2] || funct3[1:0] == 2'b11;
      end

      OPC_OPIMM, OPC_OP: begin
        uses_rs1 = 1'b1;
        uses_rs2 = opcode == OPC_OP;
        writes_rd = 1'b1;
        operand_imm = opcode == OPC_OPIMM;
        case (funct3)
          3'b000: begin
            result_sel[RES_ADD] = 1'b1;
            subtract = opcode == OPC_OP && funct7_alt;
            illegal = opcode == OPC_OP && !funct7_zero && !funct7_alt;
          end
          3'b001: begin
            result_sel[RES_SHIFT] = 1'b1;
            shift_left = 1'b1;
            illegal = !funct7_zero;
          end
          3'b010: begin
            result_sel[RES_SLT] = 1'b1;
            illegal = opcode == OPC_OP && !funct7_zero;
          end
          3'b011: begin
            result_sel[RES_SLTU] = 1'b1;
            illegal = opcode == OPC_OP && !funct7_zero;
          end
          3'b100: begin
            result_sel[RES_XOR] = 1'b1;
            illegal = opcode == OPC_OP && !funct7_zero;
          end
          3'b101: begin
            result_sel[RES_SHIFT] = 1'b1;
            shift_arith = funct7_alt;
            illegal = !funct7_zero && !funct7_alt;
          end
          3'b110: begin
            result_sel[RES_OR] = 1'b1;
            illegal = opcode == OPC_OP && !funct7_zero;
          end
          default: begin
            result_sel[RES_AND] = 1'b1;
            illegal = opcode == OPC_OP && !funct7_zero;
          end
        endcase
      end

      // FENCE and FENCE.I run as no-ops
      OPC_FENCE: begin
        illegal = funct3[2:1] != 2'b00;
      end

      OPC_SYSTEM: begin
        is_halt = instr == 32'h0000_0073 || instr == 32'h0010_0073;
        illegal = !is_halt;
      end

      OPC_CUSTOM0: begin
        illegal = step_func > FN_PDPC || instr[31];
        is_step = !illegal;
      end

      OPC_CUSTOM1: begin
        case (funct3)
          C1_LPSETUP: begin
            uses_rs1 = 1'b1;
            is_lpsetup = instr[31:20] != 12'd0;
            illegal = !is_lpsetup;
          end
          C1_PCFG: begin
            uses_rs1 = 1'b1;
            is_pcfg = 1'b1;
          end
          C1_PRD: begin
            writes_rd = 1'b1;
            is_prd = 1'b1;
            result_sel[RES_CFG] = 1'b1;
          end
          C1_PSYNC: begin
            is_psync = 1'b1;
          end
          C1_PTAB: begin
            uses_rs1 = 1'b1;
            uses_rs2 = 1'b1;
            is_ptab = 1'b1;
          end
          C1_PCOEF: begin
            uses_rs1 = 1'b1;
            is_pcoef = 1'b1;
          end
          C1_PIRQ: begin
            is_pirq = 1'b1;
          end
          default: begin
            illegal = 1'b1;
          end
        endcase
      end

      default: begin
        illegal = 1'b1;
      end
    endcase

    // An illegal instruction does nothing but halt the core
    if (illegal) begin
      uses_rs1 = 1'b0;
      uses_rs2 = 1'b0;
      writes_rd = 1'b0;
      is_branch = 1'b0;
      is_load = 1'b0;
      is_store = 1'b0;
      is_halt = 1'b0;
    end
  end

endmodule
