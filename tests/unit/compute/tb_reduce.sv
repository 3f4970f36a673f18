// Reduction bench: rounding and saturation edges, median beats and statistics.
module tb_reduce #(parameter int LANES = 16);

  import isp_pkg::*;
  import tb_compute_pkg::*;

  localparam int GROUP = LANES / 4;

  // CLOCK, RESET AND PIPELINE
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.846 clk = !clk;

  typedef logic [39:0] acc_set_t [LANES];

  logic        stall = 1'b0;
  logic [10:0] stage_valid = '0;
  step_t       stage_step [11];
  acc_set_t    stage_acc [11];
  logic [63:0] stage_med [11];
  logic [63:0] stage_expect [11];
  logic        cfg_rd = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_rdata;
  logic [63:0] beat;

  isp_reduce #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .stage_valid (stage_valid),
    .stage_step  (stage_step),
    .acc         (stage_acc[8]),
    .med_beat    (stage_med[9]),
    .cfg_we      (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_rdata   (cfg_rdata),
    .cfg_rd      (cfg_rd),
    .beat        (beat)
  );

  // STIMULUS
  typedef struct {
    logic        valid;
    step_t       step;
    acc_set_t    acc;
    logic [63:0] med;
    logic [63:0] expect_beat;
  } item_t;

  item_t queue_in [$];
  int    stall_percent = 0;
  int    read_percent = 0;
  bit    random_on = 1'b0;

  function automatic logic [39:0] random_acc();
    case ($urandom_range(0, 5))
      0:       return 40'h7F_FFFF_FFFF;
      1:       return 40'h80_0000_0000;
      2:       return 40'({$urandom, $urandom});
      3:       return 40'($signed(20'($urandom)));
      default: return 40'($urandom_range(0, 1 << 29));
    endcase
  endfunction

  // Pixel j's sum is spread over its lanes, so sums beyond one accumulator are reached.
  function automatic item_t sum_item(input longint sum [4], input logic [4:0] shift,
                                     input logic sat);
    item_t item;
    item.valid = 1'b1;
    item.step = '0;
    item.step.func = FN_PSTEP;
    item.step.push = 1'b1;
    item.step.dst = 3'b100;
    item.step.shift = shift;
    item.step.sat = sat;
    item.med = {$urandom, $urandom};
    for (int j = 0; j < 4; j++) begin
      longint part;
      longint rest;
      part = sum[j] / GROUP;
      rest = sum[j] - part * GROUP;
      for (int k = 0; k < GROUP; k++) begin
        if (rest > 0 && k < rest) begin
          item.acc[j+4*k] = 40'(part + 1);
        end else if (rest < 0 && k < -rest) begin
          item.acc[j+4*k] = 40'(part - 1);
        end else begin
          item.acc[j+4*k] = 40'(part);
        end
      end
      item.expect_beat[16*j +: 16] = ref_round(sum[j], shift, sat);
    end
    return item;
  endfunction

  function automatic item_t edge_item(input longint sum, input logic [4:0] shift,
                                      input logic sat);
    longint sums [4];
    sums[0] = sum;
    sums[1] = -sum;
    sums[2] = sum + 1;
    sums[3] = sum - 1;
    return sum_item(sums, shift, sat);
  endfunction

  function automatic item_t median_item(input logic [2:0] func);
    item_t item;
    item.valid = 1'b1;
    item.step = '0;
    item.step.func = func;
    item.step.push = 1'b1;
    item.step.dst = 3'($urandom);
    item.step.shift = 5'($urandom);
    item.step.sat = 1'($urandom);
    for (int l = 0; l < LANES; l++) begin
      item.acc[l] = random_acc();
    end
    item.med = {$urandom, $urandom};
    item.expect_beat = item.med;
    return item;
  endfunction

  function automatic item_t random_item();
    item_t item;
    if ($urandom_range(0, 9) < 2) begin
      item = median_item(($urandom_range(0, 1) == 0) ? FN_PMED : FN_PDPC);
    end else begin
      longint sums [4];
      acc_set_t accs;
      for (int l = 0; l < LANES; l++) begin
        accs[l] = random_acc();
      end
      for (int j = 0; j < 4; j++) begin
        sums[j] = 0;
        for (int k = 0; k < GROUP; k++) begin
          sums[j] += longint'($signed(accs[j+4*k]));
        end
      end
      item = sum_item(sums, 5'($urandom), 1'($urandom));
      item.acc = accs;
      item.step.dst = 3'($urandom);
    end
    item.step.push = $urandom_range(0, 9) < 7;
    item.step.acc = 1'($urandom);
    item.step.step = 3'($urandom);
    item.valid = $urandom_range(0, 9) < 8;
    return item;
  endfunction

  // MODEL AND PIPELINE SHIFT
  logic [31:0] model_stat [4] = '{default: '0};

  always @(posedge clk) begin
    logic [31:0] next_stat [4];
    next_stat = model_stat;
    for (int j = 0; j < 4; j++) begin
      if (cfg_rd && cfg_addr == CFG_STATC + 12'(j)) begin
        next_stat[j] = '0;
      end
    end
    if (!stall && stage_valid[10] && stage_step[10].push && stage_step[10].dst[DST_STAT]) begin
      for (int j = 0; j < 4; j++) begin
        logic [15:0] pixel;
        pixel = stage_expect[10][16*j +: 16];
        if (stage_step[10].func == FN_PSTEP && stage_step[10].sat) begin
          next_stat[j] += 32'($signed(pixel));
        end else begin
          next_stat[j] += 32'(pixel);
        end
      end
    end
    if (rst_n) begin
      model_stat <= next_stat;
    end

    if (!rst_n) begin
      stage_valid <= '0;
    end else if (!stall) begin
      item_t item;
      for (int k = 10; k > 0; k--) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_step[k] <= stage_step[k-1];
        stage_acc[k] <= stage_acc[k-1];
        stage_med[k] <= stage_med[k-1];
        stage_expect[k] <= stage_expect[k-1];
      end
      if (queue_in.size() != 0) begin
        item = queue_in.pop_front();
      end else if (random_on) begin
        item = random_item();
      end else begin
        item = median_item(FN_PMED);
        item.valid = 1'b0;
      end
      stage_valid[0] <= item.valid;
      stage_step[0] <= item.step;
      stage_acc[0] <= item.acc;
      stage_med[0] <= item.med;
      stage_expect[0] <= item.expect_beat;
    end
    stall <= $urandom_range(0, 99) < stall_percent;
    cfg_rd <= $urandom_range(0, 99) < read_percent;
    cfg_addr <= ($urandom_range(0, 9) == 0) ? 12'($urandom_range(0, 63)) : CFG_STAT + 12'($urandom_range(0, 7));
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (rst_n && stage_valid[10] && stage_step[10].push) begin
      if (beat === stage_expect[10]) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: beat %h, expected %h (shift %0d sat %0d func %0d)", $time, beat,
                 stage_expect[10], stage_step[10].shift, stage_step[10].sat, stage_step[10].func);
      end
    end
    if (rst_n) begin
      logic [31:0] want;
      want = '0;
      if (cfg_addr >= CFG_STAT && cfg_addr < CFG_STAT + 12'd8) begin
        want = model_stat[cfg_addr[1:0]];
      end
      if (cfg_rdata === want) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: cfg_rdata %h at %h, expected %h", $time, cfg_rdata, cfg_addr, want);
      end
    end
  end

  task automatic drain();
    wait (queue_in.size() == 0);
    repeat (40) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    longint big;
    // A falling edge, so that the asynchronous resets act from the start.
    #1;
    rst_n = 1'b0;
    for (int k = 0; k < 11; k++) begin
      stage_step[k] = '0;
      stage_med[k] = '0;
      stage_expect[k] = '0;
      stage_acc[k] = '{default: '0};
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Unsigned and signed limits without a shift.
    for (int sat = 0; sat < 2; sat++) begin
      queue_in.push_back(edge_item(0, 0, 1'(sat)));
      queue_in.push_back(edge_item(65535, 0, 1'(sat)));
      queue_in.push_back(edge_item(65536, 0, 1'(sat)));
      queue_in.push_back(edge_item(32767, 0, 1'(sat)));
      queue_in.push_back(edge_item(32768, 0, 1'(sat)));
      queue_in.push_back(edge_item(-32768, 0, 1'(sat)));
      queue_in.push_back(edge_item(-32769, 0, 1'(sat)));
      // Round half up at a 4.12 gain: 936 + 2047/4096 and 936 + 2048/4096.
      queue_in.push_back(edge_item(936 * 4096 + 2047, 12, 1'(sat)));
      queue_in.push_back(edge_item(936 * 4096 + 2048, 12, 1'(sat)));
      queue_in.push_back(edge_item(-2048, 12, 1'(sat)));
      queue_in.push_back(edge_item(-2049, 12, 1'(sat)));
      queue_in.push_back(edge_item(163840000, 12, 1'(sat)));
      queue_in.push_back(edge_item(-16773120, 12, 1'(sat)));
      queue_in.push_back(edge_item(3833856, 12, 1'(sat)));
      queue_in.push_back(edge_item(1, 1, 1'(sat)));
      queue_in.push_back(edge_item(3, 1, 1'(sat)));
      queue_in.push_back(edge_item(131071, 1, 1'(sat)));
      queue_in.push_back(edge_item(65535, 1, 1'(sat)));
      queue_in.push_back(edge_item(64'sd1 <<< 30, 31, 1'(sat)));
      queue_in.push_back(edge_item((64'sd1 <<< 30) - 1, 31, 1'(sat)));
      // Largest sums the lanes of one pixel can hold.
      big = longint'(GROUP) * ((64'sd1 <<< 39) - 1);
      queue_in.push_back(edge_item(big - 1, 0, 1'(sat)));
      queue_in.push_back(edge_item(big - 1, 31, 1'(sat)));
      queue_in.push_back(edge_item(big - 1, 24, 1'(sat)));
      queue_in.push_back(edge_item(big - 1, 26, 1'(sat)));
      for (int s = 0; s < 32; s++) begin
        queue_in.push_back(edge_item((longint'($urandom_range(0, 1 << 20)) <<< s) % (64'sd1 <<< 38),
                                     5'(s), 1'(sat)));
      end
    end
    // Median beats pass unchanged and are counted zero-extended.
    for (int n = 0; n < 8; n++) begin
      queue_in.push_back(median_item(FN_PMED));
      queue_in[queue_in.size()-1].step.dst = 3'b100;
      queue_in.push_back(median_item(FN_PDPC));
      queue_in[queue_in.size()-1].step.dst = 3'b100;
    end
    drain();

    // Random traffic with STATC clears that meet statistics adds.
    random_on = 1'b1;
    stall_percent = 30;
    read_percent = 20;
    repeat (20000) @(posedge clk);
    stall_percent = 0;
    read_percent = 5;
    repeat (5000) @(posedge clk);
    stall_percent = 60;
    read_percent = 50;
    repeat (10000) @(posedge clk);

    // Reset in the middle of traffic clears the accumulators.
    @(negedge clk);
    rst_n = 1'b0;
    for (int j = 0; j < 4; j++) begin
      model_stat[j] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5000) @(posedge clk);
    random_on = 1'b0;
    stall_percent = 0;
    drain();

    $display("tb_reduce: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) begin
      $fatal(1, "tb_reduce failed");
    end
    $finish;
  end

endmodule
