// Pixel step control pipeline and the four registered stall conditions.
module isp_stall (
  input  logic                clk,
  input  logic                rst_n,            // rst_mem_n, synchronous

  // CORE
  input  logic                step_valid,
  input  isp_pkg::step_t      step_bits,
  input  logic                cfg_we,           // one cycle of core hold after a PCFG
  input  logic                core_hold_next,   // from isp_ctrl: run, single step, host memory cycle
  output logic                pix_busy,
  output logic                load_hold,

  // SLOT STATE FROM THE LINE BUFFERS
  input  logic [14:0]         rowmap,
  input  logic [15:0]         slot_state,
  input  logic [7:0]          ring_mask,
  input  logic [2:0]          res_slot,

  // OUTPUT BUFFER
  input  logic [3:0]          out_count,

  // STALL AND STAGES
  output logic [3:0]          stall,            // one copy a region
  output logic [3:0]          conds,            // input empty, output full, window not ready, core hold
  output logic                err_row,          // a load went ahead on an incomplete or foreign slot
  output logic [10:0]         stage_valid,      // A M C W O T X1 X2 X3 R1 R2 as bits 0 to 10
  output isp_pkg::step_t      stage_step [11]
);

endmodule
