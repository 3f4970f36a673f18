// Lane bench: directed extremes and random steps against the reference accumulator.
module tb_lane;

  import isp_pkg::*;
  import tb_compute_pkg::*;

  // CLOCK AND PIPELINE
  logic clk = 1'b0;

  always #3.846 clk = !clk;

  logic        stall = 1'b0;
  logic [10:0] stage_valid = '0;
  step_t       stage_step [11];
  operand_t    stage_opnd [11];
  logic [39:0] stage_expect [11];              // exact accumulator after the step, directed items
  logic [10:0] stage_check = '0;
  logic [39:0] acc;

  isp_lane dut (
    .clk         (clk),
    .stall       (stall),
    .scan_en     (1'b0),
    .stage_valid (stage_valid),
    .stage_step  (stage_step),
    .opnd        (stage_opnd[4]),
    .acc         (acc)
  );

  // STIMULUS
  typedef struct {
    logic        valid;
    step_t       step;
    operand_t    opnd;
    logic        check;
    logic [39:0] expect_acc;
  } item_t;

  item_t queue_in [$];
  int    stall_percent = 0;
  int    idle_percent = 20;
  bit    random_on = 1'b0;

  function automatic item_t lane_item(input logic [2:0] op, input logic [15:0] a,
                                      input logic [15:0] b, input logic [15:0] coef,
                                      input logic csgn, input logic add);
    item_t item;
    item.valid = 1'b1;
    item.step = '0;
    item.step.func = FN_PSTEP;
    item.step.acc = add;
    item.opnd.tapa = a;
    item.opnd.tapb = b;
    item.opnd.coef = coef;
    item.opnd.op = op;
    item.opnd.csgn = csgn;
    item.check = 1'b0;
    item.expect_acc = '0;
    return item;
  endfunction

  function automatic item_t checked(input item_t item, input longint value);
    item_t result;
    result = item;
    result.check = 1'b1;
    result.expect_acc = 40'(value);
    return result;
  endfunction

  function automatic item_t random_item();
    item_t item;
    item = lane_item(3'($urandom), pick_pixel(), pick_pixel(), pick_pixel(), 1'($urandom),
                     $urandom_range(0, 9) < 7);
    item.valid = $urandom_range(0, 99) >= idle_percent;
    item.step.step = 3'($urandom);
    item.step.push = 1'($urandom);
    case ($urandom_range(0, 19))
      0, 1:    item.step.func = FN_PMED;
      2:       item.step.func = FN_PDPC;
      default: item.step.func = FN_PSTEP;
    endcase
    return item;
  endfunction

  function automatic item_t bubble();
    item_t item;
    item = lane_item(OP_ZERO, '0, '0, '0, 1'b0, 1'b0);
    item.valid = 1'b0;
    return item;
  endfunction

  // MODEL AND PIPELINE SHIFT
  logic [39:0] model_acc = '0;
  logic        model_known = 1'b0;

  always @(posedge clk) begin
    if (!stall) begin
      item_t item;
      if (stage_valid[7] && stage_step[7].func == FN_PSTEP) begin
        model_acc <= ref_acc(model_acc, stage_step[7].acc, stage_opnd[7]);
        model_known <= model_known || !stage_step[7].acc;
      end

      for (int k = 10; k > 0; k--) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_step[k] <= stage_step[k-1];
        stage_opnd[k] <= stage_opnd[k-1];
        stage_check[k] <= stage_check[k-1];
        stage_expect[k] <= stage_expect[k-1];
      end

      if (queue_in.size() != 0) begin
        item = queue_in.pop_front();
      end else if (random_on) begin
        item = random_item();
      end else begin
        item = bubble();
      end
      stage_valid[0] <= item.valid;
      stage_step[0] <= item.step;
      stage_opnd[0] <= item.opnd;
      stage_check[0] <= item.check;
      stage_expect[0] <= item.expect_acc;
    end
    stall <= $urandom_range(0, 99) < stall_percent;
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (stage_valid[8] && stage_step[8].func == FN_PSTEP && model_known) begin
      if (acc === model_acc) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: accumulator %h, model %h", $time, acc, model_acc);
      end
    end
    if (stage_valid[8] && stage_check[8]) begin
      if (acc === stage_expect[8]) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: accumulator %0d, expected %0d", $time, $signed(acc),
                 $signed(stage_expect[8]));
      end
    end
  end

  task automatic drain();
    repeat (40) @(posedge clk);
    wait (queue_in.size() == 0);
    repeat (40) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    for (int k = 0; k < 11; k++) begin
      stage_step[k] = '0;
      stage_opnd[k] = '0;
      stage_expect[k] = '0;
    end

    // Full-scale sum with the largest gain, unsigned.
    queue_in.push_back(checked(lane_item(OP_ADD, 16'd65535, 16'd65535, 16'hFFFF, 1'b0, 1'b0),
                               64'd8589672450));
    // Gain 0.5 on 40000 + 40000: 40000 after a shift of 12.
    queue_in.push_back(checked(lane_item(OP_ADD, 16'd40000, 16'd40000, 16'h0800, 1'b0, 1'b0),
                               64'd163840000));
    // Black level 64 off 1000 at unit gain: 936 after a shift of 12.
    queue_in.push_back(checked(lane_item(OP_SUB, 16'd1000, 16'd64, 16'h1000, 1'b0, 1'b0),
                               64'd3833856));
    // Coefficient -1.0 on 4095, signed.
    queue_in.push_back(checked(lane_item(OP_PASSA, 16'd4095, 16'd7, 16'hF000, 1'b1, 1'b0),
                               -64'sd16773120));
    // The same coefficient read unsigned is 15.0.
    queue_in.push_back(checked(lane_item(OP_PASSA, 16'd4095, 16'd7, 16'hF000, 1'b0, 1'b0),
                               64'd251596800));
    // Signed extremes.
    queue_in.push_back(checked(lane_item(OP_SUB, 16'd0, 16'd65535, 16'h8000, 1'b1, 1'b0),
                               64'd2147450880));
    queue_in.push_back(checked(lane_item(OP_SUB, 16'd0, 16'd65535, 16'hFFFF, 1'b0, 1'b0),
                               -64'sd4294836225));
    queue_in.push_back(checked(lane_item(OP_ABSDIFF, 16'd0, 16'd65535, 16'h7FFF, 1'b1, 1'b0),
                               64'd2147385345));
    queue_in.push_back(checked(lane_item(OP_ABSDIFF, 16'd65535, 16'd1, 16'hFFFF, 1'b1, 1'b0),
                               -64'sd65534));
    queue_in.push_back(checked(lane_item(OP_MIN, 16'd300, 16'd200, 16'h0002, 1'b0, 1'b0),
                               64'd400));
    queue_in.push_back(checked(lane_item(OP_MAX, 16'd300, 16'd200, 16'h0002, 1'b0, 1'b0),
                               64'd600));
    queue_in.push_back(checked(lane_item(OP_PASSB, 16'd300, 16'd200, 16'h0003, 1'b0, 1'b0),
                               64'd600));
    queue_in.push_back(checked(lane_item(OP_ZERO, 16'd300, 16'd200, 16'h0003, 1'b0, 1'b0),
                               64'd0));

    // Sixty-four full-scale products fill the accumulator without overflow.
    for (int n = 0; n < 64; n++) begin
      queue_in.push_back(checked(lane_item(OP_ADD, 16'd65535, 16'd65535, 16'hFFFF, 1'b0,
                                           n != 0), 64'd8589672450 * (n + 1)));
    end
    // The 65th wraps past the signed range of 40 bits.
    queue_in.push_back(checked(lane_item(OP_ADD, 16'd65535, 16'd65535, 16'hFFFF, 1'b0, 1'b1),
                               64'd558328709250));
    // And the negative full scale.
    for (int n = 0; n < 64; n++) begin
      queue_in.push_back(checked(lane_item(OP_SUB, 16'd0, 16'd65535, 16'hFFFF, 1'b0, n != 0),
                                 -64'sd4294836225 * (n + 1)));
    end

    repeat (5) @(posedge clk);
    drain();

    // Directed items again under a random stall.
    stall_percent = 40;
    queue_in.push_back(checked(lane_item(OP_ADD, 16'd65535, 16'd65535, 16'hFFFF, 1'b0, 1'b0),
                               64'd8589672450));
    for (int n = 1; n < 64; n++) begin
      item_t item;
      item = lane_item(OP_ADD, 16'd65535, 16'd65535, 16'hFFFF, 1'b0, 1'b1);
      item.valid = 1'b1;
      if (n % 3 == 0) begin
        queue_in.push_back(bubble());
        queue_in.push_back(lane_item(OP_ADD, 16'd1, 16'd1, 16'hFFFF, 1'b0, 1'b0));
        queue_in[queue_in.size()-1].step.func = FN_PMED;
      end
      queue_in.push_back(checked(item, 64'd8589672450 * (n + 1)));
    end
    drain();

    // Random steps.
    random_on = 1'b1;
    stall_percent = 30;
    repeat (20000) @(posedge clk);
    stall_percent = 0;
    idle_percent = 0;
    repeat (5000) @(posedge clk);
    stall_percent = 70;
    idle_percent = 40;
    repeat (10000) @(posedge clk);
    random_on = 1'b0;
    stall_percent = 0;
    drain();

    $display("tb_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000) begin
      $fatal(1, "tb_lane failed");
    end
    $finish;
  end

endmodule
