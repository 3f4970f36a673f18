// Eight-beat output buffer and drain onto the pixel stream.
module isp_axis_out (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        push_user,
  output logic [3:0]  count,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

endmodule
