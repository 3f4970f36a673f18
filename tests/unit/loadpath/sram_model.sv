// Bench model of the line-buffer SRAM wrapper, with the kit macro's read and write behaviour.
module isp_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout
);

  logic [63:0] memory [512];

  // The output keeps the last word read until the next enabled read. The
  // benches preload the array, so this block is not an always_ff.
  always @(posedge clk) begin
    if (men && !test_mode) begin
      if (wen) begin
        memory[addr] <= (memory[addr] & ~bm) | (din & bm);
        if (ren) begin
          dout <= (memory[addr] & ~bm) | (din & bm);
        end
      end else if (ren) begin
        dout <= memory[addr];
      end
    end
  end

endmodule
