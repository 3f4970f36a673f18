// Sixty-four coefficient registers with a core port, a host port and per-lane reads.
module isp_coef #(parameter int LANES = 16) (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic        scan_en,
  input  logic        core_we,
  input  logic [5:0]  core_idx,
  input  logic [15:0] core_wdata,
  input  logic        host_we,
  input  logic [5:0]  host_idx,
  input  logic [15:0] host_wdata,
  output logic [15:0] host_rdata,               // coefficient host_idx
  input  logic [5:0]  lane_idx [LANES],
  output logic [15:0] lane_val [LANES]
);

  import isp_pkg::*;

  logic [15:0] coef [NCOEF];

  // WRITE PORTS
  // Writes land one cycle after the request, so that the 64 clock-gate enables
  // start from local registers rather than from the core's strobes. The core
  // writes only with an empty pixel pipeline, so no step can read early.
  logic        core_we_q;
  logic [5:0]  core_idx_q;
  logic [15:0] core_wdata_q;
  logic        host_we_q;
  logic [5:0]  host_idx_q;
  logic [15:0] host_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_we_q <= 1'b0;
      host_we_q <= 1'b0;
    end else begin
      core_we_q <= core_we;
      host_we_q <= host_we;
    end
  end

  always_ff @(posedge clk) begin
    core_idx_q <= core_idx;
    core_wdata_q <= core_wdata;
    host_idx_q <= host_idx;
    host_wdata_q <= host_wdata;
  end

  // REGISTERS
  for (genvar i = 0; i < NCOEF; i++) begin : g_reg
    logic        host_hit;
    logic        core_hit;
    logic        reg_clk;
    logic [15:0] value;

    assign host_hit = host_we_q && host_idx_q == 6'(i);
    assign core_hit = core_we_q && core_idx_q == 6'(i);

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (host_hit || core_hit),
      .test_en (scan_en),
      .gclk    (reg_clk)
    );

    // Both ports may hit one register in a cycle. The host's word is taken,
    // which is the order "core first, then host".
    always_ff @(posedge reg_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (host_hit) begin
        value <= host_wdata_q;
      end else begin
        value <= core_wdata_q;
      end
    end

    assign coef[i] = value;
  end

  // READS
  assign host_rdata = coef[host_idx];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_val[l] = coef[lane_idx[l]];
  end

endmodule
