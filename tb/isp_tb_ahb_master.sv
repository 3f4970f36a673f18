// AHB-Lite master that runs a list of single or pipelined transfers and checks the responses.
module isp_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic        hwrite,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;
  import isp_tb_pkg::*;

  localparam int DEPTH = 1100;

  // TRANSFER LIST
  logic [15:0] list_addr [DEPTH];
  logic        list_write [DEPTH];
  logic [31:0] list_wdata [DEPTH];
  logic [2:0]  list_size [DEPTH];
  logic [1:0]  list_trans [DEPTH];
  logic [31:0] list_rdata [DEPTH];
  int          list_outcome [DEPTH];
  int          list_waits [DEPTH];
  real         list_start [DEPTH];
  real         list_end [DEPTH];

  int          timeout_cycles = 3000;
  bit          verbose = 0;
  int          errors = 0;
  bit          busy = 0;
  longint      hcycle = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    hwrite = 0;
    htrans = HTRANS_IDLE;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
    for (int i = 0; i < DEPTH; i++) begin
      list_addr[i] = 0;
      list_write[i] = 0;
      list_wdata[i] = 0;
      list_size[i] = 3'd2;
      list_trans[i] = HTRANS_NONSEQ;
      list_rdata[i] = 0;
      list_outcome[i] = NOT_RUN;
      list_waits[i] = 0;
      list_start[i] = 0.0;
      list_end[i] = 0.0;
    end
  end

  initial verbose = $test$plusargs("verbose");

  always @(posedge hclk) hcycle <= hcycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL t=%0.3f ns host: %s", $realtime, text);
  endtask

  // LIST SET-UP
  task automatic set(int index, logic [15:0] addr, bit write, logic [31:0] wdata);
    list_addr[index] = addr;
    list_write[index] = write;
    list_wdata[index] = wdata;
    list_size[index] = 3'd2;
    list_trans[index] = HTRANS_NONSEQ;
  endtask

  // BUS DRIVE
  // Every bus output changes DRIVE_DELAY after the edge that the engine woke on. A plain nonblocking
  // drive after @(posedge hclk) in a task reaches the slave at that same edge in Verilator, which
  // would hand it the next address phase one cycle early.
  localparam realtime DRIVE_DELAY = 0.1ns;

  task automatic drive_idle();
    hsel <= #(DRIVE_DELAY) 0;
    htrans <= #(DRIVE_DELAY) HTRANS_IDLE;
    hwrite <= #(DRIVE_DELAY) 0;
  endtask

  task automatic drive_address(int index, bit sequential);
    hsel <= #(DRIVE_DELAY) 1;
    haddr <= #(DRIVE_DELAY) list_addr[index];
    hwrite <= #(DRIVE_DELAY) list_write[index];
    hsize <= #(DRIVE_DELAY) list_size[index];
    hburst <= #(DRIVE_DELAY) (sequential ? 3'd1 : 3'd0);
    if (list_trans[index] == HTRANS_NONSEQ && sequential) htrans <= #(DRIVE_DELAY) HTRANS_SEQ;
    else htrans <= #(DRIVE_DELAY) list_trans[index];
  endtask

  // TRANSFER ENGINE
  // Runs list entries 0 to count-1. Pipelined lists put the next address phase on the bus during
  // the current data phase, as a burst does; the first cycle of an ERROR response cancels it.
  task automatic run(int count, bit pipelined);
    int on_bus = -1;
    int in_data = -1;
    int next = 0;
    int waits = 0;
    int idle_waits = 0;
    bit error_first = 0;
    bit first_seen = 0;
    busy = 1;
    for (int i = 0; i < count; i++) begin
      list_outcome[i] = NOT_RUN;
      list_rdata[i] = 0;
    end
    if (!hresetn) begin
      for (int i = 0; i < count; i++) list_outcome[i] = ABORTED;
      busy = 0;
      return;
    end
    drive_address(0, 0);
    list_start[0] = $realtime;
    on_bus = 0;
    next = 1;
    forever begin
      @(posedge hclk);

      // An edge before the first drive reached the bus did not take it. The test is on the bus as the slave samples
      // it at this edge, not on the time of the drive: a drive due in the very time step of an edge reaches the
      // slave at that edge in Verilator, and a time test then missed an address phase that the slave took.
      if (!first_seen) begin
        if (!(hsel === 1'b1 && htrans === list_trans[0] && haddr === list_addr[0])) continue;
        first_seen = 1;
      end

      // reset cuts the list
      if (!hresetn) begin
        for (int i = 0; i < count; i++) begin
          if (list_outcome[i] == NOT_RUN) list_outcome[i] = ABORTED;
        end
        drive_idle();
        break;
      end

      // data phase
      if (in_data >= 0) begin
        if (!hreadyout) begin
          if (hresp) begin
            if (error_first) fail($sformatf("ERROR response of 0x%04h longer than two cycles", list_addr[in_data]));
            error_first = 1;
            if (on_bus >= 0) begin
              drive_idle();
              next = on_bus;
              on_bus = -1;
            end
          end else if (error_first) begin
            fail($sformatf("ERROR response of 0x%04h without its second cycle", list_addr[in_data]));
            error_first = 0;
          end
          waits++;
          if (waits > timeout_cycles) begin
            fail($sformatf("%s of 0x%04h hung for %0d hclk cycles", direction_name(list_write[in_data]),
                           list_addr[in_data], waits));
            list_outcome[in_data] = HUNG;
            drive_idle();
            break;
          end
          continue;
        end
        if (hresp && !error_first) fail($sformatf("one-cycle ERROR response of 0x%04h", list_addr[in_data]));
        if (!hresp && error_first) fail($sformatf("ERROR response of 0x%04h ended as OKAY", list_addr[in_data]));
        list_outcome[in_data] = hresp ? FAILED : OKAY;
        list_rdata[in_data] = hrdata;
        list_waits[in_data] = waits;
        list_end[in_data] = $realtime;
        if (verbose)
          $display("t=%0.3f ns host: %s 0x%04h %08h %s after %0d waits", $realtime, direction_name(list_write[in_data]),
                   list_addr[in_data], list_write[in_data] ? list_wdata[in_data] : list_rdata[in_data],
                   outcome_name(list_outcome[in_data]), waits);
        in_data = -1;
        waits = 0;
        error_first = 0;
      end else if (!hreadyout) begin
        idle_waits++;
        if (idle_waits == 1) fail("hreadyout low with no transfer in its data phase");
        if (idle_waits > timeout_cycles) begin
          if (on_bus >= 0) list_outcome[on_bus] = HUNG;
          drive_idle();
          break;
        end
        continue;
      end
      idle_waits = 0;

      // hready was high at this edge, so the address phase on the bus was taken
      if (on_bus >= 0) begin
        in_data = on_bus;
        on_bus = -1;
        hwdata <= #(DRIVE_DELAY) list_wdata[in_data];
      end
      if (next < count && (pipelined || in_data < 0)) begin
        drive_address(next, pipelined && next > 0 && list_addr[next] == list_addr[next - 1] + 16'd4);
        list_start[next] = $realtime;
        on_bus = next;
        next++;
      end else begin
        drive_idle();
      end
      if (in_data < 0 && on_bus < 0 && next >= count) break;
    end
    busy = 0;
  endtask

  // REQUESTS
  // Callers hand their list to one engine process, so that the engine is built once and not
  // copied into every caller.
  bit request = 0;
  int request_count = 0;
  bit request_pipelined = 0;

  initial begin
    forever begin
      wait (request);
      run(request_count, request_pipelined);
      request = 0;
    end
  end

  task automatic call(int count, bit pipelined);
    request_count = count;
    request_pipelined = pipelined;
    request = 1;
    wait (!request);
  endtask

  // SINGLE TRANSFERS
  task automatic access(logic [15:0] addr, bit write, logic [31:0] wdata, output logic [31:0] rdata,
                        output int outcome);
    set(0, addr, write, wdata);
    call(1, 0);
    rdata = list_rdata[0];
    outcome = list_outcome[0];
  endtask

  // RESPONSE RULES
  // ERROR is two cycles, and a slave in reset leaves the bus ready.
  logic last_hresp = 0;
  logic last_hreadyout = 1;
  logic last_hresetn = 1;

  always @(posedge hclk) begin
    if (hresetn && last_hresetn) begin
      if (last_hresp && !last_hreadyout && !(hresp && hreadyout)) fail("ERROR first cycle not followed by its second");
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout)) fail("ERROR second cycle without the first");
    end
    if (!hresetn && !last_hresetn && !hreadyout) fail("hreadyout low in hresetn");
    last_hresp <= hresp;
    last_hreadyout <= hreadyout;
    last_hresetn <= hresetn;
  end

endmodule
