// Address generator bench: random configuration and advances against a counter model.
module tb_agu;

  import isp_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  advance = '0;
  logic [31:0] cfg_rdata [4];
  logic [8:0]  addr [4];

  always #5 clk = !clk;

  for (genvar a = 0; a < 4; a++) begin : g_agu
    isp_agu #(.INDEX(a)) u_agu (
      .clk, .rst_n, .cfg_we, .cfg_addr, .cfg_wdata,
      .cfg_rdata(cfg_rdata[a]), .advance(advance[a]), .addr(addr[a])
    );
  end

  // MODEL
  int base [4];
  int stride [4];
  int width [4];
  int height [4];
  int x [4];
  int y [4];
  int errors = 0;
  int advances = 0;
  int wraps = 0;

  function automatic int effective(input int value);
    return value == 0 ? 512 : value;
  endfunction

  function automatic int model_addr(input int a);
    return (base[a] + y[a] * stride[a] + x[a]) % 512;
  endfunction

  function automatic int model_field(input int a, input int field);
    case (field)
      0: return base[a];
      1: return stride[a];
      2: return width[a];
      default: return height[a];
    endcase
  endfunction

  function automatic int random_size();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick < 6) begin
      return $urandom_range(1, 6);
    end else if (pick < 8) begin
      return $urandom_range(0, 1023);
    end
    return 0;
  endfunction

  task automatic check_all();
    for (int a = 0; a < 4; a++) begin
      if (int'(addr[a]) != model_addr(a)) begin
        $error("agu %0d: addr %0d, expected %0d (x %0d y %0d)", a, addr[a], model_addr(a), x[a], y[a]);
        errors++;
      end
    end
  endtask

  // One cycle: check the state left by the last edge, then drive and model the next edge.
  task automatic cycle(input int write_percent, input int advance_percent);
    int a;
    int field;
    int value;
    @(negedge clk);
    check_all();
    cfg_we = 1'b0;
    cfg_addr = 12'h000;
    cfg_wdata = '0;
    advance = '0;

    // read back a random field while nothing is written
    a = $urandom_range(0, 3);
    field = $urandom_range(0, 3);
    cfg_addr = CFG_AGU + 12'(4 * a + field);
    #1;
    for (int other = 0; other < 4; other++) begin
      int expected;
      expected = other == a ? model_field(a, field) : 0;
      if (int'(cfg_rdata[other]) != expected) begin
        $error("agu %0d: read of field %0d of agu %0d gave %0d, expected %0d", other, field, a, cfg_rdata[other], expected);
        errors++;
      end
    end

    if ($urandom_range(0, 99) < write_percent) begin
      value = field < 2 ? $urandom_range(0, 511) : random_size();
      cfg_we = 1'b1;
      cfg_wdata = 32'(value) | 32'($urandom_range(0, 255) << 16);
      case (field)
        0: base[a] = value;
        1: stride[a] = value;
        2: width[a] = value;
        default: height[a] = value;
      endcase
      x[a] = 0;
      y[a] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      if ($urandom_range(0, 99) < advance_percent) begin
        advance[b] = 1'b1;
        if (!(cfg_we && b == a)) begin
          advances++;
          x[b]++;
          if (x[b] == effective(width[b])) begin
            x[b] = 0;
            y[b]++;
            if (y[b] == effective(height[b])) begin
              y[b] = 0;
              wraps++;
            end
          end
        end
      end
    end
  endtask

  task automatic write_field(input int a, input int field, input int value);
    @(negedge clk);
    check_all();
    advance = '0;
    cfg_we = 1'b1;
    cfg_addr = CFG_AGU + 12'(4 * a + field);
    cfg_wdata = 32'(value);
    case (field)
      0: base[a] = value;
      1: stride[a] = value;
      2: width[a] = value;
      default: height[a] = value;
    endcase
    x[a] = 0;
    y[a] = 0;
  endtask

  initial begin
    for (int a = 0; a < 4; a++) begin
      base[a] = 0;
      stride[a] = 0;
      width[a] = 0;
      height[a] = 0;
      x[a] = 0;
      y[a] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // full-size line: width and height 0 mean 512
    write_field(1, 1, 37);
    for (int i = 0; i < 3 * 512; i++) begin
      cycle(0, 100);
    end

    // wrap of x and y on a small frame with a large stride
    write_field(2, 0, 500);
    write_field(2, 1, 300);
    write_field(2, 2, 3);
    write_field(2, 3, 4);
    for (int i = 0; i < 40; i++) begin
      cycle(0, 100);
    end

    // random configuration and advances
    for (int i = 0; i < 20000; i++) begin
      cycle(3, 60);
    end

    @(negedge clk);
    check_all();
    if (wraps < 10) begin
      $error("only %0d frame wraps were exercised", wraps);
      errors++;
    end
    $display("tb_agu: %0d advances, %0d frame wraps, %0d errors", advances, wraps, errors);
    if (errors == 0) begin
      $display("PASS tb_agu");
    end else begin
      $display("FAIL tb_agu");
    end
    $finish;
  end

endmodule
