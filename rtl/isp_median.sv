// Four 3x3 median networks with the defect-correction compare.
module isp_median (
  input  logic                clk,
  input  logic                scan_en,          // test enable of the stage clock gates
  input  logic                stall,            // copy 3
  input  logic [10:0]         stage_valid,
  input  isp_pkg::step_t      stage_step [11],
  input  logic [15:0]         win [5][12],      // for the step in W
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,        // THRESH
  output logic [63:0]         med_beat          // for the step in R1
);

  import isp_pkg::*;

  // THRESH
  logic [15:0] thresh;

  always_ff @(posedge clk) begin
    if (cfg_we && cfg_addr == CFG_THRESH) begin
      thresh <= cfg_wdata[15:0];
    end
  end

  assign cfg_rdata = (cfg_addr == CFG_THRESH) ? {16'h0000, thresh} : 32'h0000_0000;

  // STAGE ENABLES
  // Bit k loads the register of stage 4+k (O to R1) from the step in stage 3+k.
  logic [5:0] stage_load;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      stage_load[k] = !stall && stage_valid[3+k]
                      && (stage_step[3+k].func == FN_PMED || stage_step[3+k].func == FN_PDPC);
    end
  end

  // STAGE CLOCK GATES
  // Each stage's registers keep their own load enable, and the gate in front
  // of them opens on exactly that enable, so a stage is clocked only in the
  // cycles in which it loads. Outside median and defect steps every stage
  // holds, and its clock stops.
  logic [5:0] stage_clk;

  for (genvar k = 0; k < 6; k++) begin : g_stage_gate
    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_load[k]),
      .test_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // STAGE O, THREE ROWS OF COLUMNS 2 TO 9
  // PMED reads rows 1 to 3 and PDPC rows 0, 2 and 4. Either way the centre
  // pixels sit in the middle row, so only these 24 pixels are kept.
  logic        w_dpc;
  logic [15:0] o_rows [3][8];
  logic [15:0] o_thresh;
  logic        o_dpc;

  assign w_dpc = stage_step[3].func == FN_PDPC;

  always_ff @(posedge stage_clk[0]) begin
    if (stage_load[0]) begin
      for (int m = 0; m < 3; m++) begin
        for (int c = 0; c < 8; c++) begin
          o_rows[m][c] <= w_dpc ? win[2*m][2+c] : win[1+m][2+c];
        end
      end
      o_thresh <= thresh;
      o_dpc <= w_dpc;
    end
  end

  // STAGE T, EACH COLUMN SORTED
  // The four pixels share their columns, so eight sorts serve both modes.
  logic [15:0] column_sorted [8][3];           // [column][low, middle, high]
  logic [15:0] t_sorted [8][3];
  logic [15:0] t_centre [4];
  logic [15:0] t_thresh;
  logic        t_dpc;

  for (genvar c = 0; c < 8; c++) begin : g_column
    isp_median_sort3 u_sort (
      .a      (o_rows[0][c]),
      .b      (o_rows[1][c]),
      .c      (o_rows[2][c]),
      .low    (column_sorted[c][0]),
      .middle (column_sorted[c][1]),
      .high   (column_sorted[c][2])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    if (stage_load[1]) begin
      t_sorted <= column_sorted;
      for (int j = 0; j < 4; j++) begin
        t_centre[j] <= o_rows[1][2+j];
      end
      t_thresh <= o_thresh;
      t_dpc <= o_dpc;
    end
  end

  // PIXELS
  logic [15:0] x1_thresh;
  logic        x1_dpc;
  logic        x2_dpc;

  always_ff @(posedge stage_clk[2]) begin
    if (stage_load[2]) begin
      x1_thresh <= t_thresh;
      x1_dpc <= t_dpc;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    if (stage_load[3]) begin
      x2_dpc <= x1_dpc;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    // COLUMNS OF THIS PIXEL
    // PMED takes columns 3+j to 5+j and PDPC columns 2+j, 4+j and 6+j.
    logic [15:0] group [3][3];                 // [column][low, middle, high]

    always_comb begin
      for (int g = 0; g < 3; g++) begin
        group[g] = t_dpc ? t_sorted[j+2*g] : t_sorted[1+j+g];
      end
    end

    // STAGE X1, HIGHEST LOW, MIDDLE MIDDLE, LOWEST HIGH
    logic [15:0] pick [3];
    logic [15:0] unused_pick [6];
    logic [15:0] x1_pick [3];
    logic [15:0] x1_centre;

    isp_median_sort3 u_lows (
      .a      (group[0][0]),
      .b      (group[1][0]),
      .c      (group[2][0]),
      .low    (unused_pick[0]),
      .middle (unused_pick[1]),
      .high   (pick[0])
    );

    isp_median_sort3 u_middles (
      .a      (group[0][1]),
      .b      (group[1][1]),
      .c      (group[2][1]),
      .low    (unused_pick[2]),
      .middle (pick[1]),
      .high   (unused_pick[3])
    );

    isp_median_sort3 u_highs (
      .a      (group[0][2]),
      .b      (group[1][2]),
      .c      (group[2][2]),
      .low    (pick[2]),
      .middle (unused_pick[4]),
      .high   (unused_pick[5])
    );

    always_ff @(posedge stage_clk[2]) begin
      if (stage_load[2]) begin
        x1_pick <= pick;
        x1_centre <= t_centre[j];
      end
    end

    // STAGE X2, MEDIAN OF THE THREE PICKS AND THE DEFECT BOUNDS
    logic [15:0] median;
    logic [15:0] unused_final [2];
    logic [15:0] x2_median;
    logic [15:0] x2_centre;
    logic [16:0] x2_high;
    logic [17:0] x2_low;                       // signed

    isp_median_sort3 u_final (
      .a      (x1_pick[0]),
      .b      (x1_pick[1]),
      .c      (x1_pick[2]),
      .low    (unused_final[0]),
      .middle (median),
      .high   (unused_final[1])
    );

    always_ff @(posedge stage_clk[3]) begin
      if (stage_load[3]) begin
        x2_median <= median;
        x2_centre <= x1_centre;
        x2_high <= {1'b0, x1_centre} + {1'b0, x1_thresh};
        x2_low <= {2'b00, x1_centre} - {2'b00, x1_thresh};
      end
    end

    // STAGE X3, DEFECT TEST
    // |p - m| > THRESH is tested as m > p + THRESH or m < p - THRESH.
    logic        outside;
    logic [15:0] x3_pixel;

    assign outside = ({1'b0, x2_median} > x2_high)
                     || ($signed({2'b00, x2_median}) < $signed(x2_low));

    always_ff @(posedge stage_clk[4]) begin
      if (stage_load[4]) begin
        x3_pixel <= (!x2_dpc || outside) ? x2_median : x2_centre;
      end
    end

    // STAGE R1
    logic [15:0] r1_pixel;

    always_ff @(posedge stage_clk[5]) begin
      if (stage_load[5]) begin
        r1_pixel <= x3_pixel;
      end
    end

    assign med_beat[16*j +: 16] = r1_pixel;
  end

  // UNUSED
  logic unused_input;

  always_comb begin
    unused_input = ^stage_valid[2:0] ^ ^stage_valid[10:9] ^ ^cfg_wdata[31:16];
    for (int k = 0; k < 11; k++) begin
      unused_input = unused_input ^ ^stage_step[k];
    end
    for (int r = 0; r < 5; r++) begin
      unused_input = unused_input ^ ^win[r][0] ^ ^win[r][1] ^ ^win[r][10] ^ ^win[r][11];
    end
  end

endmodule
