// Four-phase request and acknowledge bridge between hclk and clk.
module isp_cdc_bridge (
  // HOST HALF
  input  logic        hclk,
  input  logic        hrst_n,                   // rst_hclk_n
  input  logic        h_start,                  // one-cycle pulse: a new transfer
  input  logic [15:0] h_addr,
  input  logic [31:0] h_wdata,
  input  logic        h_write,
  output logic        h_idle,                   // armed: no transfer and acknowledge seen low
  output logic        h_done,                   // one-cycle pulse: answer below is valid
  output logic [31:0] h_rdata,
  output logic        h_err,
  output logic        h_comp_reset,             // the compute domain is in reset, as seen here
  input  logic        c_irq,                    // compute domain interrupt level
  output logic        h_irq,

  // COMPUTE HALF
  input  logic        clk,
  input  logic        crst_n,                   // rst_clk_n
  output logic        c_start,                  // one-cycle pulse: a new transfer
  output logic [15:0] c_addr,
  output logic [31:0] c_wdata,
  output logic        c_write,
  input  logic        c_done,                   // one-cycle pulse: answer below is valid
  input  logic [31:0] c_rdata,
  input  logic        c_err
);

endmodule
