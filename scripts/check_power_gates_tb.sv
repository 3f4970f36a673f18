// Simulation check that every register-group clock gate rises in exactly the cycles in which its registers load.
`timescale 1ns / 1ps

module check_power_gates_tb;

  import isp_pkg::*;

  localparam int LANES = 12;
  localparam real CLK_HALF = 3.846;
  localparam real HCLK_HALF = 6.6665;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;             // clk cycles after the release before edges are judged
  localparam int HOST_TIMEOUT = 200;            // hclk cycles for one transfer
  localparam int RUN_LIMIT = 6000;              // clk cycles from CTRL.RUN to the halt
  localparam int STREAM_DELAY = 60;             // clk cycles from CTRL.RUN to the first input beat
  localparam int FULL_BEFORE_DRAIN = 16;        // output-full cycles before the output drains
  localparam int SLOW_DRAIN_CYCLES = 100;       // then one transfer in three, then every cycle
  localparam int WIDTH = 16;                    // pixels a line
  localparam int LINES = 12;                    // eight fill the ring, four more after a FREE
  localparam int QUEUE = OUT_DEPTH - 1;

  // GATES
  localparam int G_REGISTER = 0;                // x1 to x31
  localparam int G_MEDIAN = 31;                 // stages O, T, X1, X2, X3, R1
  localparam int G_R1 = 37;
  localparam int G_R2 = 38;
  localparam int G_STAT = 39;                   // STAT0 to STAT3
  localparam int G_INPUT = 43;
  localparam int G_RESULT = 44;
  localparam int G_HOLD = 45;                   // slots 0 to 7
  localparam int G_ENTRY = 53;                  // queue entries 0 to 6
  localparam int GATES = 60;

  localparam string MEDIAN_STAGES [6] = '{"O", "T", "X1", "X2", "X3", "R1"};

  function automatic string gate_name(int gate);
    if (gate < G_MEDIAN) return $sformatf("regfile x%0d", gate - G_REGISTER + 1);
    if (gate < G_R1) return $sformatf("median stage %s", MEDIAN_STAGES[gate - G_MEDIAN]);
    if (gate == G_R1) return "reduce stage R1";
    if (gate == G_R2) return "reduce stage R2";
    if (gate < G_INPUT) return $sformatf("reduce STAT%0d", gate - G_STAT);
    if (gate == G_INPUT) return "linebuf input";
    if (gate == G_RESULT) return "linebuf result";
    if (gate < G_ENTRY) return $sformatf("linebuf hold %0d", gate - G_HOLD);
    return $sformatf("output entry %0d", gate - G_ENTRY);
  endfunction

  function automatic string load_name(int gate);
    if (gate < G_MEDIAN) return "register write";
    if (gate < G_STAT) return "stage load";
    if (gate < G_INPUT) return "clear or add";
    if (gate == G_INPUT) return "beat accepted";
    if (gate == G_RESULT) return "result write";
    if (gate < G_ENTRY) return "hold load";
    return "queue write";
  endfunction

  function automatic string held_name(int gate);
    if (gate < G_MEDIAN) return "the write held by the stall";
    if (gate < G_STAT) return "the load held by the stall";
    if (gate < G_INPUT) return "an add held by the stall";
    if (gate == G_INPUT) return "a beat offered and refused";
    if (gate == G_RESULT) return "the write held by the stall";
    if (gate < G_ENTRY) return "a read arriving while the pipeline moves";
    return "a write to another entry";
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // PORTS
  logic [16:0] scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic        ahb_hwrite = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  pauillac_isp #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_htrans   (ahb_htrans),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .irq          (irq)
  );

  // SRAM READS OF THE WINDOW LOAD
  // Taken at the line-buffer pins, so that the hold loads do not depend on the line buffer's own read_done.
  logic [SLOTS-1:0] sram_read;

  assign sram_read[0] = dut.u_linebuf.u_line0.men && dut.u_linebuf.u_line0.ren && !dut.u_linebuf.u_line0.wen;
  assign sram_read[1] = dut.u_linebuf.u_line1.men && dut.u_linebuf.u_line1.ren && !dut.u_linebuf.u_line1.wen;
  assign sram_read[2] = dut.u_linebuf.u_line2.men && dut.u_linebuf.u_line2.ren && !dut.u_linebuf.u_line2.wen;
  assign sram_read[3] = dut.u_linebuf.u_line3.men && dut.u_linebuf.u_line3.ren && !dut.u_linebuf.u_line3.wen;
  assign sram_read[4] = dut.u_linebuf.u_line4.men && dut.u_linebuf.u_line4.ren && !dut.u_linebuf.u_line4.wen;
  assign sram_read[5] = dut.u_linebuf.u_line5.men && dut.u_linebuf.u_line5.ren && !dut.u_linebuf.u_line5.wen;
  assign sram_read[6] = dut.u_linebuf.u_line6.men && dut.u_linebuf.u_line6.ren && !dut.u_linebuf.u_line6.wen;
  assign sram_read[7] = dut.u_linebuf.u_line7.men && dut.u_linebuf.u_line7.ren && !dut.u_linebuf.u_line7.wen;

  logic [SLOTS-1:0] read_before;

  always @(posedge clk) begin
    read_before <= dut.rst_mem_n ? sram_read : '0;
  end

  // OUTPUT QUEUE MODEL
  // The output register holds the oldest beat and the queue behind it is a ring of seven entries, written at its
  // tail. The model follows pushes from the result stage and transfers at the port.
  logic       push_out;
  logic       take;
  logic       model_valid;
  logic [2:0] model_tail;
  logic [2:0] model_queued;
  logic       model_load_out;
  logic       model_to_queue;
  logic       model_from_queue;

  assign push_out = dut.stage_valid[10] && dut.stage_step[10].push && dut.stage_step[10].dst[DST_OUT]
                    && !dut.stall[3];
  assign take = m_axis_tvalid && m_axis_tready;
  assign model_load_out = !model_valid || take;
  assign model_to_queue = push_out && !(model_load_out && model_queued == 3'd0);
  assign model_from_queue = model_load_out && model_queued != 3'd0;

  always @(posedge clk or negedge dut.rst_clk_n) begin
    if (!dut.rst_clk_n) begin
      model_valid <= 1'b0;
      model_tail <= '0;
      model_queued <= '0;
    end else begin
      if (model_load_out) begin
        model_valid <= push_out || model_queued != 3'd0;
      end
      if (model_to_queue) begin
        model_tail <= (model_tail == 3'(QUEUE - 1)) ? 3'd0 : model_tail + 3'd1;
      end
      model_queued <= model_queued + 3'(model_to_queue) - 3'(model_from_queue);
    end
  end

  // EXPECTED LOADS
  // Each load is rebuilt from signals outside the gated module: the core's write-back stage, the step pipeline and
  // its stall copies, the core's PRD strobe, the stream handshakes and the SRAM pins.
  logic             core_write;
  logic             stat_add;
  logic [GATES-1:0] load_expected;

  assign core_write = dut.u_core.wb_valid && dut.u_core.wb_we && !dut.stall[0];
  assign stat_add = dut.stage_valid[10] && dut.stage_step[10].push && dut.stage_step[10].dst[DST_STAT]
                    && !dut.stall[3];

  always_comb begin
    load_expected = '0;
    for (int r = 1; r < 32; r++) begin
      load_expected[G_REGISTER + r - 1] = core_write && dut.u_core.wb_rd == 5'(r);
    end
    for (int k = 0; k < 6; k++) begin
      load_expected[G_MEDIAN + k] = !dut.stall[3] && dut.stage_valid[3 + k]
                                    && (dut.stage_step[3 + k].func == FN_PMED
                                        || dut.stage_step[3 + k].func == FN_PDPC);
    end
    load_expected[G_R1] = !dut.stall[3] && dut.stage_valid[8] && dut.stage_step[8].push
                          && dut.stage_step[8].func == FN_PSTEP;
    load_expected[G_R2] = !dut.stall[3] && dut.stage_valid[9] && dut.stage_step[9].push;
    for (int j = 0; j < 4; j++) begin
      load_expected[G_STAT + j] = (dut.cfg_re && dut.cfg_addr == CFG_STATC + 12'(j)) || stat_add;
    end
    load_expected[G_INPUT] = dut.in_valid && dut.in_ready;
    load_expected[G_RESULT] = dut.stage_valid[10] && dut.stage_step[10].push && dut.stage_step[10].dst[DST_RES]
                              && !dut.stall[3];
    for (int s = 0; s < SLOTS; s++) begin
      load_expected[G_HOLD + s] = read_before[s] && dut.stall[1 + s / 4];
    end
    for (int i = 0; i < QUEUE; i++) begin
      load_expected[G_ENTRY + i] = model_to_queue && model_tail == 3'(i);
    end
  end

  // NEAR MISSES
  // Cycles without a load in which one is close: the load is there but held by the stall, a beat is refused, a
  // read arrives without a stall, or another queue entry is written. These show that the idle verdicts cover
  // the terms of each enable and not just quiet cycles.
  logic [GATES-1:0] load_near;

  always_comb begin
    load_near = '0;
    for (int r = 1; r < 32; r++) begin
      load_near[G_REGISTER + r - 1] = dut.u_core.wb_valid && dut.u_core.wb_we && dut.stall[0]
                                      && dut.u_core.wb_rd == 5'(r);
    end
    for (int k = 0; k < 6; k++) begin
      load_near[G_MEDIAN + k] = dut.stall[3] && dut.stage_valid[3 + k]
                                && (dut.stage_step[3 + k].func == FN_PMED || dut.stage_step[3 + k].func == FN_PDPC);
    end
    load_near[G_R1] = dut.stall[3] && dut.stage_valid[8] && dut.stage_step[8].push
                      && dut.stage_step[8].func == FN_PSTEP;
    load_near[G_R2] = dut.stall[3] && dut.stage_valid[9] && dut.stage_step[9].push;
    for (int j = 0; j < 4; j++) begin
      load_near[G_STAT + j] = dut.stall[3] && dut.stage_valid[10] && dut.stage_step[10].push
                              && dut.stage_step[10].dst[DST_STAT];
    end
    load_near[G_INPUT] = dut.in_valid && !dut.in_ready;
    load_near[G_RESULT] = dut.stall[3] && dut.stage_valid[10] && dut.stage_step[10].push
                          && dut.stage_step[10].dst[DST_RES];
    for (int s = 0; s < SLOTS; s++) begin
      load_near[G_HOLD + s] = read_before[s] && !dut.stall[1 + s / 4];
    end
    for (int i = 0; i < QUEUE; i++) begin
      load_near[G_ENTRY + i] = model_to_queue && model_tail != 3'(i);
    end
  end

  // GATED EDGES
  int edges [GATES];
  realtime last_edge [GATES];

  function automatic void count_edge(int gate);
    edges[gate]++;
    last_edge[gate] = $realtime;
  endfunction

  for (genvar r = 1; r < 32; r++) begin : g_register
    always @(posedge dut.u_core.u_regfile.g_reg[r].reg_clk) count_edge(G_REGISTER + r - 1);
  end

  for (genvar k = 0; k < 6; k++) begin : g_median
    always @(posedge dut.u_median.stage_clk[k]) count_edge(G_MEDIAN + k);
  end

  always @(posedge dut.u_reduce.r1_clk) count_edge(G_R1);
  always @(posedge dut.u_reduce.r2_clk) count_edge(G_R2);

  for (genvar j = 0; j < 4; j++) begin : g_stat
    always @(posedge dut.u_reduce.g_stat[j].stat_clk) count_edge(G_STAT + j);
  end

  always @(posedge dut.u_linebuf.input_clk) count_edge(G_INPUT);
  always @(posedge dut.u_linebuf.result_clk) count_edge(G_RESULT);

  for (genvar s = 0; s < SLOTS; s++) begin : g_hold
    always @(posedge dut.u_linebuf.g_hold[s].hold_clk) count_edge(G_HOLD + s);
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    always @(posedge dut.u_axis_out.g_entry[i].entry_clk) count_edge(G_ENTRY + i);
  end

  // CYCLE ACCOUNTS
  // The expected loads are read in the low phase of clk, while the gates' latches are open, and judged against the
  // edges that each gated clock made at the rising edge that follows.
  int settle = SETTLE_CYCLES;
  logic judging = 1'b0;
  logic [GATES-1:0] expected_before;
  logic [GATES-1:0] near_before;
  int edges_before [GATES];
  int load_cycles [GATES];
  int load_edges [GATES];
  int wrong_loads [GATES];
  int idle_cycles [GATES];
  int idle_edges [GATES];
  int near_cycles [GATES];
  realtime first_wrong_load [GATES];
  realtime first_idle_edge [GATES];

  // STIMULUS ACCOUNTS
  int judged_cycles = 0;
  int stalled_cycles = 0;
  int full_cycles = 0;
  int input_wait_cycles = 0;
  int hold_cycles = 0;
  int pushes_out = 0;
  int pushes_past_queue = 0;
  int transfers_out = 0;
  int beats_in = 0;
  int model_mismatches = 0;
  realtime first_model_mismatch;
  logic stall_before;
  logic [3:0] conditions_before;

  always @(negedge clk) begin
    if (judging) begin
      judged_cycles++;
      if (stall_before) begin
        stalled_cycles++;
      end
      if (conditions_before[2]) begin
        full_cycles++;
      end
      if (conditions_before[3] || conditions_before[1]) begin
        input_wait_cycles++;
      end
      if (conditions_before[0]) begin
        hold_cycles++;
      end

      for (int gate = 0; gate < GATES; gate++) begin
        automatic int count = edges[gate] - edges_before[gate];
        if (expected_before[gate]) begin
          load_cycles[gate]++;
          load_edges[gate] += count;
          if (count != 1) begin
            if (wrong_loads[gate] == 0) begin
              first_wrong_load[gate] = $realtime - CLK_HALF;
            end
            wrong_loads[gate]++;
          end
        end else begin
          idle_cycles[gate]++;
          if (near_before[gate]) begin
            near_cycles[gate]++;
          end
          if (count > 0) begin
            if (idle_edges[gate] == 0) begin
              first_idle_edge[gate] = last_edge[gate];
            end
            idle_edges[gate] += count;
          end
        end
      end

      if (model_valid !== m_axis_tvalid) begin
        if (model_mismatches == 0) begin
          first_model_mismatch = $realtime;
        end
        model_mismatches++;
      end
    end

    judging = rst_n && settle == 0;
    if (rst_n && settle > 0) begin
      settle--;
    end
    expected_before = load_expected;
    near_before = load_near;
    edges_before = edges;
    stall_before = dut.stall[3];
    conditions_before = dut.conds;
  end

  // SENSOR STREAM
  // Three beats offered in every four cycles, a beat held until it is taken. The ring takes eight lines, so the
  // source waits with a beat offered until the firmware frees slots.
  logic streaming = 1'b0;
  int clk_cycles = 0;
  int beat_index = 0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (s_axis_tvalid && s_axis_tready) begin
      beats_in <= beats_in + 1;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      automatic int next = beat_index + int'(s_axis_tvalid);
      beat_index <= next;
      s_axis_tvalid <= streaming && next < LINES * WIDTH / 4 && clk_cycles % 4 != 0;
      s_axis_tdata <= {16'(4 * next + 3), 16'(4 * next + 2), 16'(4 * next + 1), 16'(4 * next)};
      s_axis_tlast <= next % (WIDTH / 4) == WIDTH / 4 - 1;
      s_axis_tuser <= next == 0;
    end
  end

  // OUTPUT STREAM
  // Held until the buffer is full and the pipeline has stalled on it, then one transfer in three, then every cycle,
  // so that the queue fills, turns over and is finally bypassed.
  int drain_cycles = 0;

  always @(posedge clk) begin
    if (push_out) begin
      pushes_out <= pushes_out + 1;
    end
    if (push_out && !model_to_queue) begin
      pushes_past_queue <= pushes_past_queue + 1;
    end
    if (take) begin
      transfers_out <= transfers_out + 1;
    end
    if (full_cycles >= FULL_BEFORE_DRAIN) begin
      drain_cycles <= drain_cycles + 1;
    end
    m_axis_tready <= full_cycles >= FULL_BEFORE_DRAIN && (drain_cycles >= SLOW_DRAIN_CYCLES || clk_cycles % 3 == 0);
  end

  // HOST WRITES
  int host_errors = 0;
  int host_writes = 0;

  task automatic host_write(logic [15:0] address, logic [31:0] data);
    bit done = 1'b0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_hwrite = 1'b1;
    ahb_htrans = 2'b10;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    for (int cycle = 0; cycle < HOST_TIMEOUT; cycle++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    host_writes++;
    if (!done || ahb_hresp !== 1'b0) begin
      host_errors++;
    end
  endtask

  // INSTRUCTIONS
  localparam logic [6:0] OPC_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPC_LUI = 7'b0110111;
  localparam logic [6:0] OPC_LOAD = 7'b0000011;
  localparam logic [6:0] OPC_STORE = 7'b0100011;
  localparam logic [31:0] NOP = 32'h0000_0013;
  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [2:0] TO_OUT = 3'b001;
  localparam logic [2:0] TO_RESULT = 3'b010;
  localparam logic [2:0] TO_STAT = 3'b100;

  logic [31:0] program_words [$];

  task automatic add(logic [31:0] word, int count = 1);
    repeat (count) program_words.push_back(word);
  endtask

  task automatic add_immediate(int rd, int rs1, int value);
    add({12'(value), 5'(rs1), 3'b000, 5'(rd), OPC_OP_IMM});
  endtask

  task automatic load_constant(int rd, int value);
    int upper = (value + 32'h800) >>> 12;
    if (upper != 0) begin
      add({20'(upper), 5'(rd), OPC_LUI});
      add_immediate(rd, rd, value - (upper << 12));
    end else begin
      add_immediate(rd, 0, value);
    end
  endtask

  task automatic store_word(int rs2, int rs1, int offset);
    add({7'(offset >> 5), 5'(rs2), 5'(rs1), 3'b010, 5'(offset), OPC_STORE});
  endtask

  task automatic load_word(int rd, int rs1, int offset);
    add({12'(offset), 5'(rs1), 3'b010, 5'(rd), OPC_LOAD});
  endtask

  task automatic pixel_config(logic [11:0] address, int rs1);
    add({address, 5'(rs1), C1_PCFG, 5'd0, OPC_CUSTOM1});
  endtask

  task automatic pixel_read(int rd, logic [11:0] address);
    add({address, 5'd0, C1_PRD, 5'(rd), OPC_CUSTOM1});
  endtask

  task automatic pixel_sync();
    add({12'd0, 5'd0, C1_PSYNC, 5'd0, OPC_CUSTOM1});
  endtask

  task automatic pixel_step(logic [2:0] func, logic [1:0] load = LD_NONE, logic push = 1'b0,
                            logic [2:0] destination = 3'b000, logic line_end = 1'b0, logic frame_start = 1'b0,
                            logic accumulate = 1'b0, logic [1:0] generator = 2'd0, int count = 1);
    add({1'b0, 1'b0, 1'b0, 5'd2, frame_start, line_end, destination, push, accumulate, generator, func, load, 3'd0,
         OPC_CUSTOM0}, count);
  endtask

  function automatic int row_map(int row0, int row1, int row2, int row3, int row4);
    return row0 | row1 << 3 | row2 << 6 | row3 << 9 | row4 << 12;
  endfunction

  // One line of median or defect steps over the four words of a line, with a configuration write after a load so
  // that its cycle of core hold stops the load path while a read is in flight.
  task automatic median_line(logic [2:0] func, logic frame_start);
    pixel_step(.func(func), .load(LD_LEFT), .push(1'b1), .destination(TO_OUT), .frame_start(frame_start));
    pixel_step(.func(func), .load(LD_LOAD), .push(1'b1), .destination(TO_OUT));
    pixel_config(CFG_THRESH, 3);
    pixel_step(.func(func), .load(LD_LOAD), .push(1'b1), .destination(TO_OUT), .count(2));
    pixel_step(.func(func), .load(LD_RIGHT), .push(1'b1), .destination(TO_OUT), .line_end(1'b1));
  endtask

  // PROGRAM
  task automatic build_program();
    // set-up: ring of all eight slots, both generators over one line of four words
    pixel_config(CFG_RING, 0);
    load_constant(1, WIDTH / 4);
    load_constant(2, 1);
    for (int generator = 0; generator < 2; generator++) begin
      pixel_config(CFG_AGU + 12'(4 * generator), 0);
      pixel_config(CFG_AGU + 12'(4 * generator + 1), 0);
      pixel_config(CFG_AGU + 12'(4 * generator + 2), 1);
      pixel_config(CFG_AGU + 12'(4 * generator + 3), 2);
    end
    load_constant(3, 200);
    pixel_config(CFG_THRESH, 3);
    load_constant(4, 7 | 1 << 4);
    pixel_config(CFG_RESULT, 4);

    // every core register, then each read and written again, a store and a load with its use
    // In the second pass a PCFG follows each write two instructions later, so that its cycle of core hold finds
    // the write in write-back.
    for (int r = 1; r < 32; r++) begin
      load_constant(r, 3 * r + 1);
    end
    add(NOP, 4);
    for (int r = 31; r > 0; r--) begin
      add_immediate(r, r, 1);
      add(NOP);
      pixel_config(CFG_K0 + 12'd1, 0);
    end
    store_word(7, 0, 32'h100);
    load_word(8, 0, 32'h100);
    add_immediate(9, 8, 5);
    load_constant(3, 200);

    // median and defect lines over slots 0 to 4, then 3 to 7
    load_constant(5, row_map(0, 1, 2, 3, 4));
    load_constant(6, row_map(3, 4, 5, 6, 7));
    pixel_config(CFG_ROWMAP, 5);
    median_line(FN_PMED, 1'b1);
    median_line(FN_PDPC, 1'b0);
    pixel_config(CFG_ROWMAP, 6);
    median_line(FN_PMED, 1'b0);
    median_line(FN_PDPC, 1'b0);

    // lane steps to the output, the statistics and the result slot, with reads and clears between
    // A result step also pushes to the output, so that an output-full stall can hold it in R2.
    pixel_step(.func(FN_PSTEP));
    pixel_step(.func(FN_PSTEP), .accumulate(1'b1));
    pixel_step(.func(FN_PSTEP), .accumulate(1'b1), .push(1'b1), .destination(TO_OUT));
    pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_OUT | TO_STAT), .count(4));
    pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_STAT), .count(2));
    pixel_read(10, CFG_STAT);
    pixel_read(11, CFG_STATC);
    pixel_read(12, CFG_STATC + 12'd1);
    pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_STAT));
    pixel_read(13, CFG_STATC + 12'd2);
    pixel_read(14, CFG_STATC + 12'd3);
    for (int beat = 0; beat < 4; beat++) begin
      pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_OUT));
      pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_OUT | TO_RESULT), .line_end(beat == 3));
    end
    pixel_step(.func(FN_PMED), .push(1'b1), .destination(TO_OUT | TO_STAT));
    pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_OUT), .count(6));
    pixel_sync();
    for (int j = 0; j < 4; j++) begin
      pixel_read(15 + j, CFG_STATC + 12'(j));
    end
    pixel_read(19, CFG_STAT + 12'd1);

    // free slots 0 to 3 for four more lines, and a median line over them
    load_constant(1, 32'h0F);
    pixel_config(CFG_FREE, 1);
    pixel_config(CFG_ROWMAP, 5);
    median_line(FN_PMED, 1'b0);
    pixel_step(.func(FN_PSTEP), .push(1'b1), .destination(TO_OUT | TO_STAT), .count(4));
    add(EBREAK);
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic report(logic ok, string text);
    if (ok) begin
      passed++;
      $display("PASS  %s", text);
    end else begin
      failed++;
      $display("FAIL  %s", text);
    end
  endtask

  // SEQUENCE
  initial begin
    int run_cycles;

    $timeformat(-9, 1, " ns", 0);
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
      load_cycles[gate] = 0;
      load_edges[gate] = 0;
      wrong_loads[gate] = 0;
      idle_cycles[gate] = 0;
      idle_edges[gate] = 0;
      near_cycles[gate] = 0;
    end

    build_program();
    run_cycles = 0;

    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    foreach (program_words[index]) begin
      host_write(16'(4 * index), program_words[index]);
    end
    host_write(16'h3000, 32'h1);

    repeat (STREAM_DELAY) @(posedge clk);
    streaming = 1'b1;

    while (dut.halted !== 1'b1 && run_cycles < RUN_LIMIT) begin
      @(posedge clk);
      run_cycles++;
    end
    repeat (40) @(posedge clk);

    // STIMULUS
    report(host_errors == 0, $sformatf("host writes: %0d, %0d without an OKAY response", host_writes, host_errors));
    report(dut.halted === 1'b1 && !dut.illegal,
           $sformatf("program: %0d instructions, %s", program_words.size(),
                     dut.halted === 1'b1 ? $sformatf("halted %0d cycles after the start", run_cycles)
                                         : $sformatf("no halt within %0d cycles", RUN_LIMIT)));
    report(dut.u_ctrl.error_bits == '0, $sformatf("error flags: ERROR reads 0x%02h", dut.u_ctrl.error_bits));
    report(beats_in == LINES * WIDTH / 4, $sformatf("input stream: %0d of %0d beats taken", beats_in,
                                                    LINES * WIDTH / 4));
    report(pushes_out > pushes_past_queue && pushes_past_queue > 0 && transfers_out == pushes_out,
           $sformatf("output stream: %0d beats pushed, %0d of them past the queue, %0d transferred", pushes_out,
                     pushes_past_queue, transfers_out));
    report(model_mismatches == 0,
           $sformatf("output queue model: %0d cycles in which the model's valid differs from m_axis_tvalid%s",
                     model_mismatches,
                     model_mismatches > 0 ? $sformatf(", first at %0t", first_model_mismatch) : ""));
    report(full_cycles > 0 && input_wait_cycles > 0 && hold_cycles > 0,
           $sformatf("cycle mix: %0d judged, %0d stalled, %0d with output full, %0d waiting for input, %0d with core hold",
                     judged_cycles, stalled_cycles, full_cycles, input_wait_cycles, hold_cycles));

    // GATES
    for (int gate = 0; gate < GATES; gate++) begin
      if (idle_cycles[gate] > 0 && idle_edges[gate] == 0) begin
        report(1'b1, $sformatf("%s idle: no rising edge in %0d cycles without a %s, %0d of them with %s",
                               gate_name(gate), idle_cycles[gate], load_name(gate), near_cycles[gate],
                               held_name(gate)));
      end else begin
        report(1'b0, $sformatf("%s idle: %0d rising edges in %0d cycles without a %s%s", gate_name(gate),
                               idle_edges[gate], idle_cycles[gate], load_name(gate),
                               idle_edges[gate] > 0 ? $sformatf(", first at %0t", first_idle_edge[gate]) : ""));
      end
      if (load_cycles[gate] > 0 && wrong_loads[gate] == 0) begin
        report(1'b1, $sformatf("%s loading: %0d rising edges in %0d cycles with a %s", gate_name(gate),
                               load_edges[gate], load_cycles[gate], load_name(gate)));
      end else begin
        report(1'b0, $sformatf("%s loading: %0d rising edges in %0d cycles with a %s, %0d cycles wrong%s",
                               gate_name(gate), load_edges[gate], load_cycles[gate], load_name(gate),
                               wrong_loads[gate],
                               wrong_loads[gate] > 0 ? $sformatf(", first at %0t", first_wrong_load[gate]) : ""));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("register-group clock gates run outside their loads");
    end
    $finish;
  end

endmodule
