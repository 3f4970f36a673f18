// RV32I five-stage core with hardware loops and pixel-step dispatch.
module isp_core (
  input  logic        clk,
  input  logic        rst_n,                    // rst_mem_n, used as a synchronous reset
  input  logic        stall,                    // global stall, copy 0
  input  logic        restart,                  // one-cycle pulse: PC to 0, leave the halted state

  // INSTRUCTION MEMORY, read data straight from the SRAM pins
  output logic        imem_en,                  // already gated by stall
  output logic [8:0]  imem_addr,
  input  logic [63:0] imem_rdata,

  // DATA MEMORY
  output logic        dmem_en,                  // already gated by stall
  output logic        dmem_we,
  output logic [8:0]  dmem_addr,
  output logic [63:0] dmem_wdata,
  output logic [63:0] dmem_bm,
  input  logic [63:0] dmem_rdata,

  // STATUS
  output logic        halted,
  output logic        illegal,                  // one-cycle pulse when an illegal instruction halts the core
  output logic [31:0] pc_ex,

  // PIXEL SIDE
  output logic        step_valid,               // EX holds a step that issues unless stall is high
  output logic [24:0] step_bits,                // instruction bits 31:7
  output logic        cfg_we,                   // PCFG, qualified by stall
  output logic [11:0] cfg_addr,                 // PCFG and PRD address
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,                // PRD data, combinational from cfg_addr
  output logic        cfg_re,                   // PRD, qualified by stall
  output logic        tab_we,                   // PTAB, qualified by stall
  output logic [19:0] tab_mask,
  output logic [2:0]  tab_step,
  output logic [19:0] tab_entry,
  output logic        coef_we,                  // PCOEF, qualified by stall
  output logic [5:0]  coef_idx,
  output logic [15:0] coef_wdata,
  output logic        soft_irq,                 // PIRQ, qualified by stall
  input  logic        pix_busy,                 // a step between A and R2
  input  logic        load_hold                 // the EX step must wait for result writes
);

endmodule
