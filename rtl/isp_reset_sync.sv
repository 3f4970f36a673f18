// Reset synchronizer: asynchronous assertion, release after two flops.
module isp_reset_sync (
  input  logic clk,
  input  logic rst_n,                           // raw reset pin
  input  logic test_mode,                       // bypass: the pin drives both outputs
  output logic rst_out_n,                       // asynchronous assertion, synchronous release
  output logic rst_sync_n                       // one flop later, asserts and releases on an edge
);

endmodule
