// Lane reduction, rounding, saturation, median select and statistics.
module isp_reduce #(parameter int LANES = 16) (
  input  logic                clk,
  input  logic                rst_n,            // rst_clk_n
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

endmodule
