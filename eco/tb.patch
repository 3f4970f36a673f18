--- a/tb/isp_tb_axis_source.sv
+++ b/tb/isp_tb_axis_source.sv
@@ -22,6 +22,9 @@
   int          start_wait = 0;                  // clk cycles before the first beat
   bit          running = 0;
   bit          no_last = 0;                     // send no tlast at all
+  bit          framed = 0;                      // tlast and tuser from beat_last and beat_user
+  bit          beat_last [DEPTH];
+  bit          beat_user [DEPTH];
   int          sent = 0;
   longint      first_cycle = -1;
   longint      last_cycle = -1;
@@ -33,7 +36,11 @@
     tvalid = 0;
     tlast = 0;
     tuser = 0;
-    for (int i = 0; i < DEPTH; i++) beats[i] = 0;
+    for (int i = 0; i < DEPTH; i++) begin
+      beats[i] = 0;
+      beat_last[i] = 0;
+      beat_user[i] = 0;
+    end
   end
 
   task automatic start(int beat_count, int line_beats, int frame_beats, int gap, int delay);
@@ -46,9 +53,16 @@
     waited = 0;
     first_cycle = -1;
     last_cycle = -1;
+    framed = 0;
     running = 1;
   endtask
 
+  // Lines of any length: each beat takes its tlast and tuser from beat_last and beat_user.
+  task automatic start_framed(int beat_count, int gap, int delay);
+    start(beat_count, 1, 1, gap, delay);
+    framed = 1;
+  endtask
+
   // Drops the stream at once, as the receiver does when the compute reset takes it.
   task automatic stop();
     running = 0;
@@ -77,8 +91,8 @@
       end else if (sent < count && waited >= start_wait && $urandom_range(99) >= gap_percent) begin
         tvalid <= 1;
         tdata <= beats[sent];
-        tlast <= !no_last && (sent % per_line) == per_line - 1;
-        tuser <= (sent % per_frame) == 0;
+        tlast <= framed ? beat_last[sent] : !no_last && (sent % per_line) == per_line - 1;
+        tuser <= framed ? beat_user[sent] : (sent % per_frame) == 0;
       end else begin
         tvalid <= 0;
         tlast <= 0;
--- a/tb/isp_tb_pkg.sv
+++ b/tb/isp_tb_pkg.sv
@@ -22,6 +22,8 @@
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_ERROR = 32'h2;
   localparam logic [31:0] IRQ_SOFT = 32'h4;
+  localparam logic [31:0] ERROR_ALL = 32'h3F;
+  localparam logic [31:0] ERROR_SHORT_LINE = 32'h20;
 
   // TRANSFER OUTCOMES
   localparam int OKAY = 0;
--- a/tb/pauillac_isp_tb.sv
+++ b/tb/pauillac_isp_tb.sv
@@ -15,12 +15,22 @@
   longint cycle = 0;
   real    rst_n_fell_at = 0.0;
 
+  // The short_lines run needs the phases of the two clocks to repeat. Seven clk cycles of 7.616 ns
+  // are exactly four hclk cycles of 13.328 ns, and no edge of one clock comes within 361 ps of an
+  // edge of the other.
+  function automatic bit phase_locked();
+    string name;
+    return $value$plusargs("test=%s", name) && name == "short_lines";
+  endfunction
+
   initial begin
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.692;
+    if (phase_locked()) clk_period = 7.616;
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
   initial begin
+    if (phase_locked()) hclk_period = 13.328;
     #(hclk_phase);
     forever #(hclk_period / 2.0) hclk = ~hclk;
   end
@@ -405,7 +415,7 @@
     host_burst(64, "parameter write");
     for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 1, case_coef[i]);
     host_burst(64, "coefficient write");
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
   endtask
@@ -449,7 +459,7 @@
       return;
     end
     host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {"case ", case_name, " IRQ_STATUS"});
