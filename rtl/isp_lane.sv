// One SIMD lane: pre-adder ALU, 18x17 signed multiplier and 40-bit accumulator.
module isp_lane (
  input  logic                clk,
  input  logic                stall,            // copy 3
  input  logic                scan_en,
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  isp_pkg::operand_t   opnd,             // stage O of this lane
  output logic [39:0]         acc               // accumulator, stage X3
);

  import isp_pkg::*;

  localparam int ALU_W = 18;
  localparam int COEF_W = 17;
  localparam int DIGITS = 9;                   // radix-4 Booth digits of the coefficient
  localparam int ROWS_PP = DIGITS + 1;         // partial products and the sign row

  // Sign-extension constant of the Booth rows: minus the sum of 2^(18+2i) for
  // i = 0 to 8, modulo 2^40. Each row carries its inverted sign bit instead
  // of a sign extension, and this constant takes the difference back out.
  localparam logic [ACC_W-1:0] SIGN_BIAS = ACC_W'(40'h3E_AAAB) << 18;

  // CARRY-SAVE ADDER
  function automatic logic [ACC_W-1:0] csa_sum(input logic [ACC_W-1:0] a,
                                               input logic [ACC_W-1:0] b,
                                               input logic [ACC_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ACC_W-1:0] csa_carry(input logic [ACC_W-1:0] a,
                                                 input logic [ACC_W-1:0] b,
                                                 input logic [ACC_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // LANE STEPS IN O TO X2
  logic [3:0] lane_step;                       // bit k: a valid PSTEP in stage 4+k

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_step[k] = stage_valid[4+k] && stage_step[4+k].func == FN_PSTEP;
    end
  end

  // CLOCK GATE
  logic gate_en;
  logic lane_clk;

  assign gate_en = !stall && (|lane_step);

  isp_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  // The T, X1 and X2 registers load on every gated edge, so a bubble carries
  // stale data. Only the accumulator looks at the step's valid bit.

  // STAGE T
  operand_t t_opnd;

  always_ff @(posedge lane_clk) begin
    t_opnd <= opnd;
  end

  // ALU
  logic signed [ALU_W-1:0] tap_a;
  logic signed [ALU_W-1:0] tap_b;
  logic [PIX_W:0]          a_plus_b;
  logic [PIX_W-1:0]        a_minus_b;
  logic [PIX_W-1:0]        b_minus_a;
  logic                    a_below_b;
  logic signed [ALU_W-1:0] alu_result;

  assign tap_a = {2'b00, t_opnd.tapa};
  assign tap_b = {2'b00, t_opnd.tapb};

  isp_lane_addsub u_addsub (
    .a         (t_opnd.tapa),
    .b         (t_opnd.tapb),
    .sum       (a_plus_b),
    .a_minus_b (a_minus_b),
    .b_minus_a (b_minus_a),
    .a_below_b (a_below_b)
  );

  // The 16-bit differences are sign-extended by the borrow.
  always_comb begin
    case (t_opnd.op)
      OP_ADD:     alu_result = {1'b0, a_plus_b};
      OP_SUB:     alu_result = {{2{a_below_b}}, a_minus_b};
      OP_MIN:     alu_result = a_below_b ? tap_a : tap_b;
      OP_MAX:     alu_result = a_below_b ? tap_b : tap_a;
      OP_ABSDIFF: alu_result = {2'b00, a_below_b ? b_minus_a : a_minus_b};
      OP_PASSA:   alu_result = tap_a;
      OP_PASSB:   alu_result = tap_b;
      default:    alu_result = '0;
    endcase
  end

  // STAGE X1
  logic [ALU_W-1:0]  x1_alu;
  logic [COEF_W-1:0] x1_coef;

  always_ff @(posedge lane_clk) begin
    x1_alu <= alu_result;
    x1_coef <= {t_opnd.csgn & t_opnd.coef[15], t_opnd.coef};
  end

  // BOOTH PARTIAL PRODUCTS
  logic [COEF_W:0]  multiplier;                // coefficient sign-extended to an even width
  logic [ALU_W:0]   mcand_1x;
  logic [ALU_W:0]   mcand_2x;
  logic [ACC_W-1:0] pp_row [ROWS_PP];

  assign multiplier = {x1_coef[COEF_W-1], x1_coef};
  assign mcand_1x = {x1_alu[ALU_W-1], x1_alu};
  assign mcand_2x = {x1_alu, 1'b0};

  always_comb begin
    logic [ACC_W-1:0] neg_bits;
    neg_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic low;
      logic mid;
      logic high;
      logic one;
      logic two;
      logic [ALU_W:0] magnitude;
      logic [ALU_W:0] pattern;

      low = (i == 0) ? 1'b0 : multiplier[2*i-1];
      mid = multiplier[2*i];
      high = multiplier[2*i+1];
      one = mid ^ low;
      two = (high & ~mid & ~low) | (~high & mid & low);
      magnitude = ({(ALU_W+1){one}} & mcand_1x) | ({(ALU_W+1){two}} & mcand_2x);
      pattern = magnitude ^ {(ALU_W+1){high}};
      pp_row[i] = ACC_W'({~pattern[ALU_W], pattern[ALU_W-1:0]}) << (2 * i);
      neg_bits[2*i] = high;
    end
    pp_row[DIGITS] = neg_bits | SIGN_BIAS;
  end

  // CARRY-SAVE TREE, TEN ROWS TO TWO
  logic [ACC_W-1:0] level1 [7];
  logic [ACC_W-1:0] level2 [5];
  logic [ACC_W-1:0] level3 [4];
  logic [ACC_W-1:0] level4 [3];
  logic [ACC_W-1:0] tree_sum;
  logic [ACC_W-1:0] tree_carry;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      level1[2*k] = csa_sum(pp_row[3*k], pp_row[3*k+1], pp_row[3*k+2]);
      level1[2*k+1] = csa_carry(pp_row[3*k], pp_row[3*k+1], pp_row[3*k+2]);
    end
    level1[6] = pp_row[9];

    for (int k = 0; k < 2; k++) begin
      level2[2*k] = csa_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k+1] = csa_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[4] = level1[6];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    tree_sum = csa_sum(level4[0], level4[1], level4[2]);
    tree_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  // STAGE X2
  logic [ACC_W-1:0] x2_sum;
  logic [ACC_W-1:0] x2_carry;

  logic             x2_acc;                     // ACC of the step in X2, kept at the lane

  always_ff @(posedge lane_clk) begin
    x2_sum <= tree_sum;
    x2_carry <= tree_carry;
    x2_acc <= stage_step[6].acc;
  end

  // ACCUMULATE
  logic [ACC_W-1:0] acc_base;
  logic [ACC_W-1:0] final_sum;
  logic [ACC_W-1:0] final_carry;

  assign acc_base = x2_acc ? acc : '0;
  assign final_sum = csa_sum(x2_sum, x2_carry, acc_base);
  assign final_carry = csa_carry(x2_sum, x2_carry, acc_base);

  // STAGE X3
  always_ff @(posedge lane_clk) begin
    if (lane_step[3]) begin
      acc <= final_sum + final_carry;
    end
  end

  // UNUSED
  logic unused_step;

  always_comb begin
    unused_step = ^stage_valid[3:0] ^ ^stage_valid[10:8];
    for (int k = 0; k < 11; k++) begin
      unused_step = unused_step ^ ^stage_step[k];
    end
  end

endmodule
