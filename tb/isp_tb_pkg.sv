// Testbench constants and instruction encoders for Pauillac-ISP.
package isp_tb_pkg;

  // HOST ADDRESS MAP
  localparam logic [15:0] IMEM_BASE = 16'h0000;
  localparam logic [15:0] DMEM_BASE = 16'h1000;
  localparam logic [15:0] COEF_BASE = 16'h2000;
  localparam logic [15:0] CTRL = 16'h3000;
  localparam logic [15:0] STATUS = 16'h3004;
  localparam logic [15:0] IRQ_STATUS = 16'h3008;
  localparam logic [15:0] IRQ_ENABLE = 16'h300C;
  localparam logic [15:0] PC = 16'h3010;
  localparam logic [15:0] ERROR = 16'h3014;
  localparam logic [15:0] ID = 16'h3018;
  localparam logic [15:0] CYCLES = 16'h301C;
  localparam logic [15:0] HOST_STATUS = 16'h303C;

  // CONTROL BITS
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_STEP = 32'h2;
  localparam logic [31:0] CTRL_RESTART = 32'h4;
  localparam logic [31:0] CTRL_HOLD_ON_ERROR = 32'h8;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;
  localparam logic [31:0] IRQ_SOFT = 32'h4;
  localparam logic [31:0] ERROR_ALL = 32'h3F;
  localparam logic [31:0] ERROR_SHORT_LINE = 32'h20;

  // TRANSFER OUTCOMES
  localparam int OKAY = 0;
  localparam int FAILED = 1;                   // ERROR response
  localparam int ABORTED = 2;                  // cut by hresetn, no response
  localparam int HUNG = 3;
  localparam int NOT_RUN = 4;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE = 2'd0;
  localparam logic [1:0] HTRANS_BUSY = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ = 2'd3;

  // PIXEL CONFIGURATION ADDRESSES
  localparam int CFG_ROWMAP = 12'h000;
  localparam int CFG_RING = 12'h001;
  localparam int CFG_RESULT = 12'h002;
  localparam int CFG_FREE = 12'h003;
  localparam int CFG_K0 = 12'h004;
  localparam int CFG_BASE0 = 12'h010;
  localparam int CFG_STRIDE0 = 12'h011;
  localparam int CFG_WIDTH0 = 12'h012;
  localparam int CFG_HEIGHT0 = 12'h013;
  localparam int CFG_STAT = 12'h020;
  localparam int CFG_STATC = 12'h024;
  localparam int CFG_SLOTS = 12'h030;
  localparam int CFG_SOF = 12'h031;
  localparam int CFG_WRITER = 12'h032;

  function automatic string outcome_name(int outcome);
    case (outcome)
      OKAY: return "OKAY";
      FAILED: return "ERROR";
      ABORTED: return "aborted";
      HUNG: return "hung";
      default: return "not run";
    endcase
  endfunction

  function automatic string direction_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // RV32I ENCODERS
  function automatic logic [31:0] op_imm(int funct3, int rd, int rs1, int imm);
    logic [11:0] field = imm[11:0];
    return {field, rs1[4:0], funct3[2:0], rd[4:0], 7'h13};
  endfunction

  function automatic logic [31:0] addi(int rd, int rs1, int imm);
    return op_imm(0, rd, rs1, imm);
  endfunction

  function automatic logic [31:0] srli(int rd, int rs1, int shamt);
    return op_imm(5, rd, rs1, shamt & 31);
  endfunction

  function automatic logic [31:0] andi(int rd, int rs1, int imm);
    return op_imm(7, rd, rs1, imm);
  endfunction

  function automatic logic [31:0] lui(int rd, logic [19:0] upper);
    return {upper, rd[4:0], 7'h37};
  endfunction

  function automatic logic [31:0] slti(int rd, int rs1, int imm);
    return op_imm(2, rd, rs1, imm);
  endfunction

  function automatic logic [31:0] sltiu(int rd, int rs1, int imm);
    return op_imm(3, rd, rs1, imm);
  endfunction

  function automatic logic [31:0] op_reg(int funct3, int rd, int rs1, int rs2);
    return {7'h00, rs2[4:0], rs1[4:0], funct3[2:0], rd[4:0], 7'h33};
  endfunction

  function automatic logic [31:0] add(int rd, int rs1, int rs2);
    return op_reg(0, rd, rs1, rs2);
  endfunction

  function automatic logic [31:0] slt(int rd, int rs1, int rs2);
    return op_reg(2, rd, rs1, rs2);
  endfunction

  function automatic logic [31:0] sltu(int rd, int rs1, int rs2);
    return op_reg(3, rd, rs1, rs2);
  endfunction

  function automatic logic [31:0] lw(int rd, int rs1, int imm);
    logic [11:0] field = imm[11:0];
    return {field, rs1[4:0], 3'd2, rd[4:0], 7'h03};
  endfunction

  function automatic logic [31:0] sw(int rs2, int rs1, int imm);
    logic [11:0] field = imm[11:0];
    return {field[11:5], rs2[4:0], rs1[4:0], 3'd2, field[4:0], 7'h23};
  endfunction

  function automatic logic [31:0] branch(int funct3, int rs1, int rs2, int offset);
    logic [12:0] o = offset[12:0];
    return {o[12], o[10:5], rs2[4:0], rs1[4:0], funct3[2:0], o[4:1], o[11], 7'h63};
  endfunction

  function automatic logic [31:0] beq(int rs1, int rs2, int offset);
    return branch(0, rs1, rs2, offset);
  endfunction

  function automatic logic [31:0] bne(int rs1, int rs2, int offset);
    return branch(1, rs1, rs2, offset);
  endfunction

  function automatic logic [31:0] jal(int rd, int offset);
    logic [20:0] o = offset[20:0];
    return {o[20], o[10:1], o[11], o[19:12], rd[4:0], 7'h6F};
  endfunction

  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] FENCE = 32'h0FF0_000F;

  // CUSTOM-1 ENCODERS
  function automatic logic [31:0] custom1(int funct3, int rd, int rs1, int imm);
    logic [11:0] field = imm[11:0];
    return {field, rs1[4:0], funct3[2:0], rd[4:0], 7'h2B};
  endfunction

  function automatic logic [31:0] lpsetup(int loop, int rs1, int words);
    return custom1(0, loop, rs1, words);
  endfunction

  function automatic logic [31:0] pcfg(int addr, int rs1);
    return custom1(1, 0, rs1, addr);
  endfunction

  function automatic logic [31:0] prd(int rd, int addr);
    return custom1(2, rd, 0, addr);
  endfunction

  function automatic logic [31:0] psync();
    return custom1(3, 0, 0, 0);
  endfunction

  function automatic logic [31:0] ptab(int rs1, int rs2);
    return {7'h00, rs2[4:0], rs1[4:0], 3'd4, 5'd0, 7'h2B};
  endfunction

  function automatic logic [31:0] pcoef(int index, int rs1);
    return custom1(5, 0, rs1, index & 63);
  endfunction

  function automatic logic [31:0] pirq();
    return custom1(6, 0, 0, 0);
  endfunction

  // PIXEL STEP ENCODER
  typedef struct {
    int step;
    int ld;
    int func;
    int agu;
    bit acc;
    bit push;
    int dst;                                   // bit 0 output, bit 1 result slot, bit 2 statistics
    bit eol;
    bit sof;
    int shift;
    bit sat;
  } step_fields_t;

  function automatic logic [31:0] pstep(step_fields_t f);
    logic [31:0] word = 32'h0000_000B;
    word[9:7] = f.step[2:0];
    word[11:10] = f.ld[1:0];
    word[14:12] = f.func[2:0];
    word[16:15] = f.agu[1:0];
    word[17] = f.acc;
    word[18] = f.push;
    word[21:19] = f.dst[2:0];
    word[22] = f.eol;
    word[23] = f.sof;
    word[28:24] = f.shift[4:0];
    word[29] = f.sat;
    return word;
  endfunction

  // STEP-TABLE ENTRY
  function automatic logic [19:0] entry(int tapa, int tapb, int op, int coef, bit csgn);
    return {csgn, coef[5:0], op[2:0], tapb[4:0], tapa[4:0]};
  endfunction

  // LANE ARITHMETIC
  // The pixel sum after the shift, rounding half up, and the saturation of the step.
  function automatic logic [15:0] round_saturate(longint sum, int shift, bit sat);
    longint value = sum;
    if (shift > 0) value = (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    if (sat) begin
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
    end else begin
      if (value > 65535) value = 65535;
      if (value < 0) value = 0;
    end
    return value[15:0];
  endfunction

  function automatic longint coef_value(logic [15:0] coef, bit csgn);
    if (csgn) return longint'(signed'(coef));
    return longint'(coef);
  endfunction

endpackage
