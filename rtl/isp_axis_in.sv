// Two-entry skid buffer on the sensor stream.
module isp_axis_in (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_user,
  output logic        short_line                // a one-beat line is accepted
);

  // ENTRIES
  logic        ready_q;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        accept;
  logic        take;
  logic        skid_next;
  logic        mid_line;                        // the last accepted beat did not end its line

  // ready_q is cleared by rst_n itself, so tready falls with the reset and no
  // path from the reset tree reaches the port.
  assign s_axis_tready = ready_q;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign take = out_valid && out_ready;
  assign skid_next = skid_valid ? !take : accept && out_valid && !take;
  assign short_line = accept && s_axis_tlast && !mid_line;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (!out_valid || take) begin
        out_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      ready_q <= !skid_next;
    end
  end

  // LINE POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_line <= 1'b0;
    end else if (accept) begin
      mid_line <= !s_axis_tlast;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (!out_valid || take) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
        out_user <= skid_user;
      end else if (accept) begin
        out_data <= s_axis_tdata;
        out_last <= s_axis_tlast;
        out_user <= s_axis_tuser;
      end
    end
    if (!skid_valid && skid_next) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_user <= s_axis_tuser;
    end
  end

endmodule
