// Scan shift testbench
`timescale 1ns / 1ps

module rmsc_scan_tb;

  localparam int CHAINS = 8;
  localparam int SRAMS = 10;
  localparam int MARKER_BITS = 12;
  localparam int TAIL_CYCLES = 8;
  localparam int PROGRESS_CYCLES = 500;
  localparam int REPORT_LIMIT = 10;
  localparam real PERIOD_NS = 5.0;

  logic        clk;
  logic        rst_n;
  logic [23:0] w_stream;
  logic [23:0] e_stream;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .w_stream (w_stream),
    .e_stream (e_stream),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Bits seen at scan_out before each edge
  logic [CHAINS-1:0] shifted_out [];
  int   flop_count;
  int   cycle_limit;
  int   cycles_run;
  int   failures;

  // SRAM enables, reported by the monitors bound into every macro model
  int sram_count;
  int enable_faults;

  function automatic void register_sram(input string name);
    sram_count++;
    $display("rmsc_scan_tb: watching %s", name);
  endfunction

  function automatic void report_enable(input string name, input logic value, input int cycle);
    enable_faults++;
    if (enable_faults <= REPORT_LIMIT) begin
      $display("rmsc_scan_tb: %s ce_in is %b with scan_en high, cycle %0d", name, value, cycle);
    end
  endfunction

  // Marker of a chain: runs of three that the 0011 pattern never holds, and the chain number
  function automatic logic [MARKER_BITS-1:0] marker(input int chain);
    logic [2:0] number;
    number = chain[2:0];
    return {3'b111, number[2], ~number[2], number[1], ~number[1], number[0], ~number[0], 3'b000};
  endfunction

  // Bit driven into a chain before edge t: the marker, then 0011 repeated
  function automatic logic stimulus(input int chain, input int t);
    logic [MARKER_BITS-1:0] word;
    word = marker(chain);
    if (t < MARKER_BITS) begin
      return word[MARKER_BITS - 1 - t];
    end
    return ((t - MARKER_BITS) % 4) >= 2;
  endfunction

  // Whether the chain's output from cycle delay on is its input delayed, inverted on odd lengths
  function automatic bit intact(input int chain, input int delay, output int first_bad);
    logic expected;
    for (int t = delay; t < cycles_run; t++) begin
      expected = stimulus(chain, t - delay) ^ delay[0];
      if (shifted_out[t][chain] !== expected) begin
        first_bad = t;
        return 1'b0;
      end
    end
    first_bad = -1;
    return 1'b1;
  endfunction

  // Whether the marker starts leaving the chain at cycle start
  function automatic bit marker_at(input int chain, input int start);
    for (int k = 0; k < MARKER_BITS; k++) begin
      if (shifted_out[start + k][chain] !== (stimulus(chain, k) ^ start[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fail(input string reason);
    failures++;
    $display("rmsc_scan_tb: FAIL  %s", reason);
  endtask

  // Run the shift
  initial begin
    int located [CHAINS];
    int lengths [CHAINS];
    int total;
    int shortest;
    int longest;
    bit done;

    clk = 1'b0;
    rst_n = 1'b1;
    w_stream = 24'h0;
    scan_en = 1'b1;
    scan_in = 8'h0;
    failures = 0;
    if (!$value$plusargs("flops=%d", flop_count) || flop_count < CHAINS) begin
      $display("rmsc_scan_tb: give the netlist's flop count as +flops=N");
      $display("SCAN SHIFT FAIL");
      $error("rmsc_scan_tb: no flop count");
      $finish;
    end

    // Allow a chain to hold every flop, and twice its length to flush it
    cycle_limit = 2 * (flop_count + MARKER_BITS) + TAIL_CYCLES;
    shifted_out = new[cycle_limit];
    foreach (located[chain]) begin
      located[chain] = -1;
    end
    $display("rmsc_scan_tb: %0d flops, %0d chains, shift period %0.1f ns, at most %0d cycles",
             flop_count, CHAINS, PERIOD_NS, cycle_limit);

    // Shift until every marker has left and its chain has emptied once more
    cycles_run = 0;
    done = 1'b0;
    while (!done && cycles_run < cycle_limit) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycles_run);
      end
      shifted_out[cycles_run] = scan_out;
      cycles_run++;

      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (located[chain] < 0 && cycles_run >= MARKER_BITS && marker_at(chain, cycles_run - MARKER_BITS)) begin
          located[chain] = cycles_run - MARKER_BITS;
          $display("rmsc_scan_tb: marker of chain %0d out after %0d cycles", chain, located[chain]);
        end
        if (located[chain] < 0 || cycles_run < 2 * located[chain] + MARKER_BITS + TAIL_CYCLES) begin
          done = 1'b0;
        end
      end
      if (cycles_run % PROGRESS_CYCLES == 0) begin
        $display("rmsc_scan_tb: cycle %0d", cycles_run);
      end

      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
    $display("rmsc_scan_tb: shifted %0d cycles", cycles_run);

    // Judge each chain on every delay at which its marker appears
    total = 0;
    shortest = flop_count;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int fits;
      int first_bad;
      int best_bad;

      fits = 0;
      best_bad = -1;
      lengths[chain] = -1;
      for (int delay = 1; delay + MARKER_BITS <= cycles_run; delay++) begin
        if (marker_at(chain, delay)) begin
          if (intact(chain, delay, first_bad)) begin
            fits++;
            lengths[chain] = delay;
          end else if (best_bad < 0) begin
            best_bad = first_bad;
          end
        end
      end
      if (fits == 1) begin
        $display("rmsc_scan_tb: chain %0d: %0d flops, pattern out intact%s over %0d cycles", chain,
                 lengths[chain], lengths[chain] % 2 ? " and inverted" : "", cycles_run - lengths[chain]);
        total += lengths[chain];
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end else if (fits > 1) begin
        fail($sformatf("chain %0d: pattern fits %0d chain lengths", chain, fits));
      end else if (best_bad >= 0) begin
        fail($sformatf("chain %0d: marker out after %0d cycles but pattern broken at cycle %0d (seen %b)",
                       chain, located[chain], best_bad, shifted_out[best_bad][chain]));
      end else begin
        fail($sformatf("chain %0d: marker never seen at scan_out[%0d] in %0d cycles", chain, chain, cycles_run));
      end
    end

    // Judge lengths, coverage and the SRAM enables
    if (failures == 0) begin
      if (longest - shortest > 1) begin
        fail($sformatf("chain lengths %0d to %0d differ by more than one flop", shortest, longest));
      end else begin
        $display("rmsc_scan_tb: chain lengths %0d to %0d, balanced within one flop", shortest, longest);
      end
      if (total != flop_count) begin
        fail($sformatf("chains hold %0d flops, the netlist %0d", total, flop_count));
      end else begin
        $display("rmsc_scan_tb: chains hold all %0d flops", total);
      end
    end
    if (sram_count != SRAMS) begin
      fail($sformatf("%0d SRAM enables watched, not %0d", sram_count, SRAMS));
    end
    if (enable_faults > 0) begin
      fail($sformatf("%0d SRAM enable events with scan_en high", enable_faults));
    end else begin
      $display("rmsc_scan_tb: ce_in of %0d SRAMs stayed low with scan_en high for %0d cycles",
               sram_count, cycles_run);
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL");
      $error("rmsc_scan_tb: %0d failures", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Watch every SRAM's enable
  bind fakeram_256x128 rmsc_scan_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
  bind fakeram7_64x256 rmsc_scan_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));
  bind fakeram7_128x64 rmsc_scan_enable_monitor u_enable_monitor (.clk(clk), .ce_in(ce_in));

endmodule
