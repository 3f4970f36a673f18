// Latch-based clock gate around the kit's scan-enabled gate cell.
module isp_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK (clk),
    .GATE(en),
    .SCE (test_en),
    .GCLK(gclk)
  );

endmodule
