// Two hardware loops, with a fetch-side copy of the counts for loop-back prediction.
module isp_core_hwloop (
  input  logic        clk,
  input  logic        rst_n,                   // synchronous
  input  logic        restart,

  // FETCH
  input  logic [11:0] fetch_pc,
  input  logic        fetch_advance,           // the instruction at fetch_pc moves on
  output logic [1:0]  fetch_tag,               // fetch_pc ends loop 0 or loop 1
  output logic        loop_back,
  output logic [11:0] loop_start,
  input  logic        flush,                   // fetch restarts: reload the fetch counts

  // EXECUTE
  input  logic        retire,                  // an instruction leaves EX
  input  logic [1:0]  retire_tag,
  input  logic        setup,                   // LP.SETUP leaves EX
  input  logic        setup_loop,
  input  logic [11:0] setup_start,
  input  logic [11:0] setup_end,
  input  logic [31:0] setup_count
);

  logic [11:0] start_pc [2];
  logic [11:0] end_pc [2];
  logic [31:0] count [2];                      // architectural, updated from EX
  logic [31:0] count_next [2];
  logic [31:0] fetch_count [2];                // runs ahead in fetch
  logic [1:0]  fetch_hit;
  logic [1:0]  fetch_more;

  // FETCH PREDICTION
  for (genvar l = 0; l < 2; l++) begin : g_hit
    assign fetch_hit[l] = fetch_pc == end_pc[l] && fetch_count[l] != 32'd0;
    assign fetch_more[l] = fetch_count[l][31:1] != 31'd0;
  end

  // Loop 0 is the inner loop and wins if both end on one instruction.
  assign fetch_tag[0] = fetch_hit[0];
  assign fetch_tag[1] = fetch_hit[1] & ~fetch_hit[0];
  assign loop_back = (fetch_tag[0] & fetch_more[0]) | (fetch_tag[1] & fetch_more[1]);
  assign loop_start = fetch_tag[0] ? start_pc[0] : start_pc[1];

  // LOOP REGISTERS
  // A count of 0 is kept as it is: the loop is then inactive and its body
  // runs once, which is what a count of 1 gives.
  for (genvar l = 0; l < 2; l++) begin : g_loop
    logic setup_this;

    assign setup_this = setup && setup_loop == 1'(l);

    always_comb begin
      count_next[l] = count[l];
      if (setup_this) begin
        count_next[l] = setup_count;
      end else if (retire && retire_tag[l]) begin
        count_next[l] = count[l] - 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_this) begin
        start_pc[l] <= setup_start;
        end_pc[l] <= setup_end;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        count[l] <= '0;
        fetch_count[l] <= '0;
      end else begin
        count[l] <= count_next[l];
        if (flush) begin
          fetch_count[l] <= count_next[l];
        end else if (fetch_advance && fetch_tag[l]) begin
          fetch_count[l] <= fetch_count[l] - 32'd1;
        end
      end
    end
  end

endmodule
