// Window unit testbench
module rmsc_window_tb;
  import rmsc_pkg::*;

  `include "rmsc_taps.svh"

  localparam int ROWS_PER_STRIPE = 24;
  localparam int FIRST_PAIR_ROW = 15;
  localparam int FIRST_PAIR_BEAT = 7;
  localparam int LATENCY = 6;
  localparam int POSITIONS = 32;
  localparam int REPORT_EVERY = 5000;

  logic                   clk;
  logic                   rst;
  logic                   scan_en;
  beat_t                  lb_beat;
  pixel_t [14:0][1:0]     lb_column;
  logic   [14:0][1:0]     lb_column_flag;
  pixel_t [1:0]           lb_pixel;
  logic   [1:0]           lb_flag;
  pixel_t [1:0][TAPS-1:0] taps;

  rmsc_window u_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lb_beat        (lb_beat),
    .lb_column      (lb_column),
    .lb_column_flag (lb_column_flag),
    .lb_pixel       (lb_pixel),
    .lb_flag        (lb_flag),
    .taps           (taps)
  );

  // Clock and cycle count
  int cycle = 0;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stripe settings
  int stripes = 3;
  int row_phase;
  int col_phase;
  int flag_percent;
  int value_mode;
  int idle_percent;

  // Last eight taken columns, oldest first
  pixel_t history_pixel [8][16][2];
  logic   history_flag  [8][16][2];

  // Expected taps and the cycle that they are due in
  pixel_t [1:0][TAPS-1:0] expected_queue [$];
  int                     due_queue [$];

  // Results
  int errors = 0;
  int pairs_checked = 0;
  int pairs_lost = 0;
  int patched_by_count [17];
  int pairs_by_position [POSITIONS];

  function automatic pixel_t random_pixel();
    case (value_mode)
      0: return pixel_t'($urandom_range(0, 1023));
      1: return pixel_t'(1023 - $urandom_range(0, 3));
      2: return pixel_t'($urandom_range(0, 3));
      default: return $urandom_range(0, 1) == 1 ? pixel_t'(1023) : pixel_t'(0);
    endcase
  endfunction

  function automatic logic random_flag();
    return $urandom_range(0, 99) < flag_percent;
  endfunction

  // Compute a pair's patched taps from the window
  function automatic void expect_pair(input int py, input int px, output pixel_t [1:0][TAPS-1:0] result);
    pixel_t window_pixel [16][16];
    logic   window_flag  [16][16];
    int     group_sum    [5][5];
    int     group_count  [5][5];
    int     group_size   [5][5];
    int     position;
    int     group_row;
    int     group_column;
    int     row;
    int     column;
    int     sum;
    int     count;

    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        window_pixel[i][j] = history_pixel[j / 2][i][j % 2];
        window_flag[i][j] = history_flag[j / 2][i][j % 2];
      end
    end

    // Sum the unflagged pixels of every group that meets the window
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        group_sum[i][j] = 0;
        group_count[i][j] = 0;
        group_size[i][j] = 0;
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        group_row = (py - 8 + i + 64) / 4 - (py - 8 + 64) / 4;
        group_column = (px - 8 + j + 64) / 4 - (px - 8 + 64) / 4;
        group_size[group_row][group_column] += 1;
        if (!window_flag[i][j]) begin
          group_sum[group_row][group_column] += int'(window_pixel[i][j]);
          group_count[group_row][group_column] += 1;
        end
      end
    end

    // Patch each tap
    position = 4 * (py % 8) + (px % 8) / 2;
    pairs_by_position[position] += 1;
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        row = int'(TAP_ROW[position][pixel][tap]);
        column = int'(TAP_COL[position][pixel][tap]);
        result[pixel][tap] = window_pixel[row][column];
        if (window_flag[row][column]) begin
          group_row = (py - 8 + row + 64) / 4 - (py - 8 + 64) / 4;
          group_column = (px - 8 + column + 64) / 4 - (px - 8 + 64) / 4;
          if (group_size[group_row][group_column] != 16) begin
            $display("ERROR: tap %0d of pixel %0d at position %0d has a group outside the window", tap, pixel, position);
            errors += 1;
          end
          sum = group_sum[group_row][group_column];
          count = group_count[group_row][group_column];
          patched_by_count[count] += 1;
          if (count > 0) begin
            result[pixel][tap] = pixel_t'((2 * sum + count) / (2 * count));
          end
        end
      end
    end
  endfunction

  // Drive one idle cycle with random data
  task automatic idle_cycle();
    lb_beat = beat_t'($urandom);
    lb_beat.valid = 1'b0;
    for (int i = 0; i < 15; i++) begin
      for (int c = 0; c < 2; c++) begin
        lb_column[i][c] = pixel_t'($urandom);
        lb_column_flag[i][c] = 1'($urandom);
      end
    end
    lb_pixel = {pixel_t'($urandom), pixel_t'($urandom)};
    lb_flag = 2'($urandom);
    @(negedge clk);
  endtask

  // Drive one taken beat and queue its pair
  task automatic drive_beat(input int row, input int beat);
    pixel_t [1:0][TAPS-1:0] expected;

    for (int k = 0; k < 7; k++) begin
      history_pixel[k] = history_pixel[k + 1];
      history_flag[k] = history_flag[k + 1];
    end
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 2; c++) begin
        history_pixel[7][i][c] = random_pixel();
        history_flag[7][i][c] = random_flag();
      end
    end

    lb_beat = '0;
    lb_beat.valid = 1'b1;
    lb_beat.row_start = beat == 0;
    lb_beat.stripe_start = beat == 0 && row == 0;
    lb_beat.beat = 9'(beat);
    lb_beat.row_odd = row % 2 == 1;
    lb_beat.row_one = row == 1;
    lb_beat.row_early = row < FIRST_PAIR_ROW;
    lb_beat.pair_valid = row >= FIRST_PAIR_ROW && beat >= FIRST_PAIR_BEAT;
    lb_beat.pair_row_start = lb_beat.pair_valid && beat == FIRST_PAIR_BEAT;
    lb_beat.pair_frame = lb_beat.pair_row_start && row == FIRST_PAIR_ROW;
    lb_beat.pair_py = 6'((row - 7 + row_phase + 64) % 64);
    lb_beat.pair_px = 6'((2 * beat - 6 + col_phase + 64) % 64);
    for (int i = 0; i < 15; i++) begin
      for (int c = 0; c < 2; c++) begin
        lb_column[i][c] = history_pixel[7][i][c];
        lb_column_flag[i][c] = history_flag[7][i][c];
      end
    end
    for (int c = 0; c < 2; c++) begin
      lb_pixel[c] = history_pixel[7][15][c];
      lb_flag[c] = history_flag[7][15][c];
    end

    if (lb_beat.pair_valid) begin
      expect_pair(int'(lb_beat.pair_py), int'(lb_beat.pair_px), expected);
      expected_queue.push_back(expected);
      due_queue.push_back(cycle + LATENCY);
    end
    @(negedge clk);
  endtask

  // Reset for a few cycles; the pairs still in the pipeline are lost
  task automatic reset_pulse(input int cycles);
    lb_beat = '0;
    rst = 1'b1;
    while (due_queue.size() > 0 && due_queue[due_queue.size() - 1] >= cycle + 2) begin
      void'(due_queue.pop_back());
      void'(expected_queue.pop_back());
      pairs_lost += 1;
    end
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // Check the taps in the cycle each pair is due, and from the first reset on that they hold otherwise
  pixel_t [1:0][TAPS-1:0] previous_taps;
  logic                   checking = 1'b0;

  always @(negedge clk) begin
    if (due_queue.size() > 0 && due_queue[0] == cycle) begin
      if (taps !== expected_queue[0]) begin
        if (errors < 10) begin
          for (int pixel = 0; pixel < 2; pixel++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
              if (taps[pixel][tap] !== expected_queue[0][pixel][tap]) begin
                $display("ERROR: cycle %0d pixel %0d tap %0d: expected %0d, got %0d", cycle, pixel, tap, expected_queue[0][pixel][tap], taps[pixel][tap]);
              end
            end
          end
        end
        errors += 1;
      end
      void'(due_queue.pop_front());
      void'(expected_queue.pop_front());
      pairs_checked += 1;
      if (pairs_checked % REPORT_EVERY == 0) begin
        $display("%0d pairs checked, %0d errors", pairs_checked, errors);
      end
    end else if (checking && taps !== previous_taps) begin
      if (errors < 10) begin
        $display("ERROR: cycle %0d: taps changed without a pair", cycle);
      end
      errors += 1;
    end
    previous_taps = taps;
  end

  // Stimulus
  int flag_choices [9] = '{0, 3, 10, 30, 50, 70, 90, 97, 100};
  int idle_choices [3] = '{0, 20, 50};
  int reset_row;
  int reset_beat;
  int missing;

  initial begin
    if ($value$plusargs("stripes=%d", stripes)) begin
      $display("running %0d stripes", stripes);
    end
    rst = 1'b1;
    scan_en = 1'b0;
    lb_beat = '0;
    lb_column = '0;
    lb_column_flag = '0;
    lb_pixel = '0;
    lb_flag = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;

    for (int stripe = 0; stripe < stripes; stripe++) begin
      row_phase = 2 * $urandom_range(0, 31);
      col_phase = 2 * $urandom_range(0, 31);
      idle_percent = idle_choices[stripe % 3];
      reset_row = $urandom_range(FIRST_PAIR_ROW, ROWS_PER_STRIPE - 1);
      reset_beat = $urandom_range(FIRST_PAIR_BEAT + 8, BEATS_PER_ROW - 1);
      $display("stripe %0d: row phase %0d, column phase %0d, %0d%% idle, reset at row %0d beat %0d", stripe, row_phase, col_phase, idle_percent, reset_row, reset_beat);
      for (int row = 0; row < ROWS_PER_STRIPE; row++) begin
        flag_percent = flag_choices[$urandom_range(0, 8)];
        value_mode = $urandom_range(0, 3);
        for (int beat = 0; beat < BEATS_PER_ROW; beat++) begin
          while ($urandom_range(0, 99) < idle_percent) begin
            idle_cycle();
          end
          // Continue the row at once after reset, so that the first beat after it completes a pair
          if (row == reset_row && beat == reset_beat) begin
            reset_pulse($urandom_range(1, 3));
          end
          drive_beat(row, beat);
        end
      end
    end

    repeat (LATENCY + 2) idle_cycle();

    $display("pairs checked: %0d, lost to reset: %0d, still queued: %0d", pairs_checked, pairs_lost, due_queue.size());
    $display("flagged taps by unflagged count of their group:");
    missing = 0;
    for (int count = 0; count <= 16; count++) begin
      $display("  n = %2d: %0d", count, patched_by_count[count]);
      if (count < 16 && patched_by_count[count] == 0) begin
        missing += 1;
      end
    end
    for (int position = 0; position < POSITIONS; position++) begin
      if (pairs_by_position[position] == 0) begin
        $display("position %0d never checked", position);
        missing += 1;
      end
    end
    if (due_queue.size() > 0) begin
      errors += 1;
    end
    if (errors == 0 && missing == 0) begin
      $display("PASS: rmsc_window, %0d pairs at TAPS = %0d", pairs_checked, TAPS);
    end else begin
      $display("FAIL: rmsc_window, %0d errors, %0d cases not covered", errors, missing);
      $fatal(1, "rmsc_window unit test failed");
    end
    $finish;
  end

endmodule
