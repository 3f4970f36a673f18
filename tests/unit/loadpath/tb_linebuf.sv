// Line-buffer bench: slot states, input and result writers, conflicts, and window loads under random stall.
module tb_linebuf;

  import isp_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  stall = '0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata;
  logic [14:0] rowmap;
  logic [15:0] slot_state;
  logic [7:0]  ring_mask;
  logic [2:0]  res_slot;
  logic [1:0]  res_agu;
  logic [10:0] stage_valid = '0;
  step_t       stage_step [11];
  logic        issue = 1'b0;
  step_t       issue_step = '0;
  logic [8:0]  agu_addr [4];
  logic [63:0] row_data [5];
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        in_user = 1'b0;
  logic        res_valid = 1'b0;
  logic [63:0] res_data = '0;
  logic        res_eol = 1'b0;
  logic [8:0]  res_addr = '0;
  logic        err_conflict;
  logic        err_long;
  logic        err_free;

  always #5 clk = !clk;

  initial begin
    for (int i = 0; i < 11; i++) begin
      stage_step[i] = '0;
    end
    for (int a = 0; a < 4; a++) begin
      agu_addr[a] = '0;
    end
  end

  isp_linebuf dut (.*);

  int errors = 0;
  int long_pulses = 0;
  int free_pulses = 0;
  int conflict_pulses = 0;

  always @(posedge clk) begin
    long_pulses += int'(err_long);
    free_pulses += int'(err_free);
    conflict_pulses += int'(err_conflict);
  end

  task automatic expect_value(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      $error("%s: %0h, expected %0h", what, actual, expected);
      errors++;
    end
  endtask

  function automatic logic [63:0] beat_word(input int tag, input int beat);
    return {16'(tag), 16'(beat), 16'(tag * 7 + beat), 16'hbeef};
  endfunction

  function automatic logic [1:0] state_of(input int slot);
    return slot_state[2*slot +: 2];
  endfunction

  function automatic logic [63:0] memory_word(input int slot, input int addr);
    case (slot)
      0: return dut.u_line0.memory[addr];
      1: return dut.u_line1.memory[addr];
      2: return dut.u_line2.memory[addr];
      3: return dut.u_line3.memory[addr];
      4: return dut.u_line4.memory[addr];
      5: return dut.u_line5.memory[addr];
      6: return dut.u_line6.memory[addr];
      default: return dut.u_line7.memory[addr];
    endcase
  endfunction

  // PIXEL CONFIGURATION
  task automatic pcfg(input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_we = 1'b1;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_we = 1'b0;
  endtask

  task automatic prd(input logic [11:0] addr, output logic [31:0] data);
    @(negedge clk);
    cfg_addr = addr;
    #1;
    data = cfg_rdata;
  endtask

  // SENSOR LINES
  task automatic send_line(input int beats, input logic user, input int tag);
    @(negedge clk);
    for (int b = 0; b < beats; b++) begin
      in_valid = 1'b1;
      in_data = beat_word(tag, b);
      in_last = b == beats - 1;
      in_user = user && b == 0;
      @(posedge clk);
      while (!in_ready) begin
        @(posedge clk);
      end
      #1;
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_user = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic check_line(input int slot, input int beats, input int tag);
    for (int b = 0; b < beats && b < 512; b++) begin
      expect_value($sformatf("slot %0d word %0d", slot, b), memory_word(slot, b), beat_word(tag, b));
    end
  endtask

  // RESULT BEATS
  task automatic send_result(input int addr, input logic eol, input logic [63:0] data);
    @(negedge clk);
    res_valid = 1'b1;
    res_addr = 9'(addr);
    res_eol = eol;
    res_data = data;
    @(negedge clk);
    res_valid = 1'b0;
    res_eol = 1'b0;
  endtask

  // DIRECTED SLOT AND WRITER CASES
  task automatic directed();
    logic [31:0] value;
    int          pulses_seen;

    // reset state
    prd(CFG_SLOTS, value);
    expect_value("SLOTS after reset", value, 0);
    expect_value("ring mask after reset", ring_mask, 8'hff);
    prd(CFG_WRITER, value);
    expect_value("WRITER after reset", value, 0);

    // ring of three slots from 5, which wraps past slot 7
    pcfg(CFG_RING, 32'h35);
    expect_value("ring mask 5..7", ring_mask, 8'he0);
    prd(CFG_RING, value);
    expect_value("RING read back", value, 32'h35);
    prd(CFG_WRITER, value);
    expect_value("writer at ring start", value[2:0], 5);

    send_line(8, 1'b1, 1);
    expect_value("slot 5 full", state_of(5), SLOT_FULL);
    prd(CFG_SOF, value);
    expect_value("SOF of slot 5", value, 32'h20);
    check_line(5, 8, 1);
    prd(CFG_WRITER, value);
    expect_value("writer moved to 6", value, 6);

    send_line(4, 1'b0, 2);
    send_line(4, 1'b0, 3);
    expect_value("slot 6 full", state_of(6), SLOT_FULL);
    expect_value("slot 7 full", state_of(7), SLOT_FULL);
    prd(CFG_WRITER, value);
    expect_value("writer back at 5", value, 5);

    // the next ring slot is full, so the writer waits
    @(negedge clk);
    in_valid = 1'b1;
    in_data = beat_word(4, 0);
    in_last = 1'b0;
    repeat (5) begin
      @(posedge clk);
      if (in_ready) begin
        $error("writer took a beat into a full slot");
        errors++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    pcfg(CFG_FREE, 32'h20);
    expect_value("slot 5 freed", state_of(5), SLOT_FREE);
    prd(CFG_SOF, value);
    expect_value("SOF cleared by FREE", value, 0);
    send_line(6, 1'b0, 4);
    check_line(5, 6, 4);
    expect_value("slot 5 full again", state_of(5), SLOT_FULL);

    // one-beat line goes from free to full
    pcfg(CFG_FREE, 32'h40);
    send_line(1, 1'b1, 5);
    expect_value("one-beat line full", state_of(6), SLOT_FULL);
    check_line(6, 1, 5);

    // line of 515 beats: the last three are dropped
    pcfg(CFG_FREE, 32'h80);
    pulses_seen = long_pulses;
    send_line(515, 1'b0, 6);
    expect_value("long line pulses", long_pulses - pulses_seen, 3);
    expect_value("long line full", state_of(7), SLOT_FULL);
    check_line(7, 512, 6);
    prd(CFG_WRITER, value);
    expect_value("writer after long line", value, 5);

    // FREE of a slot that is filling is refused
    pcfg(CFG_FREE, 32'h20);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = beat_word(7, 0);
    in_last = 1'b0;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    repeat (2) @(posedge clk);
    expect_value("slot 5 filling", state_of(5), SLOT_FILL);
    prd(CFG_WRITER, value);
    expect_value("one word written", value, 32'h0001_0005);
    pulses_seen = free_pulses;
    pcfg(CFG_FREE, 32'h20);
    @(negedge clk);
    expect_value("refused FREE pulse", free_pulses - pulses_seen, 1);
    expect_value("slot 5 still filling", state_of(5), SLOT_FILL);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = beat_word(7, 1);
    in_last = 1'b1;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_last = 1'b0;
    repeat (2) @(posedge clk);
    expect_value("slot 5 full after refused FREE", state_of(5), SLOT_FULL);
    check_line(5, 2, 7);

    // result writer on slot 2, outside the ring
    pcfg(CFG_RESULT, 32'h32);
    expect_value("result slot", res_slot, 2);
    expect_value("result generator", res_agu, 3);
    prd(CFG_RESULT, value);
    expect_value("RESULT read back", value, 32'h32);
    send_result(3, 1'b0, 64'h1111_2222_3333_4444);
    expect_value("slot 2 result", state_of(2), SLOT_RESULT);
    send_result(4, 1'b1, 64'h5555_6666_7777_8888);
    @(negedge clk);
    expect_value("slot 2 full", state_of(2), SLOT_FULL);
    expect_value("result word 3", memory_word(2, 3), 64'h1111_2222_3333_4444);
    expect_value("result word 4", memory_word(2, 4), 64'h5555_6666_7777_8888);
    prd(CFG_SLOTS, value);
    expect_value("SLOTS", value, {2'(SLOT_FULL), 2'(SLOT_FULL), 2'(SLOT_FULL), 2'(SLOT_FREE), 2'(SLOT_FREE), 2'(SLOT_FULL), 2'(SLOT_FREE), 2'(SLOT_FREE)});

    // a window load meets a result write on slot 2: the load is dropped
    pcfg(CFG_ROWMAP, {3'd2, 3'd2, 3'd2, 3'd2, 3'd2});
    pulses_seen = conflict_pulses;
    @(negedge clk);
    res_valid = 1'b1;
    res_addr = 9'd5;
    res_data = 64'h9999;
    issue = 1'b1;
    issue_step = '0;
    issue_step.ld = LD_LOAD;
    agu_addr[0] = 9'd3;
    @(negedge clk);
    res_valid = 1'b0;
    issue = 1'b0;
    repeat (3) @(negedge clk);
    expect_value("conflict pulse", conflict_pulses - pulses_seen, 1);
    expect_value("result write won", memory_word(2, 5), 64'h9999);

    // FREE of several slots at once
    pcfg(CFG_FREE, 32'hff);
    prd(CFG_SLOTS, value);
    expect_value("all free", value, 0);
  endtask

  // WINDOW LOADS UNDER RANDOM STALL
  // The bench keeps its own copy of stages A, M and C and checks each row word
  // as the step leaves C.
  typedef struct {
    logic       valid;
    logic       loads;
    logic [2:0] rows [5];
    logic [8:0] addr;
  } load_t;

  function automatic logic [63:0] preload(input int slot, input int addr);
    return {16'(slot), 16'(addr), 32'(slot * 4099 + addr * 31)};
  endfunction

  task automatic random_loads(input int cycles, input int stall_percent);
    load_t       stage_a;
    load_t       stage_m;
    load_t       stage_c;
    load_t       entering;
    logic [14:0] map;
    int          checked = 0;
    int          held_checks = 0;
    int          stalled_cycles = 0;

    for (int s = 0; s < SLOTS; s++) begin
      for (int a = 0; a < 512; a++) begin
        case (s)
          0: dut.u_line0.memory[a] = preload(s, a);
          1: dut.u_line1.memory[a] = preload(s, a);
          2: dut.u_line2.memory[a] = preload(s, a);
          3: dut.u_line3.memory[a] = preload(s, a);
          4: dut.u_line4.memory[a] = preload(s, a);
          5: dut.u_line5.memory[a] = preload(s, a);
          6: dut.u_line6.memory[a] = preload(s, a);
          default: dut.u_line7.memory[a] = preload(s, a);
        endcase
      end
    end
    stage_a.valid = 1'b0;
    stage_m.valid = 1'b0;
    stage_c.valid = 1'b0;
    map = rowmap;

    repeat (cycles) begin
      logic stall_now;
      @(negedge clk);
      stall_now = $urandom_range(0, 99) < stall_percent;
      stall = {stall_now, stall_now};
      cfg_we = 1'b0;
      issue = 1'b0;
      issue_step = '0;
      for (int a = 0; a < 4; a++) begin
        agu_addr[a] = 9'($urandom_range(0, 511));
      end
      entering.valid = 1'b0;
      entering.loads = 1'b0;
      if (!stall_now && $urandom_range(0, 99) < 8) begin
        cfg_we = 1'b1;
        cfg_addr = CFG_ROWMAP;
        cfg_wdata = 32'($urandom_range(0, 32767));
      end else if (!stall_now && $urandom_range(0, 99) < 80) begin
        issue = 1'b1;
        issue_step.ld = 2'($urandom_range(0, 3));
        issue_step.agu = 2'($urandom_range(0, 3));
        entering.valid = 1'b1;
        entering.loads = issue_step.ld == LD_LOAD || issue_step.ld == LD_LEFT;
        for (int r = 0; r < ROWS; r++) begin
          entering.rows[r] = map[3*r +: 3];
        end
        entering.addr = agu_addr[issue_step.agu];
      end

      @(posedge clk);
      if (stall_now) begin
        stalled_cycles++;
      end else begin
        if (stage_c.valid && stage_c.loads) begin
          for (int r = 0; r < ROWS; r++) begin
            expect_value($sformatf("row %0d of slot %0d word %0d", r, stage_c.rows[r], stage_c.addr), row_data[r], preload(stage_c.rows[r], stage_c.addr));
            if (dut.use_hold[stage_c.rows[r]]) begin
              held_checks++;
            end
          end
          checked++;
        end
        stage_c = stage_m;
        stage_m = stage_a;
        stage_a = entering;
        if (cfg_we) begin
          map = cfg_wdata[14:0];
        end
      end
    end
    @(negedge clk);
    stall = '0;
    cfg_we = 1'b0;
    issue = 1'b0;
    $display("tb_linebuf: %0d loads checked, %0d rows from hold registers, %0d stalled cycles", checked, held_checks, stalled_cycles);
    if (held_checks < 20) begin
      $error("hold registers exercised only %0d times", held_checks);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    directed();
    random_loads(20000, 35);
    random_loads(5000, 80);
    expect_value("no conflict in random loads", conflict_pulses, 1);
    $display("tb_linebuf: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS tb_linebuf");
    end else begin
      $display("FAIL tb_linebuf");
    end
    $finish;
  end

endmodule
