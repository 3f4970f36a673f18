// Thirty-one 32-bit registers in flip-flops, two read ports and one write port.
module isp_core_regfile (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_addr_a,
  output logic [31:0] read_data_a,
  input  logic [4:0]  read_addr_b,
  output logic [31:0] read_data_b
);

  logic [31:0] regs [32];

  // REGISTERS
  assign regs[0] = '0;

  for (genvar r = 1; r < 32; r++) begin : g_reg
    always_ff @(posedge clk) begin
      if (write_enable && write_addr == 5'(r)) begin
        regs[r] <= write_data;
      end
    end
  end

  // READ PORTS
  assign read_data_a = regs[read_addr_a];
  assign read_data_b = regs[read_addr_b];

endmodule
