// Kogge-Stone sum and both differences of two unsigned pixels for the lane ALU.
module isp_lane_addsub (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [16:0] sum,                      // a + b
  output logic [15:0] a_minus_b,                // modulo 2^16
  output logic [15:0] b_minus_a,                // modulo 2^16
  output logic        a_below_b                 // borrow of a - b
);

  localparam int WIDTH = 16;
  localparam int LEVELS = 4;

  // Tree 0 adds b, tree 1 adds ~b. With a carry in of 1, tree 1 gives a - b.
  // With none it gives a + ~b, which is the complement of b - a, so one tree
  // serves both differences.
  logic [WIDTH-1:0] addend [2];
  logic [WIDTH-1:0] propagate_bit [2];
  logic [WIDTH-1:0] tree_generate [2];          // group terms of bits i down to 0
  logic [WIDTH-1:0] tree_propagate [2];

  assign addend[0] = b;
  assign addend[1] = ~b;

  for (genvar tree = 0; tree < 2; tree++) begin : g_tree
    logic [WIDTH-1:0] group_generate [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    // BIT GENERATE AND PROPAGATE
    assign propagate_bit[tree] = a ^ addend[tree];
    assign group_generate[0] = a & addend[tree];
    assign group_propagate[0] = propagate_bit[tree];

    // PREFIX TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int DISTANCE = 1 << level;

      for (genvar i = 0; i < WIDTH; i++) begin : g_bit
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

    assign tree_generate[tree] = group_generate[LEVELS];
    assign tree_propagate[tree] = group_propagate[LEVELS];
  end

  // SUM
  logic [WIDTH-1:0] sum_generate;
  logic [WIDTH-1:0] sum_carry;

  assign sum_generate = tree_generate[0];
  assign sum_carry = {sum_generate[WIDTH-2:0], 1'b0};
  assign sum = {sum_generate[WIDTH-1], propagate_bit[0] ^ sum_carry};

  // DIFFERENCES
  logic [WIDTH-1:0] diff_generate;
  logic [WIDTH-1:0] diff_propagate;
  logic [WIDTH-1:0] carry_one;                  // carries of a + ~b + 1
  logic [WIDTH-1:0] carry_zero;                 // carries of a + ~b

  assign diff_generate = tree_generate[1];
  assign diff_propagate = tree_propagate[1];
  assign carry_one = {diff_generate[WIDTH-2:0] | diff_propagate[WIDTH-2:0], 1'b1};
  assign carry_zero = {diff_generate[WIDTH-2:0], 1'b0};

  assign a_minus_b = propagate_bit[1] ^ carry_one;
  assign b_minus_a = ~(propagate_bit[1] ^ carry_zero);
  assign a_below_b = ~(diff_generate[WIDTH-1] | diff_propagate[WIDTH-1]);

endmodule
