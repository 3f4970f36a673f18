// Execute-stage arithmetic: adder, set-less-than, shifter, logic and the result select.
module isp_core_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,               // rs2 or the immediate
  input  logic        subtract,
  input  logic        shift_left,
  input  logic        shift_arith,
  input  logic [8:0]  result_sel,
  input  logic [31:0] const_value,
  input  logic [31:0] cfg_value,
  output logic [31:0] result
);

  // ADDER
  logic [31:0] adder_b;
  logic [31:0] sum;

  assign adder_b = subtract ? ~operand_b : operand_b;

  isp_core_adder u_adder (
    .a        (operand_a),
    .b        (adder_b),
    .carry_in (subtract),
    .sum      (sum)
  );

  // SET LESS THAN
  logic less;
  logic less_unsigned;

  assign less_unsigned = operand_a < operand_b;
  assign less = $signed(operand_a) < $signed(operand_b);

  // SHIFTER
  // One right shifter serves all three shifts: a left shift runs on the
  // bit-reversed operand and reverses the result back.
  logic [31:0] shift_in;
  logic        shift_fill;
  logic [31:0] shift_stage [6];
  logic [31:0] shifted;

  for (genvar i = 0; i < 32; i++) begin : g_reverse
    assign shift_in[i] = shift_left ? operand_a[31 - i] : operand_a[i];
    assign shifted[i] = shift_left ? shift_stage[5][31 - i] : shift_stage[5][i];
  end

  assign shift_fill = shift_arith & operand_a[31];
  assign shift_stage[0] = shift_in;

  for (genvar level = 0; level < 5; level++) begin : g_shift
    localparam int DISTANCE = 1 << level;

    assign shift_stage[level + 1] = operand_b[level]
                                  ? {{DISTANCE{shift_fill}}, shift_stage[level][31:DISTANCE]}
                                  : shift_stage[level];
  end

  // RESULT SELECT
  assign result = ({32{result_sel[0]}} & sum)
                | ({32{result_sel[1]}} & {31'b0, less})
                | ({32{result_sel[2]}} & {31'b0, less_unsigned})
                | ({32{result_sel[3]}} & (operand_a ^ operand_b))
                | ({32{result_sel[4]}} & (operand_a | operand_b))
                | ({32{result_sel[5]}} & (operand_a & operand_b))
                | ({32{result_sel[6]}} & shifted)
                | ({32{result_sel[7]}} & const_value)
                | ({32{result_sel[8]}} & cfg_value);

endmodule
