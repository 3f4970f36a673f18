// AHB-Lite slave that hands each compute-domain access to the bridge.
module isp_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,                   // rst_hclk_n
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        b_start,
  output logic [15:0] b_addr,
  output logic [31:0] b_wdata,
  output logic        b_write,
  input  logic        b_idle,
  input  logic        b_done,
  input  logic [31:0] b_rdata,
  input  logic        b_err,
  input  logic        b_comp_reset
);

endmodule
