// One SIMD lane: pre-adder ALU, 18x17 signed multiplier and 40-bit accumulator.
module isp_lane (
  input  logic                clk,
  input  logic                stall,            // copy 3
  input  logic                scan_en,
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  isp_pkg::operand_t   opnd,             // stage O of this lane
  output logic [39:0]         acc               // accumulator, stage X3
);

endmodule
