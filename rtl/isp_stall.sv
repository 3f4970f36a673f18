// Pixel step control pipeline and the four registered stall conditions.
module isp_stall (
  input  logic                clk,
  input  logic                rst_n,            // rst_mem_n, synchronous

  // CORE
  input  logic                step_valid,
  input  isp_pkg::step_t      step_bits,
  input  logic                cfg_we,           // one cycle of core hold after a PCFG
  input  logic                core_hold_next,   // from isp_ctrl: run, single step, host memory cycle
  input  logic [3:0]          row_start,        // each address generator is at word 0 of a row
  output logic                pix_busy,
  output logic                load_hold,

  // SLOT STATE FROM THE LINE BUFFERS
  input  logic [14:0]         rowmap,
  input  logic [15:0]         slot_state,
  input  logic [7:0]          ring_mask,
  input  logic [2:0]          res_slot,

  // OUTPUT BUFFER
  input  logic [3:0]          out_count,

  // STALL AND STAGES
  output logic [3:0]          stall,            // one copy a region
  output logic [3:0]          conds,            // input empty, output full, window not ready, core hold
  output logic                err_row,          // a load went ahead on an incomplete or foreign slot
  output logic [10:0]         stage_valid,      // A M C W O T X1 X2 X3 R1 R2 as bits 0 to 10
  output isp_pkg::step_t      stage_step [11],
  output logic [2:0]          edge_c            // window edge of the step in C
);

  import isp_pkg::*;

  localparam int STAGES = 11;
  localparam int R1 = 9;
  localparam int R2 = 10;

  // The control pipeline sits in the south band, so it runs on copy 3.
  logic stall_local;

  assign stall_local = stall[3];

  // FRAME START
  // SOF on a step that does not push to the output marks the next output beat.
  // The firmware puts it on the load-left step ahead of the line's loop, so the
  // loop set-up never sits between the first two beats of a frame.
  logic   sof_pending;
  logic   issue;
  logic   issue_pushes_out;
  step_t  issue_step;

  assign issue = step_valid && !stall_local;
  assign issue_pushes_out = step_bits.push && step_bits.dst[DST_OUT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof_pending <= 1'b0;
    end else if (issue) begin
      sof_pending <= issue_pushes_out ? 1'b0 : sof_pending || step_bits.sof;
    end
  end

  // PASSES AND WINDOW EDGES
  // With WRAP, a load at word 0 of its row is the last quad of a pass. It
  // mirrors the right edge, keeps the word it reads for the next pass, ends the
  // plane line and moves the step entry on by one, so that one loop can issue
  // every pass of a line. Load-left sets the pass back to 0.
  logic       kept;                             // the window holds a word for the next load
  logic [2:0] pass;
  logic       pass_end;
  logic [2:0] issue_edge;
  logic [2:0] edge_a;
  logic [2:0] edge_m;

  assign pass_end = step_bits.wrap && step_bits.ld == LD_LOAD && row_start[step_bits.agu];

  always_comb begin
    issue_step = step_bits;
    issue_step.sof = step_bits.sof || (sof_pending && issue_pushes_out);
    issue_step.eol = step_bits.eol || pass_end;
    issue_step.step = step_bits.step + pass;
    case (step_bits.ld)
      LD_LOAD: issue_edge = pass_end ? EDGE_END : (kept ? EDGE_START : EDGE_NONE);
      LD_LEFT: issue_edge = EDGE_LEFT;
      LD_RIGHT: issue_edge = EDGE_RIGHT;
      default: issue_edge = EDGE_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= 1'b0;
      pass <= '0;
    end else if (issue && step_bits.ld != LD_NONE) begin
      kept <= pass_end;
      if (pass_end) begin
        pass <= pass + 3'd1;
      end else if (step_bits.ld == LD_LEFT) begin
        pass <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_a <= EDGE_NONE;
      edge_m <= EDGE_NONE;
      edge_c <= EDGE_NONE;
    end else if (!stall_local) begin
      edge_a <= step_valid ? issue_edge : EDGE_NONE;
      edge_m <= edge_a;
      edge_c <= edge_m;
    end
  end

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int i = 0; i < STAGES; i++) begin
        stage_step[i] <= '0;
      end
    end else if (!stall_local) begin
      stage_valid <= {stage_valid[STAGES-2:0], step_valid};
      stage_step[0] <= step_valid ? issue_step : '0;
      for (int i = 1; i < STAGES; i++) begin
        stage_step[i] <= stage_step[i-1];
      end
    end
  end

  assign pix_busy = |stage_valid;

  // SLOTS NAMED BY THE ROW MAP
  logic [SLOTS-1:0] rows_read;
  logic [SLOTS-1:0] filling;
  logic [SLOTS-1:0] unstarted;                  // free and in the input ring
  logic [SLOTS-1:0] foreign;                    // result-owned, or free outside the ring

  always_comb begin
    rows_read = '0;
    for (int r = 0; r < ROWS; r++) begin
      rows_read[rowmap[3*r +: 3]] = 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      filling[s] = slot_state[2*s +: 2] == SLOT_FILL;
      unstarted[s] = slot_state[2*s +: 2] == SLOT_FREE && ring_mask[s];
      foreign[s] = slot_state[2*s +: 2] == SLOT_RESULT || (slot_state[2*s +: 2] == SLOT_FREE && !ring_mask[s]);
    end
  end

  // NEXT STEP IN A
  // During a stall the step held in A stays there, otherwise the EX step moves
  // in. The row map cannot change under a held step because PCFG waits in EX.
  logic [1:0] next_ld;
  logic       next_loads;
  logic       ex_loads;

  assign ex_loads = step_bits.ld == LD_LOAD || step_bits.ld == LD_LEFT;
  assign next_ld = stall_local ? (stage_valid[0] ? stage_step[0].ld : LD_NONE) : (step_valid ? step_bits.ld : LD_NONE);
  assign next_loads = next_ld == LD_LOAD || next_ld == LD_LEFT;

  // NEXT STEP IN R2
  logic       r2_pushes_out;
  logic       r1_pushes_out;
  logic       next_pushes_out;
  logic [4:0] count_undrained;                  // occupancy next cycle if nothing drains

  assign r2_pushes_out = stage_valid[R2] && stage_step[R2].push && stage_step[R2].dst[DST_OUT];
  assign r1_pushes_out = stage_valid[R1] && stage_step[R1].push && stage_step[R1].dst[DST_OUT];
  assign next_pushes_out = stall_local ? r2_pushes_out : r1_pushes_out;
  assign count_undrained = {1'b0, out_count} + {4'd0, r2_pushes_out && !stall_local};

  // CONDITIONS FOR THE NEXT CYCLE
  logic [3:0] cond_next;

  assign cond_next[3] = next_loads && |(rows_read & filling);
  assign cond_next[2] = next_pushes_out && count_undrained >= 5'(OUT_DEPTH);
  assign cond_next[1] = next_loads && |(rows_read & unstarted);
  assign cond_next[0] = core_hold_next || cfg_we;

  // CONDITION REGISTERS, ONE COPY A REGION
  // Every copy must survive synthesis as its own register, so each has its own
  // name and a keep attribute. Core hold starts set, because the core is held
  // after reset.
  (* keep *) logic [3:0] cond_spine;            // copy 0: core and control
  (* keep *) logic [3:0] cond_west;             // copy 1: u_line0 to u_line3
  (* keep *) logic [3:0] cond_east;             // copy 2: u_line4 to u_line7
  (* keep *) logic [3:0] cond_south;            // copy 3: south band

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cond_spine <= 4'b0001;
      cond_west <= 4'b0001;
      cond_east <= 4'b0001;
      cond_south <= 4'b0001;
    end else begin
      cond_spine <= cond_next;
      cond_west <= cond_next;
      cond_east <= cond_next;
      cond_south <= cond_next;
    end
  end

  assign stall[0] = |cond_spine;
  assign stall[1] = |cond_west;
  assign stall[2] = |cond_east;
  assign stall[3] = |cond_south;
  assign conds = cond_spine;

  // LOAD ISSUE ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_row <= 1'b0;
    end else begin
      err_row <= step_valid && !stall_local && ex_loads && |(rows_read & foreign);
    end
  end

  // RESULT WRITES IN FLIGHT
  // The core uses this in EX before it qualifies the step, so it must not
  // depend on step_valid.
  logic [STAGES-1:0] res_flight;
  logic              res_read;

  always_comb begin
    for (int i = 0; i < STAGES; i++) begin
      res_flight[i] = stage_valid[i] && stage_step[i].push && stage_step[i].dst[DST_RES];
    end
  end

  assign res_read = rows_read[res_slot] && slot_state[2*res_slot +: 2] != SLOT_FULL;
  assign load_hold = ex_loads && res_read && |res_flight;

endmodule
