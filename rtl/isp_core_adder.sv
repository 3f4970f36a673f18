// Kogge-Stone 32-bit adder with carry in.
module isp_core_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        carry_in,
  output logic [31:0] sum
);

  logic [31:0] generate_bit;
  logic [31:0] propagate_bit;
  logic [31:0] group_generate [6];
  logic [31:0] group_propagate [6];
  logic [31:0] carry;

  // BIT GENERATE AND PROPAGATE
  assign generate_bit = a & b;
  assign propagate_bit = a ^ b;

  // The carry in is folded into bit 0, so the prefix tree needs no extra column.
  assign group_generate[0] = {generate_bit[31:1], generate_bit[0] | (propagate_bit[0] & carry_in)};
  assign group_propagate[0] = propagate_bit;

  // PREFIX TREE
  for (genvar level = 0; level < 5; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (i >= DISTANCE) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i]
                                            | (group_propagate[level][i] & group_generate[level][i - DISTANCE]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - DISTANCE];
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  // SUM
  assign carry = {group_generate[5][30:0], carry_in};
  assign sum = propagate_bit ^ carry;

endmodule
