// Shared widths, opcodes and the pixel step format of Pauillac-ISP.
package isp_pkg;

  // SIZES
  localparam int PIX_W = 16;
  localparam int WORD_W = 64;
  localparam int LB_AW = 9;                    // words a line buffer
  localparam int SLOTS = 8;
  localparam int ROWS = 5;
  localparam int COLS = 12;
  localparam int STEPS = 8;                    // step-table entries a lane
  localparam int NCOEF = 64;
  localparam int ENTRY_W = 20;
  localparam int ACC_W = 40;
  localparam int SUM_W = 42;
  localparam int OUT_DEPTH = 8;

  // OPCODES
  localparam logic [6:0] OPC_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OPC_CUSTOM1 = 7'b0101011;

  // CUSTOM-1 FUNCT3
  localparam logic [2:0] C1_LPSETUP = 3'd0;
  localparam logic [2:0] C1_PCFG = 3'd1;
  localparam logic [2:0] C1_PRD = 3'd2;
  localparam logic [2:0] C1_PSYNC = 3'd3;
  localparam logic [2:0] C1_PTAB = 3'd4;
  localparam logic [2:0] C1_PCOEF = 3'd5;
  localparam logic [2:0] C1_PIRQ = 3'd6;

  // PIXEL STEP FUNCTIONS
  localparam logic [2:0] FN_PSTEP = 3'd0;
  localparam logic [2:0] FN_PMED = 3'd1;
  localparam logic [2:0] FN_PDPC = 3'd2;

  // WINDOW LOAD MODES
  localparam logic [1:0] LD_NONE = 2'd0;
  localparam logic [1:0] LD_LOAD = 2'd1;
  localparam logic [1:0] LD_LEFT = 2'd2;
  localparam logic [1:0] LD_RIGHT = 2'd3;

  // WINDOW EDGES, SET AT ISSUE
  localparam logic [2:0] EDGE_NONE = 3'd0;
  localparam logic [2:0] EDGE_LEFT = 3'd1;
  localparam logic [2:0] EDGE_RIGHT = 3'd2;
  localparam logic [2:0] EDGE_END = 3'd3;      // mirror right and keep the word read
  localparam logic [2:0] EDGE_START = 3'd4;    // columns 2 to 7 from the kept word

  // LANE ALU OPERATIONS
  localparam logic [2:0] OP_ADD = 3'd0;
  localparam logic [2:0] OP_SUB = 3'd1;
  localparam logic [2:0] OP_MIN = 3'd2;
  localparam logic [2:0] OP_MAX = 3'd3;
  localparam logic [2:0] OP_ABSDIFF = 3'd4;
  localparam logic [2:0] OP_PASSA = 3'd5;
  localparam logic [2:0] OP_PASSB = 3'd6;
  localparam logic [2:0] OP_ZERO = 3'd7;

  // SLOT STATES
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_FILL = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;
  localparam logic [1:0] SLOT_RESULT = 2'd3;

  // PIXEL CONFIGURATION ADDRESSES
  localparam logic [11:0] CFG_ROWMAP = 12'h000;
  localparam logic [11:0] CFG_RING = 12'h001;
  localparam logic [11:0] CFG_RESULT = 12'h002;
  localparam logic [11:0] CFG_FREE = 12'h003;
  localparam logic [11:0] CFG_K0 = 12'h004;
  localparam logic [11:0] CFG_THRESH = 12'h008;
  localparam logic [11:0] CFG_AGU = 12'h010;
  localparam logic [11:0] CFG_STAT = 12'h020;
  localparam logic [11:0] CFG_STATC = 12'h024;
  localparam logic [11:0] CFG_SLOTS = 12'h030;
  localparam logic [11:0] CFG_SOF = 12'h031;
  localparam logic [11:0] CFG_WRITER = 12'h032;

  // PIXEL STEP FIELDS, INSTRUCTION BITS 31:7
  typedef struct packed {
    logic       zero;                          // bit 31
    logic       wrap;                          // 30
    logic       sat;                           // 29
    logic [4:0] shift;                         // 28:24
    logic       sof;                           // 23
    logic       eol;                           // 22
    logic [2:0] dst;                           // 21:19, stats result output
    logic       push;                          // 18
    logic       acc;                           // 17
    logic [1:0] agu;                           // 16:15
    logic [2:0] func;                          // 14:12
    logic [1:0] ld;                            // 11:10
    logic [2:0] step;                          // 9:7
  } step_t;

  localparam int DST_OUT = 0;
  localparam int DST_RES = 1;
  localparam int DST_STAT = 2;

  // STEP-TABLE ENTRY
  typedef struct packed {
    logic       csgn;                          // 19
    logic [5:0] coef;                          // 18:13
    logic [2:0] op;                            // 12:10
    logic [4:0] tapb;                          // 9:5
    logic [4:0] tapa;                          // 4:0
  } entry_t;

  // OPERANDS OF ONE LANE AT STAGE O
  typedef struct packed {
    logic [PIX_W-1:0] tapa;
    logic [PIX_W-1:0] tapb;
    logic [PIX_W-1:0] coef;
    logic [2:0]       op;
    logic             csgn;
  } operand_t;

endpackage
