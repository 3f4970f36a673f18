// Eight line-buffer SRAMs with slot states, input writer, result writer and window reads.
module isp_linebuf (
  input  logic                clk,
  input  logic                rst_n,            // rst_mem_n, synchronous
  input  logic                test_mode,
  input  logic                scan_en,          // test enable of the register clock gates
  input  logic [1:0]          stall,            // copy 1 west (slots 0-3), copy 2 east (slots 4-7)

  // CONFIGURATION
  input  logic                cfg_we,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,
  output logic [14:0]         rowmap,
  output logic [15:0]         slot_state,
  output logic [7:0]          ring_mask,
  output logic [2:0]          res_slot,
  output logic [1:0]          res_agu,

  // STAGES
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]         stage_valid,      // stages A to C are kept here with the row slots
  input  isp_pkg::step_t      stage_step [11],
  input  logic                issue,            // a step enters A this cycle
  input  isp_pkg::step_t      issue_step,       // LD and AGU only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]          agu_addr [4],

  // WINDOW ROWS, for the step in C
  output logic [63:0]         row_data [5],

  // INPUT WRITER
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic                in_last,
  input  logic                in_user,

  // RESULT WRITER, the step in R2
  input  logic                res_valid,
  input  logic [63:0]         res_data,
  input  logic                res_eol,
  input  logic [8:0]          res_addr,

  // ERRORS, one-cycle pulses
  output logic                err_conflict,
  output logic                err_long,
  output logic                err_free
);

  import isp_pkg::*;

  localparam int SIDE_SLOTS = SLOTS / 2;

  // Slots 0 to 3 sit in the west stack and 4 to 7 in the east stack. Each
  // side's load and capture logic runs on its own stall copy.
  logic [SLOTS-1:0] slot_stall;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_stall[s] = stall[s / SIDE_SLOTS];
    end
  end

  // CONFIGURATION DECODE
  logic cfg_rowmap;
  logic cfg_ring;
  logic cfg_result;
  logic cfg_free;

  assign cfg_rowmap = cfg_we && cfg_addr == CFG_ROWMAP;
  assign cfg_ring = cfg_we && cfg_addr == CFG_RING;
  assign cfg_result = cfg_we && cfg_addr == CFG_RESULT;
  assign cfg_free = cfg_we && cfg_addr == CFG_FREE;

  // CONFIGURATION REGISTERS
  logic [2:0] ring_first;
  logic [2:0] ring_count;                       // 0 means 8
  logic [7:0] ring_mask_new;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [2:0] offset;
      offset = 3'(s) - cfg_wdata[2:0];
      ring_mask_new[s] = cfg_wdata[6:4] == 3'd0 || offset < cfg_wdata[6:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rowmap <= '0;
      ring_first <= '0;
      ring_count <= '0;
      ring_mask <= '1;
      res_slot <= '0;
      res_agu <= '0;
    end else begin
      if (cfg_rowmap) begin
        rowmap <= cfg_wdata[14:0];
      end
      if (cfg_ring) begin
        ring_first <= cfg_wdata[2:0];
        ring_count <= cfg_wdata[6:4];
        ring_mask <= ring_mask_new;
      end
      if (cfg_result) begin
        res_slot <= cfg_wdata[2:0];
        res_agu <= cfg_wdata[5:4];
      end
    end
  end

  // INPUT WRITER
  // The writer takes a new line only into a free slot and runs outside the
  // stall. Beats past word 511 are dropped, but tlast still ends the line.
  logic [1:0]       state [SLOTS];
  logic [SLOTS-1:0] sof;
  logic [2:0]       writer_slot;
  logic             writer_busy;                // inside a line
  logic             writer_over;                // 512 words written, dropping the rest
  logic [8:0]       writer_count;
  logic             in_accept;
  logic [2:0]       next_ring_slot;

  assign in_ready = writer_busy || state[writer_slot] == SLOT_FREE;
  assign in_accept = in_valid && in_ready;
  assign next_ring_slot = ring_mask[writer_slot + 3'd1] ? writer_slot + 3'd1 : ring_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_slot <= '0;
      writer_busy <= 1'b0;
      writer_over <= 1'b0;
      writer_count <= '0;
      err_long <= 1'b0;
    end else begin
      err_long <= in_accept && writer_over;
      if (cfg_ring) begin
        writer_slot <= cfg_wdata[2:0];
      end
      if (in_accept) begin
        if (in_last) begin
          writer_busy <= 1'b0;
          writer_over <= 1'b0;
          writer_count <= '0;
          writer_slot <= next_ring_slot;
        end else begin
          writer_busy <= 1'b1;
          writer_over <= writer_over || writer_count == '1;
          writer_count <= writer_count + 9'd1;
        end
      end
    end
  end

  // WRITE PORT REGISTERS
  // These drive the SRAM pins a cycle after the beat is taken, so they have no
  // asynchronous reset.
  logic [SLOTS-1:0] input_write;
  logic [8:0]       input_addr;
  logic [63:0]      input_data;
  logic [SLOTS-1:0] result_write;
  logic [8:0]       result_addr;
  logic [63:0]      result_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_write <= '0;
      result_write <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        input_write[s] <= in_accept && !writer_over && writer_slot == 3'(s);
        result_write[s] <= res_valid && res_slot == 3'(s);
      end
    end
  end

  // Both register sets are clocked only in the cycles in which they load.
  logic input_clk;
  logic result_clk;

  isp_clock_gate u_input_gate (
    .clk     (clk),
    .en      (in_accept),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  isp_clock_gate u_result_gate (
    .clk     (clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge input_clk) begin
    if (in_accept) begin
      input_addr <= writer_count;
      input_data <= in_data;
    end
  end

  always_ff @(posedge result_clk) begin
    if (res_valid) begin
      result_addr <= res_addr;
      result_data <= res_data;
    end
  end

  // SLOT STATES
  // The input writer wins over the result writer, which wins over FREE. FREE
  // of a slot that is filling is refused and flagged.
  logic [SLOTS-1:0] writer_hit;
  logic [SLOTS-1:0] result_hit;
  logic [SLOTS-1:0] free_hit;
  logic [SLOTS-1:0] free_refused;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      writer_hit[s] = in_accept && writer_slot == 3'(s);
      result_hit[s] = res_valid && res_slot == 3'(s);
      free_hit[s] = cfg_free && cfg_wdata[s];
      free_refused[s] = free_hit[s] && state[s] == SLOT_FILL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= SLOT_FREE;
      end
      sof <= '0;
      err_free <= 1'b0;
    end else begin
      err_free <= |free_refused;
      for (int s = 0; s < SLOTS; s++) begin
        if (writer_hit[s]) begin
          if (in_last) begin
            state[s] <= SLOT_FULL;
          end else begin
            state[s] <= SLOT_FILL;
          end
          if (!writer_busy) begin
            sof[s] <= in_user;
          end
        end else if (result_hit[s]) begin
          state[s] <= res_eol ? SLOT_FULL : SLOT_RESULT;
        end else if (free_hit[s] && !free_refused[s]) begin
          state[s] <= SLOT_FREE;
          sof[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[2*s +: 2] = state[s];
    end
  end

  // STATUS READ BACK
  always_comb begin
    cfg_rdata = '0;
    case (cfg_addr)
      CFG_ROWMAP: cfg_rdata[14:0] = rowmap;
      CFG_RING: cfg_rdata[6:0] = {ring_count, 1'b0, ring_first};
      CFG_RESULT: cfg_rdata[5:0] = {res_agu, 1'b0, res_slot};
      CFG_SLOTS: cfg_rdata[15:0] = slot_state;
      CFG_SOF: cfg_rdata[7:0] = sof;
      CFG_WRITER: cfg_rdata[24:0] = {writer_count, 13'd0, writer_slot};
      default: cfg_rdata = '0;
    endcase
  end

  // STAGE A: WINDOW LOAD REQUEST
  // One read per distinct slot named in the row map, all at the same word
  // address. The address is registered once a side to keep each stack local.
  logic [SLOTS-1:0] issue_reads;
  logic             issue_loads;
  logic [SLOTS-1:0] load_request;
  logic [8:0]       load_addr [2];

  assign issue_loads = issue && (issue_step.ld == LD_LOAD || issue_step.ld == LD_LEFT);

  always_comb begin
    issue_reads = '0;
    for (int r = 0; r < ROWS; r++) begin
      issue_reads[rowmap[3*r +: 3]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_stall[s]) begin
          load_request[s] <= issue_loads && issue_reads[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!stall[side] && issue_loads) begin
        load_addr[side] <= agu_addr[issue_step.agu];
      end
    end
  end

  // ROW SLOTS FOR STAGES A, M AND C
  logic [14:0] rows_a;
  logic [14:0] rows_m;
  logic [14:0] rows_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_a <= '0;
      rows_m <= '0;
      rows_c <= '0;
    end else if (!stall[0]) begin
      rows_a <= rowmap;
      rows_m <= rows_a;
      rows_c <= rows_m;
    end
  end

  // PORT ARBITRATION
  // Input writer first, then result writer, then the window load. The loser
  // is dropped and the conflict is flagged.
  logic [SLOTS-1:0] load_enable;
  logic [SLOTS-1:0] load_read;
  logic [SLOTS-1:0] mem_enable;
  logic [SLOTS-1:0] mem_write;
  logic [SLOTS-1:0] conflict;
  logic [8:0]       mem_addr [SLOTS];
  logic [63:0]      mem_din [SLOTS];
  logic [63:0]      mem_dout [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      load_enable[s] = load_request[s] && !slot_stall[s];
      mem_write[s] = input_write[s] || result_write[s];
      mem_enable[s] = mem_write[s] || load_enable[s];
      load_read[s] = load_enable[s] && !mem_write[s];
      conflict[s] = (input_write[s] && result_write[s]) || (mem_write[s] && load_enable[s]);
      if (input_write[s]) begin
        mem_addr[s] = input_addr;
        mem_din[s] = input_data;
      end else if (result_write[s]) begin
        mem_addr[s] = result_addr;
        mem_din[s] = result_data;
      end else begin
        mem_addr[s] = load_addr[s / SIDE_SLOTS];
        mem_din[s] = result_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_conflict <= 1'b0;
    end else begin
      err_conflict <= |conflict;
    end
  end

  // SRAMS
  isp_sram_512x64 u_line0 (.clk, .test_mode, .men(mem_enable[0]), .wen(mem_write[0]), .ren(load_read[0]), .addr(mem_addr[0]), .din(mem_din[0]), .bm('1), .dout(mem_dout[0]));
  isp_sram_512x64 u_line1 (.clk, .test_mode, .men(mem_enable[1]), .wen(mem_write[1]), .ren(load_read[1]), .addr(mem_addr[1]), .din(mem_din[1]), .bm('1), .dout(mem_dout[1]));
  isp_sram_512x64 u_line2 (.clk, .test_mode, .men(mem_enable[2]), .wen(mem_write[2]), .ren(load_read[2]), .addr(mem_addr[2]), .din(mem_din[2]), .bm('1), .dout(mem_dout[2]));
  isp_sram_512x64 u_line3 (.clk, .test_mode, .men(mem_enable[3]), .wen(mem_write[3]), .ren(load_read[3]), .addr(mem_addr[3]), .din(mem_din[3]), .bm('1), .dout(mem_dout[3]));
  isp_sram_512x64 u_line4 (.clk, .test_mode, .men(mem_enable[4]), .wen(mem_write[4]), .ren(load_read[4]), .addr(mem_addr[4]), .din(mem_din[4]), .bm('1), .dout(mem_dout[4]));
  isp_sram_512x64 u_line5 (.clk, .test_mode, .men(mem_enable[5]), .wen(mem_write[5]), .ren(load_read[5]), .addr(mem_addr[5]), .din(mem_din[5]), .bm('1), .dout(mem_dout[5]));
  isp_sram_512x64 u_line6 (.clk, .test_mode, .men(mem_enable[6]), .wen(mem_write[6]), .ren(load_read[6]), .addr(mem_addr[6]), .din(mem_din[6]), .bm('1), .dout(mem_dout[6]));
  isp_sram_512x64 u_line7 (.clk, .test_mode, .men(mem_enable[7]), .wen(mem_write[7]), .ren(load_read[7]), .addr(mem_addr[7]), .din(mem_din[7]), .bm('1), .dout(mem_dout[7]));

  // CAPTURE AND HOLD
  // The SRAM keeps its last read word while it is not read, so the capture
  // registers load every cycle and the pins reach them with no enable mux in
  // the way. The read data arrives too late for anything else. When the step
  // in C is held and the step in M has read the same slot, the older word
  // moves to the hold register and the row mux takes it from there.
  logic [SLOTS-1:0] read_done;
  logic [SLOTS-1:0] use_hold;
  logic [63:0]      capture [SLOTS];
  logic [63:0]      hold [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      use_hold <= '0;
    end else begin
      read_done <= load_read;
      for (int s = 0; s < SLOTS; s++) begin
        use_hold[s] <= slot_stall[s] && (use_hold[s] || read_done[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      capture[s] <= mem_dout[s];
    end
  end

  // A hold register is clocked only when it takes the capture register's word.
  for (genvar s = 0; s < SLOTS; s++) begin : g_hold
    logic        load;
    logic        hold_clk;
    logic [63:0] word;

    assign load = read_done[s] && slot_stall[s];

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (load) begin
        word <= capture[s];
      end
    end

    assign hold[s] = word;
  end

  // ROW WORDS FOR THE STEP IN C
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [2:0] slot;
      slot = rows_c[3*r +: 3];
      row_data[r] = use_hold[slot] ? hold[slot] : capture[slot];
    end
  end

endmodule