-    host_expect(ERROR, 0, 32'h1F, {"case ", case_name, " ERROR"});
+    host_expect(ERROR, 0, ERROR_ALL, {"case ", case_name, " ERROR"});
     host_expect(STATUS, 32'h2, 32'h3, {"case ", case_name, " STATUS halted"});
     for (int i = 0; i < 20000 && !u_scaler.done(); i++) @(posedge clk);
     if (!u_scaler.done())
@@ -731,7 +741,7 @@
     host_expect(CTRL, 0, 32'h7, {what, " CTRL"});
     host_expect(IRQ_STATUS, 0, 32'h7, {what, " IRQ_STATUS"});
     host_expect(IRQ_ENABLE, 0, 32'h7, {what, " IRQ_ENABLE"});
-    host_expect(ERROR, 0, 32'h1F, {what, " ERROR"});
+    host_expect(ERROR, 0, ERROR_ALL, {what, " ERROR"});
     host_expect(STATUS, 0, 32'h00FF_0007, {what, " STATUS"});
     for (int i = 0; i < 64; i += 9) host_expect(COEF_BASE + 16'(4 * i), 0, 32'hFFFF_FFFF, {what, " coefficient"});
   endtask
@@ -899,7 +909,7 @@
     host_expect(IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
     host_write(IRQ_ENABLE, 32'h0);
     host_expect(IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE");
-    host_expect(ERROR, 0, 32'h1F, "ERROR after reset");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after reset");
     host_write(16'h3020, 32'hFFFF_FFFF);
     host_expect(16'h3020, 0, '1, "unlisted control register");
     host_write(ID, 32'h0);
@@ -1079,18 +1089,18 @@
     for (int i = 0; i < 13; i++) begin
       host_write(16'h0000, illegal[i]);
       host_write(16'h0004, EBREAK);
-      host_write(ERROR, 32'h1F);
+      host_write(ERROR, ERROR_ALL);
       host_write(IRQ_STATUS, 32'h7);
       host_write(IRQ_ENABLE, IRQ_ERROR);
       start_core();
       wait_irq(400, seen);
       if (!seen) fail($sformatf("illegal %08h: no irq", illegal[i]));
       host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, $sformatf("IRQ_STATUS after illegal %08h", illegal[i]));
-      host_expect(ERROR, 32'h1, 32'h1F, $sformatf("ERROR after illegal %08h", illegal[i]));
+      host_expect(ERROR, 32'h1, ERROR_ALL, $sformatf("ERROR after illegal %08h", illegal[i]));
       host_expect(STATUS, 32'h2, 32'h3, $sformatf("STATUS after illegal %08h", illegal[i]));
       host_write(ERROR, 32'h1);
       host_write(IRQ_STATUS, 32'h7);
-      host_expect(ERROR, 0, 32'h1F, "ERROR after clearing");
+      host_expect(ERROR, 0, ERROR_ALL, "ERROR after clearing");
       repeat (6) @(posedge hclk);
       if (irq) fail("irq high after ERROR was cleared");
     end
@@ -1165,7 +1175,7 @@
     load_program(0);
     host_write(16'h1200, loaded);
     host_write(16'h1304, 32'hFFFF_FFFF);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
     for (int i = 0; i < 4; i++) u_scaler.expected[i] = 0;
@@ -1210,7 +1220,7 @@
     load_program(0);
     host_write(16'h1360, 32'hFFFF_FFFF);
     host_write(16'h1364, 32'hFFFF_FFFF);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
     start_core();
@@ -1296,7 +1306,7 @@
     for (int pass = 0; pass < 2; pass++) begin
       string what = pass == 0 ? "waiting operands" : "waiting operands under stalls";
       for (int c = 1; c <= 4; c++) host_write(COEF_BASE + 16'(4 * c), 32'hFFFF);
-      host_write(ERROR, 32'h1F);
+      host_write(ERROR, ERROR_ALL);
       host_write(IRQ_STATUS, 32'h7);
       host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
       u_scaler.start(beats, 1, beats, 100, 1);
@@ -1315,7 +1325,7 @@
       pacing = 0;
       u_scaler.ready_percent = 100;
       host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {what, " IRQ_STATUS"});
-      host_expect(ERROR, 0, 32'h1F, {what, " ERROR"});
+      host_expect(ERROR, 0, ERROR_ALL, {what, " ERROR"});
       for (int c = 1; c <= 4; c++)
         host_expect(COEF_BASE + 16'(4 * c), 32'(value[c - 1]), '1, $sformatf("%s: coefficient %0d", what, c));
       repeat (20) @(posedge clk);
@@ -1328,7 +1338,7 @@
     bit seen;
     logic [31:0] data;
     load_program(0);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_ERROR);
     start_core();
@@ -1398,7 +1408,8 @@
   // Below the minimum width. Ten one-beat lines meet a ring of eight slots that nothing frees, so
   // line 8 waits in the output register of the input skid buffer and line 9, which starts a new
   // frame, in its skid register. FREE of slots 0 and 1 then lets both in. Slot 1 must record the
-  // frame start, and a load of its word 0 must give line 9.
+  // frame start, and a load of its word 0 must give line 9. Every line sets ERROR bit 5, so only
+  // DONE raises irq.
   task automatic test_short_lines();
     logic [63:0] words [10];
 
@@ -1442,15 +1453,15 @@
     load_program(0);
     host_write(16'h1370, 32'hFFFF_FFFF);
     host_write(16'h1374, 32'hFFFF_FFFF);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
-    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
+    host_write(IRQ_ENABLE, IRQ_DONE);
     u_scaler.start(1, 1, 1, 100, 1);
     start_core();
     u_sensor.start(10, 1, 9, 0, SENSOR_DELAY);
     wait_done(4000, "four-pixel lines");
-    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "four-pixel lines IRQ_STATUS");
-    host_expect(ERROR, 0, 32'h1F, "four-pixel lines ERROR");
+    host_expect(IRQ_STATUS, IRQ_DONE | IRQ_ERROR, IRQ_DONE | IRQ_ERROR, "four-pixel lines IRQ_STATUS");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "four-pixel lines ERROR");
     host_expect(16'h1370, 32'h02, '1, "four-pixel lines SOF");
     host_expect(16'h1374, 32'h02, '1, "four-pixel lines WRITER");
     repeat (40) @(posedge clk);
@@ -1562,7 +1573,7 @@
     start_core();
     wait_done(4000, "limits program");
     host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "limits program IRQ_STATUS");
-    host_expect(ERROR, 0, 32'h1F, "limits program ERROR");
+    host_expect(ERROR, 0, ERROR_ALL, "limits program ERROR");
     repeat (40) @(posedge clk);
     if (u_scaler.received != 6) fail($sformatf("limits program: %0d of 6 beats", u_scaler.received));
     for (int j = 0; j < 4; j++) host_expect(16'h1300 + 16'(4 * j), stat_sum[j], '1, $sformatf("STATC%0d", j));
@@ -1615,7 +1626,7 @@
     pulse_rst_n(70.0);
     wait_compute_ready();
     load_program(0);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
     u_scaler.start(5, 5, 5, 100, 1);
@@ -1623,7 +1634,7 @@
     u_sensor.start(8, 8, 8, 0, SENSOR_DELAY);
     wait_done(4000, "address generator walk");
     host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "address generator walk IRQ_STATUS");
-    host_expect(ERROR, 0, 32'h1F, "address generator walk ERROR");
+    host_expect(ERROR, 0, ERROR_ALL, "address generator walk ERROR");
     repeat (40) @(posedge clk);
     if (u_scaler.received != 5) fail($sformatf("address generator walk: %0d of 5 beats", u_scaler.received));
 
@@ -1708,7 +1719,7 @@
     wait_compute_ready();
     load_program(0);
     for (int i = 0; i < 5; i++) host_write(16'h1340 + 16'(4 * i), 32'hFFFF_FFFF);
-    host_write(ERROR, 32'h1F);
+    host_write(ERROR, ERROR_ALL);
     host_write(IRQ_STATUS, 32'h7);
     host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
     u_scaler.start(6, 6, 6, 100, 1);
@@ -1716,7 +1727,7 @@
     u_sensor.start(8, 8, 8, 0, SENSOR_DELAY);
     wait_done(4000, "result walk");
     host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "result walk IRQ_STATUS");
-    host_expect(ERROR, 0, 32'h1F, "result walk ERROR");
+    host_expect(ERROR, 0, ERROR_ALL, "result walk ERROR");
     for (int i = 0; i < 5; i++) host_expect(16'h1340 + 16'(4 * i), expected[i], '1, {"result walk ", names[i]});
     repeat (40) @(posedge clk);
     if (u_scaler.received != 6) fail($sformatf("result walk: %0d of 6 beats", u_scaler.received));
@@ -1984,6 +1995,279 @@
     note($sformatf("%0d reset points swept", points));
   endtask
 
+  // LINES BELOW THE MINIMUM WIDTH
+  // Lines first to last of the current case go to the sensor, whole or as their first beat alone,
+  // and the task returns once the input has taken them.
+  task automatic send_case_lines(int first, int last, bit cut, int delay);
+    int per_line = case_width / 4;
+    int length;
+    int beats = 0;
+    for (int y = first; y <= last; y++) begin
+      length = cut ? 1 : per_line;
+      for (int x = 0; x < length; x++) begin
+        u_sensor.beats[beats] = case_in[y * per_line + x];
+        u_sensor.beat_last[beats] = x == length - 1;
+        u_sensor.beat_user[beats] = y == 0 && x == 0;
+        beats++;
+      end
+    end
+    u_sensor.start_framed(beats, 0, delay);
+    for (int i = 0; i < 20000 && !u_sensor.done(); i++) @(posedge clk);
+    if (!u_sensor.done())
+      fail($sformatf("lines %0d to %0d: the input took %0d of %0d beats", first, last, u_sensor.sent, beats));
+  endtask
+
+  // hclk edges counted from the clk edge of the last beat taken
+  longint accepted_hcycle = 0;
+
+  always @(posedge clk) begin
+    if (s_axis_tvalid && s_axis_tready) accepted_hcycle <= u_host.hcycle;
+  end
+
+  // One line of the frame sent as its first beat alone. Bit 5 must set IRQ_STATUS.ERROR and irq,
+  // survive the clears of the other bits and of IRQ_STATUS, and fall with its own clear.
+  task automatic short_line_in_frame(int line);
+    string what = $sformatf("short line %0d", line);
+    int    edges;
+    if (irq) fail({what, ": irq high before the line"});
+    send_case_lines(line, line, 1, 0);
+    while (!irq && u_host.hcycle - accepted_hcycle < 4) begin
+      @(posedge hclk);
+      #0.2;
+    end
+    edges = int'(u_host.hcycle - accepted_hcycle);
+    if (edges < 2 || edges > 3 || !irq)
+      fail($sformatf("%s: irq %s at hclk edge %0d after the line, expected the second or third", what,
+                     irq ? "rose" : "still low", edges));
+    else note($sformatf("%s: irq rose at hclk edge %0d after the line", what, edges));
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, {what, ": ERROR"});
+    host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {what, ": IRQ_STATUS"});
+
+    // the other bits' clears and IRQ_STATUS leave bit 5 as it is
+    host_write(ERROR, ERROR_ALL & ~ERROR_SHORT_LINE);
+    host_write(IRQ_STATUS, IRQ_ERROR);
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, {what, ": ERROR after clearing the other bits"});
+    host_expect(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR, {what, ": IRQ_STATUS while bit 5 is set"});
+    if (!irq) fail({what, ": irq fell while bit 5 was set"});
+
+    host_write(ERROR, ERROR_SHORT_LINE);
+    repeat (3) @(posedge hclk);
+    #0.2;
+    if (irq) fail({what, ": irq high three hclk cycles after bit 5 was cleared"});
+    host_expect(ERROR, 0, ERROR_ALL, {what, ": ERROR after the clear"});
+    host_expect(IRQ_STATUS, 0, IRQ_ERROR, {what, ": IRQ_STATUS after the clear"});
+  endtask
+
+  // Lines of any length into the default ring after rst_n, with no program running.
+  task automatic send_lines(int lengths [$], string what);
+    int beats = 0;
+    foreach (lengths[y]) begin
+      for (int x = 0; x < lengths[y]; x++) begin
+        u_sensor.beats[beats] = {16'(16 * y + 4 * x + 3), 16'(16 * y + 4 * x + 2), 16'(16 * y + 4 * x + 1),
+                                 16'(16 * y + 4 * x)};
+        u_sensor.beat_last[beats] = x == lengths[y] - 1;
+        u_sensor.beat_user[beats] = beats == 0;
+        beats++;
+      end
+    end
+    u_sensor.start_framed(beats, 0, 0);
+    for (int i = 0; i < 2000 && !u_sensor.done(); i++) @(posedge clk);
+    if (!u_sensor.done()) fail($sformatf("%s: the input took %0d of %0d beats", what, u_sensor.sent, beats));
+    repeat (10) @(posedge clk);
+  endtask
+
+  // The hclk edge at which clk has counted a whole number of 7-cycle periods, so that every trial
+  // meets the same phase of the two clocks.
+  task automatic phase_start(output longint start_cycle);
+    do @(posedge hclk);
+    while (cycle % 7 != 0);
+    start_cycle = cycle;
+  endtask
+
+  // A host read or clear of ERROR and a short line offered delay cycles later, both started at the
+  // same phase after rst_n. The result is bit 5 as the read returned it, or as it stands after the
+  // clear. The offset is the clk cycle that took the beat, counted from the start.
+  task automatic short_line_trial(bit clear, int delay, output bit bit_set);
+    logic [31:0] data;
+    logic [31:0] after;
+    int outcome;
+    int offset;
+    longint start;
+    string kind = clear ? "clear" : "read";
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    repeat (20) @(posedge hclk);
+    u_sensor.beats[0] = 64'h0123_0456_0789_0ABC;
+    u_sensor.beat_last[0] = 1;
+    u_sensor.beat_user[0] = 1;
+    phase_start(start);
+    u_sensor.start_framed(1, 0, delay);
+    u_host.access(ERROR, clear, ERROR_SHORT_LINE, data, outcome);
+    if (outcome != OKAY) fail($sformatf("%s of ERROR against a short line: %s", kind, outcome_name(outcome)));
+    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
+    offset = int'(u_sensor.first_cycle - start);
+    if (!u_sensor.done() || offset != delay + 1)
+      fail($sformatf("short line offered %0d cycles after the start was taken at offset %0d", delay, offset));
+    host_read(ERROR, after);
+    if (clear ? (after & ERROR_ALL & ~ERROR_SHORT_LINE) != 0 : (after & ERROR_ALL) !== ERROR_SHORT_LINE)
+      fail($sformatf("%s of ERROR against a short line at offset %0d: ERROR reads %08h afterwards", kind, offset, after));
+    bit_set = clear ? after[5] : data[5];
+  endtask
+
+  task automatic test_short_line_error();
+    int per_line;
+    int length;
+    int read_last = -1;
+    int clear_first = -1;
+    int lines [$];
+    bit read_seen [64];
+    bit clear_left [64];
+    string read_map = "";
+    string clear_map = "";
+    logic [31:0] data;
+    longint start;
+    bit bad_read = 0;
+    bit bad_clear = 0;
+
+    // a median frame with two lines cut to one beat
+    read_firmware();
+    load_firmware();
+    read_case("median");
+    if (case_meta[4] == 32'hFFFF_FFFF) return;
+    per_line = case_width / 4;
+
+    // A first frame fills the ring with other word 0s in lines 2 and 5. The second frame sends
+    // only word 0 of those lines, so its output matches the model only if each short line was
+    // stored in word 0 of its slot and the words behind it were kept.
+    case_setup();
+    case_in[2 * per_line] ^= 64'h0555_0555_0555_0555;
+    case_in[5 * per_line] ^= 64'h0555_0555_0555_0555;
+    case_go(100, 0, SENSOR_DELAY, 0);
+    case_in[2 * per_line] ^= 64'h0555_0555_0555_0555;
+    case_in[5 * per_line] ^= 64'h0555_0555_0555_0555;
+    case_finish(40000);
+
+    case_setup();
+    for (int i = 0; i < case_out_beats; i++) u_scaler.expected[i] = case_out[i];
+    u_scaler.start(case_out_beats, per_line, case_out_beats, 100, 1);
+    start_core();
+    case_cycles = int'(cycle);
+    send_case_lines(0, 1, 0, SENSOR_DELAY);
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines 0 and 1");
+    short_line_in_frame(2);
+    send_case_lines(3, 4, 0, 0);
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines 3 and 4");
+    short_line_in_frame(5);
+    send_case_lines(6, 7, 0, 0);
+    case_finish(40000);
+
+    // lines of the minimum width, a short line among them, and rst_n
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    lines = '{2, 2, 2};
+    send_lines(lines, "lines of the minimum width");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after lines of the minimum width");
+    lines = '{1};
+    send_lines(lines, "a short line");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line");
+    host_write(ERROR, ERROR_SHORT_LINE);
+    lines = '{2};
+    send_lines(lines, "a line of the minimum width after a short line");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after a line of the minimum width that follows a short line");
+    lines = '{1};
+    send_lines(lines, "a short line");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after another short line");
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    check_cleared("short line, then rst_n");
+
+    // Behind a full ring two short lines wait in the skid buffer and set the bit. A third is
+    // offered while s_axis_tready is low and sets nothing.
+    lines = '{1, 1, 1, 1, 1, 1, 1, 1};
+    send_lines(lines, "eight short lines");
+    host_write(ERROR, ERROR_SHORT_LINE);
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after eight short lines and a clear");
+    lines = '{1};
+    for (int i = 0; i < 2; i++) begin
+      send_lines(lines, "a short line behind a full ring");
+      host_expect(STATUS, 32'h00FF_0000, 32'h00FF_0000, "slots behind a short line in the skid buffer");
+      host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line into the skid buffer");
+      host_write(ERROR, ERROR_SHORT_LINE);
+    end
+    u_sensor.beat_user[0] = 0;
+    u_sensor.start_framed(1, 0, 0);
+    repeat (50) @(posedge clk);
+    if (u_sensor.sent != 0) fail("a short line was taken behind a full ring and skid buffer");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR while a short line is offered with s_axis_tready low");
+    u_sensor.stop();
+
+    // a RING write inside a line leaves its last beat a last beat only
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    asm_begin();
+    asm(pcfg(CFG_RING, 0));
+    asm(EBREAK);
+    load_program(0);
+    u_sensor.beats[0] = 64'h0001_0002_0003_0004;
+    u_sensor.beat_last[0] = 0;
+    u_sensor.beat_user[0] = 1;
+    u_sensor.start_framed(1, 0, 0);
+    for (int i = 0; i < 100 && !u_sensor.done(); i++) @(posedge clk);
+    if (!u_sensor.done()) fail("the first beat of a line before a RING write was not taken");
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    start_core();
+    wait_done(400, "RING write inside a line");
+    lines = '{1};
+    send_lines(lines, "the last beat of a line cut by a RING write");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after a RING write inside a line");
+    host_write(IRQ_STATUS, 32'h7);
+
+    // The sweep covers every clk cycle of a host transfer. A read returns bit 5 as it stands after
+    // the cycle in which the compute side performs it, and a clear in the cycle of a short line
+    // leaves the bit set, so the last offset that the read sees is the first that the clear leaves.
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    repeat (20) @(posedge hclk);
+    phase_start(start);
+    host_read(ERROR, data);
+    length = int'(cycle - start);
+    note($sformatf("a read of ERROR takes %0d clk cycles", length));
+    if (length < 2 || length > 63) begin
+      fail($sformatf("a read of ERROR takes %0d clk cycles, out of the sweep's range", length));
+      return;
+    end
+    for (int delay = 0; delay < length; delay++) begin
+      short_line_trial(0, delay, read_seen[delay]);
+      short_line_trial(1, delay, clear_left[delay]);
+      read_map = {read_map, read_seen[delay] ? "1" : "0"};
+      clear_map = {clear_map, clear_left[delay] ? "1" : "0"};
+      if (read_seen[delay]) begin
+        if (delay > 0 && !read_seen[delay - 1]) bad_read = 1;
+        read_last = delay + 1;
+      end
+      if (clear_left[delay]) begin
+        if (clear_first < 0) clear_first = delay + 1;
+      end else if (clear_first > 0) begin
+        bad_clear = 1;
+      end
+    end
+    note($sformatf("bit 5 by offset 1 to %0d, read %s", length, read_map));
+    note($sformatf("bit 5 by offset 1 to %0d, clear %s", length, clear_map));
+    if (bad_read || read_last < 1 || read_last >= length)
+      fail("the reads of ERROR do not see the short line up to one offset and miss it after");
+    else if (bad_clear || clear_first <= 1)
+      fail("the clears of ERROR do not clear bit 5 up to one offset and leave it set after");
+    else if (read_last != clear_first)
+      fail($sformatf("a read sees the short line up to offset %0d, but a clear leaves bit 5 set from offset %0d on",
+                     read_last, clear_first));
+    else note($sformatf("clear and short line in one clk cycle (offset %0d): bit 5 stays set", clear_first));
+  endtask
+
   // TEST PROCESSES
   // Each test runs in a process of its own, which run_test starts by its number and waits for. The simulator
   // inlines every task into the process that calls it, so a single process holding all the tests became one C++
@@ -2005,6 +2289,7 @@
       "reset_hclk":   return 10;
       "reset_both":   return 11;
       "reset_sweep":  return 12;
+      "short_lines":  return 13;
       default: return 0;
     endcase
   endfunction
@@ -2105,10 +2390,28 @@
     wait (test_running != 12);
   end
 
+  initial forever begin
+    wait (test_running == 13);
+    test_short_line_error();
+    test_ended = 13;
+    wait (test_running != 13);
+  end
+
   // MAIN
+  // +test takes one run or a comma-separated list, each from its own power-up.
   initial begin
     int seed;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    string list;
+    string tests [$];
+    int from;
+    if (!$value$plusargs("test=%s", list)) list = "workload";
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
     for (int i = 0; i < 32; i++) begin
       scratch_value[i] = 0;
@@ -2117,9 +2420,14 @@
     end
     for (int i = 0; i < 512; i++) program_words[i] = 0;
     for (int i = 0; i < 1024; i++) imem_image[i] = 0;
-    note("start");
-    power_up();
-    run_test(test_name);
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      if (i > 0) @(posedge hclk);
+      note("start");
+      power_up();
+      run_test(test_name);
+    end
+    test_name = list;
     finish_run();
   end
 
