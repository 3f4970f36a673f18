// Reference arithmetic of the lane step, the reduction and the median network.
package tb_compute_pkg;

  import isp_pkg::*;

  // LANE
  function automatic longint ref_alu(input logic [2:0] op, input logic [15:0] a,
                                     input logic [15:0] b);
    longint x;
    longint y;
    x = longint'(a);
    y = longint'(b);
    case (op)
      OP_ADD:     return x + y;
      OP_SUB:     return x - y;
      OP_MIN:     return (x < y) ? x : y;
      OP_MAX:     return (x > y) ? x : y;
      OP_ABSDIFF: return (x > y) ? x - y : y - x;
      OP_PASSA:   return x;
      OP_PASSB:   return y;
      default:    return 0;
    endcase
  endfunction

  function automatic longint ref_coef(input logic csgn, input logic [15:0] c);
    if (csgn) begin
      return longint'($signed(c));
    end
    return longint'(c);
  endfunction

  function automatic logic [39:0] ref_acc(input logic [39:0] acc, input logic add,
                                          input operand_t op);
    longint product;
    product = ref_alu(op.op, op.tapa, op.tapb) * ref_coef(op.csgn, op.coef);
    if (add) begin
      return acc + 40'(product);
    end
    return 40'(product);
  endfunction

  // REDUCTION
  function automatic logic [15:0] ref_round(input longint sum, input logic [4:0] shift,
                                            input logic sat);
    longint value;
    value = sum;
    if (shift != 0) begin
      value = (value + (64'sd1 <<< (shift - 1))) >>> shift;
    end
    if (!sat) begin
      if (value < 0) begin
        return 16'h0000;
      end
      if (value > 65535) begin
        return 16'hFFFF;
      end
    end else begin
      if (value < -32768) begin
        return 16'h8000;
      end
      if (value > 32767) begin
        return 16'h7FFF;
      end
    end
    return value[15:0];
  endfunction

  // MEDIAN
  function automatic logic [15:0] ref_median9(input logic [15:0] v [9]);
    logic [15:0] s [9];
    s = v;
    for (int i = 0; i < 9; i++) begin
      for (int k = 0; k < 8 - i; k++) begin
        if (s[k] > s[k+1]) begin
          logic [15:0] t;
          t = s[k];
          s[k] = s[k+1];
          s[k+1] = t;
        end
      end
    end
    return s[4];
  endfunction

  function automatic logic [63:0] ref_med_beat(input logic [15:0] w [5][12], input logic dpc,
                                               input logic [15:0] thresh);
    logic [63:0] beat;
    for (int j = 0; j < 4; j++) begin
      logic [15:0] v [9];
      logic [15:0] m;
      logic [15:0] p;
      int          diff;
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          if (dpc) begin
            v[3*r+c] = w[2*r][2+j+2*c];
          end else begin
            v[3*r+c] = w[1+r][3+j+c];
          end
        end
      end
      m = ref_median9(v);
      p = w[2][4+j];
      diff = int'(p) - int'(m);
      if (diff < 0) begin
        diff = -diff;
      end
      if (dpc && diff <= int'(thresh)) begin
        beat[16*j +: 16] = p;
      end else begin
        beat[16*j +: 16] = m;
      end
    end
    return beat;
  endfunction

  // STIMULUS
  function automatic logic [15:0] pick_pixel();
    case ($urandom_range(0, 7))
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return 16'(16'hFFFF - $urandom_range(0, 3));
      3:       return 16'($urandom_range(0, 4095));
      default: return 16'($urandom);
    endcase
  endfunction

endpackage
