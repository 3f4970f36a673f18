// Two-dimensional line-buffer address generator.
module isp_agu #(parameter int INDEX = 0) (
  input  logic        clk,
  input  logic        rst_n,                    // rst_mem_n, synchronous
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,                // zero unless cfg_addr names this generator
  input  logic        advance,                  // the current address was used
  output logic [8:0]  addr                      // current address, from a register
);

endmodule
