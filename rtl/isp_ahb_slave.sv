// AHB-Lite slave that hands each compute-domain access to the bridge.
module isp_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,                   // rst_hclk_n
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        b_start,
  output logic [15:0] b_addr,
  output logic [31:0] b_wdata,
  output logic        b_write,
  input  logic        b_idle,
  input  logic        b_done,
  input  logic [31:0] b_rdata,
  input  logic        b_err,
  input  logic        b_comp_reset
);

  localparam logic [15:0] HOST_STATUS = 16'h303C;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    S_IDLE,                                     // no data phase, or its last cycle
    S_START,                                    // waiting to hand the access to the bridge
    S_WAIT,                                     // waiting for the compute side's answer
    S_ERROR                                     // first cycle of an ERROR response
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        resp_q;
  logic [31:0] rdata_q;
  logic [1:0]  settle_count;
  logic        settled;

  // ADDRESS PHASE DECODE
  logic accept;
  logic size_ok;
  logic mapped;
  logic is_status;
  logic local_error;

  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
  assign size_ok = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign is_status = (ahb_haddr == HOST_STATUS);

  always_comb begin
    case (ahb_haddr[15:12])
      4'h0: mapped = 1'b1;
      4'h1: mapped = 1'b1;
      4'h2: mapped = (ahb_haddr[11:8] == 4'h0);
      4'h3: mapped = (ahb_haddr[11:6] == 6'd0);
      default: mapped = 1'b0;
    endcase
  end

  assign local_error = !size_ok || !mapped;

  // The view of the compute reset starts asserted and needs two edges after our own
  // release to show the real state, so no access is judged before then.
  assign settled = settle_count[1];

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // BRIDGE REQUEST
  assign b_start = (state == S_START) && settled && !b_comp_reset && b_idle;
  assign b_wdata = ahb_hwdata;

  always_ff @(posedge hclk) begin
    if (accept) begin
      b_addr <= ahb_haddr;
      b_write <= ahb_hwrite;
    end
  end

  // DATA PHASE
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= S_IDLE;
      ready_q <= 1'b1;
      resp_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      case (state)
        S_IDLE: begin
          ready_q <= 1'b1;
          resp_q <= 1'b0;
          if (accept) begin
            rdata_q <= 32'd0;
            if (local_error) begin
              state <= S_ERROR;
              ready_q <= 1'b0;
              resp_q <= 1'b1;
            end else if (is_status) begin
              rdata_q[0] <= b_comp_reset;
            end else if (settled && b_comp_reset) begin
              state <= S_ERROR;
              ready_q <= 1'b0;
              resp_q <= 1'b1;
            end else begin
              state <= S_START;
              ready_q <= 1'b0;
            end
          end
        end

        S_START: begin
          if (settled && b_comp_reset) begin
            state <= S_ERROR;
            resp_q <= 1'b1;
          end else if (b_start) begin
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (b_done) begin
            if (b_err) begin
              state <= S_ERROR;
              resp_q <= 1'b1;
            end else begin
              state <= S_IDLE;
              ready_q <= 1'b1;
              if (!b_write) begin
                rdata_q <= b_rdata;
              end
            end
          end
        end

        default: begin
          state <= S_IDLE;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  assign ahb_hrdata = rdata_q;
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;

endmodule
