// Load path bench: frames through the stream ports, line buffers and window loads, with exact stall timing.
module tb_loadpath;

  import isp_pkg::*;

  localparam int WORDS = 8;                     // beats a line
  localparam int LINES = 10;                    // lines a frame
  localparam int FRAMES = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #5 clk = !clk;

  // STREAMS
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

  // CORE SIDE, played by the bench
  logic        step_valid;
  step_t       step_bits;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_hold_next = 1'b0;
  logic        pix_busy;
  logic        load_hold;

  // UNIT CONNECTIONS
  logic [14:0] rowmap;
  logic [15:0] slot_state;
  logic [7:0]  ring_mask;
  logic [2:0]  res_slot;
  logic [1:0]  res_agu;
  logic [3:0]  out_count;
  logic [3:0]  stall;
  logic [3:0]  conds;
  logic        err_row;
  logic [10:0] stage_valid;
  step_t       stage_step [11];
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_user;
  logic [63:0] row_data [5];
  logic        err_conflict;
  logic        err_long;
  logic        err_free;
  logic [8:0]  agu_addr [4];
  logic [31:0] agu_rdata [4];
  logic [3:0]  agu_advance;
  logic [31:0] linebuf_rdata;
  logic        issue;
  logic        r2_push;
  logic        res_valid;
  logic        out_push;

  assign issue = step_valid && !stall[3];
  assign r2_push = stage_valid[10] && stage_step[10].push && !stall[3];
  assign res_valid = r2_push && stage_step[10].dst[DST_RES];
  assign out_push = r2_push && stage_step[10].dst[DST_OUT];

  for (genvar a = 0; a < 4; a++) begin : g_agu
    assign agu_advance[a] = (issue && (step_bits.ld == LD_LOAD || step_bits.ld == LD_LEFT) && step_bits.agu == 2'(a)) || (res_valid && res_agu == 2'(a));
    isp_agu #(.INDEX(a)) u_agu (
      .clk, .rst_n, .cfg_we, .cfg_addr, .cfg_wdata,
      .cfg_rdata(agu_rdata[a]), .advance(agu_advance[a]), .addr(agu_addr[a])
    );
  end

  isp_stall u_stall (
    .clk, .rst_n, .step_valid, .step_bits, .cfg_we, .core_hold_next, .pix_busy, .load_hold,
    .rowmap, .slot_state, .ring_mask, .res_slot, .out_count,
    .stall, .conds, .err_row, .stage_valid, .stage_step
  );

  isp_axis_in u_axis_in (
    .clk, .rst_n, .s_axis_tdata, .s_axis_tvalid, .s_axis_tready, .s_axis_tlast, .s_axis_tuser,
    .out_valid(in_valid), .out_ready(in_ready), .out_data(in_data), .out_last(in_last), .out_user(in_user)
  );

  isp_linebuf u_linebuf (
    .clk, .rst_n, .test_mode(1'b0), .stall(stall[2:1]),
    .cfg_we, .cfg_addr, .cfg_wdata, .cfg_rdata(linebuf_rdata),
    .rowmap, .slot_state, .ring_mask, .res_slot, .res_agu,
    .stage_valid, .stage_step, .issue, .issue_step(step_bits), .agu_addr,
    .row_data,
    .in_valid, .in_ready, .in_data, .in_last, .in_user,
    .res_valid, .res_data(64'd0), .res_eol(stage_step[10].eol), .res_addr(agu_addr[res_agu]),
    .err_conflict, .err_long, .err_free
  );

  isp_axis_out u_axis_out (
    .clk, .rst_n, .push(out_push), .push_data({32'd0, 16'(stage_step[10].step), 16'hface}),
    .push_last(stage_step[10].eol), .push_user(stage_step[10].sof), .count(out_count),
    .m_axis_tdata, .m_axis_tvalid, .m_axis_tready, .m_axis_tlast, .m_axis_tuser
  );

  int errors = 0;

  function automatic logic [63:0] beat_word(input int line, input int beat);
    return {16'(line), 16'(beat), 16'(line * 13 + beat), 16'h5eed};
  endfunction

  function automatic int mirror(input int line);
    if (line < 0) begin
      return -line;
    end else if (line >= LINES) begin
      return 2 * LINES - 2 - line;
    end
    return line;
  endfunction

  // PROGRAM
  typedef struct {
    logic        is_step;
    logic        is_cfg;
    step_t       step;
    logic [11:0] addr;
    logic [31:0] data;
    int          lines [5];                     // lines of the rows, for the check
    int          word;
  } instr_t;

  instr_t firmware [$];

  task automatic add_cfg(input logic [11:0] addr, input logic [31:0] data);
    instr_t op;
    op = '{default: '0};
    op.is_cfg = 1'b1;
    op.addr = addr;
    op.data = data;
    firmware.push_back(op);
  endtask

  task automatic add_step(input logic [1:0] ld, input int word, input logic push, input logic eol, input logic sof, input int lines [5]);
    instr_t op;
    op = '{default: '0};
    op.is_step = 1'b1;
    op.step.ld = ld;
    op.step.push = push;
    op.step.dst = push ? 3'b001 : 3'b000;
    op.step.eol = eol;
    op.step.sof = sof;
    op.step.step = 3'(word);
    op.lines = lines;
    op.word = word;
    firmware.push_back(op);
  endtask

  // One load-left of word 0, a load for each quad but the last, and a
  // mirror-right for the last quad, as the firmware frames a line.
  task automatic build_program();
    int first_line;
    add_cfg(CFG_RING, 32'h00);
    add_cfg(CFG_AGU + 12'd2, WORDS);
    add_cfg(CFG_AGU + 12'd3, 1);
    for (int frame = 0; frame < FRAMES; frame++) begin
      first_line = frame * LINES;
      for (int y = 0; y < LINES; y++) begin
        int lines [5];
        logic [14:0] map;
        for (int r = 0; r < ROWS; r++) begin
          lines[r] = first_line + mirror(y + r - 2);
          map[3*r +: 3] = 3'(lines[r] % SLOTS);
        end
        add_cfg(CFG_ROWMAP, 32'(map));
        add_step(LD_LEFT, 0, 1'b0, 1'b0, 1'b0, lines);
        for (int x = 0; x < WORDS - 1; x++) begin
          add_step(LD_LOAD, x + 1, 1'b1, 1'b0, y == 0 && x == 0, lines);
        end
        add_step(LD_RIGHT, WORDS, 1'b1, 1'b1, 1'b0, lines);
        if (y >= 2) begin
          add_cfg(CFG_FREE, 32'(1 << ((first_line + y - 2) % SLOTS)));
        end
      end
      add_cfg(CFG_FREE, 32'(1 << ((first_line + LINES - 2) % SLOTS)) | 32'(1 << ((first_line + LINES - 1) % SLOTS)));
    end
  endtask

  // EXECUTE STAGE
  instr_t ex;
  logic   ex_loaded = 1'b0;
  int     hold_percent = 15;

  assign step_valid = ex_loaded && ex.is_step && !load_hold;
  assign step_bits = ex.step;
  assign cfg_we = ex_loaded && ex.is_cfg && !stall[0];
  assign cfg_addr = ex.addr;
  assign cfg_wdata = ex.data;

  instr_t in_flight [$];
  int     loads_checked = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // window side takes the step leaving C
      if (!stall[3] && stage_valid[2]) begin
        instr_t op;
        op = in_flight.pop_front();
        if (op.step.ld == LD_LOAD || op.step.ld == LD_LEFT) begin
          for (int r = 0; r < ROWS; r++) begin
            if (row_data[r] !== beat_word(op.lines[r], op.word)) begin
              $error("row %0d of a load of word %0d: %h, expected line %0d", r, op.word, row_data[r], op.lines[r]);
              errors++;
            end
          end
          loads_checked++;
        end
      end
      if (issue) begin
        in_flight.push_back(ex);
      end
      if (!stall[0] && !(ex_loaded && ex.is_step && load_hold)) begin
        ex_loaded <= firmware.size() != 0;
        if (firmware.size() != 0) begin
          ex <= firmware.pop_front();
        end
      end
      core_hold_next <= $urandom_range(0, 99) < hold_percent;
    end
  end

  // EXACT STALL TIMING
  // Each condition register must equal its rule applied to the cycle before,
  // for the step that actually sits in A or R2 now.
  logic [7:0]  read_prev;
  logic [15:0] state_prev;
  logic [7:0]  ring_prev;
  logic [4:0]  count_prev;
  logic        hold_prev;
  logic        after_reset = 1'b0;              // one cycle out of reset: registers hold their reset value
  int          cond_cycles [4];

  function automatic logic [7:0] decode_rows(input logic [14:0] map);
    logic [7:0] read;
    read = '0;
    for (int r = 0; r < ROWS; r++) begin
      read[map[3*r +: 3]] = 1'b1;
    end
    return read;
  endfunction

  always @(posedge clk) begin
    if (rst_n && u_stall.rst_n) begin
      logic       a_loads;
      logic       r2_out;
      logic [3:0] expected;
      logic [7:0] filling;
      logic [7:0] unstarted;
      a_loads = stage_valid[0] && (stage_step[0].ld == LD_LOAD || stage_step[0].ld == LD_LEFT);
      r2_out = stage_valid[10] && stage_step[10].push && stage_step[10].dst[DST_OUT];
      for (int s = 0; s < SLOTS; s++) begin
        filling[s] = state_prev[2*s +: 2] == SLOT_FILL;
        unstarted[s] = state_prev[2*s +: 2] == SLOT_FREE && ring_prev[s];
      end
      expected[3] = a_loads && |(read_prev & filling);
      expected[2] = r2_out && count_prev >= 5'd8;
      expected[1] = a_loads && |(read_prev & unstarted);
      expected[0] = hold_prev;
      if (!after_reset) begin
        expected = 4'b0001;
      end
      if (conds !== expected) begin
        $error("conditions %b, expected %b", conds, expected);
        errors++;
      end
      if (u_stall.cond_west !== conds || u_stall.cond_east !== conds || u_stall.cond_south !== conds) begin
        $error("stall copies differ");
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        cond_cycles[c] += int'(conds[c]);
      end
      if (err_row || err_conflict || err_long || err_free) begin
        $error("error pulse in a correct firmware");
        errors++;
      end
    end
    read_prev <= decode_rows(rowmap);
    state_prev <= slot_state;
    ring_prev <= ring_mask;
    count_prev <= {1'b0, out_count} + 5'(out_push);
    hold_prev <= core_hold_next || cfg_we;
    after_reset <= rst_n;
  end

  // SENSOR SOURCE
  int source_percent = 70;

  initial begin
    wait (rst_n);
    for (int line = 0; line < FRAMES * LINES; line++) begin
      for (int b = 0; b < WORDS; b++) begin
        @(negedge clk);
        while ($urandom_range(0, 99) >= source_percent) begin
          s_axis_tvalid = 1'b0;
          @(negedge clk);
        end
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_word(line, b);
        s_axis_tlast = b == WORDS - 1;
        s_axis_tuser = b == 0 && line % LINES == 0;
        @(posedge clk);
        while (!s_axis_tready) begin
          @(posedge clk);
        end
      end
      // pause between frames so that the writer idles at a frame end
      if (line % LINES == LINES - 1) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        repeat (200) @(negedge clk);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  end

  // PIXEL SINK
  int sink_percent = 50;
  int beats = 0;
  int lines_out = 0;

  always @(negedge clk) begin
    m_axis_tready <= $urandom_range(0, 99) < sink_percent;
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tlast !== (beats % WORDS == WORDS - 1)) begin
        $error("tlast on beat %0d", beats);
        errors++;
      end
      if (m_axis_tuser !== (beats % (WORDS * LINES) == 0)) begin
        $error("tuser on beat %0d", beats);
        errors++;
      end
      if (m_axis_tdata[18:16] !== 3'(beats % WORDS + 1)) begin
        $error("beat %0d out of order", beats);
        errors++;
      end
      beats++;
      lines_out += int'(m_axis_tlast);
    end
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      cond_cycles[c] = 0;
    end
    if ($test$plusargs("slow_sink")) begin
      sink_percent = 15;
    end
    if ($test$plusargs("slow_source")) begin
      source_percent = 20;
    end
    build_program();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      wait (lines_out == FRAMES * LINES);
      begin
        repeat (200000) @(posedge clk);
        $error("timed out: %0d lines out, %0d instructions left", lines_out, firmware.size());
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (loads_checked != FRAMES * LINES * WORDS) begin
      $error("%0d loads checked, expected %0d", loads_checked, FRAMES * LINES * WORDS);
      errors++;
    end
    // A slow sink may never let the input run dry, and a slow source may never
    // fill the output buffer.
    for (int c = 0; c < 4; c++) begin
      logic required;
      required = c == 0 || (c == 2 ? source_percent >= 70 : sink_percent >= 50);
      if (required && cond_cycles[c] == 0) begin
        $error("condition %0d never raised", c);
        errors++;
      end
    end
    $display("tb_loadpath: %0d loads checked, %0d beats out, cycles with input empty %0d, output full %0d, window not ready %0d, core hold %0d, %0d errors",
             loads_checked, beats, cond_cycles[3], cond_cycles[2], cond_cycles[1], cond_cycles[0], errors);
    if (errors == 0) begin
      $display("PASS tb_loadpath");
    end else begin
      $display("FAIL tb_loadpath");
    end
    $finish;
  end

endmodule
