// Interpolator unit testbench
module rmsc_interp_tb;
  import rmsc_pkg::*;

  localparam int PAIRS = 6000;
  localparam int ENTRY_DELAY = 7;
  localparam int OUTPUT_DELAY = 5;

  typedef pixel_t [1:0][TAPS-1:0] taps_t;

  typedef struct {
    int edge_number;
    pixel_t [1:0] pixel;
    logic row_start;
    logic frame;
  } expected_t;

  typedef struct {
    int edge_number;
    logic [255:0] entry;
    logic row_start;
    logic frame;
  } entry_t;

  logic clk = 1'b0;
  logic rst;
  logic scan_en;
  taps_t taps;
  logic s10_pair_valid;
  pair_t s17_pair;
  logic [255:0] s17_entry;
  pair_t s22_pair;
  pixel_t [1:0] s22_pixel;

  entry_t entries [$];
  expected_t expected [$];
  int edge_number = 0;
  int errors = 0;
  int checked = 0;
  int clipped_low = 0;
  int clipped_high = 0;
  int rounding_edges = 0;

  rmsc_interp dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .taps           (taps),
    .s10_pair_valid (s10_pair_valid),
    .s17_pair       (s17_pair),
    .s17_entry      (s17_entry),
    .s22_pair       (s22_pair),
    .s22_pixel      (s22_pixel)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Compute one output pixel as the specification states it
  function automatic pixel_t interpolate(taps_t pair_taps, logic [255:0] entry, int pixel, ref int low, ref int high, ref int edges);
    int accumulator;
    int value;
    accumulator = 0;
    for (int t = 0; t < TAPS; t++) begin
      accumulator += int'(pair_taps[pixel][t]) * int'($signed(entry[128 * pixel + 8 * t +: 8]));
    end
    if (((accumulator + 64) & 127) == 0 || ((accumulator + 64) & 127) == 127) begin
      edges++;
    end
    value = (accumulator + 64) >>> 7;
    if (value < 0) begin
      low++;
      return 10'd0;
    end
    if (value > 1023) begin
      high++;
      return 10'd1023;
    end
    return pixel_t'(value);
  endfunction

  // Draw taps, mostly random, sometimes all at one end of the range
  function automatic taps_t draw_taps();
    taps_t drawn;
    int style;
    style = $urandom_range(0, 5);
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int t = 0; t < TAPS; t++) begin
        case (style)
          0: drawn[pixel][t] = 10'd1023;
          1: drawn[pixel][t] = pixel_t'($urandom_range(1000, 1023));
          2: drawn[pixel][t] = pixel_t'($urandom_range(0, 3));
          default: drawn[pixel][t] = pixel_t'($urandom);
        endcase
      end
    end
    return drawn;
  endfunction

  // Draw an entry: random weights, extreme weights, or a kernel that sums to 128
  function automatic logic [255:0] draw_entry();
    logic [255:0] entry;
    int style;
    int remaining;
    entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    style = $urandom_range(0, 5);
    for (int pixel = 0; pixel < 2; pixel++) begin
      remaining = 128;
      for (int t = 0; t < TAPS; t++) begin
        case (style)
          0: entry[128 * pixel + 8 * t +: 8] = 8'sd127;
          1: entry[128 * pixel + 8 * t +: 8] = -8'sd128;
          2, 3, 4: begin
            int weight;
            weight = (t == TAPS - 1) ? remaining : $urandom_range(0, 20) - 6;
            if (weight > 127 || weight < -128) begin
              weight = 0;
            end
            entry[128 * pixel + 8 * t +: 8] = 8'(weight);
            remaining -= weight;
          end
          default: ;
        endcase
      end
    end
    return entry;
  endfunction

  initial begin
    int seed;
    int sent;
    int idle_rate;
    bit reset_done;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rmsc_interp_tb: seed %0d, TAPS %0d", seed, TAPS);

    scan_en = 1'b0;
    rst = 1'b1;
    s10_pair_valid = 1'b0;
    s17_pair = '0;
    s17_entry = '0;
    taps = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    sent = 0;
    idle_rate = 0;
    reset_done = 1'b0;
    while (sent < PAIRS || entries.size() != 0 || expected.size() != 0) begin
      @(negedge clk);

      // Check the output pixels
      if ($isunknown(s22_pair.valid)) begin
        errors++;
        $display("ERROR edge %0d: unknown pair valid", edge_number);
      end else if (s22_pair.valid) begin
        expected_t pair;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR edge %0d: pair with none expected", edge_number);
        end else begin
          pair = expected.pop_front();
          checked++;
          if (pair.edge_number != edge_number || s22_pixel !== pair.pixel ||
              s22_pair.row_start !== pair.row_start || s22_pair.frame !== pair.frame) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR edge %0d: got %0d %0d row %0d frame %0d, expected %0d %0d row %0d frame %0d at edge %0d",
                       edge_number, s22_pixel[0], s22_pixel[1], s22_pair.row_start, s22_pair.frame,
                       pair.pixel[0], pair.pixel[1], pair.row_start, pair.frame, pair.edge_number);
            end
          end
        end
      end else if (expected.size() != 0 && expected[0].edge_number == edge_number) begin
        errors++;
        $display("ERROR edge %0d: missing pair", edge_number);
        void'(expected.pop_front());
      end

      // Reset once in mid-traffic; pairs in flight are lost
      if (sent == PAIRS / 2 && !reset_done) begin
        reset_done = 1'b1;
        rst = 1'b1;
        s10_pair_valid = 1'b0;
        s17_pair = '0;
        entries.delete();
        expected.delete();
        $display("rmsc_interp_tb: reset in mid-traffic after %0d pairs", sent);
        continue;
      end
      rst = 1'b0;

      // Present the entry of the pair that reaches S17 now
      s17_pair = '0;
      s17_entry = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (entries.size() != 0 && entries[0].edge_number == edge_number) begin
        entry_t pair;
        pair = entries.pop_front();
        s17_pair.valid = 1'b1;
        s17_pair.row_start = pair.row_start;
        s17_pair.frame = pair.frame;
        s17_entry = pair.entry;
      end

      // Send the next pair's taps at S10, or an idle cycle with junk taps
      if (sent % 1000 == 0) begin
        idle_rate = $urandom_range(0, 2) * 30;
      end
      taps = draw_taps();
      s10_pair_valid = sent < PAIRS && $urandom_range(0, 99) >= idle_rate;
      if (s10_pair_valid) begin
        entry_t pair_entry;
        expected_t pair;
        pair_entry.edge_number = edge_number + ENTRY_DELAY;
        pair_entry.entry = draw_entry();
        pair_entry.row_start = 1'($urandom);
        pair_entry.frame = 1'($urandom);
        entries.push_back(pair_entry);
        pair.edge_number = edge_number + ENTRY_DELAY + OUTPUT_DELAY;
        pair.pixel[0] = interpolate(taps, pair_entry.entry, 0, clipped_low, clipped_high, rounding_edges);
        pair.pixel[1] = interpolate(taps, pair_entry.entry, 1, clipped_low, clipped_high, rounding_edges);
        pair.row_start = pair_entry.row_start;
        pair.frame = pair_entry.frame;
        expected.push_back(pair);
        sent++;
        if (sent % 1000 == 0) begin
          $display("rmsc_interp_tb: %0d pairs sent, %0d checked, %0d errors", sent, checked, errors);
        end
      end
    end

    $display("rmsc_interp_tb: %0d pairs checked, %0d pixels clipped low, %0d high, %0d at a rounding edge",
             checked, clipped_low, clipped_high, rounding_edges);
    if (errors != 0 || checked == 0 || clipped_low == 0 || clipped_high == 0 || rounding_edges == 0) begin
      $display("rmsc_interp_tb: FAIL, %0d errors", errors);
      $fatal(1, "rmsc_interp_tb failed");
    end
    $display("rmsc_interp_tb: PASS");
    $finish;
  end

endmodule
