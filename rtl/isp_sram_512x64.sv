// One 512x64 kit SRAM with its BIST inputs tied off.
module isp_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,                // forces every enable low
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,                       // bit write mask
  output logic [63:0] dout
);

endmodule
