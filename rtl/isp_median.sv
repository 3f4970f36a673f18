// Four 3x3 median networks with the defect-correction compare.
module isp_median (
  input  logic                clk,
  input  logic                stall,            // copy 3
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic [15:0]         win [5][12],      // for the step in W
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,        // THRESH
  output logic [63:0]         med_beat          // for the step in R1
);

endmodule
