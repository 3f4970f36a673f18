// Scaler-side AXI4-Stream sink that checks every beat, its framing and the hold rule.
module isp_tb_axis_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  output logic        tready,
  input  logic        tlast,
  input  logic        tuser
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 12288;
  localparam int LINES = 512;

  logic [63:0] expected [DEPTH];
  int          count = 0;
  int          per_line = 1;
  int          per_frame = 1;
  int          ready_percent = 100;
  bit          checking = 1;                    // 0: count beats and check handshakes only
  int          received = 0;
  int          errors = 0;
  longint      line_first [LINES];
  longint      line_last [LINES];
  longint      first_cycle = -1;
  longint      last_cycle = -1;

  logic        held_valid = 0;
  logic        held_ready = 0;
  logic [65:0] held_payload = 0;
  logic        held_rst_n = 0;

  initial begin
    tready = 0;
    for (int i = 0; i < DEPTH; i++) expected[i] = 0;
    for (int i = 0; i < LINES; i++) begin
      line_first[i] = -1;
      line_last[i] = -1;
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 12) $display("BENCH FAIL t=%0.3f ns output: %s", $realtime, text);
  endtask

  task automatic start(int beat_count, int line_beats, int frame_beats, int ready, bit check);
    count = beat_count;
    per_line = line_beats;
    per_frame = frame_beats;
    ready_percent = ready;
    checking = check;
    received = 0;
    first_cycle = -1;
    last_cycle = -1;
    for (int i = 0; i < LINES; i++) begin
      line_first[i] = -1;
      line_last[i] = -1;
    end
  endtask

  function automatic bit done();
    return received >= count;
  endfunction

  always @(posedge clk) begin
    bit expect_last;
    bit expect_user;
    int line;

    if (!rst_n && tvalid) fail("m_axis_tvalid high in rst_n");

    // a beat offered and not taken stays as it was
    if (rst_n && held_rst_n && held_valid && !held_ready) begin
      if (!tvalid) fail("m_axis_tvalid fell without a transfer");
      else if ({tdata, tlast, tuser} != held_payload) fail("m_axis_tdata, tlast or tuser changed while not ready");
    end

    if (rst_n && tvalid && tready) begin
      expect_last = (received % per_line) == per_line - 1;
      expect_user = (received % per_frame) == 0;
      line = received / per_line;
      if (checking && received >= count) begin
        fail($sformatf("beat %0d beyond the %0d expected: %016h", received, count, tdata));
      end else if (checking && (tdata !== expected[received] || tlast !== expect_last || tuser !== expect_user)) begin
        fail($sformatf("beat %0d (line %0d): expected %016h tlast %0d tuser %0d, seen %016h tlast %0d tuser %0d",
                       received, line, expected[received], expect_last, expect_user, tdata, tlast, tuser));
      end
      if (line < LINES) begin
        if (received % per_line == 0) line_first[line] = cycle;
        line_last[line] = cycle;
      end
      if (received == 0) first_cycle = cycle;
      last_cycle = cycle;
      received++;
    end

    held_valid <= tvalid;
    held_ready <= tready;
    held_payload <= {tdata, tlast, tuser};
    held_rst_n <= rst_n;
    tready <= $urandom_range(99) < ready_percent;
  end

endmodule
