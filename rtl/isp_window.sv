// Five-row window with the per-lane step tables and operand selects.
module isp_window #(parameter int LANES = 16) (
  input  logic                clk,
  input  logic                rst_n,            // rst_clk_n
  input  logic                stall,            // copy 3
  input  logic                scan_en,
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic [63:0]         row_data [5],     // for the step in C
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,        // K0 to K3
  input  logic                tab_we,
  input  logic [19:0]         tab_mask,
  input  logic [2:0]          tab_step,
  input  logic [19:0]         tab_entry,
  output logic [5:0]          coef_idx [LANES], // entry of the step in W
  input  logic [15:0]         coef_val [LANES],
  output logic [15:0]         win [5][12],      // window registers, for the median network
  output isp_pkg::operand_t   opnd [LANES]      // stage O registers
);

endmodule
