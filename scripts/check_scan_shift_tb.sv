// Scan shift through every chain of the stitched netlist, checked at scan_out against the chain's length.
`timescale 1ns / 1ps

module check_scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int EXTRA_BITS = 64;               // bits compared beyond each chain's length
  localparam int MAX_LENGTH = 8192;
  localparam real HALF_PERIOD = 20.0;           // 25 MHz, both clocks in phase as the tester drives them

  // CLOCKS
  logic clk = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  // DESIGN IN SHIFT MODE
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  pauillac_isp dut (
    .clk      (clk),
    .hclk     (clk),
    .rst_n    (1'b1),
    .hresetn  (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN LENGTHS
  // Read from the flow's chain report: a header line, then one line a chain with its index, clock and flop count.
  int length [CHAINS];
  int listed = 0;
  int longest = 0;

  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    string clock;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain report %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", chain, clock, flops) == 3) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
          $fatal(1, "chain report line not understood: %s", line);
        end
        length[chain] = flops;
        listed++;
        if (flops > longest) begin
          longest = flops;
        end
      end
    end
    $fclose(file);
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a chain that is one flop short or long, or crosses into
  // another chain, gives a mismatch.
  bit pattern [CHAINS][];
  logic observed [CHAINS][];

  function automatic bit next_bit(ref logic [31:0] state);
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state[0];
  endfunction

  // Delay after which the pattern comes out, matched over the last half of the extra bits, or -1.
  function automatic int found_delay(int chain, int cycles);
    int window = EXTRA_BITS / 2;
    for (int delay = 1; delay <= cycles - window + 1; delay++) begin
      bit same = 1'b1;
      for (int cycle = cycles - window; cycle < cycles && same; cycle++) begin
        same = observed[chain][cycle] === logic'(pattern[chain][cycle - delay + 1]);
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic report(logic ok, string text);
    if (ok) begin
      passed++;
      $display("PASS  %s", text);
    end else begin
      failed++;
      $display("FAIL  %s", text);
    end
  endtask

  // SHIFT
  // After rising edge j the last flop of a chain of L flops holds the bit that entered at edge j - L + 1, so the
  // output is read at the falling edge and compared from edge L - 1 on.
  initial begin
    string path;
    int cycles;
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain report given (+chains=FILE)");
    end
    read_chains(path);
    cycles = longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      observed[chain] = new[cycles];
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        pattern[chain][bit_index] = next_bit(state);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    report(listed == CHAINS, $sformatf("chain report %s: %0d chains listed, %0d expected", path, listed, CHAINS));
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      if (length[chain] == 0) begin
        report(1'b0, $sformatf("chain %0d: not in the chain report", chain));
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== logic'(pattern[chain][cycle - length[chain] + 1])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        report(1'b1, $sformatf("chain %0d: %0d flops, %0d bits out after exactly %0d cycles", chain, length[chain],
                               cycles - length[chain] + 1, length[chain]));
      end else begin
        automatic int delay = found_delay(chain, cycles);
        report(1'b0, $sformatf("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d (%b); %s", chain,
                               length[chain], mismatches, cycles - length[chain] + 1, first,
                               observed[chain][first],
                               delay < 0 ? "the pattern does not come out" :
                                           $sformatf("the pattern comes out after %0d cycles", delay)));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
