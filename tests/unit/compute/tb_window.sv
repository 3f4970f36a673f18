// Window bench: shift and load modes, a mirrored line, step tables and operand selects.
module tb_window #(parameter int LANES = 16);

  import isp_pkg::*;
  import tb_compute_pkg::*;

  localparam int LINE = 32;                    // pixels of the directed line

  // CLOCK, RESET AND PIPELINE
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.846 clk = !clk;

  typedef logic [15:0] window_t [5][12];
  typedef logic [63:0] rows_t [5];
  typedef operand_t    operands_t [LANES];

  logic        stall = 1'b0;
  logic [10:0] stage_valid = '0;
  step_t       stage_step [11];
  rows_t       stage_rows [11];
  operands_t   stage_expect [11];
  int          stage_quad [11];
  entry_t      stage_entry [11][LANES];         // step-table entries as read while the step was in C
  logic        core_we_q = 1'b0;
  logic [5:0]  core_idx_q;
  logic [15:0] core_wdata_q;
  logic        host_we_q = 1'b0;
  logic [5:0]  host_idx_q;
  logic [15:0] host_wdata_q;

  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic        tab_we = 1'b0;
  logic [19:0] tab_mask = '0;
  logic [2:0]  tab_step = '0;
  logic [19:0] tab_entry = '0;
  logic        core_we = 1'b0;
  logic [5:0]  core_idx = '0;
  logic [15:0] core_wdata = '0;
  logic        host_we = 1'b0;
  logic [5:0]  host_idx = '0;
  logic [15:0] host_wdata = '0;
  logic [15:0] host_rdata;
  logic [5:0]  coef_idx [LANES];
  logic [15:0] coef_val [LANES];
  logic [15:0] win [5][12];
  operand_t    opnd [LANES];

  isp_window #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .scan_en     (1'b0),
    .stage_valid (stage_valid),
    .stage_step  (stage_step),
    .row_data    (stage_rows[2]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .tab_we      (tab_we),
    .tab_mask    (tab_mask),
    .tab_step    (tab_step),
    .tab_entry   (tab_entry),
    .coef_idx    (coef_idx),
    .coef_val    (coef_val),
    .win         (win),
    .opnd        (opnd)
  );

  isp_coef #(.LANES(LANES)) u_coef (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .core_we    (core_we),
    .core_idx   (core_idx),
    .core_wdata (core_wdata),
    .host_we    (host_we),
    .host_idx   (host_idx),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata),
    .lane_idx   (coef_idx),
    .lane_val   (coef_val)
  );

  // REFERENCE STATE
  window_t     model_win;
  entry_t      model_table [LANES][8];
  logic [15:0] model_k [4];
  logic [15:0] model_coef [64];

  task automatic clear_model();
    model_win = '{default: '{default: '0}};
    model_table = '{default: '{default: '0}};
    model_k = '{default: '0};
    model_coef = '{default: '0};
  endtask

  function automatic logic [15:0] tap(input window_t w, input logic [4:0] t, input int j);
    return w[t/5][4+j+(t%5)-2];
  endfunction

  function automatic operands_t ref_operands(input window_t w, input logic [2:0] step);
    operands_t result;
    for (int l = 0; l < LANES; l++) begin
      entry_t e;
      e = stage_entry[3][l];
      result[l].tapa = (e.tapa < 25) ? tap(w, e.tapa, l % 4) : 16'h0000;
      if (e.tapb < 25) begin
        result[l].tapb = tap(w, e.tapb, l % 4);
      end else if (e.tapb < 29) begin
        result[l].tapb = model_k[e.tapb-25];
      end else begin
        result[l].tapb = 16'h0000;
      end
      result[l].coef = model_coef[e.coef];
      result[l].op = e.op;
      result[l].csgn = e.csgn;
    end
    return result;
  endfunction

  function automatic window_t ref_load(input window_t w, input logic [1:0] ld, input rows_t rows);
    window_t n;
    n = w;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 8; c++) begin
        n[r][c] = w[r][c+4];
      end
      for (int k = 0; k < 4; k++) begin
        n[r][8+k] = rows[r][16*k +: 16];
      end
      if (ld == LD_LEFT) begin
        n[r][6] = rows[r][47:32];
        n[r][7] = rows[r][31:16];
      end
      if (ld == LD_RIGHT) begin
        n[r][8] = w[r][10];
        n[r][9] = w[r][9];
        n[r][10] = w[r][8];
        n[r][11] = w[r][7];
      end
    end
    return n;
  endfunction

  // STIMULUS
  typedef struct {
    logic  valid;
    step_t step;
    rows_t rows;
    int    quad;
  } item_t;

  item_t queue_in [$];
  int    stall_percent = 0;
  int    write_percent = 0;
  bit    random_on = 1'b0;

  function automatic item_t random_item();
    item_t item;
    item.valid = $urandom_range(0, 9) < 8;
    item.step = '0;
    item.step.step = 3'($urandom);
    item.step.ld = 2'($urandom);
    item.step.push = 1'($urandom);
    item.step.func = ($urandom_range(0, 4) == 0) ? FN_PMED : FN_PSTEP;
    for (int r = 0; r < 5; r++) begin
      item.rows[r] = {pick_pixel(), pick_pixel(), pick_pixel(), pick_pixel()};
    end
    item.quad = -1;
    return item;
  endfunction

  // Line pixel i of row r, for the directed line.
  function automatic logic [15:0] line_pixel(input int r, input int i);
    return 16'(1000 * (r + 1) + i);
  endfunction

  function automatic item_t line_item(input logic [1:0] ld, input int word, input int quad);
    item_t item;
    item.valid = 1'b1;
    item.step = '0;
    item.step.ld = ld;
    item.step.func = FN_PSTEP;
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < 4; k++) begin
        item.rows[r][16*k +: 16] = (ld == LD_RIGHT) ? 16'hDEAD : line_pixel(r, 4 * word + k);
      end
    end
    item.quad = quad;
    return item;
  endfunction

  // MODEL AND PIPELINE SHIFT
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      if (!stall) begin
        item_t item;
        for (int k = 10; k > 0; k--) begin
          stage_valid[k] <= stage_valid[k-1];
          stage_step[k] <= stage_step[k-1];
          stage_rows[k] <= stage_rows[k-1];
          stage_expect[k] <= stage_expect[k-1];
          stage_quad[k] <= stage_quad[k-1];
          stage_entry[k] <= stage_entry[k-1];
        end
        for (int l = 0; l < LANES; l++) begin
          stage_entry[3][l] <= model_table[l][stage_step[2].step];
        end
        stage_expect[4] <= ref_operands(model_win, stage_step[3].step);
        if (stage_valid[2] && stage_step[2].ld != LD_NONE) begin
          model_win <= ref_load(model_win, stage_step[2].ld, stage_rows[2]);
        end

        if (queue_in.size() != 0) begin
          item = queue_in.pop_front();
        end else if (random_on) begin
          item = random_item();
        end else begin
          item = random_item();
          item.valid = 1'b0;
        end
        stage_valid[0] <= item.valid;
        stage_step[0] <= item.step;
        stage_rows[0] <= item.rows;
        stage_quad[0] <= item.quad;
      end

      // Table, constant and coefficient writes land at this edge, after the reads.
      if (tab_we) begin
        for (int l = 0; l < LANES; l++) begin
          if (tab_mask[l]) begin
            model_table[l][tab_step] <= tab_entry;
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (cfg_we && cfg_addr == CFG_K0 + 12'(i)) begin
          model_k[i] <= cfg_wdata[15:0];
        end
      end
      // Coefficient writes land one cycle after their request.
      if (core_we_q) begin
        model_coef[core_idx_q] <= core_wdata_q;
      end
      if (host_we_q) begin
        model_coef[host_idx_q] <= host_wdata_q;
      end
      core_we_q <= core_we;
      core_idx_q <= core_idx;
      core_wdata_q <= core_wdata;
      host_we_q <= host_we;
      host_idx_q <= host_idx;
      host_wdata_q <= host_wdata;
    end

    stall <= $urandom_range(0, 99) < stall_percent;
    tab_we <= $urandom_range(0, 99) < write_percent;
    tab_mask <= ($urandom_range(0, 3) == 0) ? 20'hFFFFF : 20'($urandom);
    tab_step <= 3'($urandom);
    tab_entry <= 20'($urandom);
    cfg_we <= $urandom_range(0, 99) < write_percent;
    cfg_addr <= 12'($urandom_range(0, 11));
    cfg_wdata <= {$urandom};
    core_we <= $urandom_range(0, 99) < 2 * write_percent;
    host_we <= $urandom_range(0, 99) < 2 * write_percent;
    core_idx <= 6'($urandom);
    host_idx <= 6'($urandom);
    core_wdata <= 16'($urandom);
    host_wdata <= 16'($urandom);
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      logic [31:0] want;
      check(win == model_win, "window registers");
      if (stage_valid[3] && stage_step[3].func == FN_PSTEP) begin
        for (int l = 0; l < LANES; l++) begin
          check(coef_idx[l] == stage_entry[3][l].coef,
                $sformatf("coef_idx of lane %0d", l));
        end
      end
      if (stage_valid[4] && stage_step[4].func == FN_PSTEP) begin
        for (int l = 0; l < LANES; l++) begin
          check(opnd[l] == stage_expect[4][l],
                $sformatf("operand of lane %0d: %h, expected %h", l, opnd[l], stage_expect[4][l]));
        end
      end
      want = (cfg_addr >= CFG_K0 && cfg_addr < CFG_K0 + 12'd4) ? {16'h0000, model_k[cfg_addr[1:0]]} : '0;
      check(cfg_rdata == want, "cfg_rdata of K0 to K3");
      check(host_rdata == model_coef[host_idx], "coefficient host read");
    end

    // The directed line: columns 2 to 9 hold pixels 4x - 2 to 4x + 5, mirrored at both ends.
    if (stage_valid[3] && stage_quad[3] >= 0) begin
      for (int r = 0; r < 5; r++) begin
        for (int c = 2; c < 10; c++) begin
          int i;
          i = 4 * stage_quad[3] + c - 4;
          if (i < 0) begin
            i = -i;
          end
          if (i >= LINE) begin
            i = 2 * (LINE - 1) - i;
          end
          check(win[r][c] == line_pixel(r, i),
                $sformatf("line quad %0d row %0d column %0d: %0d, expected %0d",
                          stage_quad[3], r, c, win[r][c], line_pixel(r, i)));
        end
      end
    end
  end

  task automatic drain();
    wait (queue_in.size() == 0);
    repeat (20) @(posedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst_n = 1'b0;
    clear_model();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic directed_line();
    queue_in.push_back(line_item(LD_LEFT, 0, -1));
    for (int x = 0; x < LINE / 4 - 1; x++) begin
      queue_in.push_back(line_item(LD_LOAD, x + 1, x));
      // Further steps of the same quad load nothing.
      queue_in.push_back(line_item(LD_NONE, 0, x));
    end
    queue_in.push_back(line_item(LD_RIGHT, 0, LINE / 4 - 1));
    queue_in.push_back(line_item(LD_NONE, 0, LINE / 4 - 1));
    drain();
  endtask

  // SEQUENCE
  initial begin
    // A falling edge, so that the asynchronous resets act from the start.
    #1;
    rst_n = 1'b0;
    for (int k = 0; k < 11; k++) begin
      stage_step[k] = '0;
      stage_rows[k] = '{default: '0};
      stage_expect[k] = '{default: '0};
      stage_quad[k] = -1;
    end
    clear_model();
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    directed_line();
    stall_percent = 50;
    directed_line();

    // Random steps with table, constant and coefficient writes in flight.
    random_on = 1'b1;
    write_percent = 5;
    stall_percent = 30;
    repeat (10000) @(posedge clk);
    stall_percent = 0;
    write_percent = 20;
    repeat (3000) @(posedge clk);
    stall_percent = 70;
    write_percent = 2;
    repeat (5000) @(posedge clk);
    reset_all();
    repeat (3000) @(posedge clk);
    random_on = 1'b0;
    write_percent = 0;
    stall_percent = 20;
    drain();
    directed_line();

    $display("tb_window: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) begin
      $fatal(1, "tb_window failed");
    end
    $finish;
  end

endmodule
