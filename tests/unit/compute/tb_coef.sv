// Coefficient bench: core and host writes that meet, host and lane reads, reset.
module tb_coef #(parameter int LANES = 16);

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.846 clk = !clk;

  logic        core_we = 1'b0;
  logic [5:0]  core_idx = '0;
  logic [15:0] core_wdata = '0;
  logic        host_we = 1'b0;
  logic [5:0]  host_idx = '0;
  logic [15:0] host_wdata = '0;
  logic [15:0] host_rdata;
  logic [5:0]  lane_idx [LANES];
  logic [15:0] lane_val [LANES];

  isp_coef #(.LANES(LANES)) dut (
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
    .lane_idx   (lane_idx),
    .lane_val   (lane_val)
  );

  // MODEL
  logic [15:0] model [64] = '{default: '0};
  int          collisions = 0;
  int          write_percent = 30;
  int          collide_percent = 30;

  // Writes land one cycle after their request.
  logic        core_we_q = 1'b0;
  logic [5:0]  core_idx_q;
  logic [15:0] core_wdata_q;
  logic        host_we_q = 1'b0;
  logic [5:0]  host_idx_q;
  logic [15:0] host_wdata_q;

  always @(posedge clk) begin
    if (rst_n) begin
      if (core_we_q) begin
        model[core_idx_q] <= core_wdata_q;
      end
      // Host second, so it stands when both write one register.
      if (host_we_q) begin
        model[host_idx_q] <= host_wdata_q;
      end
      if (core_we && host_we && core_idx == host_idx) begin
        collisions++;
      end
      core_we_q <= core_we;
      core_idx_q <= core_idx;
      core_wdata_q <= core_wdata;
      host_we_q <= host_we;
      host_idx_q <= host_idx;
      host_wdata_q <= host_wdata;
    end else begin
      core_we_q <= 1'b0;
      host_we_q <= 1'b0;
    end

    begin
      logic [5:0] index;
      index = 6'($urandom);
      core_we <= $urandom_range(0, 99) < write_percent;
      host_we <= $urandom_range(0, 99) < write_percent;
      core_idx <= index;
      host_idx <= ($urandom_range(0, 99) < collide_percent) ? index : 6'($urandom);
      core_wdata <= 16'($urandom);
      host_wdata <= 16'($urandom);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_idx[l] <= 6'($urandom);
    end
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (host_rdata === model[host_idx]) begin
      passed++;
    end else begin
      failed++;
      $display("ERROR %0t: host read %0d gave %h, expected %h", $time, host_idx, host_rdata,
               model[host_idx]);
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_val[l] === model[lane_idx[l]]) begin
        passed++;
      end else begin
        failed++;
        $display("ERROR %0t: lane %0d read %0d gave %h, expected %h", $time, l, lane_idx[l],
                 lane_val[l], model[lane_idx[l]]);
      end
    end
  end

  // SEQUENCE
  initial begin
    // A falling edge, so that the asynchronous resets act from the start.
    #1;
    rst_n = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_idx[l] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (5000) @(posedge clk);
    collide_percent = 90;
    write_percent = 80;
    repeat (2000) @(posedge clk);

    // Reset with writes going on.
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    model = '{default: '0};
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    write_percent = 10;
    repeat (3000) @(posedge clk);

    $display("tb_coef: %0d collisions", collisions);
    $display("tb_coef: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || collisions < 100) begin
      $fatal(1, "tb_coef failed");
    end
    $finish;
  end

endmodule
