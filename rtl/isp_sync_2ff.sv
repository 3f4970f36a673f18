// Two-flop synchronizer for one level signal.
module isp_sync_2ff #(parameter logic RESET_VALUE = 1'b0) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

endmodule
