// Eight-beat output buffer and drain onto the pixel stream.
module isp_axis_out (
  input  logic        clk,
  input  logic        rst_n,                    // rst_clk_n
  input  logic        scan_en,                  // test enable of the queue clock gates
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        push_user,
  output logic [3:0]  count,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser
);

  import isp_pkg::*;

  // The output registers hold the oldest beat, so the queue behind them has
  // one entry less than the buffer.
  localparam int QUEUE = OUT_DEPTH - 1;

  typedef struct packed {
    logic        last;
    logic        user;
    logic [63:0] data;
  } beat_t;

  // QUEUE
  beat_t      queue [QUEUE];
  logic       out_valid;                        // the output register holds a beat
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] queued;                           // entries in the queue
  logic       take;
  logic       load_out;
  logic       from_queue;
  logic       to_queue;
  beat_t      incoming;
  beat_t      oldest;

  // out_valid is cleared by rst_n itself, so no beat is offered while the logic
  // behind the port is in reset and no path from the reset tree reaches the port.
  assign m_axis_tvalid = out_valid;
  assign take = m_axis_tvalid && m_axis_tready;
  assign load_out = !out_valid || take;
  assign from_queue = load_out && queued != '0;
  assign to_queue = push && !(load_out && queued == '0);
  assign incoming = '{last: push_last, user: push_user, data: push_data};

  // Head never reaches QUEUE, so the select covers only real entries.
  always_comb begin
    oldest = queue[0];
    for (int i = 1; i < QUEUE; i++) begin
      if (head == 3'(i)) begin
        oldest = queue[i];
      end
    end
  end

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(QUEUE - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      queued <= '0;
      count <= '0;
    end else begin
      if (load_out) begin
        out_valid <= push || queued != '0;
      end
      if (from_queue) begin
        head <= next_index(head);
      end
      if (to_queue) begin
        tail <= next_index(tail);
      end
      queued <= queued + 3'(to_queue) - 3'(from_queue);
      count <= count + 4'(push) - 4'(take);
    end
  end

  // QUEUE ENTRIES
  // Each entry is clocked only when a beat is written into it, through a gate
  // that opens on the entry's own write enable.
  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic  load;
    logic  entry_clk;
    beat_t entry;

    assign load = to_queue && tail == 3'(i);

    isp_clock_gate u_gate (
      .clk     (clk),
      .en      (load),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (load) begin
        entry <= incoming;
      end
    end

    assign queue[i] = entry;
  end

  // OUTPUT DATA
  always_ff @(posedge clk) begin
    if (from_queue) begin
      m_axis_tdata <= oldest.data;
    end else if (load_out && push) begin
      m_axis_tdata <= incoming.data;
    end
  end

  // FRAMING
  // Reset clears the framing bits, so no control output is unknown while the
  // stream is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else if (from_queue) begin
      m_axis_tlast <= oldest.last;
      m_axis_tuser <= oldest.user;
    end else if (load_out && push) begin
      m_axis_tlast <= incoming.last;
      m_axis_tuser <= incoming.user;
    end
  end

endmodule
