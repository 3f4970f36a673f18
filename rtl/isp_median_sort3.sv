// Three-input sorter with its three compares side by side.
module isp_median_sort3 (
  input  logic [15:0] a,
  input  logic [15:0] b,
  input  logic [15:0] c,
  output logic [15:0] low,
  output logic [15:0] middle,
  output logic [15:0] high
);

  logic a_over_b;
  logic a_over_c;
  logic b_over_c;

  assign a_over_b = a > b;
  assign a_over_c = a > c;
  assign b_over_c = b > c;

  // Ties pick any of the equal inputs, which gives the same values.
  always_comb begin
    if (!a_over_b && !a_over_c) begin
      low = a;
    end else if (!b_over_c) begin
      low = b;
    end else begin
      low = c;
    end

    if (a_over_b && a_over_c) begin
      high = a;
    end else if (b_over_c) begin
      high = b;
    end else begin
      high = c;
    end

    if (a_over_b) begin
      if (b_over_c) begin
        middle = b;
      end else if (a_over_c) begin
        middle = c;
      end else begin
        middle = a;
      end
    end else begin
      if (a_over_c) begin
        middle = a;
      end else if (b_over_c) begin
        middle = c;
      end else begin
        middle = b;
      end
    end
  end

endmodule
