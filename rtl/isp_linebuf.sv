// Eight line-buffer SRAMs with slot states, input writer, result writer and window reads.
module isp_linebuf (
  input  logic                clk,
  input  logic                rst_n,            // rst_mem_n, synchronous
  input  logic                test_mode,
  input  logic [1:0]          stall,            // copy 1 west (slots 0-3), copy 2 east (slots 4-7)

  // CONFIGURATION
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,
  output logic [14:0]         rowmap,
  output logic [15:0]         slot_state,
  output logic [7:0]          ring_mask,
  output logic [2:0]          res_slot,
  output logic [1:0]          res_agu,

  // STAGES
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic                issue,            // a step enters A this cycle
  input  isp_pkg::step_t      issue_step,
  input  logic [8:0]          agu_addr [4],

  // WINDOW ROWS, for the step in C
  output logic [63:0]         row_data [5],

  // INPUT WRITER
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic                in_last,
  input  logic                in_user,

  // RESULT WRITER, the step in R2
  input  logic                res_valid,
  input  logic [63:0]         res_data,
  input  logic                res_eol,
  input  logic [8:0]          res_addr,

  // ERRORS, one-cycle pulses
  output logic                err_conflict,
  output logic                err_long,
  output logic                err_free
);

endmodule
