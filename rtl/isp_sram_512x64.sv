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

  logic mem_enable;
  logic write_enable;
  logic read_enable;

  // SCAN PROTECTION
  assign mem_enable = men & ~test_mode;
  assign write_enable = wen & ~test_mode;
  assign read_enable = ren & ~test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK      (clk),
    .A_MEN      (mem_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (bm),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

endmodule
