// Control and status registers, interrupt, and the host's memory and coefficient port.
module isp_ctrl #(parameter int LANES = 16) (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic        rst_mem_n,                // synchronous, for the memory port registers
  input  logic        test_mode,

  // HOST REQUESTS FROM THE BRIDGE
  input  logic        c_start,
  input  logic [15:0] c_addr,
  input  logic [31:0] c_wdata,
  input  logic        c_write,
  output logic        c_done,
  output logic [31:0] c_rdata,
  output logic        c_err,

  // CORE MEMORY REQUESTS
  input  logic        core_imem_en,
  input  logic [8:0]  core_imem_addr,
  input  logic        core_dmem_en,
  input  logic        core_dmem_we,
  input  logic [8:0]  core_dmem_addr,
  input  logic [63:0] core_dmem_wdata,
  input  logic [63:0] core_dmem_bm,

  // MEMORY PINS
  output logic        imem_men,
  output logic        imem_wen,
  output logic        imem_ren,
  output logic [8:0]  imem_addr,
  output logic [63:0] imem_din,
  output logic [63:0] imem_bm,
  input  logic [63:0] imem_dout,
  output logic        dmem_men,
  output logic        dmem_wen,
  output logic        dmem_ren,
  output logic [8:0]  dmem_addr,
  output logic [63:0] dmem_din,
  output logic [63:0] dmem_bm,
  input  logic [63:0] dmem_dout,

  // COEFFICIENTS
  output logic        coef_we,
  output logic [5:0]  coef_idx,
  output logic [15:0] coef_wdata,
  input  logic [15:0] coef_rdata,

  // CORE CONTROL AND STATUS
  output logic        core_hold_next,           // core hold in the next cycle
  output logic        restart,
  input  logic        halted,
  input  logic        illegal,
  input  logic [31:0] pc_ex,
  input  logic        pix_busy,
  input  logic [3:0]  conds,
  input  logic [15:0] slot_state,
  input  logic        soft_irq,
  input  logic        err_conflict,
  input  logic        err_row,
  input  logic        err_long,
  input  logic        err_free,
  output logic        irq                       // compute domain level
);

endmodule
