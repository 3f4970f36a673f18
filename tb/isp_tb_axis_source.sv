// Sensor-side AXI4-Stream source that sends a frame of beats with optional random gaps.
module isp_tb_axis_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready,
  output logic        tlast,
  output logic        tuser
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 12288;

  logic [63:0] beats [DEPTH];
  int          count = 0;
  int          per_line = 1;
  int          per_frame = 1;
  int          gap_percent = 0;
  int          start_wait = 0;                  // clk cycles before the first beat
  bit          running = 0;
  bit          no_last = 0;                     // send no tlast at all
  bit          framed = 0;                      // tlast and tuser from beat_last and beat_user
  bit          beat_last [DEPTH];
  bit          beat_user [DEPTH];
  int          sent = 0;
  longint      first_cycle = -1;
  longint      last_cycle = -1;
  int          errors = 0;
  int          waited = 0;

  initial begin
    tdata = 0;
    tvalid = 0;
    tlast = 0;
    tuser = 0;
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = 0;
      beat_last[i] = 0;
      beat_user[i] = 0;
    end
  end

  task automatic start(int beat_count, int line_beats, int frame_beats, int gap, int delay);
    count = beat_count;
    per_line = line_beats;
    per_frame = frame_beats;
    gap_percent = gap;
    start_wait = delay;
    sent = 0;
    waited = 0;
    first_cycle = -1;
    last_cycle = -1;
    framed = 0;
    running = 1;
  endtask

  // Lines of any length: each beat takes its tlast and tuser from beat_last and beat_user.
  task automatic start_framed(int beat_count, int gap, int delay);
    start(beat_count, 1, 1, gap, delay);
    framed = 1;
  endtask

  // Drops the stream at once, as the receiver does when the compute reset takes it.
  task automatic stop();
    running = 0;
    tvalid <= 0;
    tlast <= 0;
    tuser <= 0;
  endtask

  function automatic bit done();
    return sent >= count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n && tready) begin
      errors++;
      if (errors <= 10) $display("BENCH FAIL t=%0.3f ns sensor: s_axis_tready high in rst_n", $realtime);
    end
    if (running) begin
      if (tvalid && tready) begin
        if (sent == 0) first_cycle = cycle;
        last_cycle = cycle;
        sent++;
      end
      if (tvalid && !tready) begin
        // hold the beat
      end else if (sent < count && waited >= start_wait && $urandom_range(99) >= gap_percent) begin
        tvalid <= 1;
        tdata <= beats[sent];
        tlast <= framed ? beat_last[sent] : !no_last && (sent % per_line) == per_line - 1;
        tuser <= framed ? beat_user[sent] : (sent % per_frame) == 0;
      end else begin
        tvalid <= 0;
        tlast <= 0;
        tuser <= 0;
      end
      if (waited < start_wait) waited++;
    end
  end

endmodule
