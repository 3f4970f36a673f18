// Self-checking top-level testbench of Pauillac-ISP.
module pauillac_isp_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import isp_tb_pkg::*;

  // CLOCKS AND RESETS
  real    clk_period = 7.692;
  real    hclk_period = 13.333;
  real    hclk_phase = 3.217;                  // keeps hclk edges off the clk grid
  logic   clk = 0;
  logic   hclk = 0;
  logic   rst_n = 1;
  logic   hresetn = 1;
  longint cycle = 0;
  real    rst_n_fell_at = 0.0;

  // The short_lines and hold_on_error runs need the phases of the two clocks to repeat. Seven clk
  // cycles of 7.616 ns are exactly four hclk cycles of 13.328 ns, and no edge of one clock comes
  // within 361 ps of an edge of the other. A list that holds either run is locked as a whole.
  function automatic bit phase_locked();
    string list;
    int from = 0;
    if (!$value$plusargs("test=%s", list)) return 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        string name = list.substr(from, i - 1);
        if (name == "short_lines" || name == "hold_on_error") return 1;
        from = i + 1;
      end
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.692;
    if (phase_locked()) clk_period = 7.616;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    if (phase_locked()) hclk_period = 13.328;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic        ahb_hwrite;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [16:0] scan_out;

  pauillac_isp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // BENCH PARTNERS
  isp_tb_ahb_master u_host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .hwrite    (ahb_hwrite),
    .htrans    (ahb_htrans),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  isp_tb_axis_source u_sensor (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser)
  );

  isp_tb_axis_sink u_scaler (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  // RESULTS
  string test_name = "";
  int    errors = 0;
  int    lanes = 16;

  task automatic fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL t=%0.3f ns %s: %s", $realtime, test_name, text);
  endtask

  task automatic note(string text);
    $display("t=%0.3f ns %s: %s", $realtime, test_name, text);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_host.errors + u_sensor.errors + u_scaler.errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  // WATCHDOG
  // Every run ends here at the latest; a run that needs longer has hung.
  real watchdog_us = 4000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_run();
  end

  // CASE DATA
  localparam int MAX_BEATS = 12288;           // a full-width demosaic frame of eight lines
  localparam logic [63:0] NO_BEAT = 64'hBAD0_BAD0_BAD0_BAD0;
  localparam logic [15:0] SCRATCH = 16'h1E00;  // dmem words used by the host tests alone
  localparam int SENSOR_DELAY = 100;          // clk cycles from RUN to the first beat

  logic [31:0] case_meta [8];
  logic [31:0] case_param [64];
  logic [31:0] case_coef [64];
  logic [63:0] case_in [MAX_BEATS];
  logic [63:0] case_out [MAX_BEATS];
  logic [31:0] case_stat [256];
  logic [31:0] firmware [1024];
  int          firmware_words = 0;
  logic [31:0] imem_image [1024];              // what the bench last wrote to imem
  string       case_name = "";
  int          case_width = 0;
  int          case_height = 0;
  int          case_in_beats = 0;
  int          case_out_beats = 0;
  int          case_stat_words = 0;
  int          case_cycles = 0;

  task automatic read_firmware();
    for (int i = 0; i < 1024; i++) firmware[i] = 0;
    $readmemh("tests/cases/fw.hex", firmware);
    firmware_words = 0;
    for (int i = 0; i < 1024; i++) begin
      if (firmware[i] != 0) firmware_words = i + 1;
    end
    if (firmware_words == 0) fail("tests/cases/fw.hex is missing or empty");
  endtask

  task automatic read_case(string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 8; i++) case_meta[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 64; i++) case_param[i] = 0;
    for (int i = 0; i < 64; i++) case_coef[i] = 0;
    for (int i = 0; i < MAX_BEATS; i++) case_in[i] = NO_BEAT;
    for (int i = 0; i < MAX_BEATS; i++) case_out[i] = NO_BEAT;
    for (int i = 0; i < 256; i++) case_stat[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "param.hex"}, case_param);
    $readmemh({folder, "coef.hex"}, case_coef);
    $readmemh({folder, "in.hex"}, case_in);
    $readmemh({folder, "out.hex"}, case_out);
    if (case_meta[0] == 32'hFFFF_FFFF || case_meta[4] == 32'hFFFF_FFFF) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      case_width = 0;
      case_height = 0;
      case_in_beats = 0;
      case_out_beats = 0;
      case_stat_words = 0;
      return;
    end
    case_width = case_meta[0];
    case_height = case_meta[1];
    case_out_beats = case_meta[2];
    case_stat_words = case_meta[3];
    case_in_beats = case_width / 4 * case_height;
    if (case_stat_words > 0) $readmemh({folder, "stat.hex"}, case_stat);
    if (case_in_beats > MAX_BEATS || case_out_beats > MAX_BEATS || case_stat_words > 256) begin
      fail($sformatf("case %s: larger than the bench holds", name));
      case_in_beats = 0;
      case_out_beats = 0;
      case_stat_words = 0;
      return;
    end

    // the files must hold exactly what meta.hex says
    if (case_in_beats > 0 && (case_in[case_in_beats - 1] == NO_BEAT || case_in[case_in_beats] != NO_BEAT))
      fail($sformatf("case %s: in.hex does not hold %0d beats", name, case_in_beats));
    if (case_out_beats > 0 && (case_out[case_out_beats - 1] == NO_BEAT || case_out[case_out_beats] != NO_BEAT))
      fail($sformatf("case %s: out.hex does not hold %0d beats", name, case_out_beats));
    if (case_stat_words > 0 && case_stat[case_stat_words - 1] == 32'hFFFF_FFFF)
      fail($sformatf("case %s: stat.hex does not hold %0d words", name, case_stat_words));
    note($sformatf("case %s: W %0d H %0d, %0d beats in, %0d out, %0d statistics words, program %0d", name,
                   case_width, case_height, case_in_beats, case_out_beats, case_stat_words, case_meta[4]));
  endtask

  // HOST ACCESS
  task automatic host_try(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                          output int outcome);
    u_host.access(addr, write, wdata, rdata, outcome);
  endtask

  // CTRL bit 3 as the run last wrote it; rst_n clears it
  bit hold_on_error_set = 0;

  task automatic host_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    int outcome;
    u_host.access(addr, 1, data, rdata, outcome);
    if (outcome != OKAY) fail($sformatf("write 0x%04h = %08h: %s", addr, data, outcome_name(outcome)));
    if (outcome == OKAY && addr < DMEM_BASE) imem_image[addr[11:2]] = data;
    if (outcome == OKAY && addr == CTRL) hold_on_error_set = data[3];
  endtask

  task automatic host_read(logic [15:0] addr, output logic [31:0] data);
    int outcome;
    u_host.access(addr, 0, 0, data, outcome);
    if (outcome != OKAY) fail($sformatf("read 0x%04h: %s", addr, outcome_name(outcome)));
  endtask

  task automatic host_expect(logic [15:0] addr, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%04h reads %08h, expected %08h (mask %08h)", what, addr, data, value, mask));
  endtask

  // Runs list entries 0 to count-1 of the host as one pipelined sequence; each must get OKAY.
  task automatic host_burst(int count, string what);
    int bad = 0;
    u_host.call(count, 1);
    for (int i = 0; i < count; i++) begin
      if (u_host.list_outcome[i] != OKAY) begin
        bad++;
        if (bad <= 3) fail($sformatf("%s: 0x%04h %s", what, u_host.list_addr[i], outcome_name(u_host.list_outcome[i])));
      end else if (u_host.list_write[i] && u_host.list_addr[i] < DMEM_BASE) begin
        imem_image[u_host.list_addr[i][11:2]] = u_host.list_wdata[i];
      end
    end
  endtask

  task automatic load_firmware();
    for (int i = 0; i < firmware_words; i++) u_host.set(i, 16'(4 * i), 1, firmware[i]);
    host_burst(firmware_words, "firmware load");
  endtask

  // Reads back the first words of imem, which must hold what the bench last wrote there.
  task automatic check_imem(int words, string what);
    int bad = 0;
    if (words > firmware_words) words = firmware_words;
    for (int i = 0; i < words; i++) u_host.set(i, 16'(4 * i), 0, 0);
    host_burst(words, what);
    for (int i = 0; i < words; i++) begin
      if (u_host.list_outcome[i] == OKAY && u_host.list_rdata[i] !== imem_image[i]) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("%s: imem word %0d reads %08h, expected %08h", what, i, u_host.list_rdata[i], imem_image[i]));
      end
    end
  endtask

  task automatic show_state(string what);
    logic [31:0] status;
    logic [31:0] pc;
    logic [31:0] error;
    logic [31:0] irq_status;
    host_read(STATUS, status);
    host_read(PC, pc);
    host_read(ERROR, error);
    host_read(IRQ_STATUS, irq_status);
    note($sformatf("%s: STATUS %08h PC %08h ERROR %08h IRQ_STATUS %08h", what, status, pc, error, irq_status));
  endtask

  task automatic wait_irq(int limit, output bit seen);
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge hclk);
      if (irq) begin
        seen = 1;
        break;
      end
    end
  endtask

  // HOST SIDE OUT OF RESET
  // The block leaves its host-side reset two hclk edges after hresetn rises and ignores address
  // phases before that, so ordinary accesses start no earlier. The margin covers the rounding of
  // the hclk half period to the time precision.
  real hresetn_rose_at = 0.0;

  always @(posedge hresetn) hresetn_rose_at = $realtime;

  function automatic bit host_side_up();
    return hresetn && $realtime - hresetn_rose_at >= 2.0 * hclk_period + 0.5;
  endfunction

  task automatic wait_host_side();
    while (!host_side_up()) @(posedge hclk);
  endtask

  // Releases hresetn at least 1 ns from an hclk edge, so that the block and the bench count the
  // same cycles after the release.
  task automatic release_hresetn();
    @(posedge hclk);
    #(1.0 + $urandom_range(11000) / 1000.0);
    hresetn = 1;
  endtask

  // Waits until the host side sees the compute domain out of reset.
  task automatic wait_compute_ready();
    logic [31:0] data;
    int outcome;
    for (int i = 0; i < 200; i++) begin
      wait_host_side();
      u_host.access(HOST_STATUS, 0, 0, data, outcome);
      if (outcome == FAILED) fail("HOST_STATUS got ERROR");
      if (outcome == OKAY && data[0] == 0) return;
    end
    fail("the host never saw the compute domain leave reset");
  endtask

  // RESETS
  task automatic assert_rst_n();
    rst_n = 0;
    rst_n_fell_at = $realtime;
    hold_on_error_set = 0;
    u_sensor.stop();
  endtask

  task automatic pulse_rst_n(real length);
    assert_rst_n();
    #(length);
    rst_n = 1;
  endtask

  // Both resets fall after time zero, so that their edges clear the asynchronous flops. While
  // rst_n is still low the host side must report the compute domain in reset and refuse access.
  task automatic power_up();
    logic [31:0] data;
    int outcome;
    #0.5;
    rst_n = 0;
    hresetn = 0;
    hold_on_error_set = 0;
    u_sensor.stop();
    #(10.0 * hclk_period);
    hresetn = 1;
    repeat (8) @(posedge hclk);
    u_host.access(HOST_STATUS, 0, 0, data, outcome);
    if (outcome != OKAY || data[0] != 1)
      fail($sformatf("HOST_STATUS %s %08h with rst_n low", outcome_name(outcome), data));
    u_host.access(DMEM_BASE, 1, 32'h1, data, outcome);
    if (outcome != FAILED) fail($sformatf("dmem write with rst_n low: %s", outcome_name(outcome)));
    #(2.3 * clk_period);
    rst_n = 1;
    repeat (8) @(posedge hclk);
    wait_compute_ready();
    host_expect(CTRL, 0, 32'hF, "CTRL after power-up");
  endtask

  // CASE RUNS
  task automatic case_setup();
    for (int i = 0; i < 64; i++) u_host.set(i, DMEM_BASE + 16'(4 * i), 1, case_param[i]);
    host_burst(64, "parameter write");
    for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 1, case_coef[i]);
    host_burst(64, "coefficient write");
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
  endtask

  task automatic case_go(int ready_percent, int gap_percent, int sensor_delay, bit check);
    for (int i = 0; i < case_out_beats; i++) u_scaler.expected[i] = case_out[i];
    for (int i = 0; i < case_in_beats; i++) u_sensor.beats[i] = case_in[i];
    u_scaler.start(case_out_beats, case_width > 0 ? case_width / 4 : 1, case_out_beats > 0 ? case_out_beats : 1,
                   ready_percent, check);
    host_write(CTRL, CTRL_RESTART);
    host_write(CTRL, CTRL_RUN);
    if (case_in_beats > 0)
      u_sensor.start(case_in_beats, case_width / 4, case_in_beats, gap_percent, sensor_delay);
    case_cycles = int'(cycle);
  endtask

  task automatic check_stats();
    int bad = 0;
    if (case_stat_words == 0) return;
    for (int i = 0; i < case_stat_words; i++) u_host.set(i, DMEM_BASE + 16'h100 + 16'(4 * i), 0, 0);
    host_burst(case_stat_words, "statistics read");
    for (int i = 0; i < case_stat_words; i++) begin
      if (u_host.list_rdata[i] !== case_stat[i]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("case %s: dmem 0x%03h reads %08h, expected %08h", case_name, 16'h100 + 4 * i,
                         u_host.list_rdata[i], case_stat[i]));
      end
    end
    if (bad > 4) fail($sformatf("case %s: %0d statistics words wrong", case_name, bad));
  endtask

  task automatic case_finish(int limit_hclk);
    bit seen;
    logic [31:0] data;
    wait_irq(limit_hclk, seen);
    if (!seen) begin
      fail($sformatf("case %s: no irq after %0d hclk cycles (%0d of %0d beats in, %0d of %0d out)", case_name,
                     limit_hclk, u_sensor.sent, case_in_beats, u_scaler.received, case_out_beats));
      show_state(case_name);
      return;
    end
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {"case ", case_name, " IRQ_STATUS"});
    host_expect(ERROR, 0, ERROR_ALL, {"case ", case_name, " ERROR"});
    host_expect(STATUS, 32'h2, 32'h3, {"case ", case_name, " STATUS halted"});
    for (int i = 0; i < 20000 && !u_scaler.done(); i++) @(posedge clk);
    if (!u_scaler.done())
      fail($sformatf("case %s: %0d of %0d output beats", case_name, u_scaler.received, case_out_beats));
    if (!u_sensor.done())
      fail($sformatf("case %s: the design took %0d of %0d input beats", case_name, u_sensor.sent, case_in_beats));
    repeat (40) @(posedge clk);
    check_stats();
    host_write(IRQ_STATUS, 32'h7);
    if (u_scaler.received > 0)
      note($sformatf("case %s done, %0d clk cycles from RUN to the last output beat", case_name,
                     u_scaler.last_cycle - case_cycles));
    else note($sformatf("case %s done", case_name));
  endtask

  task automatic run_case(string name, int ready_percent, int gap_percent, int sensor_delay);
    read_case(name);
    if (case_meta[4] == 32'hFFFF_FFFF) return;
    case_setup();
    case_go(ready_percent, gap_percent, sensor_delay, 1);
    case_finish(40000);
  endtask

  // PACED SINK
  // The sink takes a beat only in every period-th cycle. Within a line the output buffer then
  // stays full, so every beat taken lets the pipeline advance for exactly one cycle, and output
  // full stalls it again while the step that has just read the line buffers is in M.
  bit pacing = 0;

  task automatic run_case_paced(string name, int period);
    read_case(name);
    if (case_meta[4] == 32'hFFFF_FFFF) return;
    case_setup();
    case_go(0, 0, SENSOR_DELAY, 1);
    pacing = 1;
    fork
      while (pacing) begin
        @(negedge clk);
        if (pacing) u_scaler.ready_percent = cycle % period == 0 ? 100 : 0;
      end
    join_none
    case_finish(40000);
    pacing = 0;
    u_scaler.ready_percent = 100;

    // a line that leaves slower than the sink allows has let the buffer run dry
    for (int i = 0; i < u_scaler.received / u_scaler.per_line && i < 512; i++) begin
      longint span = u_scaler.line_last[i] - u_scaler.line_first[i];
      if (span != longint'(period) * (u_scaler.per_line - 1))
        fail($sformatf("case %s: line %0d took %0d cycles under the paced sink, expected %0d", name, i, span,
                       period * (u_scaler.per_line - 1)));
    end
  endtask

  // THROUGHPUT FIGURES
  // An image line leaves as one or more plane lines. Its rate is its output pixels over the clk
  // cycles from the first beat of its first plane to the last beat of its last, both counted, so
  // the gaps between its planes are inside. Its set-up is the number of cycles without a beat
  // between the last beat of the image line before and its own first beat.
  real    lowest_rate = -1.0;
  longint longest_setup = -1;

  task automatic measure_image_lines(int planes);
    int lines = u_scaler.received / (u_scaler.per_line * planes);
    lowest_rate = -1.0;
    longest_setup = -1;
    for (int y = 0; y < lines && (y + 1) * planes <= 512; y++) begin
      longint first = u_scaler.line_first[y * planes];
      longint last = u_scaler.line_last[y * planes + planes - 1];
      real rate = 4.0 * u_scaler.per_line * planes / real'(last - first + 1);
      if (lowest_rate < 0.0 || rate < lowest_rate) lowest_rate = rate;
      if (y > 0 && first - u_scaler.line_last[y * planes - 1] - 1 > longest_setup)
        longest_setup = first - u_scaler.line_last[y * planes - 1] - 1;
    end
  endtask

  // Cycles a quad: (last - first) / (beats - 1) within a line, the highest over the frame's lines.
  function automatic real highest_cycles_per_quad();
    real highest = -1.0;
    int lines = u_scaler.received / u_scaler.per_line;
    if (u_scaler.per_line < 2) return -1.0;
    for (int i = 0; i < lines && i < 512; i++) begin
      real quad = real'(u_scaler.line_last[i] - u_scaler.line_first[i]) / real'(u_scaler.per_line - 1);
      if (quad > highest) highest = quad;
    end
    return highest;
  endfunction

  // PROGRAMS WRITTEN BY THE BENCH
  logic [31:0] program_words [512];
  int          program_length = 0;

  task automatic asm_begin();
    program_length = 0;
  endtask

  task automatic asm(logic [31:0] word);
    program_words[program_length] = word;
    program_length++;
  endtask

  task automatic asm_li(int rd, logic [31:0] value);
    logic [31:0] upper = value + 32'h800;
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      asm(addi(rd, 0, int'($signed(value))));
    end else begin
      asm(lui(rd, upper[31:12]));
      if (value[11:0] != 0) asm(addi(rd, rd, int'($signed(value[11:0]))));
    end
  endtask

  task automatic load_program(int base_word);
    for (int i = 0; i < program_length; i++) u_host.set(i, 16'(4 * (base_word + i)), 1, program_words[i]);
    host_burst(program_length, "program load");
  endtask

  task automatic start_core();
    host_write(CTRL, CTRL_RESTART);
    host_write(CTRL, CTRL_RUN);
  endtask

  task automatic wait_done(int limit_hclk, string what);
    bit seen;
    wait_irq(limit_hclk, seen);
    if (!seen) begin
      fail({what, ": no irq"});
      show_state(what);
    end
  endtask

  // HOST TRAFFIC BESIDE A RESET
  // Writes and reads of the scratch words, tracking what each word may hold. A write cut by a
  // reset may or may not have been done; one made while rst_n has long been low must not be.
  bit          traffic_on = 0;
  bit          traffic_running = 0;
  int          traffic_count = 0;
  logic [31:0] scratch_value [32];
  logic [31:0] scratch_maybe [32];
  bit          scratch_has_maybe [32];

  task automatic scratch_fill();
    for (int i = 0; i < 32; i++) begin
      scratch_value[i] = 32'h5C00_0000 | 32'(i);
      scratch_has_maybe[i] = 0;
      u_host.set(i, SCRATCH + 16'(4 * i), 1, scratch_value[i]);
    end
    host_burst(32, "scratch fill");
  endtask

  task automatic scratch_note(int word, logic [31:0] data, int outcome, string what);
    if (outcome != OKAY) return;
    if (data === scratch_value[word]) return;
    if (scratch_has_maybe[word] && data === scratch_maybe[word]) begin
      scratch_value[word] = data;
      scratch_has_maybe[word] = 0;
      return;
    end
    fail($sformatf("%s: scratch word %0d reads %08h, expected %08h%s", what, word, data, scratch_value[word],
                   scratch_has_maybe[word] ? $sformatf(" or %08h", scratch_maybe[word]) : ""));
  endtask

  task automatic scratch_check(string what);
    for (int i = 0; i < 32; i++) u_host.set(i, SCRATCH + 16'(4 * i), 0, 0);
    host_burst(32, what);
    for (int i = 0; i < 32; i++) scratch_note(i, u_host.list_rdata[i], u_host.list_outcome[i], what);
  endtask

  task automatic traffic_step(int word, bit write, logic [31:0] value);
    logic [31:0] data;
    int outcome;
    bit deep;
    deep = !rst_n && ($realtime - rst_n_fell_at) > 4.0 * hclk_period;
    u_host.access(SCRATCH + 16'(4 * word), write, value, data, outcome);
    deep = deep && !rst_n;
    if (outcome == HUNG) return;
    if (write) begin
      if (outcome == OKAY) begin
        scratch_value[word] = value;
        scratch_has_maybe[word] = 0;
      end else if (!deep) begin
        scratch_maybe[word] = value;
        scratch_has_maybe[word] = 1;
      end
    end else begin
      if (outcome == FAILED && data != 0) fail($sformatf("read with ERROR returned %08h", data));
      scratch_note(word, data, outcome, "traffic read");
    end
  endtask

  task automatic traffic();
    logic [31:0] data;
    int outcome;
    int word;
    traffic_running = 1;
    while (traffic_on) begin
      if (!host_side_up()) begin
        @(posedge hclk);
        continue;
      end
      word = $urandom_range(31);
      if ($urandom_range(3) == 0 && firmware_words > 0) begin
        int index = $urandom_range(firmware_words - 1);
        u_host.access(16'(4 * index), 0, 0, data, outcome);
        if (outcome == OKAY && data !== imem_image[index])
          fail($sformatf("traffic: imem word %0d reads %08h, expected %08h", index, data, imem_image[index]));
      end else begin
        traffic_step(word, $urandom_range(1), 32'h7A00_0000 | 32'(traffic_count));
      end
      traffic_count++;
    end
    traffic_running = 0;
  endtask

  task automatic traffic_start();
    traffic_on = 1;
    fork
      traffic();
    join_none
    #1;
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    wait (traffic_running == 0);
  endtask

  // First access after a reset ends: any answer but a hang, and a read that passes must be right.
  task automatic first_access_check(string what, int word, logic [31:0] data, int outcome);
    if (outcome == HUNG || outcome == ABORTED || outcome == NOT_RUN)
      fail($sformatf("%s: first access %s", what, outcome_name(outcome)));
    if (outcome == FAILED && data != 0) fail($sformatf("%s: first access got ERROR with data %08h", what, data));
    scratch_note(word, data, outcome, what);
    note($sformatf("%s: first access %s", what, outcome_name(outcome)));
  endtask

  task automatic first_access(string what);
    logic [31:0] data;
    int outcome;
    int word = $urandom_range(31);
    u_host.access(SCRATCH + 16'(4 * word), 0, 0, data, outcome);
    first_access_check(what, word, data, outcome);
  endtask

  // Called at the hresetn release. Writes have their address phases in the first and second hclk
  // cycles after it, which the block must ignore (zero-wait OKAY, nothing written), and a read
  // follows in the third cycle, the first one that the block sees.
  int unseen_word [2];

  task automatic hresetn_first_access(string what);
    int word = $urandom_range(31);
    real since_release;
    unseen_word[0] = $urandom_range(31);
    unseen_word[1] = (unseen_word[0] + 1 + $urandom_range(30)) % 32;
    for (int i = 0; i < 2; i++) u_host.set(i, SCRATCH + 16'(4 * unseen_word[i]), 1, 32'hEE00_0000 | 32'(i));
    u_host.set(2, SCRATCH + 16'(4 * word), 0, 0);
    u_host.call(3, 1);
    for (int i = 0; i < 2; i++) begin
      if (u_host.list_outcome[i] != OKAY || u_host.list_waits[i] != 0)
        fail($sformatf("%s: write in hclk cycle %0d after the release: %s after %0d waits, expected a zero-wait OKAY",
                       what, i + 1, outcome_name(u_host.list_outcome[i]), u_host.list_waits[i]));
    end
    since_release = u_host.list_start[2] - hresetn_rose_at;
    if (since_release < hclk_period || since_release > 2.0 * hclk_period)
      fail($sformatf("%s: first access driven %0.3f ns after the release, not in the third cycle", what, since_release));
    first_access_check(what, word, u_host.list_rdata[2], u_host.list_outcome[2]);
  endtask

  // The writes made before the block left reset must not have landed.
  task automatic check_unseen(string what);
    logic [31:0] data;
    for (int i = 0; i < 2; i++) begin
      host_read(SCRATCH + 16'(4 * unseen_word[i]), data);
      scratch_note(unseen_word[i], data, OKAY, {what, ", write before the block left reset"});
    end
  endtask

  // Registers that rst_n clears.
  task automatic check_cleared(string what);
    host_expect(CTRL, 0, 32'hF, {what, " CTRL"});
    host_expect(IRQ_STATUS, 0, 32'h7, {what, " IRQ_STATUS"});
    host_expect(IRQ_ENABLE, 0, 32'h7, {what, " IRQ_ENABLE"});
    host_expect(ERROR, 0, ERROR_ALL, {what, " ERROR"});
    host_expect(STATUS, 0, 32'h00FF_0007, {what, " STATUS"});
    for (int i = 0; i < 64; i += 9) host_expect(COEF_BASE + 16'(4 * i), 0, 32'hFFFF_FFFF, {what, " coefficient"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    real kernel;
    read_firmware();
    load_firmware();

    run_case("bilinear", 100, 0, SENSOR_DELAY);
    run_case("median", 100, 0, SENSOR_DELAY);
    run_case("kernel", 100, 0, SENSOR_DELAY);
    kernel = highest_cycles_per_quad();

    if (kernel < 0.0) fail("the kernel figure has no complete line to measure");
    else $display("FIGURE conv3x3_cycles_per_quad %0.3f", kernel);
  endtask

  // CONSTANT HUE
  // The frame rate counts every output pixel over the clk cycles from the first input beat taken
  // to the last output beat, so both passes and every line gap are inside it.
  task automatic test_chue();
    read_firmware();
    load_firmware();
    run_case("chue", 100, 0, SENSOR_DELAY);
    if (u_scaler.received == 0 || u_sensor.first_cycle < 0) begin
      fail("chue: nothing to measure");
      return;
    end
    note($sformatf("frame rate %0.3f pixels a cycle",
                   4.0 * u_scaler.received / real'(u_scaler.last_cycle - u_sensor.first_cycle + 1)));
  endtask

  // STATISTICS AT W = 16
  // Program 6 at its smallest frame, 16 x 4, where each zone is four pixels of one line. A beat that
  // leaves after the sink has its 16 would otherwise pass unseen once the run ends, so the count is
  // read again after the pipeline has had time to drain.
  task automatic test_stats_w16();
    read_firmware();
    load_firmware();
    run_case("stats_w16", 100, 0, SENSOR_DELAY);
    repeat (200) @(posedge clk);
    if (u_scaler.received != case_out_beats)
      fail($sformatf("case %s: %0d output beats, expected %0d", case_name, u_scaler.received, case_out_beats));
  endtask

  // RATES OVER FULL-WIDTH LINES
  // One frame of 2,048-pixel lines for each program, checked against the model like every case.
  // The frame rate counts every output pixel from the frame's first output beat to its last, so
  // it also holds the work between image lines that leaves no beat, such as pass 1 of constant
  // hue. +sink_ready=N lets the scaler take a beat in N percent of the cycles only.
  task automatic rate_case(string name, int planes, int ready_percent, output real rate, output longint setup,
                           output real frame);
    int lines;
    rate = -1.0;
    setup = -1;
    frame = -1.0;
    read_case(name);
    if (case_meta[4] == 32'hFFFF_FFFF) return;
    if (case_width != 2048) fail($sformatf("case %s: W %0d, not a full-width line", name, case_width));
    case_setup();
    case_go(ready_percent, 0, SENSOR_DELAY, 1);
    case_finish(80000);
    lines = u_scaler.received / (u_scaler.per_line * planes);
    if (lines != case_height) begin
      fail($sformatf("case %s: %0d of %0d image lines to measure", name, lines, case_height));
      return;
    end
    measure_image_lines(planes);
    rate = lowest_rate;
    setup = longest_setup;
    frame = 4.0 * u_scaler.received / real'(u_scaler.last_cycle - u_scaler.first_cycle + 1);
    note($sformatf("case %s: lowest line rate %0.3f pixels a cycle, longest line set-up %0d cycles", name, rate,
                   setup));
  endtask

  task automatic test_rates();
    int     ready_percent = 100;
    real    bilinear;
    real    chue;
    real    median;
    longint bilinear_setup;
    longint chue_setup;
    longint median_setup;
    longint setup;
    real    bilinear_frame;
    real    chue_frame;
    real    median_frame;
    void'($value$plusargs("sink_ready=%d", ready_percent));
    read_firmware();
    load_firmware();

    rate_case("bilinear_w2048", 3, ready_percent, bilinear, bilinear_setup, bilinear_frame);
    rate_case("chue_w2048", 3, ready_percent, chue, chue_setup, chue_frame);
    rate_case("median_w2048", 1, ready_percent, median, median_setup, median_frame);
    if (bilinear < 0.0 || chue < 0.0 || median < 0.0) begin
      fail("a rate has no complete frame to measure");
      return;
    end

    setup = bilinear_setup;
    if (chue_setup > setup) setup = chue_setup;
    if (median_setup > setup) setup = median_setup;
    $display("FIGURE bilinear_pixels_per_cycle %0.3f", bilinear);
    $display("FIGURE chue_pixels_per_cycle %0.3f", chue);
    $display("FIGURE demosaic_pixels_per_cycle %0.3f", chue < bilinear ? chue : bilinear);
    $display("FIGURE median_pixels_per_cycle %0.3f", median);
    $display("FIGURE bilinear_line_setup_cycles %0d", bilinear_setup);
    $display("FIGURE chue_line_setup_cycles %0d", chue_setup);
    $display("FIGURE median_line_setup_cycles %0d", median_setup);
    $display("FIGURE line_setup_cycles %0d", setup);
    $display("FIGURE bilinear_frame_pixels_per_cycle %0.3f", bilinear_frame);
    $display("FIGURE chue_frame_pixels_per_cycle %0.3f", chue_frame);
    $display("FIGURE median_frame_pixels_per_cycle %0.3f", median_frame);
  endtask

  // HOST PORT
  task automatic test_host();
    logic [31:0] data;
    logic [31:0] first;
    int outcome;
    bit seen;
    logic [31:0] id;

    // firmware load and read-back
    read_firmware();
    load_firmware();
    check_imem(firmware_words, "imem read-back");

    // data memory, pipelined and single
    for (int i = 0; i < 64; i++) u_host.set(i, 16'h1800 + 16'(4 * i), 1, 32'hD000_0000 ^ (32'(i) * 32'h0101_0107));
    host_burst(64, "dmem write");
    for (int i = 0; i < 64; i++) u_host.set(i, 16'h1800 + 16'(4 * i), 0, 0);
    host_burst(64, "dmem read");
    for (int i = 0; i < 64; i++) begin
      if (u_host.list_rdata[i] !== (32'hD000_0000 ^ (32'(i) * 32'h0101_0107)))
        fail($sformatf("dmem word 0x%04h reads %08h", 16'h1800 + 4 * i, u_host.list_rdata[i]));
    end
    host_write(16'h1FFC, 32'hCAFE_F00D);
    host_expect(16'h1FFC, 32'hCAFE_F00D, '1, "last dmem word");
    host_write(16'h0FFC, 32'h1234_5678);
    host_expect(16'h0FFC, 32'h1234_5678, '1, "last imem word");
    host_write(16'h0FFC, firmware[1023]);

    // coefficients keep bits 15:0
    for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 1, 32'hA5A5_0000 | (32'(i) * 32'h0000_0413));
    host_burst(64, "coefficient write");
    for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 0, 0);
    host_burst(64, "coefficient read");
    for (int i = 0; i < 64; i++) begin
      if (u_host.list_rdata[i] !== ((32'(i) * 32'h0000_0413) & 32'hFFFF))
        fail($sformatf("coefficient %0d reads %08h", i, u_host.list_rdata[i]));
    end

    // a read leaves the coefficient as it was
    for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 0, 0);
    host_burst(64, "coefficient read again");
    for (int i = 0; i < 64; i++) begin
      if (u_host.list_rdata[i] !== ((32'(i) * 32'h0000_0413) & 32'hFFFF))
        fail($sformatf("coefficient %0d reads %08h after an earlier read", i, u_host.list_rdata[i]));
    end

    // registers
    host_read(ID, id);
    lanes = int'(id[15:0]);
    if (id[31:16] != 16'h5049 || lanes < 4 || lanes > 20 || lanes % 4 != 0)
      fail($sformatf("ID reads %08h", id));
    note($sformatf("ID %08h, %0d lanes", id, lanes));
    host_read(CYCLES, first);
    repeat (20) @(posedge hclk);
    host_read(CYCLES, data);
    if (data - first < 30 || data - first > 200) fail($sformatf("CYCLES advanced by %0d over 20 hclk cycles", data - first));
    host_expect(HOST_STATUS, 0, 32'h1, "HOST_STATUS");
    host_expect(CTRL, 0, 32'hF, "CTRL after reset");
    host_expect(STATUS, 0, 32'h3, "STATUS after reset");
    host_write(IRQ_ENABLE, 32'h7);
    host_expect(IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
    host_write(IRQ_ENABLE, 32'h0);
    host_expect(IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after reset");
    host_write(16'h3020, 32'hFFFF_FFFF);
    host_expect(16'h3020, 0, '1, "unlisted control register");
    host_write(ID, 32'h0);
    host_expect(ID, id, '1, "ID after a write");

    // error responses have no effect and read zero
    host_write(16'h1900, 32'h0BAD_F00D);
    host_write(16'h2000, 32'h0000_1111);
    begin
      logic [15:0] bad_addr [14] = '{16'h1901, 16'h1902, 16'h1903, 16'h3005, 16'h2002, 16'h2100, 16'h2FFC, 16'h3040,
                                      16'h4000, 16'h5ffc, 16'h8000, 16'hC000, 16'hFFFC, 16'h2104};
      logic [2:0]  bad_size [3] = '{3'd0, 3'd1, 3'd3};
      for (int i = 0; i < 14; i++) begin
        for (int w = 0; w < 2; w++) begin
          host_try(bad_addr[i], w[0], 32'hFFFF_FFFF, data, outcome);
          if (outcome != FAILED) fail($sformatf("%s of 0x%04h: %s, expected ERROR", direction_name(w[0]), bad_addr[i],
                                                outcome_name(outcome)));
          if (!w && data != 0) fail($sformatf("read of 0x%04h with ERROR returned %08h", bad_addr[i], data));
        end
      end
      for (int i = 0; i < 3; i++) begin
        for (int w = 0; w < 2; w++) begin
          u_host.set(0, 16'h1900, w[0], 32'hFFFF_FFFF);
          u_host.list_size[0] = bad_size[i];
          u_host.call(1, 0);
          if (u_host.list_outcome[0] != FAILED)
            fail($sformatf("hsize %0d %s: %s, expected ERROR", bad_size[i], direction_name(w[0]),
                           outcome_name(u_host.list_outcome[0])));
          if (!w && u_host.list_rdata[0] != 0) fail($sformatf("hsize %0d read with ERROR returned data", bad_size[i]));
        end
      end
    end
    host_expect(16'h1900, 32'h0BAD_F00D, '1, "dmem word after refused writes");
    host_expect(16'h2000, 32'h0000_1111, '1, "coefficient 0 after refused writes");

    // IDLE and BUSY get a zero-wait OKAY, and an ERROR cancels the pipelined transfer behind it
    u_host.set(0, 16'h1904, 1, 32'h0000_0104);
    u_host.set(1, 16'h1908, 1, 32'hFFFF_FFFF);
    u_host.list_trans[1] = HTRANS_IDLE;
    u_host.set(2, 16'h1906, 1, 32'hFFFF_FFFF);
    u_host.set(3, 16'h1908, 1, 32'h0000_0108);
    u_host.set(4, 16'h190C, 0, 0);
    u_host.list_trans[4] = HTRANS_BUSY;
    u_host.set(5, 16'h1904, 0, 0);
    u_host.set(6, 16'h1908, 0, 0);
    u_host.call(7, 1);
    if (u_host.list_outcome[0] != OKAY || u_host.list_outcome[3] != OKAY || u_host.list_outcome[5] != OKAY ||
        u_host.list_outcome[6] != OKAY || u_host.list_outcome[2] != FAILED)
      fail("mixed pipelined list: wrong responses");
    if (u_host.list_outcome[1] != OKAY || u_host.list_waits[1] != 0 || u_host.list_outcome[4] != OKAY ||
        u_host.list_waits[4] != 0)
      fail("IDLE or BUSY did not get a zero-wait OKAY");
    if (u_host.list_rdata[5] !== 32'h0000_0104 || u_host.list_rdata[6] !== 32'h0000_0108)
      fail($sformatf("mixed pipelined list read %08h %08h", u_host.list_rdata[5], u_host.list_rdata[6]));

    // interrupt enable and status
    asm_begin();
    asm(pirq());
    asm(EBREAK);
    load_program(0);
    host_write(IRQ_STATUS, 32'h7);
    start_core();
    repeat (30) @(posedge hclk);
    if (irq) fail("irq high with IRQ_ENABLE 0");
    host_expect(IRQ_STATUS, IRQ_DONE | IRQ_SOFT, 32'h7, "IRQ_STATUS after PIRQ and EBREAK");
    host_expect(STATUS, 32'h2, 32'h3, "STATUS halted");
    host_write(IRQ_ENABLE, IRQ_SOFT);
    repeat (6) @(posedge hclk);
    if (!irq) fail("irq low with SOFT enabled and set");
    host_write(IRQ_STATUS, IRQ_SOFT);
    host_expect(IRQ_STATUS, IRQ_DONE, 32'h7, "IRQ_STATUS after clearing SOFT");
    repeat (6) @(posedge hclk);
    if (irq) fail("irq high after SOFT was cleared");
    host_write(IRQ_ENABLE, IRQ_DONE);
    repeat (6) @(posedge hclk);
    if (!irq) fail("irq low with DONE enabled and set");
    host_write(IRQ_STATUS, IRQ_DONE);
    repeat (6) @(posedge hclk);
    if (irq) fail("irq high after DONE was cleared");
    host_expect(IRQ_STATUS, 0, 32'h7, "IRQ_STATUS after clearing");
    for (int i = 0; i < 2; i++) host_write(16'(4 * i), firmware[i]);

    // statistics readout
    run_case("stats", 100, 0, SENSOR_DELAY);
    run_case("blcwb", 100, 0, SENSOR_DELAY);

    // host accesses while the output is full and the pipeline stalls
    read_case("median");
    case_setup();
    scratch_fill();
    case_go(0, 0, SENSOR_DELAY, 1);
    for (int i = 0; i < 4000 && u_sensor.sent == 0; i++) @(posedge clk);
    repeat (400) @(posedge clk);
    if (u_scaler.received != 0) fail("an output beat passed with m_axis_tready low");
    host_read(STATUS, data);
    if (data[0] != 1 || data[7:4] == 0) fail($sformatf("STATUS %08h while the output is full", data));
    check_imem(48, "imem read during an output stall");
    for (int i = 0; i < 16; i++) traffic_step($urandom_range(31), i % 2 == 0, 32'h3300_0000 | 32'(i));
    scratch_check("dmem read during an output stall");
    host_read(CYCLES, data);
    u_scaler.ready_percent = 100;
    case_finish(40000);

    // host accesses while the core loads from dmem every cycle
    begin
      logic [31:0] first_value = 32'h0013_5779;
      logic [31:0] second_value = 32'h0246_8ACE;
      int iterations = 150;
      int registers [12] = '{1, 2, 3, 4, 5, 7, 8, 9, 12, 13, 14, 15};
      logic [31:0] total;
      asm_begin();
      asm(addi(10, 0, 12'h200));
      asm(addi(11, 0, iterations));
      asm(addi(6, 0, 0));
      for (int i = 0; i < 12; i++) asm(lw(registers[i], 10, (i % 2) * 4));
      for (int i = 0; i < 12; i++) asm(add(6, 6, registers[i]));
      asm(addi(11, 11, -1));
      asm(bne(11, 0, -4 * 25));
      asm(sw(6, 10, 8));
      asm(EBREAK);
      load_program(0);
      host_write(16'h1200, first_value);
      host_write(16'h1204, second_value);
      host_write(16'h1208, 0);
      host_write(IRQ_STATUS, 32'h7);
      host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      start_core();
      host_expect(STATUS, 32'h1, 32'h3, "STATUS in the load loop");
      for (int i = 0; i < 24; i++) begin
        case (i % 4)
          0: host_expect(16'h1200, first_value, '1, "dmem read in the load loop");
          1: host_expect(16'h1204, second_value, '1, "dmem read in the load loop");
          2: host_expect(16'(4 * (i % 16)), program_words[i % 16], '1, "imem read in the load loop");
          default: traffic_step($urandom_range(31), i % 8 == 3, 32'h4400_0000 | 32'(i));
        endcase
      end
      host_expect(STATUS, 32'h1, 32'h3, "STATUS still in the load loop");
      wait_done(20000, "load loop");
      total = 32'(iterations) * 6 * (first_value + second_value);
      host_expect(16'h1208, total, '1, "sum of the core's loads");
      scratch_check("scratch words after the load loop");
      host_write(IRQ_STATUS, 32'h7);
    end
  endtask

  // BACKPRESSURE AND LATE SENSOR
  task automatic test_backpressure();
    read_firmware();
    load_firmware();
    run_case("median", 35, 40, SENSOR_DELAY);
    run_case("dpc", 60, 25, SENSOR_DELAY);
    run_case("kernel", 10, 30, SENSOR_DELAY);
    run_case_paced("median_w128", 4);

    // the sensor starts long after reset and RUN, then stays idle after the frame
    pulse_rst_n(80.0);
    wait_compute_ready();
    run_case("median", 100, 0, 3000);
  endtask

  // SELF-TEST, ILLEGAL INSTRUCTIONS AND SINGLE STEP
  task automatic test_selftest();
    // all zeros, CSRRW, custom-0 FUNC 3, custom-1 funct3 7, the eight M-extension ops, ADDW
    logic [31:0] illegal [13] = '{32'h0000_0000, 32'h3000_1073, 32'h0000_300B, 32'h0000_702B, 32'h0231_00B3,
                                  32'h0231_10B3, 32'h0231_20B3, 32'h0231_30B3, 32'h0231_40B3, 32'h0231_50B3,
                                  32'h0231_60B3, 32'h0231_70B3, 32'h0031_00BB};
    logic [31:0] data;
    logic [31:0] pc_now;
    logic [31:0] pc_last;
    bit seen;

    read_firmware();
    load_firmware();
    run_case("selftest", 100, 0, SENSOR_DELAY);

    // one-word illegal programs
    for (int i = 0; i < 13; i++) begin
      host_write(16'h0000, illegal[i]);
      host_write(16'h0004, EBREAK);
      host_write(ERROR, ERROR_ALL);
      host_write(IRQ_STATUS, 32'h7);
      host_write(IRQ_ENABLE, IRQ_ERROR);
      start_core();
      wait_irq(400, seen);
      if (!seen) fail($sformatf("illegal %08h: no irq", illegal[i]));
      host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, $sformatf("IRQ_STATUS after illegal %08h", illegal[i]));
      host_expect(ERROR, 32'h1, ERROR_ALL, $sformatf("ERROR after illegal %08h", illegal[i]));
      host_expect(STATUS, 32'h2, 32'h3, $sformatf("STATUS after illegal %08h", illegal[i]));
      host_write(ERROR, 32'h1);
      host_write(IRQ_STATUS, 32'h7);
      host_expect(ERROR, 0, ERROR_ALL, "ERROR after clearing");
      repeat (6) @(posedge hclk);
      if (irq) fail("irq high after ERROR was cleared");
    end

    // single step
    asm_begin();
    asm(addi(1, 0, 0));
    for (int i = 0; i < 12; i++) asm(addi(1, 1, 1));
    asm(sw(1, 0, 12'h300));
    asm(EBREAK);
    load_program(0);
    host_write(16'h1300, 32'hFFFF_FFFF);
    host_write(CTRL, 0);
    host_write(CTRL, CTRL_RESTART);
    host_read(PC, pc_last);
    for (int i = 0; i < 10; i++) begin
      host_write(CTRL, CTRL_STEP);
      host_read(PC, pc_now);
      if (pc_now != pc_last && pc_now != pc_last + 4)
        fail($sformatf("step %0d moved PC from %08h to %08h", i, pc_last, pc_now));
      pc_last = pc_now;
    end
    host_expect(CTRL, 0, 32'hF, "CTRL while stepping");
    host_expect(STATUS, 0, 32'h3, "STATUS while stepping");
    repeat (40) @(posedge hclk);
    host_expect(PC, pc_last, '1, "PC between steps");
    if (pc_last < 20) fail($sformatf("ten steps reached PC %08h only", pc_last));
    host_expect(16'h1300, 32'hFFFF_FFFF, '1, "store beyond the stepped instructions");
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, CTRL_RUN);
    wait_done(400, "stepped program");
    host_expect(16'h1300, 32'd12, '1, "stepped program result");

    test_load_use_timing();
    test_shared_loop_end();
    test_wait_operands();
  endtask

  // LOAD-USE TIMING
  // Pushed beats mark the start and end of three blocks of eight loads, each followed by three
  // instructions. The use of the load result moves from none to the third and then the second
  // instruction after the load, so only the last block may take longer: one cycle for each load.
  task automatic test_load_use_timing();
    logic [31:0] loaded = 32'h0000_1357;
    longint gap [3];

    asm_begin();
    asm_li(1, 32'hF_FFFF);
    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
    asm(ptab(1, 2));
    asm(addi(10, 0, 12'h200));
    asm(addi(3, 0, 0));
    asm(addi(4, 0, 0));
    for (int b = 0; b < 4; b++) begin
      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: b == 0, shift: 0, sat: 0}));
      asm(NOP);
      if (b == 3) break;
      for (int r = 0; r < 8; r++) begin
        asm(lw(1, 10, 0));
        asm(addi(5, 5, 1));
        if (b == 2) asm(add(3, 3, 1));
        asm(addi(6, 6, 1));
        if (b == 0) asm(add(3, 3, 4));
        if (b == 1) asm(add(3, 3, 1));
      end
    end
    asm(psync());
    asm(sw(3, 0, 12'h304));
    asm(EBREAK);

    load_program(0);
    host_write(16'h1200, loaded);
    host_write(16'h1304, 32'hFFFF_FFFF);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    for (int i = 0; i < 4; i++) u_scaler.expected[i] = 0;
    u_scaler.start(4, 1, 4, 100, 1);
    start_core();
    wait_done(2000, "load-use timing");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "load-use timing IRQ_STATUS");
    host_expect(16'h1304, 16 * loaded, '1, "load-use timing sum");
    repeat (40) @(posedge clk);
    if (u_scaler.received != 4) begin
      fail($sformatf("load-use timing: %0d of 4 beats", u_scaler.received));
      return;
    end
    for (int b = 0; b < 3; b++) gap[b] = u_scaler.line_first[b + 1] - u_scaler.line_first[b];
    note($sformatf("load-use timing: blocks of %0d, %0d and %0d cycles", gap[0], gap[1], gap[2]));
    if (gap[1] != gap[0]) fail($sformatf("a use third after its load cost %0d cycles", gap[1] - gap[0]));
    if (gap[2] != gap[0] + 8) fail($sformatf("eight uses second after their loads cost %0d cycles, expected 8", gap[2] - gap[0]));
  endtask

  // BOTH LOOPS ENDING ON ONE INSTRUCTION
  // Outside the firmware rules: loop 1 (count 3) and loop 0 (count 2) end on word 9. Loop 0 takes
  // the end and loop 1 keeps its count, so word 9 runs twice and execution goes on after it. A
  // branch back to word 9 then finds loop 0 inactive, and loop 1 repeats its body once more.
  task automatic test_shared_loop_end();
    asm_begin();
    asm(addi(5, 0, 0));
    asm(addi(6, 0, 0));
    asm(addi(7, 0, 0));
    asm(addi(1, 0, 3));
    asm(addi(2, 0, 2));
    asm(addi(8, 0, 1));
    asm(lpsetup(1, 1, 3));
    asm(addi(6, 6, 1));
    asm(lpsetup(0, 2, 1));
    asm(addi(5, 5, 1));
    asm(addi(7, 7, 1));
    asm(beq(7, 8, -8));
    asm(sw(5, 0, 12'h360));
    asm(sw(6, 0, 12'h364));
    asm(EBREAK);

    load_program(0);
    host_write(16'h1360, 32'hFFFF_FFFF);
    host_write(16'h1364, 32'hFFFF_FFFF);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    start_core();
    wait_done(2000, "shared loop end");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "shared loop end IRQ_STATUS");
    host_expect(16'h1360, 32'd5, '1, "shared loop end: runs of the shared end");
    host_expect(16'h1364, 32'd2, '1, "shared loop end: runs of the outer body");
  endtask

  // OPERANDS OF A WAITING INSTRUCTION
  // PCOEF and PTAB wait in EX for an empty pixel pipeline while the instructions that they forward
  // from retire. PCOEF 1 to 4 take rs1 from MEM1 (behind 20 pushed beats), MEM2, WB and a load, and
  // the PTAB takes rs1 from WB and rs2 from MEM1 for the step 1 entry of lanes 0 to 3, which the
  // last beat shows. The second pass paces the sink, so that the first wait starts under an
  // output-full stall and MEM1 must be held until it ends.
  task automatic test_wait_operands();
    logic [15:0]  value [4] = '{16'h0123, 16'h0456, 16'h0789, 16'hABCD};
    logic [15:0]  k0 = 16'd5;
    int           fillers = 20;
    int           period = 8;
    int           beats = fillers + 5;
    step_fields_t zero_beat = '{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 0, shift: 0,
                                sat: 0};
    step_fields_t last_beat = zero_beat;
    logic [15:0]  pixel;

    // stale registers, K0 and zero entries at steps 0 and 1
    asm_begin();
    for (int r = 1; r <= 6; r++) asm(addi(r, 0, 12'h0B0 + r));
    asm(addi(10, 0, 12'h200));
    asm(addi(7, 0, int'(k0)));
    asm(pcfg(CFG_K0, 7));
    asm_li(12, 32'(entry(31, 31, 7, 0, 0)));
    asm_li(11, 32'hF_FFFF);
    asm(ptab(11, 12));
    asm_li(11, 32'h1F_FFFF);
    asm(ptab(11, 12));

    // from MEM1 behind the fillers
    for (int i = 0; i < fillers; i++) begin
      step_fields_t filler = zero_beat;
      filler.sof = i == 0;
      asm(pstep(filler));
    end
    asm(addi(1, 0, int'(value[0])));
    asm(pcoef(1, 1));

    // from MEM2
    asm(pstep(zero_beat));
    asm(addi(2, 0, int'(value[1])));
    asm(addi(9, 9, 1));
    asm(pcoef(2, 2));

    // from WB
    asm(pstep(zero_beat));
    asm(addi(3, 0, int'(value[2])));
    asm(NOP);
    asm(NOP);
    asm(pcoef(3, 3));

    // from a load, after the load-use wait
    asm(pstep(zero_beat));
    asm(lw(4, 10, 8));
    asm(pcoef(4, 4));

    // PTAB with both operands forwarded
    asm(pstep(zero_beat));
    asm_li(5, 32'h10_000F);
    asm_li(6, 32'(entry(31, 25, 6, 1, 0)));
    asm(ptab(5, 6));
    last_beat.step = 1;
    asm(pstep(last_beat));
    asm(psync());
    asm(EBREAK);

    // every beat is zero but the last: K0 through PASSB times coefficient 1, one lane a pixel
    pixel = round_saturate(longint'(k0) * coef_value(value[0], 0), 0, 0);
    for (int i = 0; i < beats - 1; i++) u_scaler.expected[i] = 0;
    u_scaler.expected[beats - 1] = {4{pixel}};

    load_program(0);
    host_write(16'h1208, 32'(value[3]));
    for (int pass = 0; pass < 2; pass++) begin
      string what = pass == 0 ? "waiting operands" : "waiting operands under stalls";
      for (int c = 1; c <= 4; c++) host_write(COEF_BASE + 16'(4 * c), 32'hFFFF);
      host_write(ERROR, ERROR_ALL);
      host_write(IRQ_STATUS, 32'h7);
      host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      u_scaler.start(beats, 1, beats, 100, 1);
      if (pass == 1) begin
        pacing = 1;
        fork
          while (pacing) begin
            @(negedge clk);
            if (pacing) u_scaler.ready_percent = cycle % period == 0 ? 100 : 0;
          end
        join_none
      end
      start_core();
      wait_done(4000, what);
      for (int i = 0; i < 4000 && !u_scaler.done(); i++) @(posedge clk);
      pacing = 0;
      u_scaler.ready_percent = 100;
      host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {what, " IRQ_STATUS"});
      host_expect(ERROR, 0, ERROR_ALL, {what, " ERROR"});
      for (int c = 1; c <= 4; c++)
        host_expect(COEF_BASE + 16'(4 * c), 32'(value[c - 1]), '1, $sformatf("%s: coefficient %0d", what, c));
      repeat (20) @(posedge clk);
      if (u_scaler.received != beats) fail($sformatf("%s: %0d of %0d beats", what, u_scaler.received, beats));
    end
  endtask

  // ERROR CONDITIONS
  task automatic error_run(string what, int bit_index, int beats, int gap, bit with_last, int limit);
    bit seen;
    logic [31:0] data;
    load_program(0);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_ERROR);
    start_core();
    for (int i = 0; i < beats; i++) u_sensor.beats[i] = {16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)};
    u_sensor.no_last = !with_last;
    if (beats > 0) u_sensor.start(beats, beats, beats, gap, SENSOR_DELAY);
    wait_irq(limit, seen);
    if (!seen) fail({what, ": no irq"});
    host_read(ERROR, data);
    if (!data[bit_index]) fail($sformatf("%s: ERROR reads %08h, bit %0d clear", what, data, bit_index));
    host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {what, " IRQ_STATUS"});
    u_sensor.no_last = 0;
    pulse_rst_n(70.0);
    wait_compute_ready();
    check_cleared({what, " then rst_n"});
  endtask

  task automatic test_errors();
    // input line longer than 2,048 pixels
    asm_begin();
    asm(addi(1, 0, 0));
    asm(pcfg(CFG_RING, 1));
    asm(EBREAK);
    error_run("long line", 3, 530, 0, 0, 3000);

    // load from a free slot outside the input ring
    asm_begin();
    asm(addi(1, 0, 12'h040));
    asm(pcfg(CFG_RING, 1));
    asm_li(1, 32'h7FFF);
    asm(pcfg(CFG_ROWMAP, 1));
    asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 0, dst: 0, eol: 0, sof: 0, shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);
    error_run("load of a free slot", 2, 0, 0, 1, 2000);

    // free of the slot that the writer fills
    asm_begin();
    asm(addi(1, 0, 0));
    asm(pcfg(CFG_RING, 1));
    asm(prd(5, CFG_WRITER));
    asm(srli(5, 5, 16));
    asm(beq(5, 0, -8));
    asm(addi(1, 0, 1));
    asm(pcfg(CFG_FREE, 1));
    asm(EBREAK);
    error_run("free of a filling slot", 4, 32, 85, 1, 3000);

    // result writes into the slot that the writer fills
    asm_begin();
    asm(addi(1, 0, 0));
    asm(pcfg(CFG_RING, 1));
    asm(pcfg(CFG_RESULT, 1));
    asm(prd(5, CFG_WRITER));
    asm(srli(5, 5, 16));
    asm(beq(5, 0, -8));
    for (int i = 0; i < 32; i++)
      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 2, eol: 0, sof: 0, shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);
    error_run("line-buffer port conflict", 1, 128, 0, 1, 3000);

    test_short_lines();
  endtask

  // LINES OF FOUR PIXELS
  // Below the minimum width. Ten one-beat lines meet a ring of eight slots that nothing frees, so
  // line 8 waits in the output register of the input skid buffer and line 9, which starts a new
  // frame, in its skid register. FREE of slots 0 and 1 then lets both in. Slot 1 must record the
  // frame start, and a load of its word 0 must give line 9. Every line sets ERROR bit 5, so only
  // DONE raises irq.
  task automatic test_short_lines();
    logic [63:0] words [10];

    asm_begin();
    asm(pcfg(CFG_RING, 0));
    asm_li(6, 32'hAAAA);
    asm(prd(5, CFG_SLOTS));
    asm(bne(5, 6, -4));
    for (int i = 0; i < 8; i++) asm(NOP);
    asm(addi(1, 0, 3));
    asm(pcfg(CFG_FREE, 1));
    asm(prd(5, CFG_SLOTS));
    asm(bne(5, 6, -4));
    asm(prd(5, CFG_SOF));
    asm(sw(5, 0, 12'h370));
    asm(prd(5, CFG_WRITER));
    asm(sw(5, 0, 12'h374));

    // word 0 of slot 1 out through the centre taps
    asm_li(1, 32'h1249);
    asm(pcfg(CFG_ROWMAP, 1));
    asm(addi(1, 0, 1));
    asm(pcoef(0, 1));
    asm_li(1, 32'hF_FFFF);
    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
    asm(ptab(1, 2));
    asm(addi(1, 0, 12'h00F));
    asm_li(2, 32'(entry(12, 29, 0, 0, 1)));
    asm(ptab(1, 2));
    asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 0, dst: 0, eol: 0, sof: 0, shift: 0, sat: 0}));
    asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 1, shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);

    for (int i = 0; i < 10; i++) begin
      words[i] = {16'(16 * i + 12'h733), 16'(16 * i + 12'h622), 16'(16 * i + 12'h511), 16'(16 * i + 12'h400)};
      u_sensor.beats[i] = words[i];
    end
    u_scaler.expected[0] = words[9];

    load_program(0);
    host_write(16'h1370, 32'hFFFF_FFFF);
    host_write(16'h1374, 32'hFFFF_FFFF);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    u_scaler.start(1, 1, 1, 100, 1);
    start_core();
    u_sensor.start(10, 1, 9, 0, SENSOR_DELAY);
    wait_done(4000, "four-pixel lines");
    host_expect(IRQ_STATUS, IRQ_DONE | IRQ_ERROR, IRQ_DONE | IRQ_ERROR, "four-pixel lines IRQ_STATUS");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "four-pixel lines ERROR");
    host_expect(16'h1370, 32'h02, '1, "four-pixel lines SOF");
    host_expect(16'h1374, 32'h02, '1, "four-pixel lines WRITER");
    repeat (40) @(posedge clk);
    if (!u_sensor.done()) fail($sformatf("four-pixel lines: %0d of 10 beats taken", u_sensor.sent));
    if (u_scaler.received != 1) fail($sformatf("four-pixel lines: %0d of 1 beats", u_scaler.received));
  endtask

  // LANE ARITHMETIC AT ITS LIMITS
  // Lanes 0 to 3 take operand B from K0-K3 and every other lane adds zero, so each pixel is one
  // lane's product and the expected beats follow from the lane step rules alone.
  task automatic test_arith();
    logic [15:0] k_value [4] = '{16'd4095, 16'd65535, 16'd3, 16'd5};
    logic [15:0] coef_reg [6] = '{16'hFFFF, 16'h1000, 16'hF000, 16'hFFFF, 16'h0001, 16'h8000};
    // per entry 1 to 6 and lane 0 to 3: K index (4 gives 0), OP with A = 0, coefficient, signed
    int  lane_k [6][4] = '{'{0, 1, 0, 1}, '{0, 1, 1, 2}, '{2, 2, 3, 3}, '{1, 1, 1, 0}, '{1, 1, 0, 2}, '{4, 4, 3, 4}};
    int  lane_op [6][4] = '{'{6, 6, 1, 6}, '{6, 6, 1, 6}, '{6, 6, 6, 6}, '{6, 6, 1, 6}, '{2, 3, 2, 3}, '{2, 3, 3, 2}};
    int  lane_coef [6][4] = '{'{0, 1, 1, 0}, '{2, 1, 1, 2}, '{3, 4, 3, 4}, '{0, 2, 0, 5}, '{4, 4, 4, 3}, '{4, 4, 2, 4}};
    bit  lane_sgn [6][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 1}, '{1, 0, 1, 0}, '{0, 1, 0, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1}};
    int  beat_shift [6] = '{12, 12, 1, 23, 0, 0};
    bit  beat_sat [6] = '{0, 1, 1, 1, 1, 1};
    int  beat_steps [6] = '{1, 1, 1, 64, 1, 1};
    logic [63:0] beat;
    logic [31:0] stat_sum [4] = '{0, 0, 0, 0};
    // comparisons: SLT, SLTU, SLTI, SLTIU of -5 against 3, and -6 or -1 as the immediate
    logic [31:0] compare_expected [4] = '{32'd1, 32'd0, 32'd0, 32'd1};

    read_firmware();
    load_firmware();
    run_case("blcwb", 100, 0, SENSOR_DELAY);
    run_case("dpc", 100, 0, SENSOR_DELAY);

    asm_begin();
    for (int k = 0; k < 4; k++) begin
      asm_li(1, 32'(k_value[k]));
      asm(pcfg(CFG_K0 + k, 1));
    end
    for (int c = 0; c < 6; c++) begin
      asm_li(1, 32'(coef_reg[c]));
      asm(pcoef(c, 1));
    end
    for (int e = 0; e < 7; e++) begin
      asm_li(1, (32'(e) << 20) | 32'hF_FFFF);
      asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
      asm(ptab(1, 2));
    end
    for (int e = 0; e < 6; e++) begin
      for (int l = 0; l < 4; l++) begin
        asm_li(1, (32'(e + 1) << 20) | (32'h1 << l));
        asm_li(2, 32'(entry(31, 25 + lane_k[e][l], lane_op[e][l], lane_coef[e][l], lane_sgn[e][l])));
        asm(ptab(1, 2));
      end
    end
    for (int b = 0; b < 6; b++) begin
      for (int s = 0; s < beat_steps[b]; s++) begin
        bit last = s == beat_steps[b] - 1;
        asm(pstep('{step: b + 1, ld: 0, func: 0, agu: 0, acc: s > 0, push: last, dst: last ? 5 : 0,
                    eol: last && (b % 2 == 1), sof: last && b == 0, shift: beat_shift[b], sat: beat_sat[b]}));
      end
    end
    asm(psync());
    for (int j = 0; j < 4; j++) begin
      asm(prd(5, CFG_STATC + j));
      asm(sw(5, 0, 12'h300 + 4 * j));
    end
    asm(prd(5, CFG_STAT));
    asm(sw(5, 0, 12'h310));
    asm(FENCE);
    asm_li(1, -5);
    asm(addi(2, 0, 3));
    asm(slt(3, 1, 2));
    asm(sltu(4, 1, 2));
    asm(slti(6, 1, -6));
    asm(sltiu(7, 2, -1));
    asm(sw(3, 0, 12'h320));
    asm(sw(4, 0, 12'h324));
    asm(sw(6, 0, 12'h328));
    asm(sw(7, 0, 12'h32C));
    asm(EBREAK);

    // expected beats and statistics
    for (int b = 0; b < 6; b++) begin
      for (int j = 0; j < 4; j++) begin
        longint tap_b = lane_k[b][j] < 4 ? longint'(k_value[lane_k[b][j]]) : 0;
        longint alu;
        longint product;
        logic [15:0] pixel;
        case (lane_op[b][j])
          1: alu = -tap_b;
          2: alu = 0;
          default: alu = tap_b;
        endcase
        product = alu * coef_value(coef_reg[lane_coef[b][j]], lane_sgn[b][j]);
        pixel = round_saturate(product * beat_steps[b], beat_shift[b], beat_sat[b]);
        beat[16 * j +: 16] = pixel;
        stat_sum[j] += beat_sat[b] ? 32'(signed'(pixel)) : 32'(pixel);
      end
      u_scaler.expected[b] = beat;
      note($sformatf("limits beat %0d expected %016h", b, beat));
    end

    pulse_rst_n(70.0);
    wait_compute_ready();
    load_program(0);
    host_write(16'h1310, 32'hFFFF_FFFF);
    for (int i = 0; i < 4; i++) host_write(16'h1320 + 16'(4 * i), 32'hFFFF_FFFF);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_scaler.start(6, 2, 6, 100, 1);
    start_core();
    wait_done(4000, "limits program");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "limits program IRQ_STATUS");
    host_expect(ERROR, 0, ERROR_ALL, "limits program ERROR");
    repeat (40) @(posedge clk);
    if (u_scaler.received != 6) fail($sformatf("limits program: %0d of 6 beats", u_scaler.received));
    for (int j = 0; j < 4; j++) host_expect(16'h1300 + 16'(4 * j), stat_sum[j], '1, $sformatf("STATC%0d", j));
    host_expect(16'h1310, 0, '1, "STAT0 after STATC0");
    for (int i = 0; i < 4; i++)
      host_expect(16'h1320 + 16'(4 * i), compare_expected[i], '1, $sformatf("comparison %0d", i));

    test_agu_walk();
    test_window_taps();
    test_generator_frames();
    test_core_coefficients();
  endtask

  // ADDRESS GENERATOR WALK
  // One sensor line of eight words goes into slot 0, and every window row reads slot 0. Generator 0
  // walks two rows of two words with a stride of four (words 0, 1, 4, 5, then 0, 1 again). Lanes 0
  // to 3 pass the centre tap, which holds the word of the load before, so the five pushed beats
  // are the words at addresses 0, 1, 4, 5 and 0.
  task automatic test_agu_walk();
    int addresses [5] = '{0, 1, 4, 5, 0};
    logic [63:0] words [8];

    asm_begin();
    asm(addi(1, 0, 12'h010));
    asm(pcfg(CFG_RING, 1));
    asm(pcfg(CFG_ROWMAP, 0));
    asm(addi(1, 0, 4));
    asm(pcfg(CFG_STRIDE0, 1));
    asm(addi(1, 0, 2));
    asm(pcfg(CFG_WIDTH0, 1));
    asm(pcfg(CFG_HEIGHT0, 1));
    asm(pcfg(CFG_BASE0, 0));
    asm(addi(1, 0, 1));
    asm(pcoef(0, 1));
    asm_li(1, 32'hF_FFFF);
    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
    asm(ptab(1, 2));
    asm(addi(1, 0, 12'h00F));
    asm_li(2, 32'(entry(12, 29, 0, 0, 1)));
    asm(ptab(1, 2));
    for (int i = 0; i < 6; i++)
      asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: i > 0, dst: i > 0 ? 1 : 0, eol: i == 5, sof: i == 1,
                  shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);

    for (int i = 0; i < 8; i++) begin
      words[i] = {16'(16 * i + 12'h403), 16'(16 * i + 12'h302), 16'(16 * i + 12'h201), 16'(16 * i + 12'h100)};
      u_sensor.beats[i] = words[i];
    end
    for (int i = 0; i < 5; i++) u_scaler.expected[i] = words[addresses[i]];

    pulse_rst_n(70.0);
    wait_compute_ready();
    load_program(0);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_scaler.start(5, 5, 5, 100, 1);
    start_core();
    u_sensor.start(8, 8, 8, 0, SENSOR_DELAY);
    wait_done(4000, "address generator walk");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "address generator walk IRQ_STATUS");
    host_expect(ERROR, 0, ERROR_ALL, "address generator walk ERROR");
    repeat (40) @(posedge clk);
    if (u_scaler.received != 5) fail($sformatf("address generator walk: %0d of 5 beats", u_scaler.received));

    test_result_walk();
  endtask

  // RESULT SLOT THROUGH OTHER GENERATORS
  // A sensor line of eight words goes into slot 7. Generator 0 loads it and the lanes write it
  // unchanged into words 16 to 23 of result slot 1 through generator 2 (BASE 16). Generator 3
  // (BASE 18, WIDTH 66, HEIGHT 1) then reads slot 1 back from word 18, so the output carries words
  // 2 to 7 only if each generator kept its own fields and counters. The slot and SOF flags are read
  // before and after FREE.
  task automatic test_result_walk();
    logic [63:0] words [8];
    logic [31:0] expected [5] = '{32'd18, 32'h80, 32'h8008, 32'd0, 32'd0};
    string       names [5] = '{"BASE3", "SOF of full slots", "SLOTS of full slots", "SOF after FREE", "SLOTS after FREE"};

    asm_begin();
    asm(addi(1, 0, 12'h017));
    asm(pcfg(CFG_RING, 1));
    asm_li(1, 32'h7FFF);
    asm(pcfg(CFG_ROWMAP, 1));
    asm(addi(1, 0, 18));
    asm(pcfg(CFG_BASE0 + 12, 1));
    asm(pcfg(CFG_BASE0, 0));
    asm(addi(1, 0, 16));
    asm(pcfg(CFG_BASE0 + 8, 1));
    asm(addi(1, 0, 66));
    asm(pcfg(CFG_WIDTH0 + 12, 1));
    asm(addi(1, 0, 1));
    asm(pcfg(CFG_HEIGHT0 + 12, 1));
    asm(addi(1, 0, 12'h021));
    asm(pcfg(CFG_RESULT, 1));
    asm(addi(1, 0, 1));
    asm(pcoef(0, 1));
    asm_li(1, 32'hF_FFFF);
    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
    asm(ptab(1, 2));
    asm(addi(1, 0, 12'h00F));
    asm_li(2, 32'(entry(12, 29, 0, 0, 1)));
    asm(ptab(1, 2));

    // slot 7 into result slot 1, the last step mirrors instead of loading
    for (int i = 0; i < 9; i++)
      asm(pstep('{step: 0, ld: i < 8 ? 1 : 3, func: 0, agu: 0, acc: 0, push: i > 0, dst: i > 0 ? 2 : 0, eol: i == 8,
                  sof: 0, shift: 0, sat: 0}));
    asm(psync());

    // slot 1 out through generator 3
    asm(prd(5, CFG_BASE0 + 12));
    asm(sw(5, 0, 12'h340));
    asm_li(1, 32'h1249);
    asm(pcfg(CFG_ROWMAP, 1));
    for (int i = 0; i < 7; i++)
      asm(pstep('{step: 0, ld: i < 6 ? 1 : 3, func: 0, agu: 3, acc: 0, push: i > 0, dst: i > 0 ? 1 : 0, eol: i == 6,
                  sof: i == 1, shift: 0, sat: 0}));
    asm(psync());

    // slot states around FREE
    asm(prd(5, CFG_SOF));
    asm(sw(5, 0, 12'h344));
    asm(prd(5, CFG_SLOTS));
    asm(sw(5, 0, 12'h348));
    asm(addi(1, 0, 12'h082));
    asm(pcfg(CFG_FREE, 1));
    asm(prd(5, CFG_SOF));
    asm(sw(5, 0, 12'h34C));
    asm(prd(5, CFG_SLOTS));
    asm(sw(5, 0, 12'h350));
    asm(EBREAK);

    for (int i = 0; i < 8; i++) begin
      words[i] = {16'(16 * i + 12'h473), 16'(16 * i + 12'h362), 16'(16 * i + 12'h251), 16'(16 * i + 12'h140)};
      u_sensor.beats[i] = words[i];
    end
    for (int i = 0; i < 6; i++) u_scaler.expected[i] = words[i + 2];

    // Start the reset on an hclk edge, off the clk grid, so that the sensor never samples rst_n
    // and tready in one time step.
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    load_program(0);
    for (int i = 0; i < 5; i++) host_write(16'h1340 + 16'(4 * i), 32'hFFFF_FFFF);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_scaler.start(6, 6, 6, 100, 1);
    start_core();
    u_sensor.start(8, 8, 8, 0, SENSOR_DELAY);
    wait_done(4000, "result walk");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "result walk IRQ_STATUS");
    host_expect(ERROR, 0, ERROR_ALL, "result walk ERROR");
    for (int i = 0; i < 5; i++) host_expect(16'h1340 + 16'(4 * i), expected[i], '1, {"result walk ", names[i]});
    repeat (40) @(posedge clk);
    if (u_scaler.received != 6) fail($sformatf("result walk: %0d of 6 beats", u_scaler.received));
  endtask

  // WINDOW TAPS AND ENTRY FIELDS
  // Sensor lines 0 to 4 of four words go into slots 0 to 4, and window row r reads slot r. Pixel x
  // of line r is a value of the line and of x mod 4, inverted in its twelve bits in words 1 and 3,
  // so the window after the loads of words 0 to 2 and the window after word 3 hold a value and its
  // inverse at every tap position. For each window, four rounds set entry e of every lane to pass
  // tap 8k + e of round k (taps 25 to 31 give 0) with coefficient 1, then run steps 0 to 7 back to
  // back. Each pixel of a beat is its tap times the number of lanes that serve a pixel.
  // A last round runs steps 0 to 7 back to back once more. Entry 0 of every lane is the zero entry
  // (TAPA and TAPB 31, OP 7, coefficient 63, unsigned). Entry e from 1 to 7 gives one lane group a
  // tap, K(e mod 4), A+B or A-B and a negative signed coefficient, so that each of its fields
  // differs from the zero entry's, and each pixel is one lane's product, inside the signed range.
  function automatic logic [15:0] tap_pixel(int line, int x);
    logic [11:0] value = 12'(12'h0A5 + line * 12'h31B + (x % 4) * 12'h0C7);
    if ((x / 4) % 2 == 1) value = ~value;
    return 16'(value);
  endfunction

  task automatic test_window_taps();
    logic [15:0] k_value [4] = '{16'd7, 16'd11, 16'd13, 16'd17};
    int          groups;
    int          beats = 0;
    logic [31:0] id;
    logic [63:0] beat;

    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    host_read(ID, id);
    groups = int'(id[7:0]) / 4;
    if (id[31:16] != 16'h5049 || groups < 1 || groups > 5) begin
      fail($sformatf("window taps: ID reads %08h", id));
      return;
    end

    asm_begin();
    asm(addi(1, 0, 12'h050));
    asm(pcfg(CFG_RING, 1));
    asm_li(1, 32'h4688);
    asm(pcfg(CFG_ROWMAP, 1));
    asm(addi(1, 0, 4));
    asm(pcfg(CFG_WIDTH0, 1));
    asm(addi(1, 0, 1));
    asm(pcfg(CFG_HEIGHT0, 1));
    asm(pcfg(CFG_BASE0, 0));
    asm(pcoef(0, 1));
    for (int k = 0; k < 4; k++) begin
      asm(addi(1, 0, int'(k_value[k])));
      asm(pcfg(CFG_K0 + k, 1));
    end
    asm_li(1, 32'hFFFF);
    asm(pcoef(1, 1));
    asm_li(1, 32'hFFFE);
    asm(pcoef(2, 1));
    asm(addi(1, 0, 5));
    asm(pcoef(63, 1));
    asm_li(5, 32'(entry(0, 31, 5, 0, 0)));
    for (int e = 0; e < 8; e++) asm_li(10 + e, (32'(e) << 20) | 32'hF_FFFF);
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < (w == 0 ? 3 : 1); i++)
        asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 0, dst: 0, eol: 0, sof: 0, shift: 0, sat: 0}));
      for (int k = 0; k < 4; k++) begin
        for (int e = 0; e < 8; e++) begin
          asm(addi(2, 5, 8 * k + e));
          asm(ptab(10 + e, 2));
        end
        for (int e = 0; e < 8; e++)
          asm(pstep('{step: e, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: e == 7,
                      sof: w == 0 && k == 0 && e == 0, shift: 0, sat: 0}));
      end
    end
    asm_li(6, 32'(entry(31, 31, 7, 63, 0)));
    for (int e = 0; e < 8; e++) asm(ptab(10 + e, 6));
    for (int e = 1; e < 8; e++) begin
      asm_li(7, (32'(e) << 20) | (32'hF << (4 * ((e - 1) % groups))));
      asm_li(2, 32'(entry(3 * e + 1, 25 + e % 4, e % 2, 1 + e % 2, 1)));
      asm(ptab(7, 2));
    end
    for (int e = 0; e < 8; e++)
      asm(pstep('{step: e, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: e == 7, sof: 0, shift: 0, sat: 1}));
    asm(psync());
    asm(EBREAK);

    // the window after word 2 holds pixels 0 to 11 of each line, after word 3 pixels 4 to 15
    for (int w = 0; w < 2; w++) begin
      for (int t = 0; t < 32; t++) begin
        for (int j = 0; j < 4; j++)
          beat[16 * j +: 16] = t < 25 ? 16'(groups * int'(tap_pixel(t / 5, 4 * w + 2 + j + t % 5))) : 16'd0;
        u_scaler.expected[beats] = beat;
        beats++;
      end
    end
    for (int e = 0; e < 8; e++) begin
      for (int j = 0; j < 4; j++) begin
        longint a = longint'(tap_pixel((3 * e + 1) / 5, 6 + j + (3 * e + 1) % 5));
        longint b = longint'(k_value[e % 4]);
        longint alu = e % 2 == 1 ? a - b : a + b;
        beat[16 * j +: 16] = e == 0 ? 16'd0 : round_saturate(alu * (e % 2 == 1 ? -2 : -1), 0, 1);
      end
      u_scaler.expected[beats] = beat;
      beats++;
    end
    for (int r = 0; r < 5; r++) begin
      for (int n = 0; n < 4; n++) begin
        for (int i = 0; i < 4; i++) beat[16 * i +: 16] = tap_pixel(r, 4 * n + i);
        u_sensor.beats[4 * r + n] = beat;
      end
    end

    load_program(0);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_scaler.start(beats, 8, beats, 100, 1);
    start_core();
    u_sensor.start(20, 4, 20, 0, SENSOR_DELAY);
    wait_done(4000, "window taps");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "window taps IRQ_STATUS");
    host_expect(ERROR, 0, ERROR_ALL, "window taps ERROR");
    repeat (40) @(posedge clk);
    if (u_scaler.received != beats) fail($sformatf("window taps: %0d of %0d beats", u_scaler.received, beats));
  endtask

  // GENERATOR FRAMES
  // One sensor line of 64 words goes into slot 0, which every window row reads. Generator g has
  // BASE 1 + 7g, STRIDE 5 + g, WIDTH 2 and HEIGHT 4, and the generators in turn serve nine loads
  // each: the eight words of a frame and the first word of the next. Lanes 0 to 3 pass the centre
  // tap, which holds the word of the load before, and a last mirror-right step shows the word of
  // the last load, so the 36 beats are the words addressed, in order.
  task automatic test_generator_frames();
    logic [63:0] words [64];

    asm_begin();
    asm(addi(1, 0, 12'h010));
    asm(pcfg(CFG_RING, 1));
    asm(pcfg(CFG_ROWMAP, 0));
    for (int g = 0; g < 4; g++) begin
      asm(addi(1, 0, 1 + 7 * g));
      asm(pcfg(CFG_BASE0 + 4 * g, 1));
      asm(addi(1, 0, 5 + g));
      asm(pcfg(CFG_STRIDE0 + 4 * g, 1));
      asm(addi(1, 0, 2));
      asm(pcfg(CFG_WIDTH0 + 4 * g, 1));
      asm(addi(1, 0, 4));
      asm(pcfg(CFG_HEIGHT0 + 4 * g, 1));
    end
    asm(addi(1, 0, 1));
    asm(pcoef(0, 1));
    asm_li(1, 32'hF_FFFF);
    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
    asm(ptab(1, 2));
    asm(addi(1, 0, 12'h00F));
    asm_li(2, 32'(entry(12, 29, 0, 0, 1)));
    asm(ptab(1, 2));
    for (int i = 0; i <= 36; i++)
      asm(pstep('{step: 0, ld: i < 36 ? 1 : 3, func: 0, agu: i < 36 ? i / 9 : 3, acc: 0, push: i > 0,
                  dst: i > 0 ? 1 : 0, eol: i > 0 && i % 9 == 0, sof: i == 1, shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);

    for (int i = 0; i < 64; i++) begin
      words[i] = {16'(16 * i + 12'h433), 16'(16 * i + 12'h322), 16'(16 * i + 12'h211), 16'(16 * i + 12'h100)};
      u_sensor.beats[i] = words[i];
    end
    for (int i = 0; i < 36; i++) begin
      int g = i / 9;
      int row = (i % 9 / 2) % 4;
      u_scaler.expected[i] = words[1 + 7 * g + row * (5 + g) + i % 9 % 2];
    end

    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    load_program(0);
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
    u_scaler.start(36, 9, 36, 100, 1);
    start_core();
    u_sensor.start(64, 64, 64, 0, SENSOR_DELAY);
    wait_done(4000, "generator frames");
    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "generator frames IRQ_STATUS");
    host_expect(ERROR, 0, ERROR_ALL, "generator frames ERROR");
    repeat (40) @(posedge clk);
    if (u_scaler.received != 36) fail($sformatf("generator frames: %0d of 36 beats", u_scaler.received));
  endtask

  // CORE COEFFICIENT WRITES
  // The host fills the 64 coefficient registers, then two programs each write one register with
  // PCOEF. After each program every register reads what was last written to it, so a core write
  // reaches its own register and no other.
  task automatic test_core_coefficients();
    int          targets [2] = '{21, 42};
    logic [15:0] core_value [2] = '{16'hC35A, 16'h5AC3};
    logic [15:0] expected [64];
    int          bad;

    for (int i = 0; i < 64; i++) begin
      expected[i] = 16'(16'h1357 + i * 16'h0421);
      u_host.set(i, COEF_BASE + 16'(4 * i), 1, 32'(expected[i]));
    end
    host_burst(64, "coefficient fill");

    for (int p = 0; p < 2; p++) begin
      string what = $sformatf("core write of coefficient %0d", targets[p]);
      asm_begin();
      asm_li(1, 32'(core_value[p]));
      asm(pcoef(targets[p], 1));
      asm(EBREAK);
      load_program(0);
      host_write(ERROR, ERROR_ALL);
      host_write(IRQ_STATUS, 32'h7);
      host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
      start_core();
      wait_done(2000, what);
      host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {what, " IRQ_STATUS"});
      expected[targets[p]] = core_value[p];

      bad = 0;
      for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 0, 0);
      host_burst(64, {what, ": read back"});
      for (int i = 0; i < 64; i++) begin
        if (u_host.list_rdata[i] !== 32'(expected[i])) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: coefficient %0d reads %08h, expected %08h", what, i, u_host.list_rdata[i],
                           32'(expected[i])));
        end
      end
      if (bad > 4) fail($sformatf("%s: %0d coefficients wrong", what, bad));
    end
  endtask

  // COMPUTE RESET ALONE
  task automatic test_reset_clk();
    int beats_at_reset;
    int base = 16'h1400;
    int cut_at;
    read_firmware();
    load_firmware();
    scratch_fill();

    // rst_n in mid-frame with host traffic
    read_case("median");
    case_setup();
    case_go(100, 0, SENSOR_DELAY, 1);
    traffic_start();
    cut_at = case_out_beats / 3 + $urandom_range(5);
    for (int i = 0; i < 40000 && u_scaler.received < cut_at; i++) @(posedge clk);
    #($urandom_range(13333) / 1000.0);
    u_scaler.checking = 0;
    assert_rst_n();
    beats_at_reset = u_scaler.received;
    repeat (4 + $urandom_range(3)) @(posedge hclk);
    #($urandom_range(13333) / 1000.0);
    traffic_stop();
    rst_n = 1;
    first_access("rst_n release");
    wait_compute_ready();
    check_cleared("after rst_n");
    check_imem(64, "imem after rst_n");
    scratch_check("dmem after rst_n");
    repeat (100) @(posedge clk);
    if (u_scaler.received != beats_at_reset) fail($sformatf("%0d output beats after rst_n", u_scaler.received - beats_at_reset));

    // rst_n at random phases while the core stores and the host writes
    begin
      logic [31:0] old_word [64];
      logic [31:0] new_word [64];
      logic [31:0] data;
      asm_begin();
      asm(addi(13, 0, 64));
      asm(lui(12, 20'hC0DE0));
      asm(addi(10, 0, 12'h400));
      asm(sw(12, 10, 0));
      asm(addi(10, 10, 4));
      asm(addi(12, 12, 12'h101));
      asm(addi(13, 13, -1));
      asm(bne(13, 0, -16));
      asm(jal(0, -32));
      load_program(960);
      host_write(16'h0000, jal(0, 960 * 4));
      for (int i = 0; i < 64; i++) begin
        old_word[i] = 32'h0D1D_0000 | 32'(i);
        new_word[i] = 32'hC0DE_0000 + 32'(i) * 32'h101;
        u_host.set(i, 16'(base) + 16'(4 * i), 1, old_word[i]);
      end
      host_burst(64, "store region fill");
      for (int pulse = 0; pulse < 5; pulse++) begin
        start_core();
        traffic_start();
        repeat (50 + $urandom_range(600)) @(posedge clk);
        #($urandom_range(7692) / 1000.0);
        assert_rst_n();
        #(53.4 + $urandom_range(30000) / 1000.0);
        traffic_stop();
        rst_n = 1;
        wait_compute_ready();
        for (int i = 0; i < 64; i++) u_host.set(i, 16'(base) + 16'(4 * i), 0, 0);
        host_burst(64, "store region read");
        for (int i = 0; i < 64; i++) begin
          data = u_host.list_rdata[i];
          if (data !== old_word[i] && data !== new_word[i])
            fail($sformatf("rst_n during stores: dmem word 0x%03h reads %08h, expected %08h or %08h", base - 16'h1000 + 4 * i,
                           data, old_word[i], new_word[i]));
        end
        scratch_check("scratch words after rst_n during stores");
      end
      for (int i = 0; i < program_length; i++) host_expect(16'(4 * (960 + i)), program_words[i], '1, "store loop code");
      check_imem(64, "imem after the store loop");
      load_firmware();
    end

    // a whole frame afterwards
    run_case("median", 100, 0, SENSOR_DELAY);
  endtask

  // HOST RESET ALONE
  task automatic test_reset_hclk();
    int cut_at;
    read_firmware();
    load_firmware();
    scratch_fill();
    read_case("median");
    case_setup();
    case_go(100, 0, SENSOR_DELAY, 1);
    for (int pulse = 0; pulse < 2; pulse++) begin
      traffic_start();
      cut_at = (pulse + 1) * case_out_beats / 4 + $urandom_range(3);
      for (int i = 0; i < 40000 && u_scaler.received < cut_at; i++) @(posedge clk);
      #($urandom_range(13333) / 1000.0);
      hresetn = 0;
      repeat (4 + $urandom_range(2)) @(posedge hclk);
      traffic_stop();
      release_hresetn();
      hresetn_first_access("hresetn release");
      wait_compute_ready();
      check_unseen("hresetn release");
      note($sformatf("hresetn %0d done with %0d output beats so far", pulse, u_scaler.received));
    end
    case_finish(40000);
    scratch_check("dmem after hresetn");
    check_imem(64, "imem after hresetn");
    host_status_after_hresetn();
  endtask

  // HOST_STATUS AFTER HRESETN
  // The host side takes the compute domain as in reset until its two-flop view has seen otherwise.
  // With rst_n high all along, HOST_STATUS therefore reads 1 in the third and fourth hclk cycles
  // after the release and 0 from the fifth on. Reads in the first two cycles are not seen.
  task automatic host_status_after_hresetn();
    logic [31:0] expected [8] = '{0, 0, 1, 1, 0, 0, 0, 0};
    repeat (3) @(posedge hclk);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    release_hresetn();
    for (int i = 0; i < 8; i++) u_host.set(i, HOST_STATUS, 0, 0);
    u_host.call(8, 1);
    for (int i = 0; i < 8; i++) begin
      if (u_host.list_outcome[i] != OKAY || u_host.list_waits[i] != 0)
        fail($sformatf("HOST_STATUS in hclk cycle %0d after the release: %s after %0d waits", i + 1,
                       outcome_name(u_host.list_outcome[i]), u_host.list_waits[i]));
      else if (i >= 2 && u_host.list_rdata[i] !== expected[i])
        fail($sformatf("HOST_STATUS in hclk cycle %0d after the release reads %08h, expected %08h", i + 1,
                       u_host.list_rdata[i], expected[i]));
    end
    wait_compute_ready();
  endtask

  // BOTH RESETS
  // Both at the minimum length, from a frame in flight, a firmware load and an idle design.
  task automatic test_reset_both();
    read_firmware();
    load_firmware();
    scratch_fill();
    for (int round = 0; round < 3; round++) begin
      if (round == 0) begin
        read_case("median");
        case_setup();
        case_go(100, 0, SENSOR_DELAY, 0);
        traffic_start();
        for (int i = 0; i < 40000 && u_scaler.received < case_out_beats / 2; i++) @(posedge clk);
      end else if (round == 1) begin
        // a firmware load that the resets cut, so its outcomes are not judged
        for (int i = 0; i < firmware_words; i++) u_host.set(i, 16'(4 * i), 1, firmware[i]);
        fork
          u_host.call(firmware_words, 1);
        join_none
        repeat (20 + $urandom_range(100)) @(posedge hclk);
      end else begin
        repeat (50) @(posedge hclk);
      end
      @(posedge hclk);
      #(1.0 + $urandom_range(11000) / 1000.0);
      u_scaler.checking = 0;
      assert_rst_n();
      hresetn = 0;
      if (round == 0) traffic_stop();
      #(4.0 * hclk_period - ($realtime - rst_n_fell_at));
      if (u_host.busy) fail("the host list was not cut by hresetn");
      rst_n = 1;
      hresetn = 1;
      hresetn_first_access($sformatf("both resets, round %0d", round));
      wait_compute_ready();
      check_unseen($sformatf("both resets, round %0d", round));
      check_cleared("after both resets");
    end
    load_firmware();
    check_imem(firmware_words, "imem after both resets");
    scratch_check("dmem after both resets");
    run_case("median", 100, 0, SENSOR_DELAY);
  endtask

  // RESET SWEEP OVER A HOST TRANSFER
  task automatic sweep_point(bit host_reset, bit write, bit odd, real delay, int index);
    logic [15:0] word = 16'h1C00 + 16'(4 * (index % 32));
    logic [15:0] other = 16'h1C80 + 16'(4 * (index % 32));
    logic [31:0] old_value = 32'h0100_0000 | 32'(index);
    logic [31:0] new_value = 32'h0200_0000 | 32'(index);
    logic [31:0] other_value = 32'h0300_0000 | 32'(index);
    logic [31:0] fresh = 32'h0400_0000 | 32'(index);
    logic [31:0] data;
    int outcome;
    string reset_name = "rst_n";
    string direction = direction_name(write);
    string parity = "even";
    string what;
    if (host_reset) reset_name = "hresetn";
    if (odd) parity = "odd";
    what = $sformatf("%s %s, %s count, reset at %0.1f ns", reset_name, direction, parity, delay);

    host_write(word, old_value);
    host_write(other, other_value);
    if (odd) host_expect(other, other_value, '1, what);
    @(posedge hclk);
    fork
      u_host.access(word, write, new_value, data, outcome);
      begin
        #(delay);
        if (host_reset) hresetn = 0;
        else assert_rst_n();
        #(4.0 * hclk_period + $urandom_range(7000) / 1000.0);
        if (host_reset) hresetn = 1;
        else rst_n = 1;
      end
    join
    if (outcome == HUNG || outcome == NOT_RUN) fail({what, ": transfer ", outcome_name(outcome)});
    if (outcome == ABORTED && !host_reset) fail({what, ": transfer aborted"});
    if (!write && outcome == FAILED && data != 0) fail({what, ": read with ERROR returned data"});
    if (!write && outcome == OKAY && data !== old_value) fail($sformatf("%s: read returned %08h", what, data));
    wait_compute_ready();

    host_read(word, data);
    if (write && outcome == OKAY && data !== new_value)
      fail($sformatf("%s: write got OKAY, word reads %08h", what, data));
    else if (write && data !== new_value && data !== old_value)
      fail($sformatf("%s: word reads %08h, expected %08h or %08h", what, data, old_value, new_value));
    else if (!write && data !== old_value)
      fail($sformatf("%s: word reads %08h after a read, expected %08h", what, data, old_value));
    host_expect(other, other_value, '1, {what, ": other word"});

    // no replay of the cut transfer
    host_write(word, fresh);
    repeat (12) @(posedge hclk);
    host_expect(word, fresh, '1, {what, ": replay"});
    host_expect(other, other_value, '1, {what, ": phantom"});
  endtask

  task automatic test_reset_sweep();
    real length;
    real step = 7.1;                           // below both periods, so every cycle of each clock is hit
    int points = 0;
    logic [31:0] data;
    int outcome;

    // the transfer's length sets the sweep
    host_write(16'h1C00, 0);
    host_read(16'h1C00, data);
    length = u_host.list_end[0] - u_host.list_start[0];
    note($sformatf("a dmem read takes %0.1f ns", length));
    if (length < hclk_period) length = 20.0 * hclk_period;

    for (int host_reset = 0; host_reset < 2; host_reset++) begin
      for (int write = 0; write < 2; write++) begin
        for (int odd = 0; odd < 2; odd++) begin
          for (real delay = 0.3; delay < length + 2.0 * hclk_period; delay += step) begin
            sweep_point(host_reset[0], write[0], odd[0], delay, points);
            points++;
          end
        end
      end
    end
    note($sformatf("%0d reset points swept", points));
  endtask

  // LINES BELOW THE MINIMUM WIDTH
  // Lines first to last of the current case go to the sensor, whole or as their first beat alone,
  // and the task returns once the input has taken them.
  task automatic send_case_lines(int first, int last, bit cut, int delay);
    int per_line = case_width / 4;
    int length;
    int beats = 0;
    for (int y = first; y <= last; y++) begin
      length = cut ? 1 : per_line;
      for (int x = 0; x < length; x++) begin
        u_sensor.beats[beats] = case_in[y * per_line + x];
        u_sensor.beat_last[beats] = x == length - 1;
        u_sensor.beat_user[beats] = y == 0 && x == 0;
        beats++;
      end
    end
    u_sensor.start_framed(beats, 0, delay);
    for (int i = 0; i < 20000 && !u_sensor.done(); i++) @(posedge clk);
    if (!u_sensor.done())
      fail($sformatf("lines %0d to %0d: the input took %0d of %0d beats", first, last, u_sensor.sent, beats));
  endtask

  // hclk edges counted from the clk edge of the last beat taken
  longint accepted_hcycle = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) accepted_hcycle <= u_host.hcycle;
  end

  // One line of the frame sent as its first beat alone. Bit 5 must set IRQ_STATUS.ERROR and irq,
  // survive the clears of the other bits and of IRQ_STATUS, and fall with its own clear.
  task automatic short_line_in_frame(int line);
    string what = $sformatf("short line %0d", line);
    int    edges;
    if (irq) fail({what, ": irq high before the line"});
    send_case_lines(line, line, 1, 0);
    while (!irq && u_host.hcycle - accepted_hcycle < 4) begin
      @(posedge hclk);
      #0.2;
    end
    edges = int'(u_host.hcycle - accepted_hcycle);
    if (edges < 2 || edges > 3 || !irq)
      fail($sformatf("%s: irq %s at hclk edge %0d after the line, expected the second or third", what,
                     irq ? "rose" : "still low", edges));
    else note($sformatf("%s: irq rose at hclk edge %0d after the line", what, edges));
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, {what, ": ERROR"});
    host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {what, ": IRQ_STATUS"});

    // the other bits' clears and IRQ_STATUS leave bit 5 as it is
    host_write(ERROR, ERROR_ALL & ~ERROR_SHORT_LINE);
    host_write(IRQ_STATUS, IRQ_ERROR);
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, {what, ": ERROR after clearing the other bits"});
    host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {what, ": IRQ_STATUS while bit 5 is set"});
    if (!irq) fail({what, ": irq fell while bit 5 was set"});

    host_write(ERROR, ERROR_SHORT_LINE);
    repeat (3) @(posedge hclk);
    #0.2;
    if (irq) fail({what, ": irq high three hclk cycles after bit 5 was cleared"});
    host_expect(ERROR, 0, ERROR_ALL, {what, ": ERROR after the clear"});
    host_expect(IRQ_STATUS, 0, IRQ_ERROR, {what, ": IRQ_STATUS after the clear"});
  endtask

  // Lines of any length into the default ring after rst_n, with no program running.
  task automatic send_lines(int lengths [$], string what);
    int beats = 0;
    foreach (lengths[y]) begin
      for (int x = 0; x < lengths[y]; x++) begin
        u_sensor.beats[beats] = {16'(16 * y + 4 * x + 3), 16'(16 * y + 4 * x + 2), 16'(16 * y + 4 * x + 1),
                                 16'(16 * y + 4 * x)};
        u_sensor.beat_last[beats] = x == lengths[y] - 1;
        u_sensor.beat_user[beats] = beats == 0;
        beats++;
      end
    end
    u_sensor.start_framed(beats, 0, 0);
    for (int i = 0; i < 2000 && !u_sensor.done(); i++) @(posedge clk);
    if (!u_sensor.done()) fail($sformatf("%s: the input took %0d of %0d beats", what, u_sensor.sent, beats));
    repeat (10) @(posedge clk);
  endtask

  // The hclk edge at which clk has counted a whole number of 7-cycle periods, so that every trial
  // meets the same phase of the two clocks.
  task automatic phase_start(output longint start_cycle);
    do @(posedge hclk);
    while (cycle % 7 != 0);
    start_cycle = cycle;
  endtask

  // A host read or clear of ERROR and a short line offered delay cycles later, both started at the
  // same phase after rst_n. The result is bit 5 as the read returned it, or as it stands after the
  // clear. The offset is the clk cycle that took the beat, counted from the start.
  task automatic short_line_trial(bit clear, int delay, output bit bit_set);
    logic [31:0] data;
    logic [31:0] after;
    int outcome;
    int offset;
    longint start;
    string kind = clear ? "clear" : "read";
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    repeat (20) @(posedge hclk);
    u_sensor.beats[0] = 64'h0123_0456_0789_0ABC;
    u_sensor.beat_last[0] = 1;
    u_sensor.beat_user[0] = 1;
    phase_start(start);
    u_sensor.start_framed(1, 0, delay);
    u_host.access(ERROR, clear, ERROR_SHORT_LINE, data, outcome);
    if (outcome != OKAY) fail($sformatf("%s of ERROR against a short line: %s", kind, outcome_name(outcome)));
    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
    offset = int'(u_sensor.first_cycle - start);
    if (!u_sensor.done() || offset != delay + 1)
      fail($sformatf("short line offered %0d cycles after the start was taken at offset %0d", delay, offset));
    host_read(ERROR, after);
    if (clear ? (after & ERROR_ALL & ~ERROR_SHORT_LINE) != 0 : (after & ERROR_ALL) !== ERROR_SHORT_LINE)
      fail($sformatf("%s of ERROR against a short line at offset %0d: ERROR reads %08h afterwards", kind, offset, after));
    bit_set = clear ? after[5] : data[5];
  endtask

  task automatic test_short_line_error();
    int per_line;
    int length;
    int read_last = -1;
    int clear_first = -1;
    int lines [$];
    bit read_seen [64];
    bit clear_left [64];
    string read_map = "";
    string clear_map = "";
    logic [31:0] data;
    longint start;
    bit bad_read = 0;
    bit bad_clear = 0;

    // a median frame with two lines cut to one beat
    read_firmware();
    load_firmware();
    read_case("median");
    if (case_meta[4] == 32'hFFFF_FFFF) return;
    per_line = case_width / 4;

    // A first frame fills the ring with other word 0s in lines 2 and 5. The second frame sends
    // only word 0 of those lines, so its output matches the model only if each short line was
    // stored in word 0 of its slot and the words behind it were kept.
    case_setup();
    case_in[2 * per_line] ^= 64'h0555_0555_0555_0555;
    case_in[5 * per_line] ^= 64'h0555_0555_0555_0555;
    case_go(100, 0, SENSOR_DELAY, 0);
    case_in[2 * per_line] ^= 64'h0555_0555_0555_0555;
    case_in[5 * per_line] ^= 64'h0555_0555_0555_0555;
    case_finish(40000);

    case_setup();
    for (int i = 0; i < case_out_beats; i++) u_scaler.expected[i] = case_out[i];
    u_scaler.start(case_out_beats, per_line, case_out_beats, 100, 1);
    start_core();
    case_cycles = int'(cycle);
    send_case_lines(0, 1, 0, SENSOR_DELAY);
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines 0 and 1");
    short_line_in_frame(2);
    send_case_lines(3, 4, 0, 0);
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines 3 and 4");
    short_line_in_frame(5);
    send_case_lines(6, 7, 0, 0);
    case_finish(40000);

    // lines of the minimum width, a short line among them, and rst_n
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    lines = '{2, 2, 2};
    send_lines(lines, "lines of the minimum width");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines of the minimum width");
    lines = '{1};
    send_lines(lines, "a short line");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line");
    host_write(ERROR, ERROR_SHORT_LINE);
    lines = '{2};
    send_lines(lines, "a line of the minimum width after a short line");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after a line of the minimum width that follows a short line");
    lines = '{1};
    send_lines(lines, "a short line");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after another short line");
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    check_cleared("short line, then rst_n");

    // Behind a full ring two short lines wait in the skid buffer and set the bit. A third is
    // offered while s_axis_tready is low and sets nothing.
    lines = '{1, 1, 1, 1, 1, 1, 1, 1};
    send_lines(lines, "eight short lines");
    host_write(ERROR, ERROR_SHORT_LINE);
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after eight short lines and a clear");
    lines = '{1};
    for (int i = 0; i < 2; i++) begin
      send_lines(lines, "a short line behind a full ring");
      host_expect(STATUS, 32'h00FF_0000, 32'h00FF_0000, "slots behind a short line in the skid buffer");
      host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line into the skid buffer");
      host_write(ERROR, ERROR_SHORT_LINE);
    end
    u_sensor.beat_user[0] = 0;
    u_sensor.start_framed(1, 0, 0);
    repeat (50) @(posedge clk);
    if (u_sensor.sent != 0) fail("a short line was taken behind a full ring and skid buffer");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR while a short line is offered with s_axis_tready low");
    u_sensor.stop();

    // a RING write inside a line leaves its last beat a last beat only
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    asm_begin();
    asm(pcfg(CFG_RING, 0));
    asm(EBREAK);
    load_program(0);
    u_sensor.beats[0] = 64'h0001_0002_0003_0004;
    u_sensor.beat_last[0] = 0;
    u_sensor.beat_user[0] = 1;
    u_sensor.start_framed(1, 0, 0);
    for (int i = 0; i < 100 && !u_sensor.done(); i++) @(posedge clk);
    if (!u_sensor.done()) fail("the first beat of a line before a RING write was not taken");
    host_write(IRQ_ENABLE, IRQ_DONE);
    start_core();
    wait_done(400, "RING write inside a line");
    lines = '{1};
    send_lines(lines, "the last beat of a line cut by a RING write");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after a RING write inside a line");
    host_write(IRQ_STATUS, 32'h7);

    // The sweep covers every clk cycle of a host transfer. A read returns bit 5 as it stands after
    // the cycle in which the compute side performs it, and a clear in the cycle of a short line
    // leaves the bit set, so the last offset that the read sees is the first that the clear leaves.
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
    repeat (20) @(posedge hclk);
    phase_start(start);
    host_read(ERROR, data);
    length = int'(cycle - start);
    note($sformatf("a read of ERROR takes %0d clk cycles", length));
    if (length < 2 || length > 63) begin
      fail($sformatf("a read of ERROR takes %0d clk cycles, out of the sweep's range", length));
      return;
    end
    for (int delay = 0; delay < length; delay++) begin
      short_line_trial(0, delay, read_seen[delay]);
      short_line_trial(1, delay, clear_left[delay]);
      read_map = {read_map, read_seen[delay] ? "1" : "0"};
      clear_map = {clear_map, clear_left[delay] ? "1" : "0"};
      if (read_seen[delay]) begin
        if (delay > 0 && !read_seen[delay - 1]) bad_read = 1;
        read_last = delay + 1;
      end
      if (clear_left[delay]) begin
        if (clear_first < 0) clear_first = delay + 1;
      end else if (clear_first > 0) begin
        bad_clear = 1;
      end
    end
    note($sformatf("bit 5 by offset 1 to %0d, read %s", length, read_map));
    note($sformatf("bit 5 by offset 1 to %0d, clear %s", length, clear_map));
    if (bad_read || read_last < 1 || read_last >= length)
      fail("the reads of ERROR do not see the short line up to one offset and miss it after");
    else if (bad_clear || clear_first <= 1)
      fail("the clears of ERROR do not clear bit 5 up to one offset and leave it set after");
    else if (read_last != clear_first)
      fail($sformatf("a read sees the short line up to offset %0d, but a clear leaves bit 5 set from offset %0d on",
                     read_last, clear_first));
    else note($sformatf("clear and short line in one clk cycle (offset %0d): bit 5 stays set", clear_first));
  endtask

  // HOLD ON ERROR
  // The count program runs a hardware loop of sixteen instructions, words 4 to 19, that has no
  // bubble, so PC moves one word a cycle while the core runs. The loop counts in x1, stores the
  // count and pushes one beat a turn.
  localparam logic [15:0] COUNT_WORD = 16'h1300;
  localparam logic [31:0] LOOP_FIRST = 32'h10;
  localparam logic [31:0] LOOP_LAST = 32'h4C;
  localparam logic [31:0] HOLD_RUN = CTRL_RUN | CTRL_HOLD_ON_ERROR;
  localparam logic [15:0] STORE_BASE = 16'h1340;  // stores of the programs with a failing instruction

  function automatic logic [31:0] loop_advance(logic [31:0] pc, int words);
    logic [31:0] next = pc;
    for (int i = 0; i < words; i++) next = next == LOOP_LAST ? LOOP_FIRST : next + 4;
    return next;
  endfunction

  function automatic int loop_distance(logic [31:0] from, logic [31:0] to);
    return int'(((to - from) & 32'h3F) >> 2);
  endfunction

  function automatic bit in_loop(logic [31:0] pc);
    return pc >= LOOP_FIRST && pc <= LOOP_LAST;
  endfunction

  task automatic load_count_program();
    asm_begin();
    asm(addi(1, 0, 0));
    asm(addi(10, 0, 12'h300));
    asm(addi(2, 0, 2000));
    asm(lpsetup(0, 2, 16));
    for (int i = 0; i < 14; i++) asm(addi(1, 1, 1));
    asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 0, shift: 0, sat: 0}));
    asm(sw(1, 10, 0));
    asm(jal(0, -68));
    load_program(0);
  endtask

  // beats of the count program are counted, not compared
  task automatic count_sink();
    u_scaler.start(MAX_BEATS, 1, MAX_BEATS, 100, 0);
  endtask

  task automatic send_short_line(string what);
    u_sensor.beats[0] = 64'h0123_0456_0789_0ABC;
    u_sensor.beat_last[0] = 1;
    u_sensor.beat_user[0] = 1;
    u_sensor.start_framed(1, 0, 0);
    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
    if (!u_sensor.done()) fail({what, ": the short line was not taken"});
  endtask

  task automatic reset_compute();
    @(posedge hclk);
    pulse_rst_n(70.0);
    wait_compute_ready();
  endtask

  // Held: STATUS bit 4 reads 1, and PC, the count word and the output stay still for 30 hclk cycles.
  task automatic expect_held(string what, output logic [31:0] pc);
    logic [31:0] status;
    logic [31:0] pc_later;
    logic [31:0] count_first;
    logic [31:0] count_last;
    int beats;
    host_read(PC, pc);
    host_read(COUNT_WORD, count_first);
    beats = u_scaler.received;
    repeat (30) @(posedge hclk);
    host_read(STATUS, status);
    host_read(COUNT_WORD, count_last);
    host_read(PC, pc_later);
    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
    if (pc_later !== pc) fail($sformatf("%s: PC moved from %08h to %08h", what, pc, pc_later));
    if (count_last !== count_first) fail($sformatf("%s: the count moved from %0d to %0d", what, count_first, count_last));
    if (u_scaler.received != beats) fail($sformatf("%s: %0d beats left", what, u_scaler.received - beats));
  endtask

  task automatic expect_running(string what);
    logic [31:0] status;
    logic [31:0] count_first;
    logic [31:0] count_last;
    int beats;
    host_read(COUNT_WORD, count_first);
    beats = u_scaler.received;
    repeat (30) @(posedge hclk);
    host_read(STATUS, status);
    host_read(COUNT_WORD, count_last);
    if (status[4]) fail($sformatf("%s: STATUS %08h, core hold set", what, status));
    if (count_last === count_first) fail($sformatf("%s: the count stays at %0d", what, count_first));
    if (u_scaler.received == beats) fail($sformatf("%s: no beat left", what));
  endtask

  // The offset of a beat taken in the cycle in which the compute side performs an access.
  int hold_same_cycle = -1;

  // One-beat line accepted at offset delay + 1 from the phase start, where the host starts an access.
  task automatic race_line(int delay, output longint start);
    u_sensor.beats[0] = 64'h0246_0135_0AAA_0555;
    u_sensor.beat_last[0] = 1;
    u_sensor.beat_user[0] = 0;
    phase_start(start);
    u_sensor.start_framed(1, 0, delay);
  endtask

  task automatic race_line_taken(int delay, longint start, string what);
    int offset;
    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
    offset = int'(u_sensor.first_cycle - start);
    if (!u_sensor.done() || offset != delay + 1)
      fail($sformatf("%s: line offered %0d cycles after the start taken at offset %0d", what, delay, offset));
  endtask

  // Held on bit 5, the host clears it while a second short line arrives. Returns bit 5 afterwards and
  // the instructions that left the execute stage, or -1 when the core is not held again.
  task automatic clear_race_trial(int delay, output bit left_set, output int moved);
    logic [31:0] data;
    logic [31:0] pc_before;
    logic [31:0] pc_after;
    logic [31:0] status;
    int outcome;
    longint start;
    string what = $sformatf("clear against a short line, delay %0d", delay);
    reset_compute();
    host_write(CTRL, HOLD_RUN);
    repeat (10) @(posedge hclk);
    send_short_line(what);
    repeat (4) @(posedge hclk);
    host_read(PC, pc_before);
    race_line(delay, start);
    u_host.access(ERROR, 1, ERROR_SHORT_LINE, data, outcome);
    if (outcome != OKAY) fail($sformatf("%s: %s", what, outcome_name(outcome)));
    race_line_taken(delay, start, what);
    repeat (6) @(posedge hclk);
    host_read(ERROR, data);
    host_read(PC, pc_after);
    host_read(STATUS, status);
    left_set = data[5];
    moved = -1;
    if (!in_loop(pc_before)) fail($sformatf("%s: held at PC %08h, outside the loop", what, pc_before));
    if (left_set && !status[4]) fail($sformatf("%s: ERROR %08h and STATUS %08h", what, data, status));
    if (!left_set && status[4]) fail($sformatf("%s: ERROR %08h and STATUS %08h", what, data, status));
    if (left_set) moved = loop_distance(pc_before, pc_after);
  endtask

  // Running with bit 3 at 1, the host reads PC while a short line arrives. Returns both PCs.
  task automatic pc_race_trial(int delay, output logic [31:0] pc_read, output logic [31:0] pc_held);
    logic [31:0] status;
    int outcome;
    longint start;
    string what = $sformatf("PC read against a short line, delay %0d", delay);
    reset_compute();
    host_write(CTRL, HOLD_RUN);
    repeat (20) @(posedge hclk);
    race_line(delay, start);
    u_host.access(PC, 0, 0, pc_read, outcome);
    if (outcome != OKAY) fail($sformatf("%s: %s", what, outcome_name(outcome)));
    race_line_taken(delay, start, what);
    repeat (6) @(posedge hclk);
    host_read(PC, pc_held);
    host_read(STATUS, status);
    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
    if (!in_loop(pc_read) || !in_loop(pc_held))
      fail($sformatf("%s: PC %08h, then %08h, outside the loop", what, pc_read, pc_held));
  endtask

  // The same run up to one access at a fixed phase: a PC read (0), a CTRL write of bit 3 with RUN (1),
  // or of RUN at 0 (2). ERROR bit 5 is set all along. Returns the PC read, or the PC held after the write.
  task automatic ctrl_race_trial(int mode, output logic [31:0] pc);
    logic [31:0] status;
    longint start;
    string what = $sformatf("CTRL race, mode %0d", mode);
    reset_compute();
    send_short_line(what);
    phase_start(start);
    host_write(CTRL, CTRL_RUN);
    repeat (20) @(posedge hclk);
    phase_start(start);
    case (mode)
      0: host_read(PC, pc);
      1: host_write(CTRL, HOLD_RUN);
      default: host_write(CTRL, 0);
    endcase
    if (mode == 0) return;
    repeat (6) @(posedge hclk);
    host_read(PC, pc);
    host_read(STATUS, status);
    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
  endtask

  task automatic hold_races();
    logic [31:0] data;
    logic [31:0] pc_read;
    logic [31:0] pc_held;
    logic [31:0] pc_ctrl [3];
    longint start;
    int length;
    int moved [64];
    bit left_set [64];
    string map = "";
    bit bad = 0;

    // the length of a register access sets the sweep
    reset_compute();
    repeat (20) @(posedge hclk);
    phase_start(start);
    host_read(ERROR, data);
    length = int'(cycle - start);
    if (length < 2 || length > 40) begin
      fail($sformatf("a read of ERROR takes %0d clk cycles, out of the sweep's range", length));
      return;
    end

    // clear and new event: before, in and after the clearing cycle
    for (int delay = 0; delay < length; delay++) begin
      clear_race_trial(delay, left_set[delay], moved[delay]);
      map = {map, left_set[delay] ? $sformatf(" %0d", moved[delay]) : " -"};
      if (hold_same_cycle < 0 && left_set[delay]) hold_same_cycle = delay + 1;
    end
    note($sformatf("clear of bit 5 against a short line at offsets 1 to %0d, instructions until held again:%s",
                   length, map));
    if (hold_same_cycle < 2) begin
      fail("no short line before the clear was cleared, or none after it was kept");
      return;
    end
    for (int delay = 0; delay < length; delay++) begin
      int after = delay + 1 - hold_same_cycle;
      if (after < 0 && left_set[delay]) bad = 1;
      if (after >= 0 && (!left_set[delay] || moved[delay] != after)) bad = 1;
    end
    if (bad)
      fail($sformatf("clear against a short line: expected bit 5 cleared before offset %0d, then kept with 0, 1, 2 ... instructions",
                     hold_same_cycle));
    else note($sformatf("clear and short line in one clk cycle (offset %0d): held without a free cycle", hold_same_cycle));

    // an error one cycle before, in, and after the cycle of a PC read
    for (int k = -1; k <= 2; k++) begin
      pc_race_trial(hold_same_cycle - 1 + k, pc_read, pc_held);
      note($sformatf("short line %0d cycles from a PC read of %08h: held at %08h", k, pc_read, pc_held));
      if (pc_held !== loop_advance(pc_read, k + 1))
        fail($sformatf("short line %0d cycles from a PC read of %08h: held at %08h, expected %08h", k, pc_read, pc_held,
                       loop_advance(pc_read, k + 1)));
    end

    // CTRL bit 3 written while ERROR is set, against RUN at 0
    for (int mode = 0; mode < 3; mode++) ctrl_race_trial(mode, pc_ctrl[mode]);
    note($sformatf("CTRL write at PC %08h: held at %08h with bit 3, at %08h with RUN at 0", pc_ctrl[0], pc_ctrl[1],
                   pc_ctrl[2]));
    if (pc_ctrl[1] !== loop_advance(pc_ctrl[0], 1) || pc_ctrl[2] !== loop_advance(pc_ctrl[0], 1))
      fail($sformatf("CTRL write at PC %08h: held at %08h with bit 3 and %08h with RUN at 0, expected %08h",
                     pc_ctrl[0], pc_ctrl[1], pc_ctrl[2], loop_advance(pc_ctrl[0], 1)));
  endtask

  // Memory reads while the core loads every cycle and a short line holds it during the wait.
  task automatic hold_memory_waits();
    logic [31:0] data;
    logic [31:0] pc;
    logic [31:0] status;
    int outcome;
    longint start;
    int waits_low = 1000;
    int waits_high = 0;
    asm_begin();
    asm(addi(10, 0, 12'h300));
    asm(addi(2, 0, 2000));
    asm(lpsetup(0, 2, 16));
    for (int i = 0; i < 16; i++) asm(lw(3, 10, 8));
    asm(jal(0, -68));
    load_program(0);
    host_write(16'h1E10, 32'h0D0E_0001);
    host_write(16'h0F00, 32'h0D0E_0002);
    for (int delay = 0; delay < hold_same_cycle + 12; delay++) begin
      logic [15:0] addr = delay % 2 == 0 ? 16'h1E10 : 16'h0F00;
      logic [31:0] value = delay % 2 == 0 ? 32'h0D0E_0001 : 32'h0D0E_0002;
      string what = $sformatf("%s read held by a short line, delay %0d", addr < DMEM_BASE ? "imem" : "dmem", delay);
      reset_compute();
      count_sink();
      host_write(CTRL, HOLD_RUN);
      repeat (20) @(posedge hclk);
      race_line(delay, start);
      u_host.access(addr, 0, 0, data, outcome);
      if (outcome != OKAY || data !== value)
        fail($sformatf("%s: %s %08h, expected %08h", what, outcome_name(outcome), data, value));
      if (u_host.list_waits[0] < waits_low) waits_low = u_host.list_waits[0];
      if (u_host.list_waits[0] > waits_high) waits_high = u_host.list_waits[0];
      race_line_taken(delay, start, what);
      expect_held(what, pc);
    end
    note($sformatf("memory reads against the hold: %0d to %0d hclk waits", waits_low, waits_high));
  endtask

  task automatic hold_basics();
    logic [31:0] pc;
    logic [31:0] pc_held;

    // read-back
    host_write(CTRL, CTRL_HOLD_ON_ERROR);
    host_expect(CTRL, CTRL_HOLD_ON_ERROR, 32'hF, "CTRL with bit 3 alone");
    host_write(CTRL, 0);
    host_expect(CTRL, 0, 32'hF, "CTRL with bit 3 cleared");

    // bit 3 at 0: an error leaves the core running
    load_count_program();
    count_sink();
    host_write(ERROR, ERROR_ALL);
    host_write(IRQ_STATUS, 32'h7);
    host_write(CTRL, CTRL_RUN);
    repeat (10) @(posedge hclk);
    send_short_line("bit 3 at 0");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line with bit 3 at 0");
    expect_running("short line with bit 3 at 0");

    // bit 3 written while an error is set
    host_write(CTRL, HOLD_RUN);
    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL with bit 3 and RUN");
    expect_held("bit 3 written while ERROR bit 5 is set", pc_held);
    host_expect(STATUS, 32'h11, 32'h13, "STATUS of a running core held on an error");

    // memories while held
    host_write(16'h1E00, 32'h600D_0001);
    host_write(16'h0F04, 32'h600D_0002);
    host_expect(16'h1E00, 32'h600D_0001, '1, "dmem word written while held");
    host_expect(16'h0F04, 32'h600D_0002, '1, "imem word written while held");
    for (int i = 0; i < 8; i++) u_host.set(i, 16'h1E00 + 16'(4 * i), 1, 32'h600D_0100 + 32'(i));
    host_burst(8, "dmem burst while held");
    for (int i = 0; i < 8; i++) u_host.set(i, 16'h1E00 + 16'(4 * i), 0, 0);
    host_burst(8, "dmem burst read while held");
    for (int i = 0; i < 8; i++) begin
      if (u_host.list_rdata[i] !== 32'h600D_0100 + 32'(i))
        fail($sformatf("dmem burst while held: word %0d reads %08h", i, u_host.list_rdata[i]));
    end
    for (int i = 0; i < 21; i++) u_host.set(i, 16'(4 * i), 0, 0);
    host_burst(21, "imem read while held");
    for (int i = 0; i < 21; i++) begin
      if (u_host.list_rdata[i] !== imem_image[i])
        fail($sformatf("imem read while held: word %0d reads %08h, expected %08h", i, u_host.list_rdata[i], imem_image[i]));
    end
    expect_held("after memory accesses", pc);
    if (pc !== pc_held) fail($sformatf("memory accesses moved PC from %08h to %08h", pc_held, pc));

    // writes that do not release
    host_write(ERROR, 0);
    host_write(IRQ_STATUS, 32'h7);
    expect_held("ERROR written with 0 and IRQ_STATUS cleared", pc);
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a write of 0");

    // release by clearing every set bit
    host_write(ERROR, ERROR_SHORT_LINE);
    expect_running("released by clearing ERROR");
    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after the release");

    // STEP with bit 3 at 1 runs nothing and leaves RUN at 0
    send_short_line("running with bit 3 at 1");
    expect_held("short line with bit 3 at 1", pc_held);
    host_write(CTRL, CTRL_STEP | CTRL_HOLD_ON_ERROR);
    expect_held("STEP with bit 3 at 1", pc);
    if (pc !== pc_held) fail($sformatf("STEP with bit 3 at 1 moved PC from %08h to %08h", pc_held, pc));
    host_expect(CTRL, CTRL_HOLD_ON_ERROR, 32'hF, "CTRL after STEP with bit 3");
    host_write(ERROR, ERROR_SHORT_LINE);
    expect_held("ERROR cleared after STEP with bit 3 at 1", pc);
    if (pc !== pc_held) fail($sformatf("ERROR cleared with RUN at 0 moved PC from %08h to %08h", pc_held, pc));

    // STEP with bit 3 at 0 clears the bit and steps one instruction
    send_short_line("RUN at 0 and bit 3 at 1");
    host_write(CTRL, CTRL_STEP);
    expect_held("STEP with bit 3 at 0", pc);
    if (pc !== loop_advance(pc_held, 1))
      fail($sformatf("STEP with bit 3 at 0 moved PC from %08h to %08h, expected %08h", pc_held, pc,
                     loop_advance(pc_held, 1)));
    host_expect(CTRL, 0, 32'hF, "CTRL after STEP without bit 3");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after STEP without bit 3");
    pc_held = pc;
    host_write(CTRL, HOLD_RUN);
    expect_held("RUN and bit 3 written while held by RUN at 0", pc);
    if (pc !== pc_held) fail($sformatf("RUN with bit 3 while ERROR is set moved PC from %08h to %08h", pc_held, pc));

    // RESTART while held sets PC 0 and keeps the hold, then CTRL without bit 3 releases
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    expect_held("RESTART while held", pc);
    if (pc !== 0) fail($sformatf("RESTART while held: PC %08h", pc));
    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after RESTART with bit 3");
    host_write(CTRL, CTRL_RUN);
    expect_running("released by CTRL with bit 3 at 0");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after the release by CTRL");
    host_expect(CTRL, CTRL_RUN, 32'hF, "CTRL after the release by CTRL");
  endtask

  task automatic hold_host_reset();
    logic [31:0] data;
    logic [31:0] pc;
    logic [31:0] pc_held;
    int outcome;

    // hresetn alone keeps the compute side held
    host_write(CTRL, HOLD_RUN);
    expect_held("bit 3 written again while ERROR bit 5 is set", pc_held);
    @(posedge hclk);
    hresetn = 0;
    repeat (4) @(posedge hclk);
    release_hresetn();
    wait_host_side();
    wait_compute_ready();
    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after hresetn");
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after hresetn");
    expect_held("hresetn while held", pc);
    if (pc !== pc_held) fail($sformatf("hresetn while held moved PC from %08h to %08h", pc_held, pc));

    // a releasing write caught by hresetn: ERROR and the hold agree afterwards
    @(posedge hclk);
    fork
      u_host.access(ERROR, 1, ERROR_ALL, data, outcome);
      begin
        #(1.0 + $urandom_range(50000) / 1000.0);
        hresetn = 0;
        repeat (4) @(posedge hclk);
        release_hresetn();
      end
    join
    wait_host_side();
    wait_compute_ready();
    host_read(ERROR, data);
    note($sformatf("ERROR clear caught by hresetn: %s, ERROR %08h", outcome_name(outcome), data));
    if (data[5]) expect_held("ERROR clear caught by hresetn, not done", pc);
    else expect_running("ERROR clear caught by hresetn, done");
  endtask

  task automatic hold_long_line();
    logic [31:0] pc;
    logic [31:0] pc_held;
    int sent;

    // an over-long line sets bit 3 with every further beat
    reset_compute();
    count_sink();
    host_write(CTRL, HOLD_RUN);
    repeat (10) @(posedge hclk);
    u_sensor.start(1100, 1100, 1100, 0, 0);
    for (int i = 0; i < 2000 && u_sensor.sent < 530; i++) @(posedge clk);
    host_read(PC, pc_held);
    sent = u_sensor.sent;
    host_write(ERROR, ERROR_ALL);
    host_read(PC, pc);
    host_expect(ERROR, 32'h08, 32'h08, "ERROR cleared during an over-long line");
    if (u_sensor.sent <= sent || u_sensor.done()) fail("the over-long line did not run through the clear");
    if (pc !== pc_held) fail($sformatf("a clear during an over-long line moved PC from %08h to %08h", pc_held, pc));
    host_expect(STATUS, 32'h10, 32'h10, "STATUS after a clear during an over-long line");
    host_write(CTRL, CTRL_RUN);
    expect_running("an over-long line with bit 3 cleared");
    host_write(CTRL, HOLD_RUN);
    expect_held("an over-long line with bit 3 set again", pc);
    for (int i = 0; i < 2000 && !u_sensor.done(); i++) @(posedge clk);
    if (!u_sensor.done()) fail($sformatf("over-long line: %0d of 1100 beats taken", u_sensor.sent));
    repeat (4) @(posedge hclk);
    host_write(ERROR, ERROR_ALL);
    expect_running("ERROR cleared after an over-long line");
  endtask

  task automatic hold_step_error();
    logic [31:0] pc;
    logic [31:0] pc_held;
    int cause;
    int base_word;

    // ERROR bit 2 from a step: two instructions leave the execute stage after it
    reset_compute();
    asm_begin();
    asm(addi(1, 0, 12'h040));
    asm(pcfg(CFG_RING, 1));
    asm_li(1, 32'h7FFF);
    asm(pcfg(CFG_ROWMAP, 1));
    base_word = program_length;
    asm(addi(10, 0, 12'h340));
    asm(addi(11, 0, 12'h05A));
    asm(NOP);
    asm(NOP);
    cause = program_length;
    asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 1, shift: 0, sat: 0}));
    for (int i = 0; i < 16; i++) asm(sw(11, 10, 4 * i));
    asm(psync());
    asm(EBREAK);
    load_program(0);
    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
    host_burst(16, "store words");
    for (int i = 0; i < 16; i++) u_host.set(i, 16'h1380 + 16'(4 * i), 1, 32'hFFFF_FFFF);
    host_burst(16, "store words of the restarted program");
    for (int i = 0; i < 2; i++) u_scaler.expected[i] = 0;
    u_scaler.start(2, 1, 2, 100, 1);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, HOLD_RUN);
    repeat (30) @(posedge hclk);
    expect_held("ERROR bit 2", pc);
    host_expect(ERROR, 32'h04, ERROR_ALL, "ERROR after a load of a free slot");
    host_expect(STATUS, 32'h15, 32'h17, "STATUS held with a step in flight");
    note($sformatf("ERROR bit 2: %0d instructions left the execute stage after the step", int'(pc / 4) - cause - 1));
    if (pc !== 32'(4 * (cause + 3)))
      fail($sformatf("ERROR bit 2: PC %08h, expected %08h (two instructions after the step)", pc, 4 * (cause + 3)));
    for (int i = 1; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d while held", i));
    if (u_scaler.received != 0) fail("the failing step's beat left while held");

    // a partial clear keeps the hold
    send_short_line("held on bit 2");
    host_expect(ERROR, 32'h24, ERROR_ALL, "ERROR with bits 2 and 5");
    host_write(ERROR, 32'h04);
    expect_held("bit 5 left set", pc_held);
    if (pc_held !== pc) fail($sformatf("a partial clear moved PC from %08h to %08h", pc, pc_held));
    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a partial clear");

    // RESTART keeps the step and the store in flight ahead of the restarted program
    host_write(4 * base_word, addi(10, 0, 12'h380));
    host_write(4 * cause, pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 0, shift: 0, sat: 0}));
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    expect_held("RESTART while a step and a store wait", pc);
    if (pc !== 0) fail($sformatf("RESTART while a step and a store wait: PC %08h", pc));
    host_expect(STATUS, 32'h04, 32'h06, "STATUS after RESTART with a step in flight");
    host_write(CTRL, CTRL_RUN);
    wait_done(2000, "restarted program");
    host_expect(ERROR, 32'h24, ERROR_ALL, "ERROR after the restarted program");
    host_expect(STORE_BASE, 32'h05A, '1, "store 0 of the held program");
    host_expect(STORE_BASE + 16'd4, 32'h05A, '1, "store 1 of the held program, done after the release");
    for (int i = 2; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d of the held program", i));
    for (int i = 0; i < 16; i++) host_expect(16'h1380 + 16'(4 * i), 32'h05A, '1, $sformatf("store %0d of the restarted program", i));
    repeat (20) @(posedge clk);
    if (u_scaler.received != 2) fail($sformatf("restart with a step in flight: %0d of 2 beats", u_scaler.received));

    // rst_n alone while held drops the hold and the steps in flight
    host_write(4 * base_word, addi(10, 0, 12'h340));
    host_write(4 * cause, pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 1, shift: 0, sat: 0}));
    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
    host_burst(16, "store words");
    host_write(ERROR, ERROR_ALL);
    u_scaler.start(1, 1, 1, 100, 1);
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    repeat (30) @(posedge hclk);
    host_expect(STATUS, 32'h15, 32'h17, "STATUS held with a step in flight, before rst_n");
    reset_compute();
    check_cleared("rst_n while held");
    host_expect(PC, 0, '1, "PC after rst_n while held");
    host_expect(STATUS, 32'h10, 32'h17, "STATUS after rst_n while held");
    repeat (20) @(posedge clk);
    if (u_scaler.received != 0) fail("a step held before rst_n left after it");

    // the same program with bit 3 at 0 runs through its error as in release 1.2
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, CTRL_RUN);
    wait_done(2000, "failing step with bit 3 at 0");
    host_expect(ERROR, 32'h04, ERROR_ALL, "ERROR with bit 3 at 0");
    for (int i = 0; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'h05A, '1, $sformatf("store %0d with bit 3 at 0", i));
    repeat (20) @(posedge clk);
    if (u_scaler.received != 1) fail($sformatf("failing step with bit 3 at 0: %0d of 1 beats", u_scaler.received));
  endtask

  task automatic hold_free_error();
    logic [31:0] pc;
    int cause;

    // ERROR bit 4 from FREE: one instruction after the PCFG's own hold cycle
    reset_compute();
    asm_begin();
    asm(addi(1, 0, 0));
    asm(pcfg(CFG_RING, 1));
    asm(addi(10, 0, 12'h340));
    asm(addi(11, 0, 12'h05B));
    asm(prd(5, CFG_WRITER));
    asm(srli(5, 5, 16));
    asm(beq(5, 0, -8));
    asm(addi(1, 0, 1));
    cause = program_length;
    asm(pcfg(CFG_FREE, 1));
    for (int i = 0; i < 16; i++) asm(sw(11, 10, 4 * i));
    asm(EBREAK);
    load_program(0);
    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
    host_burst(16, "store words");
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, HOLD_RUN);
    for (int i = 0; i < 32; i++) u_sensor.beats[i] = {16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)};
    u_sensor.start(32, 32, 32, 85, SENSOR_DELAY);
    for (int i = 0; i < 4000 && u_sensor.sent == 0; i++) @(posedge clk);
    repeat (40) @(posedge hclk);
    expect_held("ERROR bit 4", pc);
    host_expect(ERROR, 32'h10, 32'h10, "ERROR after a free of a filling slot");
    note($sformatf("ERROR bit 4: %0d instructions left the execute stage after the FREE", int'(pc / 4) - cause - 1));
    if (pc !== 32'(4 * (cause + 2)))
      fail($sformatf("ERROR bit 4: PC %08h, expected %08h (one instruction after the FREE)", pc, 4 * (cause + 2)));
    for (int i = 0; i < 2; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d after the FREE while held", i));
    host_write(ERROR, ERROR_ALL);
    wait_done(2000, "stores after the FREE");
    for (int i = 0; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'h05B, '1, $sformatf("store %0d after the FREE", i));
    for (int i = 0; i < 4000 && !u_sensor.done(); i++) @(posedge clk);
  endtask

  task automatic hold_conflict_error();
    logic [31:0] pc;

    // ERROR bit 1 from result writes into the slot that the input fills
    reset_compute();
    asm_begin();
    asm(addi(1, 0, 0));
    asm(pcfg(CFG_RING, 1));
    asm(pcfg(CFG_RESULT, 1));
    asm(prd(5, CFG_WRITER));
    asm(srli(5, 5, 16));
    asm(beq(5, 0, -8));
    for (int i = 0; i < 32; i++)
      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 2, eol: 0, sof: 0, shift: 0, sat: 0}));
    asm(psync());
    asm(EBREAK);
    load_program(0);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, HOLD_RUN);
    for (int i = 0; i < 128; i++) u_sensor.beats[i] = {16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)};
    u_sensor.start(128, 128, 128, 0, SENSOR_DELAY);
    for (int i = 0; i < 4000 && !u_sensor.done(); i++) @(posedge clk);
    repeat (10) @(posedge hclk);
    expect_held("ERROR bit 1", pc);
    host_expect(ERROR, 32'h02, 32'h02, "ERROR after a line-buffer port conflict");
    host_expect(STATUS, 32'h11, 32'h13, "STATUS held on a port conflict");
    host_write(CTRL, CTRL_RUN);
    wait_done(2000, "result writes released by CTRL");
  endtask

  task automatic hold_illegal();
    logic [31:0] pc;
    logic [31:0] status;
    int k0_word;
    int illegal_word;

    // illegal instruction behind four steps
    reset_compute();
    asm_begin();
    k0_word = program_length;
    asm(addi(7, 0, 5));
    asm(pcfg(CFG_K0, 7));
    asm(addi(1, 0, 1));
    asm(pcoef(1, 1));
    asm_li(12, 32'(entry(31, 31, 7, 0, 0)));
    asm_li(11, 32'hF_FFFF);
    asm(ptab(11, 12));
    asm_li(5, 32'h00_000F);
    asm_li(6, 32'(entry(31, 25, 6, 1, 0)));
    asm(ptab(5, 6));
    for (int i = 0; i < 4; i++)
      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: i == 3, sof: i == 0, shift: 0, sat: 0}));
    illegal_word = program_length;
    asm(32'h0000_0000);
    asm(psync());
    asm(EBREAK);
    load_program(0);
    for (int i = 0; i < 16; i++) u_scaler.expected[i] = {4{i < 4 ? 16'd5 : 16'd7}};
    u_scaler.start(16, 4, 4, 100, 1);
    host_write(IRQ_STATUS, 32'h7);
    host_write(IRQ_ENABLE, IRQ_DONE);
    host_write(CTRL, HOLD_RUN);
    repeat (30) @(posedge hclk);
    expect_held("illegal instruction", pc);
    host_expect(ERROR, 32'h01, ERROR_ALL, "ERROR after the illegal instruction");
    host_expect(STATUS, 32'h16, 32'h17, "STATUS held and halted with steps in flight");
    if (pc !== 32'(4 * illegal_word))
      fail($sformatf("illegal instruction: PC %08h, expected %08h", pc, 4 * illegal_word));
    note($sformatf("illegal instruction: PC %08h, %0d of 4 beats out while held", pc, u_scaler.received));

    // restart: clear, wait for the steps to leave, then 0xD
    host_write(ERROR, 32'h01);
    for (int i = 0; i < 20; i++) begin
      host_read(STATUS, status);
      if (!status[2]) break;
    end
    if (status[2]) fail("the steps of the failed frame never left the pixel pipeline");
    host_expect(STATUS, 32'h02, 32'h17, "STATUS after the failed frame's steps left");
    repeat (10) @(posedge clk);
    if (u_scaler.received != 4) fail($sformatf("failed frame: %0d of 4 beats after the release", u_scaler.received));
    host_write(4 * illegal_word, NOP);
    host_write(4 * k0_word, addi(7, 0, 7));
    host_write(IRQ_STATUS, 32'h7);
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    wait_done(2000, "restart after an illegal instruction");
    host_expect(ERROR, 0, ERROR_ALL, "ERROR after the restarted frame");
    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after the restarted frame");
    for (int i = 0; i < 400 && u_scaler.received < 8; i++) @(posedge clk);
    if (u_scaler.received != 8) fail($sformatf("restarted frame: %0d of 8 beats", u_scaler.received));

    // RESTART while ERROR is still set keeps the failed frame's steps ahead of the new frame
    host_write(4 * illegal_word, 32'h0000_0000);
    host_write(IRQ_STATUS, 32'h7);
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    repeat (30) @(posedge hclk);
    expect_held("second illegal instruction", pc);
    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
    expect_held("RESTART while halted on an illegal instruction", pc);
    if (pc !== 0) fail($sformatf("RESTART while halted on an illegal instruction: PC %08h", pc));
    host_expect(STATUS, 32'h14, 32'h16, "STATUS after RESTART with ERROR set");
    host_write(IRQ_STATUS, 32'h7);
    host_write(4 * illegal_word, NOP);
    host_write(ERROR, 32'h01);
    wait_done(2000, "restart with ERROR set");
    for (int i = 0; i < 400 && u_scaler.received < 16; i++) @(posedge clk);
    if (u_scaler.received != 16) fail($sformatf("frames around a RESTART with ERROR set: %0d of 16 beats", u_scaler.received));
  endtask

  task automatic test_hold_on_error();
    hold_basics();
    hold_host_reset();
    hold_races();
    hold_long_line();
    hold_step_error();
    hold_free_error();
    hold_conflict_error();
    hold_illegal();
    hold_memory_waits();

    // the run ends with bit 3 set
    host_write(CTRL, CTRL_HOLD_ON_ERROR);
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, which run_test starts by its number and waits for. The simulator
  // inlines every task into the process that calls it, so a single process holding all the tests became one C++
  // function that took a compiler process several minutes; one process a test compiles in parallel, in seconds.
  int test_running = 0;                        // the number of the test whose process runs, 0 for none
  int test_ended = 0;                          // the number of the test that ended last

  function automatic int test_number(string name);
    case (name)
      "workload":      return 1;
      "host":          return 2;
      "backpressure":  return 3;
      "chue":          return 4;
      "rates":         return 5;
      "selftest":      return 6;
      "errors":        return 7;
      "arith":         return 8;
      "reset_clk":     return 9;
      "reset_hclk":    return 10;
      "reset_both":    return 11;
      "reset_sweep":   return 12;
      "short_lines":   return 13;
      "hold_on_error": return 14;
      "stats_w16":     return 15;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    int number = test_number(name);
    if (number == 0) begin
      fail("no such test");
      return;
    end
    test_ended = 0;
    test_running = number;
    wait (test_ended == number);
    test_running = 0;
    host_expect(CTRL, hold_on_error_set ? CTRL_HOLD_ON_ERROR : 0, CTRL_HOLD_ON_ERROR, "CTRL bit 3 at the end of the run");
  endtask

  initial forever begin
    wait (test_running == 1);
    test_workload();
    test_ended = 1;
    wait (test_running != 1);
  end

  initial forever begin
    wait (test_running == 2);
    test_host();
    test_ended = 2;
    wait (test_running != 2);
  end

  initial forever begin
    wait (test_running == 3);
    test_backpressure();
    test_ended = 3;
    wait (test_running != 3);
  end

  initial forever begin
    wait (test_running == 4);
    test_chue();
    test_ended = 4;
    wait (test_running != 4);
  end

  initial forever begin
    wait (test_running == 5);
    test_rates();
    test_ended = 5;
    wait (test_running != 5);
  end

  initial forever begin
    wait (test_running == 6);
    test_selftest();
    test_ended = 6;
    wait (test_running != 6);
  end

  initial forever begin
    wait (test_running == 7);
    test_errors();
    test_ended = 7;
    wait (test_running != 7);
  end

  initial forever begin
    wait (test_running == 8);
    test_arith();
    test_ended = 8;
    wait (test_running != 8);
  end

  initial forever begin
    wait (test_running == 9);
    test_reset_clk();
    test_ended = 9;
    wait (test_running != 9);
  end

  initial forever begin
    wait (test_running == 10);
    test_reset_hclk();
    test_ended = 10;
    wait (test_running != 10);
  end

  initial forever begin
    wait (test_running == 11);
    test_reset_both();
    test_ended = 11;
    wait (test_running != 11);
  end

  initial forever begin
    wait (test_running == 12);
    test_reset_sweep();
    test_ended = 12;
    wait (test_running != 12);
  end

  initial forever begin
    wait (test_running == 13);
    test_short_line_error();
    test_ended = 13;
    wait (test_running != 13);
  end

  initial forever begin
    wait (test_running == 14);
    test_hold_on_error();
    test_ended = 14;
    wait (test_running != 14);
  end

  initial forever begin
    wait (test_running == 15);
    test_stats_w16();
    test_ended = 15;
    wait (test_running != 15);
  end

  // MAIN
  // +test takes one run or a comma-separated list, each from its own power-up.
  initial begin
    int seed;
    string list;
    string tests [$];
    int from;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < 32; i++) begin
      scratch_value[i] = 0;
      scratch_maybe[i] = 0;
      scratch_has_maybe[i] = 0;
    end
    for (int i = 0; i < 512; i++) program_words[i] = 0;
    for (int i = 0; i < 1024; i++) imem_image[i] = 0;
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) @(posedge hclk);
      note("start");
      power_up();
      run_test(test_name);
    end
    test_name = list;
    finish_run();
  end

endmodule
