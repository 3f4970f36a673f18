// Lane reduction, rounding, saturation, median select and statistics.
module isp_reduce #(parameter int LANES = 16) (
  input  logic                clk,
  input  logic                rst_n,            // rst_clk_n
  input  logic                scan_en,          // test enable of the stage clock gates
  input  logic                stall,            // copy 3
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic [39:0]         acc [LANES],
  input  logic [63:0]         med_beat,         // for the step in R1
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  output logic [31:0]         cfg_rdata,        // STAT and STATC
  input  logic                cfg_rd,           // a PRD of cfg_addr completes (clears STATC)
  output logic [63:0]         beat              // stage R2 register
);

  import isp_pkg::*;

  localparam int GROUP = LANES / 4;            // lanes a pixel
  localparam int ROWS_SUM = GROUP + 1;         // accumulators and the rounding bit
  localparam int ROUND_W = ACC_W + $clog2(GROUP) + 1;

  // The rounded sum is kept at full width (43 bits at 16 lanes) so that the
  // rounding increment can never wrap a large sum before saturation.

  // STAGE LOADS
  logic r1_load;
  logic r2_load;
  logic stat_load;

  assign r1_load = !stall && stage_valid[8] && stage_step[8].push && stage_step[8].func == FN_PSTEP;
  assign r2_load = !stall && stage_valid[9] && stage_step[9].push;
  assign stat_load = !stall && stage_valid[10] && stage_step[10].push && stage_step[10].dst[DST_STAT];

  // STAGE CLOCK GATES
  // R1 and R2 are clocked only in the cycles in which they load. Their
  // registers keep the same load enables.
  logic r1_clk;
  logic r2_clk;

  isp_clock_gate u_r1_gate (
    .clk     (clk),
    .en      (r1_load),
    .test_en (scan_en),
    .gclk    (r1_clk)
  );

  isp_clock_gate u_r2_gate (
    .clk     (clk),
    .en      (r2_load),
    .test_en (scan_en),
    .gclk    (r2_clk)
  );

  // ROUNDING INCREMENT
  logic [ROUND_W-1:0] round_bit;

  always_comb begin
    round_bit = '0;
    if (stage_step[8].shift != 5'd0) begin
      round_bit[{1'b0, stage_step[8].shift} - 6'd1] = 1'b1;
    end
  end

  // STAGE R1, PIXEL SUMS
  logic [ROUND_W-1:0] r1_sum [4];

  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic [ROUND_W-1:0] row [ROWS_SUM];
    logic [ROUND_W-1:0] part_sum;
    logic [ROUND_W-1:0] part_carry;

    always_comb begin
      for (int k = 0; k < GROUP; k++) begin
        row[k] = ROUND_W'($signed(acc[j + 4*k]));
      end
      row[GROUP] = round_bit;
    end

    // Carry-save chain: at most five lanes and the rounding bit, so four
    // levels of full adders ahead of the one carry-propagate adder.
    always_comb begin
      part_sum = row[0];
      part_carry = '0;
      for (int k = 1; k < ROWS_SUM; k++) begin
        logic [ROUND_W-1:0] next_sum;
        next_sum = part_sum ^ part_carry ^ row[k];
        part_carry = ((part_sum & part_carry) | (part_sum & row[k]) | (part_carry & row[k])) << 1;
        part_sum = next_sum;
      end
    end

    always_ff @(posedge r1_clk) begin
      if (r1_load) begin
        r1_sum[j] <= part_sum + part_carry;
      end
    end
  end

  // SHIFT AND SATURATE
  logic [63:0] lane_beat;

  for (genvar j = 0; j < 4; j++) begin : g_sat
    logic signed [ROUND_W-1:0] shifted;
    logic                      above_u16;
    logic                      above_s16;
    logic                      below_s16;
    logic [15:0]               pixel;

    assign shifted = $signed(r1_sum[j]) >>> stage_step[9].shift;
    assign above_u16 = !shifted[ROUND_W-1] && (|shifted[ROUND_W-2:16]);
    assign above_s16 = !shifted[ROUND_W-1] && (|shifted[ROUND_W-2:15]);
    assign below_s16 = shifted[ROUND_W-1] && !(&shifted[ROUND_W-2:15]);

    always_comb begin
      if (!stage_step[9].sat) begin
        if (shifted[ROUND_W-1]) begin
          pixel = 16'h0000;
        end else if (above_u16) begin
          pixel = 16'hFFFF;
        end else begin
          pixel = shifted[15:0];
        end
      end else begin
        if (above_s16) begin
          pixel = 16'h7FFF;
        end else if (below_s16) begin
          pixel = 16'h8000;
        end else begin
          pixel = shifted[15:0];
        end
      end
    end

    assign lane_beat[16*j +: 16] = pixel;
  end

  // STAGE R2
  always_ff @(posedge r2_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (r2_load) begin
      beat <= (stage_step[9].func == FN_PSTEP) ? lane_beat : med_beat;
    end
  end

  // STATISTICS
  logic [31:0] stat [4];
  logic        stat_signed;

  assign stat_signed = stage_step[10].func == FN_PSTEP && stage_step[10].sat;

  for (genvar j = 0; j < 4; j++) begin : g_stat
    logic [31:0] addend;
    logic        clear;
    logic        stat_clk;
    logic [31:0] value;

    assign addend = {{16{stat_signed & beat[16*j+15]}}, beat[16*j +: 16]};
    assign clear = cfg_rd && cfg_addr == CFG_STATC + 12'(j);

    // Clocked only for a clear or an add, the same enable that the register takes.
    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (clear || stat_load),
      .test_en (scan_en),
      .gclk    (stat_clk)
    );

    // A clear and an add in one cycle leave the addend, as if the clear came first.
    always_ff @(posedge stat_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear || stat_load) begin
        value <= (clear ? 32'd0 : value) + (stat_load ? addend : 32'd0);
      end
    end

    assign stat[j] = value;
  end

  // CONFIGURATION READ
  always_comb begin
    cfg_rdata = '0;
    for (int j = 0; j < 4; j++) begin
      if (cfg_addr == CFG_STAT + 12'(j) || cfg_addr == CFG_STATC + 12'(j)) begin
        cfg_rdata = stat[j];
      end
    end
  end

  // UNUSED
  logic unused_step;

  always_comb begin
    unused_step = cfg_we ^ ^stage_valid[7:0];
    for (int k = 0; k < 8; k++) begin
      unused_step = unused_step ^ ^stage_step[k];
    end
  end

endmodule
