// Two-dimensional line-buffer address generator.
module isp_agu #(parameter int INDEX = 0) (
  input  logic        clk,
  input  logic        rst_n,                    // rst_mem_n, synchronous
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,                // fields take bits 9:0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,                // zero unless cfg_addr names this generator
  input  logic        advance,                  // the current address was used
  output logic [8:0]  addr,                     // current address, from a register
  output logic        row_start                 // addr is word 0 of its row
);

  import isp_pkg::*;

  localparam logic [11:0] FIELD_BASE = CFG_AGU + 12'(4 * INDEX);
  localparam logic [1:0] FIELD_STRIDE = 2'd1;
  localparam logic [1:0] FIELD_WIDTH = 2'd2;
  localparam logic [1:0] FIELD_HEIGHT = 2'd3;

  // FIELDS
  logic [8:0] base;
  logic [8:0] stride;
  logic [9:0] width;                            // 0 means 512
  logic [9:0] height;                           // 0 means 512

  // POSITION
  logic [9:0] x_left;                           // columns left in the row
  logic [9:0] y_left;                           // rows left in the frame
  logic [8:0] row_base;                         // BASE + y * STRIDE, modulo 512

  // DECODE
  logic       hit;
  logic       write;
  logic [1:0] field;

  assign hit = cfg_addr[11:2] == FIELD_BASE[11:2];
  assign write = cfg_we && hit;
  assign field = cfg_addr[1:0];

  // READ BACK
  always_comb begin
    cfg_rdata = '0;
    if (hit) begin
      case (field)
        2'd0: cfg_rdata[8:0] = base;
        FIELD_STRIDE: cfg_rdata[8:0] = stride;
        FIELD_WIDTH: cfg_rdata[9:0] = width;
        default: cfg_rdata[9:0] = height;
      endcase
    end
  end

  // COUNTER RELOAD VALUES
  // A field write restarts the counters from the values being written, so the
  // reload terms take the write data when the same field is written.
  logic [8:0] base_new;
  logic [9:0] width_new;
  logic [9:0] height_new;
  logic [9:0] x_reload;
  logic [9:0] y_reload;

  assign base_new = (write && field == 2'd0) ? cfg_wdata[8:0] : base;
  assign width_new = (write && field == FIELD_WIDTH) ? cfg_wdata[9:0] : width;
  assign height_new = (write && field == FIELD_HEIGHT) ? cfg_wdata[9:0] : height;
  assign x_reload = (width_new == '0) ? 10'd511 : width_new - 10'd1;
  assign y_reload = (height_new == '0) ? 10'd511 : height_new - 10'd1;

  // FIELD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      stride <= '0;
      width <= '0;
      height <= '0;
    end else if (write) begin
      case (field)
        2'd0: base <= cfg_wdata[8:0];
        FIELD_STRIDE: stride <= cfg_wdata[8:0];
        FIELD_WIDTH: width <= cfg_wdata[9:0];
        default: height <= cfg_wdata[9:0];
      endcase
    end
  end

  // STEPPING
  // The address is kept as a register next to the running row base, so a step
  // is one increment or one stride addition and no multiplier is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_left <= 10'd511;
      y_left <= 10'd511;
      row_base <= '0;
      addr <= '0;
      row_start <= 1'b1;
    end else if (write) begin
      x_left <= x_reload;
      y_left <= y_reload;
      row_base <= base_new;
      addr <= base_new;
      row_start <= 1'b1;
    end else if (advance) begin
      row_start <= x_left == '0;
      if (x_left != '0) begin
        x_left <= x_left - 10'd1;
        addr <= addr + 9'd1;
      end else begin
        x_left <= x_reload;
        if (y_left != '0) begin
          y_left <= y_left - 10'd1;
          row_base <= row_base + stride;
          addr <= row_base + stride;
        end else begin
          y_left <= y_reload;
          row_base <= base;
          addr <= base;
        end
      end
    end
  end

endmodule
