diff -ru a/tb/isp_tb_pkg.sv b/tb/isp_tb_pkg.sv
--- a/tb/isp_tb_pkg.sv
+++ b/tb/isp_tb_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [31:0] CTRL_RUN = 32'h1;
   localparam logic [31:0] CTRL_STEP = 32'h2;
   localparam logic [31:0] CTRL_RESTART = 32'h4;
+  localparam logic [31:0] CTRL_HOLD_ON_ERROR = 32'h8;
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_ERROR = 32'h2;
   localparam logic [31:0] IRQ_SOFT = 32'h4;
diff -ru a/tb/pauillac_isp_tb.sv b/tb/pauillac_isp_tb.sv
--- a/tb/pauillac_isp_tb.sv
+++ b/tb/pauillac_isp_tb.sv
@@ -15,12 +15,21 @@
   longint cycle = 0;
   real    rst_n_fell_at = 0.0;
 
-  // The short_lines run needs the phases of the two clocks to repeat. Seven clk cycles of 7.616 ns
-  // are exactly four hclk cycles of 13.328 ns, and no edge of one clock comes within 361 ps of an
-  // edge of the other.
+  // The short_lines and hold_on_error runs need the phases of the two clocks to repeat. Seven clk
+  // cycles of 7.616 ns are exactly four hclk cycles of 13.328 ns, and no edge of one clock comes
+  // within 361 ps of an edge of the other. A list that holds either run is locked as a whole.
   function automatic bit phase_locked();
-    string name;
-    return $value$plusargs("test=%s", name) && name == "short_lines";
+    string list;
+    int from = 0;
+    if (!$value$plusargs("test=%s", list)) return 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        string name = list.substr(from, i - 1);
+        if (name == "short_lines" || name == "hold_on_error") return 1;
+        from = i + 1;
+      end
+    end
+    return 0;
   endfunction
 
   initial begin
@@ -258,12 +267,16 @@
     u_host.access(addr, write, wdata, rdata, outcome);
   endtask
 
+  // CTRL bit 3 as the run last wrote it; rst_n clears it
+  bit hold_on_error_set = 0;
+
   task automatic host_write(logic [15:0] addr, logic [31:0] data);
     logic [31:0] rdata;
     int outcome;
     u_host.access(addr, 1, data, rdata, outcome);
     if (outcome != OKAY) fail($sformatf("write 0x%04h = %08h: %s", addr, data, outcome_name(outcome)));
     if (outcome == OKAY && addr < DMEM_BASE) imem_image[addr[11:2]] = data;
+    if (outcome == OKAY && addr == CTRL) hold_on_error_set = data[3];
   endtask
 
   task automatic host_read(logic [15:0] addr, output logic [31:0] data);
@@ -377,6 +390,7 @@
   task automatic assert_rst_n();
     rst_n = 0;
     rst_n_fell_at = $realtime;
+    hold_on_error_set = 0;
     u_sensor.stop();
   endtask
 
@@ -394,6 +408,7 @@
     #0.5;
     rst_n = 0;
     hresetn = 0;
+    hold_on_error_set = 0;
     u_sensor.stop();
     #(10.0 * hclk_period);
     hresetn = 1;
@@ -407,6 +422,7 @@
     rst_n = 1;
     repeat (8) @(posedge hclk);
     wait_compute_ready();
