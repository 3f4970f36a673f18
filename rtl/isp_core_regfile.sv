// Thirty-one 32-bit registers in flip-flops, two read ports and one write port.
module isp_core_regfile (
  input  logic        clk,
  input  logic        scan_en,                  // test enable of the register clock gates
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
  // Each register sits behind a clock gate that opens on its own write
  // enable, which it still decodes, so it is clocked only when written.
  assign regs[0] = '0;

  for (genvar r = 1; r < 32; r++) begin : g_reg
    logic        load;
    logic        reg_clk;
    logic [31:0] value;

    assign load = write_enable && write_addr == 5'(r);

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (reg_clk)
    );

    always_ff @(posedge reg_clk) begin
      if (load) begin
        value <= write_data;
      end
    end

    assign regs[r] = value;
  end

  // READ PORTS
  assign read_data_a = regs[read_addr_a];
  assign read_data_b = regs[read_addr_b];

endmodule
