// Five-row window with the per-lane step tables and operand selects.
module isp_window #(parameter int LANES = 16) (
  input  logic                clk,
  input  logic                rst_n,            // rst_clk_n
  input  logic                stall,            // copy 3
  input  logic                scan_en,
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic [2:0]          edge_c,           // for the step in C
  input  logic [63:0]         row_data [5],     // for the step in C
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,        // K0 to K3
  input  logic                tab_we,
  input  logic [19:0]         tab_mask,
  input  logic [2:0]          tab_step,
  input  logic [19:0]         tab_entry,
  output logic [5:0]          coef_idx [LANES], // entry of the step in W
  input  logic [15:0]         coef_val [LANES],
  output logic [15:0]         win [5][12],      // window registers, for the median network
  output isp_pkg::operand_t   opnd [LANES]      // stage O registers
);

  import isp_pkg::*;

  localparam int TAPS = 25;

  // CONSTANTS K0 TO K3
  logic [15:0] k_reg [4];

  for (genvar i = 0; i < 4; i++) begin : g_k
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        k_reg[i] <= '0;
      end else if (cfg_we && cfg_addr == CFG_K0 + 12'(i)) begin
        k_reg[i] <= cfg_wdata[15:0];
      end
    end
  end

  always_comb begin
    cfg_rdata = '0;
    for (int i = 0; i < 4; i++) begin
      if (cfg_addr == CFG_K0 + 12'(i)) begin
        cfg_rdata = {16'h0000, k_reg[i]};
      end
    end
  end

  // WINDOW ROWS
  logic row_load;

  assign row_load = !stall && stage_valid[2] && stage_step[2].ld != LD_NONE;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [15:0] row_reg [COLS];
    logic [15:0] row_next [COLS];
    logic        row_clk;

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (row_load),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    // Taps and medians never read columns 0, 1, 10 and 11 of a step's own
    // window, so the step that ends a pass keeps the word it reads there
    // (pixels 0 and 1 in columns 0 and 1, 2 and 3 in columns 10 and 11), and
    // the next load builds the left edge of the following pass from them.
    always_comb begin
      for (int c = 0; c < 8; c++) begin
        row_next[c] = row_reg[c+4];
      end
      for (int k = 0; k < 4; k++) begin
        row_next[8+k] = row_data[r][16*k +: 16];
      end
      case (edge_c)
        EDGE_LEFT: begin
          row_next[6] = row_data[r][47:32];
          row_next[7] = row_data[r][31:16];
        end
        EDGE_RIGHT: begin
          row_next[8] = row_reg[10];
          row_next[9] = row_reg[9];
          row_next[10] = row_reg[8];
          row_next[11] = row_reg[7];
        end
        EDGE_END: begin
          row_next[0] = row_data[r][15:0];
          row_next[1] = row_data[r][31:16];
          row_next[8] = row_reg[10];
          row_next[9] = row_reg[9];
        end
        EDGE_START: begin
          row_next[2] = row_reg[10];
          row_next[3] = row_reg[1];
          row_next[4] = row_reg[0];
          row_next[5] = row_reg[1];
          row_next[6] = row_reg[10];
          row_next[7] = row_reg[11];
        end
        default: begin
        end
      endcase
    end

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_reg <= '{default: '0};
      end else begin
        row_reg <= row_next;
      end
    end

    assign win[r] = row_reg;
  end

  // TAP SOURCES FOR EACH PIXEL OF THE QUAD
  // Tap 5r + c of pixel j is row r, column 2 + j + c, so only columns 2 to 9
  // are ever selected.
  logic [15:0] source_a [4][32];
  logic [15:0] source_b [4][32];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int t = 0; t < 32; t++) begin
        source_a[j][t] = '0;
        source_b[j][t] = '0;
      end
      for (int t = 0; t < TAPS; t++) begin
        source_a[j][t] = win[t/5][2+j+t%5];
        source_b[j][t] = win[t/5][2+j+t%5];
      end
      for (int i = 0; i < 4; i++) begin
        source_b[j][TAPS+i] = k_reg[i];
      end
    end
  end

  // STEP TABLES AND OPERAND SELECT
  // The entry is read while the step is in C and held for W, so that stage W
  // holds only the tap and coefficient selects.
  logic entry_load;
  logic opnd_load;

  assign entry_load = !stall && stage_valid[2] && stage_step[2].func == FN_PSTEP;
  assign opnd_load = !stall && stage_valid[3] && stage_step[3].func == FN_PSTEP;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    entry_t      table_reg [STEPS];
    entry_t      entry_c;
    logic [4:0]  tapa_w;                       // entry fields of the step in W
    logic [4:0]  tapb_w;
    logic [2:0]  op_w;
    logic        csgn_w;
    logic [5:0]  coef_w;
    operand_t    select;
    logic     table_clk;

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (tab_we && tab_mask[l]),
      .test_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
      if (!rst_n) begin
        table_reg <= '{default: '0};
      end else begin
        table_reg[tab_step] <= tab_entry;
      end
    end

    assign entry_c = table_reg[stage_step[2].step];
    assign coef_idx[l] = coef_w;

    always_ff @(posedge clk) begin
      if (entry_load) begin
        tapa_w <= entry_c.tapa;
        tapb_w <= entry_c.tapb;
        op_w <= entry_c.op;
        csgn_w <= entry_c.csgn;
        coef_w <= entry_c.coef;
      end
    end

    always_comb begin
      select.tapa = source_a[l % 4][tapa_w];
      select.tapb = source_b[l % 4][tapb_w];
      select.coef = coef_val[l];
      select.op = op_w;
      select.csgn = csgn_w;
    end

    always_ff @(posedge clk) begin
      if (opnd_load) begin
        opnd[l] <= select;
      end
    end
  end

  // UNUSED
  logic unused_input;

  always_comb begin
    unused_input = ^cfg_wdata[31:16] ^ ^stage_valid[1:0] ^ ^stage_valid[10:4];
    for (int k = 0; k < 11; k++) begin
      unused_input = unused_input ^ ^stage_step[k];
    end
    for (int l = LANES; l < 20; l++) begin
      unused_input = unused_input ^ tab_mask[l];
    end
  end

endmodule
