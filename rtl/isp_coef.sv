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

endmodule
