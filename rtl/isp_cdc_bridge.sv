// Four-phase request and acknowledge bridge between hclk and clk.
module isp_cdc_bridge (
  // HOST HALF
  input  logic        hclk,
  input  logic        hrst_n,                   // rst_hclk_n
  input  logic        h_start,                  // one-cycle pulse: a new transfer
  input  logic [15:0] h_addr,
  input  logic [31:0] h_wdata,
  input  logic        h_write,
  output logic        h_idle,                   // armed: no transfer and acknowledge seen low
  output logic        h_done,                   // one-cycle pulse: answer below is valid
  output logic [31:0] h_rdata,
  output logic        h_err,
  output logic        h_comp_reset,             // the compute domain is in reset, as seen here
  input  logic        c_irq,                    // compute domain interrupt level
  output logic        h_irq,

  // COMPUTE HALF
  input  logic        clk,
  input  logic        crst_n,                   // rst_clk_n
  output logic        c_start,                  // one-cycle pulse: a new transfer
  output logic [15:0] c_addr,
  output logic [31:0] c_wdata,
  output logic        c_write,
  input  logic        c_done,                   // one-cycle pulse: answer below is valid
  input  logic [31:0] c_rdata,
  input  logic        c_err
);

  // HANDSHAKE LINES AND RESET STATES
  logic        host_req;                        // hclk: request line
  logic        host_in_reset;                   // hclk: high until the first edge after reset
  logic        comp_ack;                        // clk: acknowledge line
  logic        comp_in_reset;                   // clk: high until the first edge after reset

  // PAYLOADS, NO RESET
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_write;
  logic [31:0] comp_rdata;
  logic        comp_err;

  // ================================================================
  // HOST HALF
  // ================================================================

  logic host_ack_seen;
  logic host_load;
  logic host_answer;
  logic host_abort;

  isp_sync_2ff #(.RESET_VALUE(1'b1)) u_sync_ack (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (comp_ack),
    .q    (host_ack_seen)
  );

  isp_sync_2ff #(.RESET_VALUE(1'b1)) u_sync_comp_reset (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (comp_in_reset),
    .q    (h_comp_reset)
  );

  isp_sync_2ff #(.RESET_VALUE(1'b0)) u_sync_irq (
    .clk  (hclk),
    .rst_n(hrst_n),
    .d    (c_irq),
    .q    (h_irq)
  );

  assign h_idle = !host_req && !host_ack_seen;
  assign host_load = h_start && h_idle;
  assign host_answer = host_req && host_ack_seen;
  assign host_abort = host_req && !host_ack_seen && h_comp_reset;

  // Request payload
  always_ff @(posedge hclk) begin
    if (host_load) begin
      host_addr <= h_addr;
      host_wdata <= h_wdata;
      host_write <= h_write;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      host_req <= 1'b0;
      host_in_reset <= 1'b1;
    end else begin
      host_in_reset <= 1'b0;
      if (host_load) begin
        host_req <= 1'b1;
      end else if (host_answer || host_abort) begin
        host_req <= 1'b0;
      end
    end
  end

  // Answer, read while the acknowledge is seen high
  assign h_done = host_answer || host_abort;
  assign h_rdata = comp_rdata;
  assign h_err = host_abort || comp_err;

  // ================================================================
  // COMPUTE HALF
  // ================================================================

  logic comp_req_seen;
  logic comp_host_reset;
  logic comp_armed;
  logic comp_busy;
  logic comp_go;

  isp_sync_2ff #(.RESET_VALUE(1'b1)) u_sync_req (
    .clk  (clk),
    .rst_n(crst_n),
    .d    (host_req),
    .q    (comp_req_seen)
  );

  isp_sync_2ff #(.RESET_VALUE(1'b1)) u_sync_host_reset (
    .clk  (clk),
    .rst_n(crst_n),
    .d    (host_in_reset),
    .q    (comp_host_reset)
  );

  assign comp_go = comp_armed && comp_req_seen && !comp_ack && !comp_busy && !comp_host_reset;

  // Request capture
  always_ff @(posedge clk) begin
    if (comp_go) begin
      c_addr <= host_addr;
      c_wdata <= host_wdata;
      c_write <= host_write;
    end
  end

  // Answer payload
  always_ff @(posedge clk) begin
    if (c_done) begin
      comp_rdata <= c_rdata;
      comp_err <= c_err;
    end
  end

  // A request that falls while the access is still running means the host half was
  // reset. Raise the acknowledge at once and hold it until the access ends, so that
  // the host half does not re-arm on a low line and take this answer for a new request.
  always_ff @(posedge clk or negedge crst_n) begin
    if (!crst_n) begin
      comp_in_reset <= 1'b1;
      comp_armed <= 1'b0;
      comp_busy <= 1'b0;
      comp_ack <= 1'b0;
      c_start <= 1'b0;
    end else begin
      comp_in_reset <= 1'b0;
      c_start <= comp_go;
      if (!comp_req_seen && !comp_ack) begin
        comp_armed <= 1'b1;
      end
      if (comp_go) begin
        comp_busy <= 1'b1;
      end else if (c_done) begin
        comp_busy <= 1'b0;
      end
      if (c_done) begin
        comp_ack <= 1'b1;
      end else if (comp_busy && !comp_req_seen) begin
        comp_ack <= 1'b1;
      end else if (!comp_req_seen) begin
        comp_ack <= 1'b0;
      end
    end
  end

endmodule
