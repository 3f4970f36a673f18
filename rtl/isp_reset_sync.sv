// Reset synchronizer: asynchronous assertion, release after two flops.
module isp_reset_sync (
  input  logic clk,
  input  logic rst_n,                           // raw reset pin
  input  logic test_mode,                       // bypass: the pin drives both outputs
  output logic rst_out_n,                       // asynchronous assertion, synchronous release
  output logic rst_sync_n                       // one flop later, asserts and releases on an edge
);

  logic sync_meta;
  logic sync_out;
  logic sync_mem;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      sync_out <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out <= sync_meta;
    end
  end

  // Keep this stage free of the pin so that the registers it resets never see an
  // assertion away from a clock edge.
  always_ff @(posedge clk) begin
    sync_mem <= sync_out;
  end

  // TEST BYPASS
  assign rst_out_n = test_mode ? rst_n : sync_out;
  assign rst_sync_n = test_mode ? rst_n : sync_mem;

endmodule
