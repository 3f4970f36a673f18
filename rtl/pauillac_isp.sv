// Pauillac-ISP top level: core, line buffers, window, SIMD lanes, median network and host port.
module pauillac_isp #(parameter int LANES = 12) (
  // COMPUTE CLOCK, RESET, TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,

  // SENSOR STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // PIXEL STREAM
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,

  // HOST
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic        ahb_hwrite,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq
);

  import isp_pkg::*;

  // RESETS
  logic rst_clk_n;                              // asynchronous assertion, clears the compute domain
  logic rst_mem_n;                              // on a clk edge, for memory inputs and stall conditions
  logic rst_hclk_n;

  isp_reset_sync u_rst_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n),
    .rst_sync_n(rst_mem_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  isp_reset_sync u_rst_hclk (
    .clk       (hclk),
    .rst_n     (hresetn),
    .test_mode (test_mode),
    .rst_out_n (rst_hclk_n),
    .rst_sync_n()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SCAN
  // Chains are stitched after placement. Until then the inputs are not read.
  assign scan_out = '0;

  // STALL AND STAGES
  logic [3:0]  stall;
  logic [3:0]  conds;
  logic        err_row;
  logic [10:0] stage_valid;
  step_t       stage_step [11];
  logic        pix_busy;
  logic        load_hold;

  // CORE SIDE
  logic        restart;
  logic        core_imem_en;
  logic [8:0]  core_imem_addr;
  logic        core_dmem_en;
  logic        core_dmem_we;
  logic [8:0]  core_dmem_addr;
  logic [63:0] core_dmem_wdata;
  logic [63:0] core_dmem_bm;
  logic        halted;
  logic        illegal;
  logic [31:0] pc_ex;
  logic        step_valid;
  logic [24:0] step_bits;
  step_t       ex_step;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_re;
  logic        tab_we;
  logic [19:0] tab_mask;
  logic [2:0]  tab_step;
  logic [19:0] tab_entry;
  logic        core_coef_we;
  logic [5:0]  core_coef_idx;
  logic [15:0] core_coef_wdata;
  logic        soft_irq;
  logic        core_hold_next;

  assign ex_step = step_t'(step_bits);

  // MEMORY PINS OF THE CORE MEMORIES
  logic        imem_men;
  logic        imem_wen;
  logic        imem_ren;
  logic [8:0]  imem_addr;
  logic [63:0] imem_din;
  logic [63:0] imem_bm;
  logic [63:0] imem_dout;
  logic        dmem_men;
  logic        dmem_wen;
  logic        dmem_ren;
  logic [8:0]  dmem_addr;
  logic [63:0] dmem_din;
  logic [63:0] dmem_bm;
  logic [63:0] dmem_dout;

  // CORE
  isp_core u_core (
    .clk       (clk),
    .rst_n     (rst_mem_n),
    .stall     (stall[0]),
    .scan_en   (scan_en),
    .restart   (restart),
    .imem_en   (core_imem_en),
    .imem_addr (core_imem_addr),
    .imem_rdata(imem_dout),
    .dmem_en   (core_dmem_en),
    .dmem_we   (core_dmem_we),
    .dmem_addr (core_dmem_addr),
    .dmem_wdata(core_dmem_wdata),
    .dmem_bm   (core_dmem_bm),
    .dmem_rdata(dmem_dout),
    .halted    (halted),
    .illegal   (illegal),
    .pc_ex     (pc_ex),
    .step_valid(step_valid),
    .step_bits (step_bits),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_re    (cfg_re),
    .tab_we    (tab_we),
    .tab_mask  (tab_mask),
    .tab_step  (tab_step),
    .tab_entry (tab_entry),
    .coef_we   (core_coef_we),
    .coef_idx  (core_coef_idx),
    .coef_wdata(core_coef_wdata),
    .soft_irq  (soft_irq),
    .pix_busy  (pix_busy),
    .load_hold (load_hold)
  );

  isp_sram_512x64 u_imem (
    .clk      (clk),
    .test_mode(test_mode),
    .men      (imem_men),
    .wen      (imem_wen),
    .ren      (imem_ren),
    .addr     (imem_addr),
    .din      (imem_din),
    .bm       (imem_bm),
    .dout     (imem_dout)
  );

  isp_sram_512x64 u_dmem (
    .clk      (clk),
    .test_mode(test_mode),
    .men      (dmem_men),
    .wen      (dmem_wen),
    .ren      (dmem_ren),
    .addr     (dmem_addr),
    .din      (dmem_din),
    .bm       (dmem_bm),
    .dout     (dmem_dout)
  );

  // HOST PORT
  // The burst type, protection and lock inputs are not read.
  logic        host_start;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_write;
  logic        host_idle;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_err;
  logic        host_comp_reset;
  logic        comp_start;
  logic [15:0] comp_addr;
  logic [31:0] comp_wdata;
  logic        comp_write;
  logic        comp_done;
  logic [31:0] comp_rdata;
  logic        comp_err;
  logic        comp_irq;

  isp_ahb_slave u_ahb (
    .hclk         (hclk),
    .hrst_n       (rst_hclk_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .b_start      (host_start),
    .b_addr       (host_addr),
    .b_wdata      (host_wdata),
    .b_write      (host_write),
    .b_idle       (host_idle),
    .b_done       (host_done),
    .b_rdata      (host_rdata),
    .b_err        (host_err),
    .b_comp_reset (host_comp_reset)
  );

  isp_cdc_bridge u_bridge (
    .hclk        (hclk),
    .hrst_n      (rst_hclk_n),
    .h_start     (host_start),
    .h_addr      (host_addr),
    .h_wdata     (host_wdata),
    .h_write     (host_write),
    .h_idle      (host_idle),
    .h_done      (host_done),
    .h_rdata     (host_rdata),
    .h_err       (host_err),
    .h_comp_reset(host_comp_reset),
    .c_irq       (comp_irq),
    .h_irq       (irq),
    .clk         (clk),
    .crst_n      (rst_clk_n),
    .c_start     (comp_start),
    .c_addr      (comp_addr),
    .c_wdata     (comp_wdata),
    .c_write     (comp_write),
    .c_done      (comp_done),
    .c_rdata     (comp_rdata),
    .c_err       (comp_err)
  );

  // CONTROL
  logic        host_coef_we;
  logic [5:0]  host_coef_idx;
  logic [15:0] host_coef_wdata;
  logic [15:0] host_coef_rdata;
  logic [15:0] slot_state;
  logic        err_conflict;
  logic        err_long;
  logic        err_free;
  logic        err_short;

  isp_ctrl #(.LANES(LANES)) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_clk_n),
    .rst_mem_n      (rst_mem_n),
    .test_mode      (test_mode),
    .c_start        (comp_start),
    .c_addr         (comp_addr),
    .c_wdata        (comp_wdata),
    .c_write        (comp_write),
    .c_done         (comp_done),
    .c_rdata        (comp_rdata),
    .c_err          (comp_err),
    .core_imem_en   (core_imem_en),
    .core_imem_addr (core_imem_addr),
    .core_dmem_en   (core_dmem_en),
    .core_dmem_we   (core_dmem_we),
    .core_dmem_addr (core_dmem_addr),
    .core_dmem_wdata(core_dmem_wdata),
    .core_dmem_bm   (core_dmem_bm),
    .imem_men       (imem_men),
    .imem_wen       (imem_wen),
    .imem_ren       (imem_ren),
    .imem_addr      (imem_addr),
    .imem_din       (imem_din),
    .imem_bm        (imem_bm),
    .imem_dout      (imem_dout),
    .dmem_men       (dmem_men),
    .dmem_wen       (dmem_wen),
    .dmem_ren       (dmem_ren),
    .dmem_addr      (dmem_addr),
    .dmem_din       (dmem_din),
    .dmem_bm        (dmem_bm),
    .dmem_dout      (dmem_dout),
    .coef_we        (host_coef_we),
    .coef_idx       (host_coef_idx),
    .coef_wdata     (host_coef_wdata),
    .coef_rdata     (host_coef_rdata),
    .core_hold_next (core_hold_next),
    .restart        (restart),
    .halted         (halted),
    .illegal        (illegal),
    .pc_ex          (pc_ex),
    .pix_busy       (pix_busy),
    .conds          (conds),
    .slot_state     (slot_state),
    .soft_irq       (soft_irq),
    .err_conflict   (err_conflict),
    .err_row        (err_row),
    .err_long       (err_long),
    .err_free       (err_free),
    .err_short      (err_short),
    .irq            (comp_irq)
  );

  // STEP CONTROL AND STALL CONDITIONS
  logic [14:0] rowmap;
  logic [7:0]  ring_mask;
  logic [2:0]  res_slot;
  logic [1:0]  res_agu;
  logic [3:0]  out_count;
  logic [3:0]  agu_row_start;
  logic [2:0]  edge_c;

  isp_stall u_stall (
    .clk           (clk),
    .rst_n         (rst_mem_n),
    .step_valid    (step_valid),
    .step_bits     (ex_step),
    .cfg_we        (cfg_we),
    .core_hold_next(core_hold_next),
    .row_start     (agu_row_start),
    .pix_busy      (pix_busy),
    .load_hold     (load_hold),
    .rowmap        (rowmap),
    .slot_state    (slot_state),
    .ring_mask     (ring_mask),
    .res_slot      (res_slot),
    .out_count     (out_count),
    .stall         (stall),
    .conds         (conds),
    .err_row       (err_row),
    .stage_valid   (stage_valid),
    .stage_step    (stage_step),
    .edge_c        (edge_c)
  );

  // RESULT STAGE
  // A beat leaves R2 only in a cycle without stall. Both strobes use the
  // south band copy, next to the reduction.
  logic        r2_push;
  logic        r2_eol;
  logic        r2_sof;
  logic        res_valid;
  logic        out_push;
  logic [63:0] result_beat;

  assign r2_push = stage_valid[10] && stage_step[10].push && !stall[3];
  assign r2_eol = stage_step[10].eol;
  assign r2_sof = stage_step[10].sof;
  assign res_valid = r2_push && stage_step[10].dst[DST_RES];
  assign out_push = r2_push && stage_step[10].dst[DST_OUT];

  // ADDRESS GENERATORS
  // A generator advances for each load that enters A with it, and for each
  // result write when it is the result generator.
  logic        issue;
  logic        issue_loads;
  logic [8:0]  agu_addr [4];
  logic [31:0] agu_rdata [4];
  logic [3:0]  agu_advance;

  assign issue = step_valid && !stall[3];
  assign issue_loads = issue && (ex_step.ld == LD_LOAD || ex_step.ld == LD_LEFT);

  for (genvar a = 0; a < 4; a++) begin : g_agu
    assign agu_advance[a] = (issue_loads && ex_step.agu == 2'(a)) || (res_valid && res_agu == 2'(a));
  end

  isp_agu #(.INDEX(0)) u_agu0 (
    .clk      (clk),
    .rst_n    (rst_mem_n),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(agu_rdata[0]),
    .advance  (agu_advance[0]),
    .addr     (agu_addr[0]),
    .row_start(agu_row_start[0])
  );

  isp_agu #(.INDEX(1)) u_agu1 (
    .clk      (clk),
    .rst_n    (rst_mem_n),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(agu_rdata[1]),
    .advance  (agu_advance[1]),
    .addr     (agu_addr[1]),
    .row_start(agu_row_start[1])
  );

  isp_agu #(.INDEX(2)) u_agu2 (
    .clk      (clk),
    .rst_n    (rst_mem_n),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(agu_rdata[2]),
    .advance  (agu_advance[2]),
    .addr     (agu_addr[2]),
    .row_start(agu_row_start[2])
  );

  isp_agu #(.INDEX(3)) u_agu3 (
    .clk      (clk),
    .rst_n    (rst_mem_n),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(agu_rdata[3]),
    .advance  (agu_advance[3]),
    .addr     (agu_addr[3]),
    .row_start(agu_row_start[3])
  );

  // SENSOR STREAM AND LINE BUFFERS
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_user;
  logic [63:0] row_data [5];
  logic [31:0] linebuf_rdata;

  isp_axis_in u_axis_in (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .out_valid    (in_valid),
    .out_ready    (in_ready),
    .out_data     (in_data),
    .out_last     (in_last),
    .out_user     (in_user),
    .short_line   (err_short)
  );

  isp_linebuf u_linebuf (
    .clk         (clk),
    .rst_n       (rst_mem_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .stall       (stall[2:1]),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (linebuf_rdata),
    .rowmap      (rowmap),
    .slot_state  (slot_state),
    .ring_mask   (ring_mask),
    .res_slot    (res_slot),
    .res_agu     (res_agu),
    .stage_valid (stage_valid),
    .stage_step  (stage_step),
    .issue       (issue),
    .issue_step  (ex_step),
    .agu_addr    (agu_addr),
    .row_data    (row_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_user     (in_user),
    .res_valid   (res_valid),
    .res_data    (result_beat),
    .res_eol     (r2_eol),
    .res_addr    (agu_addr[res_agu]),
    .err_conflict(err_conflict),
    .err_long    (err_long),
    .err_free    (err_free)
  );

  // WINDOW, COEFFICIENTS AND LANES
  logic [5:0]  lane_coef_idx [LANES];
  logic [15:0] lane_coef_val [LANES];
  logic [15:0] win [5][12];
  operand_t    opnd [LANES];
  logic [39:0] acc [LANES];
  logic [31:0] window_rdata;

  isp_window #(.LANES(LANES)) u_window (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .stall      (stall[3]),
    .scan_en    (scan_en),
    .stage_valid(stage_valid),
    .stage_step (stage_step),
    .edge_c     (edge_c),
    .row_data   (row_data),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (window_rdata),
    .tab_we     (tab_we),
    .tab_mask   (tab_mask),
    .tab_step   (tab_step),
    .tab_entry  (tab_entry),
    .coef_idx   (lane_coef_idx),
    .coef_val   (lane_coef_val),
    .win        (win),
    .opnd       (opnd)
  );

  isp_coef #(.LANES(LANES)) u_coef (
    .clk       (clk),
    .rst_n     (rst_clk_n),
    .scan_en   (scan_en),
    .core_we   (core_coef_we),
    .core_idx  (core_coef_idx),
    .core_wdata(core_coef_wdata),
    .host_we   (host_coef_we),
    .host_idx  (host_coef_idx),
    .host_wdata(host_coef_wdata),
    .host_rdata(host_coef_rdata),
    .lane_idx  (lane_coef_idx),
    .lane_val  (lane_coef_val)
  );

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    isp_lane lane (
      .clk        (clk),
      .stall      (stall[3]),
      .scan_en    (scan_en),
      .stage_valid(stage_valid),
      .stage_step (stage_step),
      .opnd       (opnd[l]),
      .acc        (acc[l])
    );
  end

  // MEDIAN AND REDUCTION
  logic [63:0] med_beat;
  logic [31:0] median_rdata;
  logic [31:0] reduce_rdata;

  isp_median u_median (
    .clk        (clk),
    .scan_en    (scan_en),
    .stall      (stall[3]),
    .stage_valid(stage_valid),
    .stage_step (stage_step),
    .win        (win),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (median_rdata),
    .med_beat   (med_beat)
  );

  isp_reduce #(.LANES(LANES)) u_reduce (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .stall      (stall[3]),
    .stage_valid(stage_valid),
    .stage_step (stage_step),
    .acc        (acc),
    .med_beat   (med_beat),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_rdata  (reduce_rdata),
    .cfg_rd     (cfg_re),
    .beat       (result_beat)
  );

  // PIXEL REGISTER READS
  // Every unit returns zero for an address it does not own.
  assign cfg_rdata = agu_rdata[0] | agu_rdata[1] | agu_rdata[2] | agu_rdata[3] | linebuf_rdata | window_rdata | median_rdata | reduce_rdata;

  // PIXEL STREAM
  isp_axis_out u_axis_out (
    .clk          (clk),
    .rst_n        (rst_clk_n),
    .scan_en      (scan_en),
    .push         (out_push),
    .push_data    (result_beat),
    .push_last    (r2_eol),
    .push_user    (r2_sof),
    .count        (out_count),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser)
  );

endmodule
