// Two-entry skid buffer on the sensor stream.
module isp_axis_in (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_user
);

endmodule
