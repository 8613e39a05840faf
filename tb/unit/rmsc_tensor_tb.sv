// Tensor unit testbench
module rmsc_tensor_tb;
  import rmsc_pkg::*;

  localparam int STRIPES = 6;
  localparam int ROWS_MAX = 36;
  localparam int COLUMNS = 1024;
  localparam int LATENCY = 9;
  localparam int PAIR_VALID_LATENCY = 5;

  // Events of the stimulus, one per cycle
  localparam int IDLE = 0;
  localparam int BEAT = 1;
  localparam int RESET = 2;

  typedef struct {
    int kind;
    int stripe;
    int row;
    int beat;
  } event_t;

  typedef struct {
    int edge_number;
    int stripe;
    int row;
    int column;
    logic [2:0] orientation;
    logic coherence;
    logic [2:0] phase;
    logic row_start;
    logic frame;
  } expected_t;

  logic clk = 1'b0;
  logic rst;
  logic scan_en;
  beat_t lb_beat;
  pixel_t [14:0][1:0] lb_column;
  logic [14:0][1:0] lb_column_flag;
  pixel_t [1:0] lb_pixel;
  logic [1:0] lb_flag;
  coherence_t stripe_coherence;
  logic s10_pair_valid;
  pair_t s14_pair;
  logic [2:0] s14_orientation;
  logic s14_coherence;
  logic [2:0] s14_phase;

  pixel_t image [STRIPES][ROWS_MAX][COLUMNS];
  logic flagged [STRIPES][ROWS_MAX][COLUMNS];
  coherence_t threshold [STRIPES];
  int row_phase [STRIPES];
  int column_phase [STRIPES];

  event_t events [$];
  coherence_t coherence_at [$];
  expected_t expected [$];
  int pair_valid_edges [$];
  int edge_number = 0;
  int errors = 0;
  int checked = 0;
  int coherent_count = 0;
  int orientation_count [8];

  rmsc_tensor dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lb_beat          (lb_beat),
    .lb_column        (lb_column),
    .lb_column_flag   (lb_column_flag),
    .lb_pixel         (lb_pixel),
    .lb_flag          (lb_flag),
    .stripe_coherence (stripe_coherence),
    .s10_pair_valid   (s10_pair_valid),
    .s14_pair         (s14_pair),
    .s14_orientation  (s14_orientation),
    .s14_coherence    (s14_coherence),
    .s14_phase        (s14_phase)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Clip a value to the pixel range
  function automatic pixel_t clip(int value);
    if (value < 0) begin
      return 10'd0;
    end
    if (value > 1023) begin
      return 10'd1023;
    end
    return pixel_t'(value);
  endfunction

  // Fill a stripe with tiles of oriented waves, noise, flat areas and full-scale edges
  function automatic void make_image(int stripe);
    for (int tile_row = 0; tile_row < ROWS_MAX; tile_row += 12) begin
      for (int tile_column = 0; tile_column < COLUMNS; tile_column += 48) begin
        int kind;
        int step_x;
        int step_y;
        int period;
        int amplitude;
        int offset;
        int noise;
        int flag_rate;
        kind = $urandom_range(0, 9);
        step_x = $urandom_range(0, 6) - 3;
        step_y = $urandom_range(0, 6) - 3;
        if (step_x == 0 && step_y == 0) begin
          step_x = 1;
        end
        period = $urandom_range(4, 40);
        amplitude = $urandom_range(20, 1023);
        offset = $urandom_range(0, 1023 - amplitude);
        noise = $urandom_range(0, 3) == 0 ? $urandom_range(1, 200) : $urandom_range(0, 4);
        flag_rate = $urandom_range(0, 7) == 0 ? 300 : 20;
        for (int row = tile_row; row < tile_row + 12 && row < ROWS_MAX; row++) begin
          for (int column = tile_column; column < tile_column + 48; column++) begin
            int value;
            int phase;
            case (kind)
              0, 1, 2, 3: begin
                phase = ((column * step_x + row * step_y) % (2 * period) + 2 * period) % (2 * period);
                value = offset + (phase < period ? phase : 2 * period - phase) * amplitude / period;
                value += $urandom_range(0, 2 * noise) - noise;
              end
              4: value = $urandom_range(0, 1023);
              5: value = offset + $urandom_range(0, 2 * noise) - noise;
              6: value = (column % 2 == 1) ? 1023 : 0;
              7: value = (row % 2 == 1) ? 1023 : 0;
              8: value = (row % 2 == column % 2) ? ((row % 2 == 1) ? 1023 : 0) : $urandom_range(0, 1023);
              default: value = offset + ((column / 2 + row / 2) % 2) * amplitude;
            endcase
            image[stripe][row][column] = clip(value);
            flagged[stripe][row][column] = $urandom_range(0, 999) < flag_rate;
          end
        end
      end
    end
  endfunction

  // Compute the class of a pair from its 7x7 bins
  function automatic void expected_class(int stripe, int r, int c, output logic [2:0] orientation, output logic coherence);
    longint sxx;
    longint syy;
    longint sxy;
    longint a_signed;
    longint b_signed;
    longint total;
    longint a;
    longint b;
    int r0;
    r0 = r - (r % 2);
    sxx = 0;
    syy = 0;
    sxy = 0;
    for (int row = r0 - 6; row <= r0 + 6; row += 2) begin
      for (int column = c - 6; column <= c + 6; column += 2) begin
        int p00;
        int p01;
        int p10;
        int p11;
        int gx;
        int gy;
        if (flagged[stripe][row][column] || flagged[stripe][row][column + 1] ||
            flagged[stripe][row + 1][column] || flagged[stripe][row + 1][column + 1]) begin
          continue;
        end
        p00 = int'(image[stripe][row][column]);
        p01 = int'(image[stripe][row][column + 1]);
        p10 = int'(image[stripe][row + 1][column]);
        p11 = int'(image[stripe][row + 1][column + 1]);
        gx = (p01 + p11) - (p00 + p10);
        gy = (p10 + p11) - (p00 + p01);
        sxx += longint'((gx * gx) >>> 4);
        syy += longint'((gy * gy) >>> 4);
        sxy += longint'((gx * gy) >>> 5);
      end
    end
    a_signed = sxx - syy;
    b_signed = 4 * sxy;
    total = sxx + syy;
    a = a_signed < 0 ? -a_signed : a_signed;
    b = b_signed < 0 ? -b_signed : b_signed;
    if (128 * b < 53 * a) begin
      orientation = a_signed >= 0 ? 3'd0 : 3'd4;
    end else if (128 * a < 53 * b) begin
      orientation = b_signed >= 0 ? 3'd2 : 3'd6;
    end else if (a_signed >= 0 && b_signed >= 0) begin
      orientation = 3'd1;
    end else if (a_signed < 0 && b_signed >= 0) begin
      orientation = 3'd3;
    end else if (a_signed < 0) begin
      orientation = 3'd5;
    end else begin
      orientation = 3'd7;
    end
    coherence = (256 * (a_signed * a_signed + b_signed * b_signed) >= longint'(threshold[stripe].ratio) * total * total)
              && (total >= longint'(threshold[stripe].floor));
  endfunction

  // Plan the rows of one stripe; idle_rate is in percent
  function automatic void plan_stripe(int stripe, int rows, int last_beats, int idle_rate, int full_rows);
    for (int row = 0; row < rows; row++) begin
      for (int beat = 0; beat < 512; beat++) begin
        if (row == rows - 1 && beat >= last_beats) begin
          break;
        end
        if (row >= full_rows) begin
          while ($urandom_range(0, 99) < idle_rate) begin
            events.push_back('{IDLE, 0, 0, 0});
          end
          if (beat == 0 && $urandom_range(0, 3) == 0) begin
            repeat ($urandom_range(1, 20)) events.push_back('{IDLE, 0, 0, 0});
          end
        end
        events.push_back('{BEAT, stripe, row, beat});
      end
    end
  endfunction

  // Drive an idle cycle with junk on every field but valid
  task automatic drive_idle();
    lb_beat = $bits(beat_t)'($urandom);
    lb_beat.valid = 1'b0;
    for (int i = 0; i < 15; i++) begin
      lb_column[i] = {pixel_t'($urandom), pixel_t'($urandom)};
      lb_column_flag[i] = 2'($urandom);
    end
    lb_pixel = {pixel_t'($urandom), pixel_t'($urandom)};
    lb_flag = 2'($urandom);
  endtask

  // Drive one pixel beat and note the pair it completes
  task automatic drive_beat(event_t beat_event);
    int stripe;
    int row;
    int beat;
    expected_t pair;
    stripe = beat_event.stripe;
    row = beat_event.row;
    beat = beat_event.beat;
    lb_beat.valid = 1'b1;
    lb_beat.row_start = beat == 0;
    lb_beat.stripe_start = beat == 0 && row == 0;
    lb_beat.beat = 9'(beat);
    lb_beat.row_odd = row % 2 == 1;
    lb_beat.row_one = row == 1;
    lb_beat.row_early = row < 15;
    lb_beat.pair_valid = row >= 15 && beat >= 7;
    lb_beat.pair_row_start = row >= 15 && beat == 7;
    lb_beat.pair_frame = row == 15 && beat == 7;
    lb_beat.pair_py = 6'((row - 7 + row_phase[stripe] + 64) % 64);
    lb_beat.pair_px = 6'((2 * beat - 6 + column_phase[stripe] + 64) % 64);
    for (int i = 0; i < 15; i++) begin
      for (int k = 0; k < 2; k++) begin
        if (row - 15 + i >= 0) begin
          lb_column[i][k] = image[stripe][row - 15 + i][2 * beat + k];
          lb_column_flag[i][k] = flagged[stripe][row - 15 + i][2 * beat + k];
        end else begin
          lb_column[i][k] = pixel_t'($urandom);
          lb_column_flag[i][k] = 1'($urandom);
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      lb_pixel[k] = image[stripe][row][2 * beat + k];
      lb_flag[k] = flagged[stripe][row][2 * beat + k];
    end
    if (lb_beat.pair_valid) begin
      pair.edge_number = edge_number + 1 + LATENCY;
      pair.stripe = stripe;
      pair.row = row - 7;
      pair.column = 2 * beat - 6;
      expected_class(stripe, pair.row, pair.column, pair.orientation, pair.coherence);
      pair.phase = {lb_beat.pair_py[1:0], lb_beat.pair_px[1]};
      pair.row_start = lb_beat.pair_row_start;
      pair.frame = lb_beat.pair_frame;
      expected.push_back(pair);
      pair_valid_edges.push_back(edge_number + 1 + PAIR_VALID_LATENCY);
    end
  endtask

  // Compare the outputs after each edge
  task automatic check_outputs();
    if ($isunknown(s14_pair.valid) || $isunknown(s10_pair_valid)) begin
      errors++;
      $display("ERROR edge %0d: unknown pair valid", edge_number);
      return;
    end
    if (s10_pair_valid) begin
      if (pair_valid_edges.size() == 0 || pair_valid_edges[0] != edge_number) begin
        errors++;
        $display("ERROR edge %0d: unexpected s10_pair_valid", edge_number);
      end else begin
        void'(pair_valid_edges.pop_front());
      end
    end else if (pair_valid_edges.size() != 0 && pair_valid_edges[0] == edge_number) begin
      errors++;
      $display("ERROR edge %0d: missing s10_pair_valid", edge_number);
      void'(pair_valid_edges.pop_front());
    end
    if (s14_pair.valid) begin
      expected_t pair;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR edge %0d: pair with none expected", edge_number);
        return;
      end
      pair = expected.pop_front();
      checked++;
      if (pair.edge_number != edge_number) begin
        errors++;
        $display("ERROR edge %0d: pair stripe %0d r %0d c %0d expected at edge %0d",
                 edge_number, pair.stripe, pair.row, pair.column, pair.edge_number);
      end
      if (s14_orientation !== pair.orientation || s14_coherence !== pair.coherence ||
          s14_phase !== pair.phase || s14_pair.row_start !== pair.row_start || s14_pair.frame !== pair.frame) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR edge %0d: stripe %0d r %0d c %0d got o %0d h %0d q %0d row %0d frame %0d, expected o %0d h %0d q %0d row %0d frame %0d",
                   edge_number, pair.stripe, pair.row, pair.column,
                   s14_orientation, s14_coherence, s14_phase, s14_pair.row_start, s14_pair.frame,
                   pair.orientation, pair.coherence, pair.phase, pair.row_start, pair.frame);
        end
      end
      coherent_count += int'(pair.coherence);
      orientation_count[pair.orientation]++;
    end else if (expected.size() != 0 && expected[0].edge_number == edge_number) begin
      errors++;
      $display("ERROR edge %0d: missing pair stripe %0d r %0d c %0d", edge_number, expected[0].stripe,
               expected[0].row, expected[0].column);
      void'(expected.pop_front());
    end
  endtask

  initial begin
    int seed;
    int last_stripe;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rmsc_tensor_tb: seed %0d", seed);

    // Make the stripes and their registers
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      make_image(stripe);
      threshold[stripe].ratio = 8'($urandom);
      threshold[stripe].floor = 16'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 4000));
      row_phase[stripe] = 2 * $urandom_range(0, 31);
      column_phase[stripe] = 2 * $urandom_range(0, 31);
    end
    threshold[0].ratio = 8'd64;
    threshold[0].floor = 16'd256;
    threshold[1].ratio = 8'd200;
    threshold[1].floor = 16'd0;

    // Plan full rate, back to back, an aborted stripe, sparse beats and a reset in mid-stripe
    repeat (4) events.push_back('{RESET, 0, 0, 0});
    repeat (3) events.push_back('{IDLE, 0, 0, 0});
    plan_stripe(0, 34, 512, 30, 20);
    plan_stripe(1, 20, 512, 0, 20);
    repeat (40) events.push_back('{IDLE, 0, 0, 0});
    plan_stripe(2, 20, 300, 10, 0);
    plan_stripe(3, 17, 512, 60, 0);
    plan_stripe(4, 19, 200, 20, 0);
    repeat (3) events.push_back('{RESET, 0, 0, 0});
    plan_stripe(5, 18, 512, 25, 16);
    repeat (30) events.push_back('{IDLE, 0, 0, 0});

    // Change the thresholds two cycles before each stripe's first beat reaches the tensor
    last_stripe = 0;
    for (int k = 0; k < events.size(); k++) begin
      if (k + 2 < events.size() && events[k + 2].kind == BEAT && events[k + 2].row == 0 && events[k + 2].beat == 0) begin
        last_stripe = events[k + 2].stripe;
      end
      coherence_at.push_back(threshold[last_stripe]);
    end
    $display("rmsc_tensor_tb: %0d cycles planned", events.size());

    // Run the events
    scan_en = 1'b0;
    rst = 1'b1;
    drive_idle();
    stripe_coherence = coherence_at[0];
    for (int k = 0; k < events.size(); k++) begin
      @(negedge clk);
      check_outputs();
      stripe_coherence = coherence_at[k];
      rst = events[k].kind == RESET;
      if (events[k].kind == RESET) begin
        drive_idle();
        expected.delete();
        pair_valid_edges.delete();
      end else if (events[k].kind == IDLE) begin
        drive_idle();
      end else begin
        drive_beat(events[k]);
        if (events[k].beat == 0 && events[k].row % 8 == 0) begin
          $display("rmsc_tensor_tb: stripe %0d row %0d, %0d pairs checked, %0d errors",
                   events[k].stripe, events[k].row, checked, errors);
        end
      end
    end
    @(negedge clk);
    check_outputs();
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR: %0d pairs never came out", expected.size());
    end
    $display("rmsc_tensor_tb: %0d pairs checked, %0d coherent, orientations %0d %0d %0d %0d %0d %0d %0d %0d",
             checked, coherent_count, orientation_count[0], orientation_count[1], orientation_count[2],
             orientation_count[3], orientation_count[4], orientation_count[5], orientation_count[6],
             orientation_count[7]);
    if (errors != 0 || checked == 0) begin
      $display("rmsc_tensor_tb: FAIL, %0d errors", errors);
      $fatal(1, "rmsc_tensor_tb failed");
    end
    $display("rmsc_tensor_tb: PASS");
    $finish;
  end

endmodule
