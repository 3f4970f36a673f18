// Median bench: PMED and PDPC beats against a sort of the same neighbourhood.
module tb_median;

  import isp_pkg::*;
  import tb_compute_pkg::*;

  // CLOCK AND PIPELINE
  logic clk = 1'b0;

  always #3.846 clk = !clk;

  typedef logic [15:0] window_t [5][12];

  logic        stall = 1'b0;
  logic [10:0] stage_valid = '0;
  step_t       stage_step [11];
  window_t     stage_win [11];
  logic [63:0] stage_expect [11];
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [63:0] med_beat;

  isp_median dut (
    .clk         (clk),
    .stall       (stall),
    .stage_valid (stage_valid),
    .stage_step  (stage_step),
    .win         (stage_win[3]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .med_beat    (med_beat)
  );

  // STIMULUS
  typedef struct {
    logic    valid;
    step_t   step;
    window_t win;
  } item_t;

  item_t queue_in [$];
  int    stall_percent = 0;
  int    write_percent = 0;
  int    spread = 65535;
  bit    random_on = 1'b0;

  function automatic window_t random_window();
    window_t w;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 12; c++) begin
        if (spread == 65535) begin
          w[r][c] = pick_pixel();
        end else begin
          w[r][c] = 16'($urandom_range(0, spread));
        end
      end
    end
    return w;
  endfunction

  function automatic item_t random_item();
    item_t item;
    item.valid = $urandom_range(0, 9) < 8;
    item.step = '0;
    item.step.step = 3'($urandom);
    item.step.push = 1'($urandom);
    item.step.acc = 1'($urandom);
    item.step.shift = 5'($urandom);
    case ($urandom_range(0, 4))
      0, 1:    item.step.func = FN_PMED;
      2, 3:    item.step.func = FN_PDPC;
      default: item.step.func = FN_PSTEP;
    endcase
    item.win = random_window();
    return item;
  endfunction

  // A defect: the centre of pixel j stands off its same-colour neighbours by `offset`.
  function automatic item_t defect_item(input logic [15:0] level, input int offset);
    item_t item;
    item.valid = 1'b1;
    item.step = '0;
    item.step.func = FN_PDPC;
    item.step.push = 1'b1;
    for (int r = 0; r < 5; r++) begin
      for (int c = 0; c < 12; c++) begin
        item.win[r][c] = 16'(int'(level) + $urandom_range(0, 2));
      end
    end
    for (int j = 0; j < 4; j++) begin
      item.win[2][4+j] = 16'(int'(level) + offset);
    end
    return item;
  endfunction

  // MODEL AND PIPELINE SHIFT
  logic [15:0] model_thresh = '0;
  bit          write_pending = 1'b0;
  logic [15:0] write_value = '0;

  always @(posedge clk) begin
    if (!stall) begin
      item_t item;
      for (int k = 10; k > 0; k--) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_step[k] <= stage_step[k-1];
        stage_win[k] <= stage_win[k-1];
        stage_expect[k] <= stage_expect[k-1];
      end
      // THRESH is sampled as the step in W moves to O.
      stage_expect[4] <= ref_med_beat(stage_win[3], stage_step[3].func == FN_PDPC, model_thresh);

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
      stage_win[0] <= item.win;
    end
    if (cfg_we && cfg_addr == CFG_THRESH) begin
      model_thresh <= cfg_wdata[15:0];
    end

    stall <= $urandom_range(0, 99) < stall_percent;
    if (write_pending) begin
      cfg_we <= 1'b1;
      cfg_addr <= CFG_THRESH;
      cfg_wdata <= {16'h0000, write_value};
      write_pending = 1'b0;
    end else begin
      cfg_we <= $urandom_range(0, 99) < write_percent;
      cfg_addr <= ($urandom_range(0, 3) == 0) ? 12'($urandom_range(0, 15)) : CFG_THRESH;
      cfg_wdata <= (spread == 65535) ? $urandom : 32'($urandom_range(0, 2 * spread));
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  bit thresh_known = 1'b0;

  always @(negedge clk) begin
    if (stage_valid[9] && (stage_step[9].func == FN_PMED || stage_step[9].func == FN_PDPC)) begin
      if (med_beat === stage_expect[9]) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: med_beat %h, expected %h (func %0d)", $time, med_beat,
                 stage_expect[9], stage_step[9].func);
      end
    end
    if (thresh_known) begin
      logic [31:0] want;
      want = (cfg_addr == CFG_THRESH) ? {16'h0000, model_thresh} : 32'h0;
      if (cfg_rdata === want) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: cfg_rdata %h, expected %h", $time, cfg_rdata, want);
      end
    end
  end

  task automatic set_thresh(input logic [15:0] value);
    @(negedge clk);
    write_value = value;
    write_pending = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic drain();
    wait (queue_in.size() == 0);
    repeat (20) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    for (int k = 0; k < 11; k++) begin
      stage_step[k] = '0;
      stage_expect[k] = '0;
      stage_win[k] = '{default: '{default: '0}};
    end

    // Defects just inside and just outside the threshold, both signs.
    set_thresh(16'd100);
    thresh_known = 1'b1;
    repeat (12) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      queue_in.push_back(defect_item(16'd1000, 99));
      queue_in.push_back(defect_item(16'd1000, 103));
      queue_in.push_back(defect_item(16'd1000, 160));
      queue_in.push_back(defect_item(16'd1000, -97));
      queue_in.push_back(defect_item(16'd1000, -103));
      queue_in.push_back(defect_item(16'd1000, -900));
      queue_in.push_back(defect_item(16'd65400, 130));
      queue_in.push_back(defect_item(16'd50, -50));
    end
    drain();
    set_thresh(16'd0);
    queue_in.push_back(defect_item(16'd1000, 1));
    queue_in.push_back(defect_item(16'd1000, 0));
    drain();
    set_thresh(16'hFFFF);
    queue_in.push_back(defect_item(16'd0, 65535));
    drain();

    // Random neighbourhoods: full range, then narrow ranges full of ties.
    random_on = 1'b1;
    stall_percent = 30;
    write_percent = 2;
    repeat (10000) @(posedge clk);
    spread = 3;
    repeat (5000) @(posedge clk);
    spread = 40;
    stall_percent = 0;
    repeat (5000) @(posedge clk);
    spread = 65535;
    stall_percent = 70;
    repeat (8000) @(posedge clk);
    random_on = 1'b0;
    stall_percent = 0;
    drain();

    $display("tb_median: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) begin
      $fatal(1, "tb_median failed");
    end
    $finish;
  end

endmodule