+    host_expect(CTRL, 0, 32'hF, "CTRL after power-up");
   endtask
 
   // CASE RUNS
@@ -738,7 +754,7 @@
 
   // Registers that rst_n clears.
   task automatic check_cleared(string what);
-    host_expect(CTRL, 0, 32'h7, {what, " CTRL"});
+    host_expect(CTRL, 0, 32'hF, {what, " CTRL"});
     host_expect(IRQ_STATUS, 0, 32'h7, {what, " IRQ_STATUS"});
     host_expect(IRQ_ENABLE, 0, 32'h7, {what, " IRQ_ENABLE"});
     host_expect(ERROR, 0, ERROR_ALL, {what, " ERROR"});
@@ -903,7 +919,7 @@
     host_read(CYCLES, data);
     if (data - first < 30 || data - first > 200) fail($sformatf("CYCLES advanced by %0d over 20 hclk cycles", data - first));
     host_expect(HOST_STATUS, 0, 32'h1, "HOST_STATUS");
-    host_expect(CTRL, 0, 32'h7, "CTRL after reset");
+    host_expect(CTRL, 0, 32'hF, "CTRL after reset");
     host_expect(STATUS, 0, 32'h3, "STATUS after reset");
     host_write(IRQ_ENABLE, 32'h7);
     host_expect(IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE");
@@ -1123,7 +1139,7 @@
         fail($sformatf("step %0d moved PC from %08h to %08h", i, pc_last, pc_now));
       pc_last = pc_now;
     end
-    host_expect(CTRL, 0, 32'h7, "CTRL while stepping");
+    host_expect(CTRL, 0, 32'hF, "CTRL while stepping");
     host_expect(STATUS, 0, 32'h3, "STATUS while stepping");
     repeat (40) @(posedge hclk);
     host_expect(PC, pc_last, '1, "PC between steps");
@@ -1582,6 +1598,9 @@
       host_expect(16'h1320 + 16'(4 * i), compare_expected[i], '1, $sformatf("comparison %0d", i));
 
     test_agu_walk();
+    test_window_taps();
+    test_generator_frames();
+    test_core_coefficients();
   endtask
 
   // ADDRESS GENERATOR WALK
@@ -1733,6 +1752,238 @@
     if (u_scaler.received != 6) fail($sformatf("result walk: %0d of 6 beats", u_scaler.received));
   endtask
 
+  // WINDOW TAPS AND ENTRY FIELDS
+  // Sensor lines 0 to 4 of four words go into slots 0 to 4, and window row r reads slot r. Pixel x
+  // of line r is a value of the line and of x mod 4, inverted in its twelve bits in words 1 and 3,
+  // so the window after the loads of words 0 to 2 and the window after word 3 hold a value and its
+  // inverse at every tap position. For each window, four rounds set entry e of every lane to pass
+  // tap 8k + e of round k (taps 25 to 31 give 0) with coefficient 1, then run steps 0 to 7 back to
+  // back. Each pixel of a beat is its tap times the number of lanes that serve a pixel.
+  // A last round runs steps 0 to 7 back to back once more. Entry 0 of every lane is the zero entry
+  // (TAPA and TAPB 31, OP 7, coefficient 63, unsigned). Entry e from 1 to 7 gives one lane group a
+  // tap, K(e mod 4), A+B or A-B and a negative signed coefficient, so that each of its fields
+  // differs from the zero entry's, and each pixel is one lane's product, inside the signed range.
+  function automatic logic [15:0] tap_pixel(int line, int x);
+    logic [11:0] value = 12'(12'h0A5 + line * 12'h31B + (x % 4) * 12'h0C7);
+    if ((x / 4) % 2 == 1) value = ~value;
+    return 16'(value);
+  endfunction
+
+  task automatic test_window_taps();
+    logic [15:0] k_value [4] = '{16'd7, 16'd11, 16'd13, 16'd17};
+    int          groups;
+    int          beats = 0;
+    logic [31:0] id;
+    logic [63:0] beat;
+
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    host_read(ID, id);
+    groups = int'(id[7:0]) / 4;
+    if (id[31:16] != 16'h5049 || groups < 1 || groups > 5) begin
+      fail($sformatf("window taps: ID reads %08h", id));
+      return;
+    end
+
+    asm_begin();
+    asm(addi(1, 0, 12'h050));
+    asm(pcfg(CFG_RING, 1));
+    asm_li(1, 32'h4688);
+    asm(pcfg(CFG_ROWMAP, 1));
+    asm(addi(1, 0, 4));
+    asm(pcfg(CFG_WIDTH0, 1));
+    asm(addi(1, 0, 1));
+    asm(pcfg(CFG_HEIGHT0, 1));
+    asm(pcfg(CFG_BASE0, 0));
+    asm(pcoef(0, 1));
+    for (int k = 0; k < 4; k++) begin
+      asm(addi(1, 0, int'(k_value[k])));
+      asm(pcfg(CFG_K0 + k, 1));
+    end
+    asm_li(1, 32'hFFFF);
+    asm(pcoef(1, 1));
+    asm_li(1, 32'hFFFE);
+    asm(pcoef(2, 1));
+    asm(addi(1, 0, 5));
+    asm(pcoef(63, 1));
+    asm_li(5, 32'(entry(0, 31, 5, 0, 0)));
+    for (int e = 0; e < 8; e++) asm_li(10 + e, (32'(e) << 20) | 32'hF_FFFF);
+    for (int w = 0; w < 2; w++) begin
+      for (int i = 0; i < (w == 0 ? 3 : 1); i++)
+        asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 0, dst: 0, eol: 0, sof: 0, shift: 0, sat: 0}));
+      for (int k = 0; k < 4; k++) begin
+        for (int e = 0; e < 8; e++) begin
+          asm(addi(2, 5, 8 * k + e));
+          asm(ptab(10 + e, 2));
+        end
+        for (int e = 0; e < 8; e++)
+          asm(pstep('{step: e, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: e == 7,
+                      sof: w == 0 && k == 0 && e == 0, shift: 0, sat: 0}));
+      end
+    end
+    asm_li(6, 32'(entry(31, 31, 7, 63, 0)));
+    for (int e = 0; e < 8; e++) asm(ptab(10 + e, 6));
+    for (int e = 1; e < 8; e++) begin
+      asm_li(7, (32'(e) << 20) | (32'hF << (4 * ((e - 1) % groups))));
+      asm_li(2, 32'(entry(3 * e + 1, 25 + e % 4, e % 2, 1 + e % 2, 1)));
+      asm(ptab(7, 2));
+    end
+    for (int e = 0; e < 8; e++)
+      asm(pstep('{step: e, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: e == 7, sof: 0, shift: 0, sat: 1}));
+    asm(psync());
+    asm(EBREAK);
+
+    // the window after word 2 holds pixels 0 to 11 of each line, after word 3 pixels 4 to 15
+    for (int w = 0; w < 2; w++) begin
+      for (int t = 0; t < 32; t++) begin
+        for (int j = 0; j < 4; j++)
+          beat[16 * j +: 16] = t < 25 ? 16'(groups * int'(tap_pixel(t / 5, 4 * w + 2 + j + t % 5))) : 16'd0;
+        u_scaler.expected[beats] = beat;
+        beats++;
+      end
+    end
+    for (int e = 0; e < 8; e++) begin
+      for (int j = 0; j < 4; j++) begin
+        longint a = longint'(tap_pixel((3 * e + 1) / 5, 6 + j + (3 * e + 1) % 5));
+        longint b = longint'(k_value[e % 4]);
+        longint alu = e % 2 == 1 ? a - b : a + b;
+        beat[16 * j +: 16] = e == 0 ? 16'd0 : round_saturate(alu * (e % 2 == 1 ? -2 : -1), 0, 1);
+      end
+      u_scaler.expected[beats] = beat;
+      beats++;
+    end
+    for (int r = 0; r < 5; r++) begin
+      for (int n = 0; n < 4; n++) begin
+        for (int i = 0; i < 4; i++) beat[16 * i +: 16] = tap_pixel(r, 4 * n + i);
+        u_sensor.beats[4 * r + n] = beat;
+      end
+    end
+
+    load_program(0);
+    host_write(ERROR, ERROR_ALL);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
+    u_scaler.start(beats, 8, beats, 100, 1);
+    start_core();
+    u_sensor.start(20, 4, 20, 0, SENSOR_DELAY);
+    wait_done(4000, "window taps");
+    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "window taps IRQ_STATUS");
+    host_expect(ERROR, 0, ERROR_ALL, "window taps ERROR");
+    repeat (40) @(posedge clk);
+    if (u_scaler.received != beats) fail($sformatf("window taps: %0d of %0d beats", u_scaler.received, beats));
+  endtask
+
+  // GENERATOR FRAMES
+  // One sensor line of 64 words goes into slot 0, which every window row reads. Generator g has
+  // BASE 1 + 7g, STRIDE 5 + g, WIDTH 2 and HEIGHT 4, and the generators in turn serve nine loads
+  // each: the eight words of a frame and the first word of the next. Lanes 0 to 3 pass the centre
+  // tap, which holds the word of the load before, and a last mirror-right step shows the word of
+  // the last load, so the 36 beats are the words addressed, in order.
+  task automatic test_generator_frames();
+    logic [63:0] words [64];
+
+    asm_begin();
+    asm(addi(1, 0, 12'h010));
+    asm(pcfg(CFG_RING, 1));
+    asm(pcfg(CFG_ROWMAP, 0));
+    for (int g = 0; g < 4; g++) begin
+      asm(addi(1, 0, 1 + 7 * g));
+      asm(pcfg(CFG_BASE0 + 4 * g, 1));
+      asm(addi(1, 0, 5 + g));
+      asm(pcfg(CFG_STRIDE0 + 4 * g, 1));
+      asm(addi(1, 0, 2));
+      asm(pcfg(CFG_WIDTH0 + 4 * g, 1));
+      asm(addi(1, 0, 4));
+      asm(pcfg(CFG_HEIGHT0 + 4 * g, 1));
+    end
+    asm(addi(1, 0, 1));
+    asm(pcoef(0, 1));
+    asm_li(1, 32'hF_FFFF);
+    asm_li(2, 32'(entry(31, 31, 7, 0, 0)));
+    asm(ptab(1, 2));
+    asm(addi(1, 0, 12'h00F));
+    asm_li(2, 32'(entry(12, 29, 0, 0, 1)));
+    asm(ptab(1, 2));
+    for (int i = 0; i <= 36; i++)
+      asm(pstep('{step: 0, ld: i < 36 ? 1 : 3, func: 0, agu: i < 36 ? i / 9 : 3, acc: 0, push: i > 0,
+                  dst: i > 0 ? 1 : 0, eol: i > 0 && i % 9 == 0, sof: i == 1, shift: 0, sat: 0}));
+    asm(psync());
+    asm(EBREAK);
+
+    for (int i = 0; i < 64; i++) begin
+      words[i] = {16'(16 * i + 12'h433), 16'(16 * i + 12'h322), 16'(16 * i + 12'h211), 16'(16 * i + 12'h100)};
+      u_sensor.beats[i] = words[i];
+    end
+    for (int i = 0; i < 36; i++) begin
+      int g = i / 9;
+      int row = (i % 9 / 2) % 4;
+      u_scaler.expected[i] = words[1 + 7 * g + row * (5 + g) + i % 9 % 2];
+    end
+
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+    load_program(0);
+    host_write(ERROR, ERROR_ALL);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
+    u_scaler.start(36, 9, 36, 100, 1);
+    start_core();
+    u_sensor.start(64, 64, 64, 0, SENSOR_DELAY);
+    wait_done(4000, "generator frames");
+    host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, "generator frames IRQ_STATUS");
+    host_expect(ERROR, 0, ERROR_ALL, "generator frames ERROR");
+    repeat (40) @(posedge clk);
+    if (u_scaler.received != 36) fail($sformatf("generator frames: %0d of 36 beats", u_scaler.received));
+  endtask
+
+  // CORE COEFFICIENT WRITES
+  // The host fills the 64 coefficient registers, then two programs each write one register with
+  // PCOEF. After each program every register reads what was last written to it, so a core write
+  // reaches its own register and no other.
+  task automatic test_core_coefficients();
+    int          targets [2] = '{21, 42};
+    logic [15:0] core_value [2] = '{16'hC35A, 16'h5AC3};
+    logic [15:0] expected [64];
+    int          bad;
+
+    for (int i = 0; i < 64; i++) begin
+      expected[i] = 16'(16'h1357 + i * 16'h0421);
+      u_host.set(i, COEF_BASE + 16'(4 * i), 1, 32'(expected[i]));
+    end
+    host_burst(64, "coefficient fill");
+
+    for (int p = 0; p < 2; p++) begin
+      string what = $sformatf("core write of coefficient %0d", targets[p]);
+      asm_begin();
+      asm_li(1, 32'(core_value[p]));
+      asm(pcoef(targets[p], 1));
+      asm(EBREAK);
+      load_program(0);
+      host_write(ERROR, ERROR_ALL);
+      host_write(IRQ_STATUS, 32'h7);
+      host_write(IRQ_ENABLE, IRQ_DONE | IRQ_ERROR);
+      start_core();
+      wait_done(2000, what);
+      host_expect(IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_ERROR, {what, " IRQ_STATUS"});
+      expected[targets[p]] = core_value[p];
+
+      bad = 0;
+      for (int i = 0; i < 64; i++) u_host.set(i, COEF_BASE + 16'(4 * i), 0, 0);
+      host_burst(64, {what, ": read back"});
+      for (int i = 0; i < 64; i++) begin
+        if (u_host.list_rdata[i] !== 32'(expected[i])) begin
+          bad++;
+          if (bad <= 4)
+            fail($sformatf("%s: coefficient %0d reads %08h, expected %08h", what, i, u_host.list_rdata[i],
+                           32'(expected[i])));
+        end
+      end
+      if (bad > 4) fail($sformatf("%s: %0d coefficients wrong", what, bad));
+    end
+  endtask
+
   // COMPUTE RESET ALONE
   task automatic test_reset_clk();
     int beats_at_reset;
@@ -2268,6 +2519,723 @@
     else note($sformatf("clear and short line in one clk cycle (offset %0d): bit 5 stays set", clear_first));
   endtask
 
+  // HOLD ON ERROR
+  // The count program runs a hardware loop of sixteen instructions, words 4 to 19, that has no
+  // bubble, so PC moves one word a cycle while the core runs. The loop counts in x1, stores the
+  // count and pushes one beat a turn.
+  localparam logic [15:0] COUNT_WORD = 16'h1300;
+  localparam logic [31:0] LOOP_FIRST = 32'h10;
+  localparam logic [31:0] LOOP_LAST = 32'h4C;
+  localparam logic [31:0] HOLD_RUN = CTRL_RUN | CTRL_HOLD_ON_ERROR;
+  localparam logic [15:0] STORE_BASE = 16'h1340;  // stores of the programs with a failing instruction
+
+  function automatic logic [31:0] loop_advance(logic [31:0] pc, int words);
+    logic [31:0] next = pc;
+    for (int i = 0; i < words; i++) next = next == LOOP_LAST ? LOOP_FIRST : next + 4;
+    return next;
+  endfunction
+
+  function automatic int loop_distance(logic [31:0] from, logic [31:0] to);
+    return int'(((to - from) & 32'h3F) >> 2);
+  endfunction
+
+  function automatic bit in_loop(logic [31:0] pc);
+    return pc >= LOOP_FIRST && pc <= LOOP_LAST;
+  endfunction
+
+  task automatic load_count_program();
+    asm_begin();
+    asm(addi(1, 0, 0));
+    asm(addi(10, 0, 12'h300));
+    asm(addi(2, 0, 2000));
+    asm(lpsetup(0, 2, 16));
+    for (int i = 0; i < 14; i++) asm(addi(1, 1, 1));
+    asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 0, shift: 0, sat: 0}));
+    asm(sw(1, 10, 0));
+    asm(jal(0, -68));
+    load_program(0);
+  endtask
+
+  // beats of the count program are counted, not compared
+  task automatic count_sink();
+    u_scaler.start(MAX_BEATS, 1, MAX_BEATS, 100, 0);
+  endtask
+
+  task automatic send_short_line(string what);
+    u_sensor.beats[0] = 64'h0123_0456_0789_0ABC;
+    u_sensor.beat_last[0] = 1;
+    u_sensor.beat_user[0] = 1;
+    u_sensor.start_framed(1, 0, 0);
+    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
+    if (!u_sensor.done()) fail({what, ": the short line was not taken"});
+  endtask
+
+  task automatic reset_compute();
+    @(posedge hclk);
+    pulse_rst_n(70.0);
+    wait_compute_ready();
+  endtask
+
+  // Held: STATUS bit 4 reads 1, and PC, the count word and the output stay still for 30 hclk cycles.
+  task automatic expect_held(string what, output logic [31:0] pc);
+    logic [31:0] status;
+    logic [31:0] pc_later;
+    logic [31:0] count_first;
+    logic [31:0] count_last;
+    int beats;
+    host_read(PC, pc);
+    host_read(COUNT_WORD, count_first);
+    beats = u_scaler.received;
+    repeat (30) @(posedge hclk);
+    host_read(STATUS, status);
+    host_read(COUNT_WORD, count_last);
+    host_read(PC, pc_later);
+    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
+    if (pc_later !== pc) fail($sformatf("%s: PC moved from %08h to %08h", what, pc, pc_later));
+    if (count_last !== count_first) fail($sformatf("%s: the count moved from %0d to %0d", what, count_first, count_last));
+    if (u_scaler.received != beats) fail($sformatf("%s: %0d beats left", what, u_scaler.received - beats));
+  endtask
+
+  task automatic expect_running(string what);
+    logic [31:0] status;
+    logic [31:0] count_first;
+    logic [31:0] count_last;
+    int beats;
+    host_read(COUNT_WORD, count_first);
+    beats = u_scaler.received;
+    repeat (30) @(posedge hclk);
+    host_read(STATUS, status);
+    host_read(COUNT_WORD, count_last);
+    if (status[4]) fail($sformatf("%s: STATUS %08h, core hold set", what, status));
+    if (count_last === count_first) fail($sformatf("%s: the count stays at %0d", what, count_first));
+    if (u_scaler.received == beats) fail($sformatf("%s: no beat left", what));
+  endtask
+
+  // The offset of a beat taken in the cycle in which the compute side performs an access.
+  int hold_same_cycle = -1;
+
+  // One-beat line accepted at offset delay + 1 from the phase start, where the host starts an access.
+  task automatic race_line(int delay, output longint start);
+    u_sensor.beats[0] = 64'h0246_0135_0AAA_0555;
+    u_sensor.beat_last[0] = 1;
+    u_sensor.beat_user[0] = 0;
+    phase_start(start);
+    u_sensor.start_framed(1, 0, delay);
+  endtask
+
+  task automatic race_line_taken(int delay, longint start, string what);
+    int offset;
+    for (int i = 0; i < 400 && !u_sensor.done(); i++) @(posedge clk);
+    offset = int'(u_sensor.first_cycle - start);
+    if (!u_sensor.done() || offset != delay + 1)
+      fail($sformatf("%s: line offered %0d cycles after the start taken at offset %0d", what, delay, offset));
+  endtask
+
+  // Held on bit 5, the host clears it while a second short line arrives. Returns bit 5 afterwards and
+  // the instructions that left the execute stage, or -1 when the core is not held again.
+  task automatic clear_race_trial(int delay, output bit left_set, output int moved);
+    logic [31:0] data;
+    logic [31:0] pc_before;
+    logic [31:0] pc_after;
+    logic [31:0] status;
+    int outcome;
+    longint start;
+    string what = $sformatf("clear against a short line, delay %0d", delay);
+    reset_compute();
+    host_write(CTRL, HOLD_RUN);
+    repeat (10) @(posedge hclk);
+    send_short_line(what);
+    repeat (4) @(posedge hclk);
+    host_read(PC, pc_before);
+    race_line(delay, start);
+    u_host.access(ERROR, 1, ERROR_SHORT_LINE, data, outcome);
+    if (outcome != OKAY) fail($sformatf("%s: %s", what, outcome_name(outcome)));
+    race_line_taken(delay, start, what);
+    repeat (6) @(posedge hclk);
+    host_read(ERROR, data);
+    host_read(PC, pc_after);
+    host_read(STATUS, status);
+    left_set = data[5];
+    moved = -1;
+    if (!in_loop(pc_before)) fail($sformatf("%s: held at PC %08h, outside the loop", what, pc_before));
+    if (left_set && !status[4]) fail($sformatf("%s: ERROR %08h and STATUS %08h", what, data, status));
+    if (!left_set && status[4]) fail($sformatf("%s: ERROR %08h and STATUS %08h", what, data, status));
+    if (left_set) moved = loop_distance(pc_before, pc_after);
+  endtask
+
+  // Running with bit 3 at 1, the host reads PC while a short line arrives. Returns both PCs.
+  task automatic pc_race_trial(int delay, output logic [31:0] pc_read, output logic [31:0] pc_held);
+    logic [31:0] status;
+    int outcome;
+    longint start;
+    string what = $sformatf("PC read against a short line, delay %0d", delay);
+    reset_compute();
+    host_write(CTRL, HOLD_RUN);
+    repeat (20) @(posedge hclk);
+    race_line(delay, start);
+    u_host.access(PC, 0, 0, pc_read, outcome);
+    if (outcome != OKAY) fail($sformatf("%s: %s", what, outcome_name(outcome)));
+    race_line_taken(delay, start, what);
+    repeat (6) @(posedge hclk);
+    host_read(PC, pc_held);
+    host_read(STATUS, status);
+    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
+    if (!in_loop(pc_read) || !in_loop(pc_held))
+      fail($sformatf("%s: PC %08h, then %08h, outside the loop", what, pc_read, pc_held));
+  endtask
+
+  // The same run up to one access at a fixed phase: a PC read (0), a CTRL write of bit 3 with RUN (1),
+  // or of RUN at 0 (2). ERROR bit 5 is set all along. Returns the PC read, or the PC held after the write.
+  task automatic ctrl_race_trial(int mode, output logic [31:0] pc);
+    logic [31:0] status;
+    longint start;
+    string what = $sformatf("CTRL race, mode %0d", mode);
+    reset_compute();
+    send_short_line(what);
+    phase_start(start);
+    host_write(CTRL, CTRL_RUN);
+    repeat (20) @(posedge hclk);
+    phase_start(start);
+    case (mode)
+      0: host_read(PC, pc);
+      1: host_write(CTRL, HOLD_RUN);
+      default: host_write(CTRL, 0);
+    endcase
+    if (mode == 0) return;
+    repeat (6) @(posedge hclk);
+    host_read(PC, pc);
+    host_read(STATUS, status);
+    if (!status[4]) fail($sformatf("%s: STATUS %08h, core hold clear", what, status));
+  endtask
+
+  task automatic hold_races();
+    logic [31:0] data;
+    logic [31:0] pc_read;
+    logic [31:0] pc_held;
+    logic [31:0] pc_ctrl [3];
+    longint start;
+    int length;
+    int moved [64];
+    bit left_set [64];
+    string map = "";
+    bit bad = 0;
+
+    // the length of a register access sets the sweep
+    reset_compute();
+    repeat (20) @(posedge hclk);
+    phase_start(start);
+    host_read(ERROR, data);
+    length = int'(cycle - start);
+    if (length < 2 || length > 40) begin
+      fail($sformatf("a read of ERROR takes %0d clk cycles, out of the sweep's range", length));
+      return;
+    end
+
+    // clear and new event: before, in and after the clearing cycle
+    for (int delay = 0; delay < length; delay++) begin
+      clear_race_trial(delay, left_set[delay], moved[delay]);
+      map = {map, left_set[delay] ? $sformatf(" %0d", moved[delay]) : " -"};
+      if (hold_same_cycle < 0 && left_set[delay]) hold_same_cycle = delay + 1;
+    end
+    note($sformatf("clear of bit 5 against a short line at offsets 1 to %0d, instructions until held again:%s",
+                   length, map));
+    if (hold_same_cycle < 2) begin
+      fail("no short line before the clear was cleared, or none after it was kept");
+      return;
+    end
+    for (int delay = 0; delay < length; delay++) begin
+      int after = delay + 1 - hold_same_cycle;
+      if (after < 0 && left_set[delay]) bad = 1;
+      if (after >= 0 && (!left_set[delay] || moved[delay] != after)) bad = 1;
+    end
+    if (bad)
+      fail($sformatf("clear against a short line: expected bit 5 cleared before offset %0d, then kept with 0, 1, 2 ... instructions",
+                     hold_same_cycle));
+    else note($sformatf("clear and short line in one clk cycle (offset %0d): held without a free cycle", hold_same_cycle));
+
+    // an error one cycle before, in, and after the cycle of a PC read
+    for (int k = -1; k <= 2; k++) begin
+      pc_race_trial(hold_same_cycle - 1 + k, pc_read, pc_held);
+      note($sformatf("short line %0d cycles from a PC read of %08h: held at %08h", k, pc_read, pc_held));
+      if (pc_held !== loop_advance(pc_read, k + 1))
+        fail($sformatf("short line %0d cycles from a PC read of %08h: held at %08h, expected %08h", k, pc_read, pc_held,
+                       loop_advance(pc_read, k + 1)));
+    end
+
+    // CTRL bit 3 written while ERROR is set, against RUN at 0
+    for (int mode = 0; mode < 3; mode++) ctrl_race_trial(mode, pc_ctrl[mode]);
+    note($sformatf("CTRL write at PC %08h: held at %08h with bit 3, at %08h with RUN at 0", pc_ctrl[0], pc_ctrl[1],
+                   pc_ctrl[2]));
+    if (pc_ctrl[1] !== loop_advance(pc_ctrl[0], 1) || pc_ctrl[2] !== loop_advance(pc_ctrl[0], 1))
+      fail($sformatf("CTRL write at PC %08h: held at %08h with bit 3 and %08h with RUN at 0, expected %08h",
+                     pc_ctrl[0], pc_ctrl[1], pc_ctrl[2], loop_advance(pc_ctrl[0], 1)));
+  endtask
+
+  // Memory reads while the core loads every cycle and a short line holds it during the wait.
+  task automatic hold_memory_waits();
+    logic [31:0] data;
+    logic [31:0] pc;
+    logic [31:0] status;
+    int outcome;
+    longint start;
+    int waits_low = 1000;
+    int waits_high = 0;
+    asm_begin();
+    asm(addi(10, 0, 12'h300));
+    asm(addi(2, 0, 2000));
+    asm(lpsetup(0, 2, 16));
+    for (int i = 0; i < 16; i++) asm(lw(3, 10, 8));
+    asm(jal(0, -68));
+    load_program(0);
+    host_write(16'h1E10, 32'h0D0E_0001);
+    host_write(16'h0F00, 32'h0D0E_0002);
+    for (int delay = 0; delay < hold_same_cycle + 12; delay++) begin
+      logic [15:0] addr = delay % 2 == 0 ? 16'h1E10 : 16'h0F00;
+      logic [31:0] value = delay % 2 == 0 ? 32'h0D0E_0001 : 32'h0D0E_0002;
+      string what = $sformatf("%s read held by a short line, delay %0d", addr < DMEM_BASE ? "imem" : "dmem", delay);
+      reset_compute();
+      count_sink();
+      host_write(CTRL, HOLD_RUN);
+      repeat (20) @(posedge hclk);
+      race_line(delay, start);
+      u_host.access(addr, 0, 0, data, outcome);
+      if (outcome != OKAY || data !== value)
+        fail($sformatf("%s: %s %08h, expected %08h", what, outcome_name(outcome), data, value));
+      if (u_host.list_waits[0] < waits_low) waits_low = u_host.list_waits[0];
+      if (u_host.list_waits[0] > waits_high) waits_high = u_host.list_waits[0];
+      race_line_taken(delay, start, what);
+      expect_held(what, pc);
+    end
+    note($sformatf("memory reads against the hold: %0d to %0d hclk waits", waits_low, waits_high));
+  endtask
+
+  task automatic hold_basics();
+    logic [31:0] pc;
+    logic [31:0] pc_held;
+
+    // read-back
+    host_write(CTRL, CTRL_HOLD_ON_ERROR);
+    host_expect(CTRL, CTRL_HOLD_ON_ERROR, 32'hF, "CTRL with bit 3 alone");
+    host_write(CTRL, 0);
+    host_expect(CTRL, 0, 32'hF, "CTRL with bit 3 cleared");
+
+    // bit 3 at 0: an error leaves the core running
+    load_count_program();
+    count_sink();
+    host_write(ERROR, ERROR_ALL);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(CTRL, CTRL_RUN);
+    repeat (10) @(posedge hclk);
+    send_short_line("bit 3 at 0");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a short line with bit 3 at 0");
+    expect_running("short line with bit 3 at 0");
+
+    // bit 3 written while an error is set
+    host_write(CTRL, HOLD_RUN);
+    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL with bit 3 and RUN");
+    expect_held("bit 3 written while ERROR bit 5 is set", pc_held);
+    host_expect(STATUS, 32'h11, 32'h13, "STATUS of a running core held on an error");
+
+    // memories while held
+    host_write(16'h1E00, 32'h600D_0001);
+    host_write(16'h0F04, 32'h600D_0002);
+    host_expect(16'h1E00, 32'h600D_0001, '1, "dmem word written while held");
+    host_expect(16'h0F04, 32'h600D_0002, '1, "imem word written while held");
+    for (int i = 0; i < 8; i++) u_host.set(i, 16'h1E00 + 16'(4 * i), 1, 32'h600D_0100 + 32'(i));
+    host_burst(8, "dmem burst while held");
+    for (int i = 0; i < 8; i++) u_host.set(i, 16'h1E00 + 16'(4 * i), 0, 0);
+    host_burst(8, "dmem burst read while held");
+    for (int i = 0; i < 8; i++) begin
+      if (u_host.list_rdata[i] !== 32'h600D_0100 + 32'(i))
+        fail($sformatf("dmem burst while held: word %0d reads %08h", i, u_host.list_rdata[i]));
+    end
+    for (int i = 0; i < 21; i++) u_host.set(i, 16'(4 * i), 0, 0);
+    host_burst(21, "imem read while held");
+    for (int i = 0; i < 21; i++) begin
+      if (u_host.list_rdata[i] !== imem_image[i])
+        fail($sformatf("imem read while held: word %0d reads %08h, expected %08h", i, u_host.list_rdata[i], imem_image[i]));
+    end
+    expect_held("after memory accesses", pc);
+    if (pc !== pc_held) fail($sformatf("memory accesses moved PC from %08h to %08h", pc_held, pc));
+
+    // writes that do not release
+    host_write(ERROR, 0);
+    host_write(IRQ_STATUS, 32'h7);
+    expect_held("ERROR written with 0 and IRQ_STATUS cleared", pc);
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a write of 0");
+
+    // release by clearing every set bit
+    host_write(ERROR, ERROR_SHORT_LINE);
+    expect_running("released by clearing ERROR");
+    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after the release");
+
+    // STEP with bit 3 at 1 runs nothing and leaves RUN at 0
+    send_short_line("running with bit 3 at 1");
+    expect_held("short line with bit 3 at 1", pc_held);
+    host_write(CTRL, CTRL_STEP | CTRL_HOLD_ON_ERROR);
+    expect_held("STEP with bit 3 at 1", pc);
+    if (pc !== pc_held) fail($sformatf("STEP with bit 3 at 1 moved PC from %08h to %08h", pc_held, pc));
+    host_expect(CTRL, CTRL_HOLD_ON_ERROR, 32'hF, "CTRL after STEP with bit 3");
+    host_write(ERROR, ERROR_SHORT_LINE);
+    expect_held("ERROR cleared after STEP with bit 3 at 1", pc);
+    if (pc !== pc_held) fail($sformatf("ERROR cleared with RUN at 0 moved PC from %08h to %08h", pc_held, pc));
+
+    // STEP with bit 3 at 0 clears the bit and steps one instruction
+    send_short_line("RUN at 0 and bit 3 at 1");
+    host_write(CTRL, CTRL_STEP);
+    expect_held("STEP with bit 3 at 0", pc);
+    if (pc !== loop_advance(pc_held, 1))
+      fail($sformatf("STEP with bit 3 at 0 moved PC from %08h to %08h, expected %08h", pc_held, pc,
+                     loop_advance(pc_held, 1)));
+    host_expect(CTRL, 0, 32'hF, "CTRL after STEP without bit 3");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after STEP without bit 3");
+    pc_held = pc;
+    host_write(CTRL, HOLD_RUN);
+    expect_held("RUN and bit 3 written while held by RUN at 0", pc);
+    if (pc !== pc_held) fail($sformatf("RUN with bit 3 while ERROR is set moved PC from %08h to %08h", pc_held, pc));
+
+    // RESTART while held sets PC 0 and keeps the hold, then CTRL without bit 3 releases
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    expect_held("RESTART while held", pc);
+    if (pc !== 0) fail($sformatf("RESTART while held: PC %08h", pc));
+    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after RESTART with bit 3");
+    host_write(CTRL, CTRL_RUN);
+    expect_running("released by CTRL with bit 3 at 0");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after the release by CTRL");
+    host_expect(CTRL, CTRL_RUN, 32'hF, "CTRL after the release by CTRL");
+  endtask
+
+  task automatic hold_host_reset();
+    logic [31:0] data;
+    logic [31:0] pc;
+    logic [31:0] pc_held;
+    int outcome;
+
+    // hresetn alone keeps the compute side held
+    host_write(CTRL, HOLD_RUN);
+    expect_held("bit 3 written again while ERROR bit 5 is set", pc_held);
+    @(posedge hclk);
+    hresetn = 0;
+    repeat (4) @(posedge hclk);
+    release_hresetn();
+    wait_host_side();
+    wait_compute_ready();
+    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after hresetn");
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after hresetn");
+    expect_held("hresetn while held", pc);
+    if (pc !== pc_held) fail($sformatf("hresetn while held moved PC from %08h to %08h", pc_held, pc));
+
+    // a releasing write caught by hresetn: ERROR and the hold agree afterwards
+    @(posedge hclk);
+    fork
+      u_host.access(ERROR, 1, ERROR_ALL, data, outcome);
+      begin
+        #(1.0 + $urandom_range(50000) / 1000.0);
+        hresetn = 0;
+        repeat (4) @(posedge hclk);
+        release_hresetn();
+      end
+    join
+    wait_host_side();
+    wait_compute_ready();
+    host_read(ERROR, data);
+    note($sformatf("ERROR clear caught by hresetn: %s, ERROR %08h", outcome_name(outcome), data));
+    if (data[5]) expect_held("ERROR clear caught by hresetn, not done", pc);
+    else expect_running("ERROR clear caught by hresetn, done");
+  endtask
+
+  task automatic hold_long_line();
+    logic [31:0] pc;
+    logic [31:0] pc_held;
+    int sent;
+
+    // an over-long line sets bit 3 with every further beat
+    reset_compute();
+    count_sink();
+    host_write(CTRL, HOLD_RUN);
+    repeat (10) @(posedge hclk);
+    u_sensor.start(1100, 1100, 1100, 0, 0);
+    for (int i = 0; i < 2000 && u_sensor.sent < 530; i++) @(posedge clk);
+    host_read(PC, pc_held);
+    sent = u_sensor.sent;
+    host_write(ERROR, ERROR_ALL);
+    host_read(PC, pc);
+    host_expect(ERROR, 32'h08, 32'h08, "ERROR cleared during an over-long line");
+    if (u_sensor.sent <= sent || u_sensor.done()) fail("the over-long line did not run through the clear");
+    if (pc !== pc_held) fail($sformatf("a clear during an over-long line moved PC from %08h to %08h", pc_held, pc));
+    host_expect(STATUS, 32'h10, 32'h10, "STATUS after a clear during an over-long line");
+    host_write(CTRL, CTRL_RUN);
+    expect_running("an over-long line with bit 3 cleared");
+    host_write(CTRL, HOLD_RUN);
+    expect_held("an over-long line with bit 3 set again", pc);
+    for (int i = 0; i < 2000 && !u_sensor.done(); i++) @(posedge clk);
+    if (!u_sensor.done()) fail($sformatf("over-long line: %0d of 1100 beats taken", u_sensor.sent));
+    repeat (4) @(posedge hclk);
+    host_write(ERROR, ERROR_ALL);
+    expect_running("ERROR cleared after an over-long line");
+  endtask
+
+  task automatic hold_step_error();
+    logic [31:0] pc;
+    logic [31:0] pc_held;
+    int cause;
+    int base_word;
+
+    // ERROR bit 2 from a step: two instructions leave the execute stage after it
+    reset_compute();
+    asm_begin();
+    asm(addi(1, 0, 12'h040));
+    asm(pcfg(CFG_RING, 1));
+    asm_li(1, 32'h7FFF);
+    asm(pcfg(CFG_ROWMAP, 1));
+    base_word = program_length;
+    asm(addi(10, 0, 12'h340));
+    asm(addi(11, 0, 12'h05A));
+    asm(NOP);
+    asm(NOP);
+    cause = program_length;
+    asm(pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 1, shift: 0, sat: 0}));
+    for (int i = 0; i < 16; i++) asm(sw(11, 10, 4 * i));
+    asm(psync());
+    asm(EBREAK);
+    load_program(0);
+    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
+    host_burst(16, "store words");
+    for (int i = 0; i < 16; i++) u_host.set(i, 16'h1380 + 16'(4 * i), 1, 32'hFFFF_FFFF);
+    host_burst(16, "store words of the restarted program");
+    for (int i = 0; i < 2; i++) u_scaler.expected[i] = 0;
+    u_scaler.start(2, 1, 2, 100, 1);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    host_write(CTRL, HOLD_RUN);
+    repeat (30) @(posedge hclk);
+    expect_held("ERROR bit 2", pc);
+    host_expect(ERROR, 32'h04, ERROR_ALL, "ERROR after a load of a free slot");
+    host_expect(STATUS, 32'h15, 32'h17, "STATUS held with a step in flight");
+    note($sformatf("ERROR bit 2: %0d instructions left the execute stage after the step", int'(pc / 4) - cause - 1));
+    if (pc !== 32'(4 * (cause + 3)))
+      fail($sformatf("ERROR bit 2: PC %08h, expected %08h (two instructions after the step)", pc, 4 * (cause + 3)));
+    for (int i = 1; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d while held", i));
+    if (u_scaler.received != 0) fail("the failing step's beat left while held");
+
+    // a partial clear keeps the hold
+    send_short_line("held on bit 2");
+    host_expect(ERROR, 32'h24, ERROR_ALL, "ERROR with bits 2 and 5");
+    host_write(ERROR, 32'h04);
+    expect_held("bit 5 left set", pc_held);
+    if (pc_held !== pc) fail($sformatf("a partial clear moved PC from %08h to %08h", pc, pc_held));
+    host_expect(ERROR, ERROR_SHORT_LINE, ERROR_ALL, "ERROR after a partial clear");
+
+    // RESTART keeps the step and the store in flight ahead of the restarted program
+    host_write(4 * base_word, addi(10, 0, 12'h380));
+    host_write(4 * cause, pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 0, shift: 0, sat: 0}));
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    expect_held("RESTART while a step and a store wait", pc);
+    if (pc !== 0) fail($sformatf("RESTART while a step and a store wait: PC %08h", pc));
+    host_expect(STATUS, 32'h04, 32'h06, "STATUS after RESTART with a step in flight");
+    host_write(CTRL, CTRL_RUN);
+    wait_done(2000, "restarted program");
+    host_expect(ERROR, 32'h24, ERROR_ALL, "ERROR after the restarted program");
+    host_expect(STORE_BASE, 32'h05A, '1, "store 0 of the held program");
+    host_expect(STORE_BASE + 16'd4, 32'h05A, '1, "store 1 of the held program, done after the release");
+    for (int i = 2; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d of the held program", i));
+    for (int i = 0; i < 16; i++) host_expect(16'h1380 + 16'(4 * i), 32'h05A, '1, $sformatf("store %0d of the restarted program", i));
+    repeat (20) @(posedge clk);
+    if (u_scaler.received != 2) fail($sformatf("restart with a step in flight: %0d of 2 beats", u_scaler.received));
+
+    // rst_n alone while held drops the hold and the steps in flight
+    host_write(4 * base_word, addi(10, 0, 12'h340));
+    host_write(4 * cause, pstep('{step: 0, ld: 1, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: 1, sof: 1, shift: 0, sat: 0}));
+    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
+    host_burst(16, "store words");
+    host_write(ERROR, ERROR_ALL);
+    u_scaler.start(1, 1, 1, 100, 1);
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    repeat (30) @(posedge hclk);
+    host_expect(STATUS, 32'h15, 32'h17, "STATUS held with a step in flight, before rst_n");
+    reset_compute();
+    check_cleared("rst_n while held");
+    host_expect(PC, 0, '1, "PC after rst_n while held");
+    host_expect(STATUS, 32'h10, 32'h17, "STATUS after rst_n while held");
+    repeat (20) @(posedge clk);
+    if (u_scaler.received != 0) fail("a step held before rst_n left after it");
+
+    // the same program with bit 3 at 0 runs through its error as in release 1.2
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    host_write(CTRL, CTRL_RUN);
+    wait_done(2000, "failing step with bit 3 at 0");
+    host_expect(ERROR, 32'h04, ERROR_ALL, "ERROR with bit 3 at 0");
+    for (int i = 0; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'h05A, '1, $sformatf("store %0d with bit 3 at 0", i));
+    repeat (20) @(posedge clk);
+    if (u_scaler.received != 1) fail($sformatf("failing step with bit 3 at 0: %0d of 1 beats", u_scaler.received));
+  endtask
+
+  task automatic hold_free_error();
+    logic [31:0] pc;
+    int cause;
+
+    // ERROR bit 4 from FREE: one instruction after the PCFG's own hold cycle
+    reset_compute();
+    asm_begin();
+    asm(addi(1, 0, 0));
+    asm(pcfg(CFG_RING, 1));
+    asm(addi(10, 0, 12'h340));
+    asm(addi(11, 0, 12'h05B));
+    asm(prd(5, CFG_WRITER));
+    asm(srli(5, 5, 16));
+    asm(beq(5, 0, -8));
+    asm(addi(1, 0, 1));
+    cause = program_length;
+    asm(pcfg(CFG_FREE, 1));
+    for (int i = 0; i < 16; i++) asm(sw(11, 10, 4 * i));
+    asm(EBREAK);
+    load_program(0);
+    for (int i = 0; i < 16; i++) u_host.set(i, STORE_BASE + 16'(4 * i), 1, 32'hFFFF_FFFF);
+    host_burst(16, "store words");
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    host_write(CTRL, HOLD_RUN);
+    for (int i = 0; i < 32; i++) u_sensor.beats[i] = {16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)};
+    u_sensor.start(32, 32, 32, 85, SENSOR_DELAY);
+    for (int i = 0; i < 4000 && u_sensor.sent == 0; i++) @(posedge clk);
+    repeat (40) @(posedge hclk);
+    expect_held("ERROR bit 4", pc);
+    host_expect(ERROR, 32'h10, 32'h10, "ERROR after a free of a filling slot");
+    note($sformatf("ERROR bit 4: %0d instructions left the execute stage after the FREE", int'(pc / 4) - cause - 1));
+    if (pc !== 32'(4 * (cause + 2)))
+      fail($sformatf("ERROR bit 4: PC %08h, expected %08h (one instruction after the FREE)", pc, 4 * (cause + 2)));
+    for (int i = 0; i < 2; i++) host_expect(STORE_BASE + 16'(4 * i), 32'hFFFF_FFFF, '1, $sformatf("store %0d after the FREE while held", i));
+    host_write(ERROR, ERROR_ALL);
+    wait_done(2000, "stores after the FREE");
+    for (int i = 0; i < 16; i++) host_expect(STORE_BASE + 16'(4 * i), 32'h05B, '1, $sformatf("store %0d after the FREE", i));
+    for (int i = 0; i < 4000 && !u_sensor.done(); i++) @(posedge clk);
+  endtask
+
+  task automatic hold_conflict_error();
+    logic [31:0] pc;
+
+    // ERROR bit 1 from result writes into the slot that the input fills
+    reset_compute();
+    asm_begin();
+    asm(addi(1, 0, 0));
+    asm(pcfg(CFG_RING, 1));
+    asm(pcfg(CFG_RESULT, 1));
+    asm(prd(5, CFG_WRITER));
+    asm(srli(5, 5, 16));
+    asm(beq(5, 0, -8));
+    for (int i = 0; i < 32; i++)
+      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 2, eol: 0, sof: 0, shift: 0, sat: 0}));
+    asm(psync());
+    asm(EBREAK);
+    load_program(0);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    host_write(CTRL, HOLD_RUN);
+    for (int i = 0; i < 128; i++) u_sensor.beats[i] = {16'(4 * i + 3), 16'(4 * i + 2), 16'(4 * i + 1), 16'(4 * i)};
+    u_sensor.start(128, 128, 128, 0, SENSOR_DELAY);
+    for (int i = 0; i < 4000 && !u_sensor.done(); i++) @(posedge clk);
+    repeat (10) @(posedge hclk);
+    expect_held("ERROR bit 1", pc);
+    host_expect(ERROR, 32'h02, 32'h02, "ERROR after a line-buffer port conflict");
+    host_expect(STATUS, 32'h11, 32'h13, "STATUS held on a port conflict");
+    host_write(CTRL, CTRL_RUN);
+    wait_done(2000, "result writes released by CTRL");
+  endtask
+
+  task automatic hold_illegal();
+    logic [31:0] pc;
+    logic [31:0] status;
+    int k0_word;
+    int illegal_word;
+
+    // illegal instruction behind four steps
+    reset_compute();
+    asm_begin();
+    k0_word = program_length;
+    asm(addi(7, 0, 5));
+    asm(pcfg(CFG_K0, 7));
+    asm(addi(1, 0, 1));
+    asm(pcoef(1, 1));
+    asm_li(12, 32'(entry(31, 31, 7, 0, 0)));
+    asm_li(11, 32'hF_FFFF);
+    asm(ptab(11, 12));
+    asm_li(5, 32'h00_000F);
+    asm_li(6, 32'(entry(31, 25, 6, 1, 0)));
+    asm(ptab(5, 6));
+    for (int i = 0; i < 4; i++)
+      asm(pstep('{step: 0, ld: 0, func: 0, agu: 0, acc: 0, push: 1, dst: 1, eol: i == 3, sof: i == 0, shift: 0, sat: 0}));
+    illegal_word = program_length;
+    asm(32'h0000_0000);
+    asm(psync());
+    asm(EBREAK);
+    load_program(0);
+    for (int i = 0; i < 16; i++) u_scaler.expected[i] = {4{i < 4 ? 16'd5 : 16'd7}};
+    u_scaler.start(16, 4, 4, 100, 1);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(IRQ_ENABLE, IRQ_DONE);
+    host_write(CTRL, HOLD_RUN);
+    repeat (30) @(posedge hclk);
+    expect_held("illegal instruction", pc);
+    host_expect(ERROR, 32'h01, ERROR_ALL, "ERROR after the illegal instruction");
+    host_expect(STATUS, 32'h16, 32'h17, "STATUS held and halted with steps in flight");
+    if (pc !== 32'(4 * illegal_word))
+      fail($sformatf("illegal instruction: PC %08h, expected %08h", pc, 4 * illegal_word));
+    note($sformatf("illegal instruction: PC %08h, %0d of 4 beats out while held", pc, u_scaler.received));
+
+    // restart: clear, wait for the steps to leave, then 0xD
+    host_write(ERROR, 32'h01);
+    for (int i = 0; i < 20; i++) begin
+      host_read(STATUS, status);
+      if (!status[2]) break;
+    end
+    if (status[2]) fail("the steps of the failed frame never left the pixel pipeline");
+    host_expect(STATUS, 32'h02, 32'h17, "STATUS after the failed frame's steps left");
+    repeat (10) @(posedge clk);
+    if (u_scaler.received != 4) fail($sformatf("failed frame: %0d of 4 beats after the release", u_scaler.received));
+    host_write(4 * illegal_word, NOP);
+    host_write(4 * k0_word, addi(7, 0, 7));
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    wait_done(2000, "restart after an illegal instruction");
+    host_expect(ERROR, 0, ERROR_ALL, "ERROR after the restarted frame");
+    host_expect(CTRL, HOLD_RUN, 32'hF, "CTRL after the restarted frame");
+    for (int i = 0; i < 400 && u_scaler.received < 8; i++) @(posedge clk);
+    if (u_scaler.received != 8) fail($sformatf("restarted frame: %0d of 8 beats", u_scaler.received));
+
+    // RESTART while ERROR is still set keeps the failed frame's steps ahead of the new frame
+    host_write(4 * illegal_word, 32'h0000_0000);
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    repeat (30) @(posedge hclk);
+    expect_held("second illegal instruction", pc);
+    host_write(CTRL, CTRL_RESTART | HOLD_RUN);
+    expect_held("RESTART while halted on an illegal instruction", pc);
+    if (pc !== 0) fail($sformatf("RESTART while halted on an illegal instruction: PC %08h", pc));
+    host_expect(STATUS, 32'h14, 32'h16, "STATUS after RESTART with ERROR set");
+    host_write(IRQ_STATUS, 32'h7);
+    host_write(4 * illegal_word, NOP);
+    host_write(ERROR, 32'h01);
+    wait_done(2000, "restart with ERROR set");
+    for (int i = 0; i < 400 && u_scaler.received < 16; i++) @(posedge clk);
+    if (u_scaler.received != 16) fail($sformatf("frames around a RESTART with ERROR set: %0d of 16 beats", u_scaler.received));
+  endtask
+
+  task automatic test_hold_on_error();
+    hold_basics();
+    hold_host_reset();
+    hold_races();
+    hold_long_line();
+    hold_step_error();
+    hold_free_error();
+    hold_conflict_error();
+    hold_illegal();
+    hold_memory_waits();
+
+    // the run ends with bit 3 set
+    host_write(CTRL, CTRL_HOLD_ON_ERROR);
+  endtask
+
   // TEST PROCESSES
   // Each test runs in a process of its own, which run_test starts by its number and waits for. The simulator
   // inlines every task into the process that calls it, so a single process holding all the tests became one C++
@@ -2277,19 +3245,20 @@
 
   function automatic int test_number(string name);
     case (name)
-      "workload":     return 1;
-      "host":         return 2;
-      "backpressure": return 3;
-      "chue":         return 4;
-      "rates":        return 5;
-      "selftest":     return 6;
-      "errors":       return 7;
-      "arith":        return 8;
-      "reset_clk":    return 9;
-      "reset_hclk":   return 10;
-      "reset_both":   return 11;
-      "reset_sweep":  return 12;
-      "short_lines":  return 13;
+      "workload":      return 1;
+      "host":          return 2;
+      "backpressure":  return 3;
+      "chue":          return 4;
+      "rates":         return 5;
+      "selftest":      return 6;
+      "errors":        return 7;
+      "arith":         return 8;
+      "reset_clk":     return 9;
+      "reset_hclk":    return 10;
+      "reset_both":    return 11;
+      "reset_sweep":   return 12;
+      "short_lines":   return 13;
+      "hold_on_error": return 14;
       default: return 0;
     endcase
   endfunction
@@ -2304,6 +3273,7 @@
     test_running = number;
     wait (test_ended == number);
     test_running = 0;
+    host_expect(CTRL, hold_on_error_set ? CTRL_HOLD_ON_ERROR : 0, CTRL_HOLD_ON_ERROR, "CTRL bit 3 at the end of the run");
   endtask
 
   initial forever begin
@@ -2397,6 +3367,13 @@
     wait (test_running != 13);
   end
 
+  initial forever begin
+    wait (test_running == 14);
+    test_hold_on_error();
+    test_ended = 14;
+    wait (test_running != 14);
+  end
+
   // MAIN
   // +test takes one run or a comma-separated list, each from its own power-up.
   initial begin
