// Sundial-RMSC top-level testbench
`timescale 1ns / 1ps

module rmsc_tb;

  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_PAIRS = 1 << 20;
  localparam int RESET_CYCLES = 4;
  localparam int TAIL_CYCLES = 64;
  localparam int LATENCY_BOUND = 40;
  localparam int MISMATCH_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 10000;
  localparam int WATCHDOG_CYCLES = 1000;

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

  // Case files: word 0 holds the count
  logic [31:0] input_words [0:MAX_CYCLES + 1];
  logic [55:0] output_words [0:MAX_PAIRS + 1];

  string case_name;
  real   period_ns;
  int    high_ps;
  int    low_ps;
  int    cycle_count;
  int    pair_count;
  real   watchdog_ns;

  // Checker state
  int    pair_index;
  int    missing_index;
  int    latency;
  bit    latency_known;
  int    mismatch_count;
  int    first_pixel_cycle;
  int    last_pixel_cycle;
  int    pixel_beats;
  int    first_pair_cycle;
  int    last_pair_cycle;

  function automatic string describe(input logic [23:0] beat);
    return $sformatf("p0=%4d p1=%4d valid=%b packet=%b frame=%b row=%b (%06h)",
                     beat[9:0], beat[19:10], beat[23], beat[22], beat[21], beat[20], beat);
  endfunction

  task automatic finish_failed(input string reason);
    $display("rmsc_tb: case %s failed: %s", case_name, reason);
    $display("BENCH FAIL");
    $error("rmsc_tb: %s", reason);
    $finish;

    // Hold this process, because Verilator runs on to the next delay after $finish
    forever #1;
  endtask

  task automatic mismatch(input int cycle, input string what, input int index,
                          input logic [55:0] expected, input logic [23:0] got, input bit show_expected);
    mismatch_count++;
    $display("rmsc_tb: mismatch %0d at cycle %0d: %s", mismatch_count, cycle, what);
    if (show_expected) begin
      $display("  expected pair %0d (completing cycle %0d): %s", index, expected[55:24], describe(expected[23:0]));
    end
    $display("  got %s", describe(got));
    if (mismatch_count >= MISMATCH_LIMIT) begin
      finish_failed($sformatf("stopped after %0d mismatches", mismatch_count));
    end
  endtask

  // Compare the east beat of one observation cycle
  task automatic observe(input int cycle);
    logic [23:0] beat;
    logic [55:0] expected;
    int          due;
    bit          pending;

    beat = e_stream;
    pending = pair_index < pair_count;
    expected = pending ? output_words[pair_index + 1] : 56'd0;
    due = int'(expected[55:24]);

    if ($isunknown(beat)) begin
      mismatch(cycle, "unknown bits on e_stream", pair_index, expected, beat, pending);
      if (pending && latency_known && cycle >= due + latency) begin
        pair_index++;
      end
    end else if (!beat[23]) begin
      if (beat != 24'h0) begin
        mismatch(cycle, "idle beat is not all zeros", pair_index, expected, beat, 1'b0);
      end
      if (pending && latency_known && cycle >= due + latency) begin
        mismatch(cycle, $sformatf("pair missing, due at latency %0d", latency), pair_index, expected, beat, 1'b1);
        missing_index = pair_index;
        pair_index++;
      end else if (pending && !latency_known && cycle - due > LATENCY_BOUND) begin
        mismatch(cycle, $sformatf("no pair within %0d cycles of its completing beat", LATENCY_BOUND),
                 pair_index, expected, beat, 1'b1);
        pair_index++;
      end
    end else if (beat[22]) begin
      mismatch(cycle, "packet flag set on an east beat", pair_index, expected, beat, pending);
    end else if (!pending) begin
      mismatch(cycle, $sformatf("extra beat after all %0d pairs", pair_count), pair_index, expected, beat, 1'b0);
    end else if (!latency_known) begin
      latency = cycle - due;
      latency_known = 1'b1;
      $display("rmsc_tb: first pair at cycle %0d, latency %0d cycles", cycle, latency);
      if (latency < 1 || latency > LATENCY_BOUND) begin
        mismatch(cycle, $sformatf("latency %0d outside 1 to %0d", latency, LATENCY_BOUND),
                 pair_index, expected, beat, 1'b1);
      end else if (beat != expected[23:0]) begin
        mismatch(cycle, "wrong pair", pair_index, expected, beat, 1'b1);
      end
      first_pair_cycle = cycle;
      last_pair_cycle = cycle;
      pair_index++;
    end else if (cycle == due + latency) begin
      if (beat == expected[23:0]) begin
        missing_index = -1;
      end else if (pair_index > 0 && beat == output_words[pair_index][23:0]) begin
        mismatch(cycle, $sformatf("latency varies: pair %0d came at %0d, first pair %0d", pair_index - 1,
                                  cycle - int'(output_words[pair_index][55:24]), latency),
                 pair_index, expected, beat, 1'b1);
      end else begin
        mismatch(cycle, "wrong pair", pair_index, expected, beat, 1'b1);
      end
      last_pair_cycle = cycle;
      pair_index++;
    end else if (beat == expected[23:0]) begin
      mismatch(cycle, $sformatf("latency varies: %0d, first pair %0d", cycle - due, latency),
               pair_index, expected, beat, 1'b1);
      pair_index++;
    end else if (missing_index >= 0 && beat == output_words[missing_index + 1][23:0]) begin
      mismatch(cycle, $sformatf("latency varies: pair %0d came at %0d, first pair %0d", missing_index,
                                cycle - int'(output_words[missing_index + 1][55:24]), latency),
               pair_index, expected, beat, 1'b0);
      missing_index = -1;
    end else begin
      mismatch(cycle, $sformatf("unexpected beat, next pair due at cycle %0d", due + latency),
               pair_index, expected, beat, 1'b1);
    end
  endtask

  // Load one case
  task automatic load_case();
    string input_path;
    string output_path;
    int    file;

    input_path = {"tests/cases/", case_name, ".in.hex"};
    output_path = {"tests/cases/", case_name, ".out.hex"};
    file = $fopen(input_path, "r");
    if (file == 0) begin
      finish_failed({"cannot open ", input_path});
    end
    $fclose(file);
    file = $fopen(output_path, "r");
    if (file == 0) begin
      finish_failed({"cannot open ", output_path});
    end
    $fclose(file);

    // Mark the counts so that an empty file is caught
    input_words[0] = '1;
    output_words[0] = '1;
    $readmemh(input_path, input_words);
    $readmemh(output_path, output_words);
    if ($isunknown(input_words[0]) || input_words[0] == 0 || input_words[0] > MAX_CYCLES) begin
      finish_failed($sformatf("%s holds no cycle count from 1 to %0d", input_path, MAX_CYCLES));
    end
    if ($isunknown(output_words[0]) || output_words[0] > 56'(MAX_PAIRS)) begin
      finish_failed($sformatf("%s holds no pair count up to %0d", output_path, MAX_PAIRS));
    end
    cycle_count = int'(input_words[0]);
    pair_count = int'(output_words[0]);

    // Read again over marks at the count and one past it to check the length
    // No word of either format has all bits set, so the marks cannot be data.
    input_words[cycle_count] = '1;
    input_words[cycle_count + 1] = '1;
    if (pair_count > 0) begin
      output_words[pair_count] = '1;
    end
    output_words[pair_count + 1] = '1;
    $readmemh(input_path, input_words);
    $readmemh(output_path, output_words);
    if (input_words[cycle_count] === '1 || input_words[cycle_count + 1] !== '1) begin
      finish_failed($sformatf("%s does not hold %0d words after its count", input_path, cycle_count));
    end
    if ((pair_count > 0 && output_words[pair_count] === '1) || output_words[pair_count + 1] !== '1) begin
      finish_failed($sformatf("%s does not hold %0d words after its count", output_path, pair_count));
    end
  endtask

  // Drive one input word for one cycle
  task automatic drive(input int cycle);
    logic [31:0] word;

    word = (cycle < cycle_count) ? input_words[cycle + 1] : 32'h0100_0000;
    rst_n = word[24];
    w_stream = word[23:0];
    if (word[24] && word[23] && !word[22]) begin
      if (pixel_beats == 0) begin
        first_pixel_cycle = cycle;
      end
      last_pixel_cycle = cycle;
      pixel_beats++;
    end
  endtask

  // Run the case
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    w_stream = 24'h0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    pair_index = 0;
    missing_index = -1;
    latency = 0;
    latency_known = 1'b0;
    mismatch_count = 0;
    first_pixel_cycle = 0;
    last_pixel_cycle = 0;
    pixel_beats = 0;
    first_pair_cycle = 0;
    last_pair_cycle = 0;
    cycle_count = 0;
    pair_count = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    if (high_ps < 1) begin
      finish_failed($sformatf("period %f ns is too short", period_ns));
    end

    load_case();
    $display("rmsc_tb: case %s, %0d cycles, %0d pairs expected, period %0d ps",
             case_name, cycle_count, pair_count, high_ps + low_ps);
    watchdog_ns = (cycle_count + RESET_CYCLES + WATCHDOG_CYCLES) * (high_ps + low_ps) * 0.001;

    // Watch simulated time
    fork
      begin
        #(watchdog_ns);
        $display("rmsc_tb: watchdog expired after %0d cycles", cycle_count + WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $fatal(1, "rmsc_tb: watchdog expired");
      end
    join_none

    // Reset before cycle 0 so that the first word meets a known state
    for (int cycle = -RESET_CYCLES; cycle < cycle_count + TAIL_CYCLES; cycle++) begin
      #(low_ps * 0.001);
      clk = 1'b1;
      #(high_ps * 0.001);
      clk = 1'b0;
      if (cycle >= 0) begin
        observe(cycle);
        drive(cycle);
        if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
          $display("rmsc_tb: cycle %0d of %0d, %0d pairs seen", cycle, cycle_count, pair_index);
        end
      end
    end

    // Judge the run
    if (pair_index < pair_count) begin
      mismatch(cycle_count + TAIL_CYCLES, $sformatf("run ended with %0d of %0d pairs seen", pair_index, pair_count),
               pair_index, output_words[pair_index + 1], 24'h0, 1'b1);
    end
    if (mismatch_count > 0) begin
      finish_failed($sformatf("%0d mismatches", mismatch_count));
    end
    if (latency_known) begin
      $display("rmsc_tb: case %s passed, %0d cycles, %0d pairs matched in cycles %0d to %0d, latency %0d cycles",
               case_name, cycle_count, pair_count, first_pair_cycle, last_pair_cycle, latency);
      $display("FIGURE latency_cycles %0d", latency);
    end else begin
      $display("rmsc_tb: case %s passed, %0d cycles, no pairs expected and none seen", case_name, cycle_count);
    end
    if (case_name == "workload" && pixel_beats > 0) begin
      $display("FIGURE sustained_px_per_clk %0.6f",
               $floor(2.0e6 * pixel_beats / (last_pixel_cycle - first_pixel_cycle + 1)) / 1.0e6);
    end
    $display("FIGURE cycles %0d", cycle_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
