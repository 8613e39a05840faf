// Window, patch and tap select
module rmsc_window
  import rmsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  beat_t                  lb_beat,
  input  pixel_t [14:0][1:0]     lb_column,
  input  logic   [14:0][1:0]     lb_column_flag,
  input  pixel_t [1:0]           lb_pixel,
  input  logic   [1:0]           lb_flag,
  output pixel_t [1:0][TAPS-1:0] taps
);

  `include "rmsc_taps.svh"

  localparam int POSITIONS = 32;
  localparam int GROUPS = 9;

  // Eight pixels of a group row in one column pair, sixteen in a group
  typedef logic [12:0] half_sum_t;
  typedef logic [3:0] half_count_t;
  typedef logic [13:0] group_sum_t;
  typedef logic [4:0] group_count_t;
  typedef logic [12:0] reciprocal_t;
  typedef logic [15:0] offset_t;
  typedef logic [21:0] low_product_t;
  typedef logic [19:0] high_product_t;
  typedef logic [26:0] product_t;
  typedef logic [1:0] scale_t;

  // Place of the mean in the product
  localparam scale_t SCALE_12 = 2'd0;
  localparam scale_t SCALE_14 = 2'd1;
  localparam scale_t SCALE_15 = 2'd2;
  localparam scale_t SCALE_16 = 2'd3;

  // Pair valid bits
  logic s5_valid;
  logic s6_valid;
  logic s7_valid;
  logic s8_valid;
  logic s9_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s5_valid <= lb_beat.valid & lb_beat.pair_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  // Gate the window on taken beats and each later stage on its pair
  logic window_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;
  logic s9_clk;
  logic s10_clk;

  rmsc_clkgate u_window_gate (
    .clk         (clk),
    .enable      (lb_beat.valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  rmsc_clkgate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  rmsc_clkgate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  rmsc_clkgate u_s8_gate (
    .clk         (clk),
    .enable      (s7_valid),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  rmsc_clkgate u_s9_gate (
    .clk         (clk),
    .enable      (s8_valid),
    .test_enable (scan_en),
    .gated_clk   (s9_clk)
  );

  rmsc_clkgate u_s10_gate (
    .clk         (clk),
    .enable      (s9_valid),
    .test_enable (scan_en),
    .gated_clk   (s10_clk)
  );

  // Newest column, window rows 1 to 15
  // Window row 0 lies in no group and under no tap, so it is not kept.
  pixel_t [15:1][1:0] s5_column_pixel;
  logic   [15:1][1:0] s5_column_flag;

  // Tap rows 4 to 12 of window columns 4 to 13
  pixel_t [12:4][13:4] s5_window_pixel;
  logic   [12:4][13:4] s5_window_flag;

  // Unflagged sums and counts of window column pairs 1 to 6, one per group row
  // Each pair keeps the group rows of the beat that brought it, which are those of every beat in its row.
  half_sum_t   [6:1][2:0] s5_half_sum;
  half_count_t [6:1][2:0] s5_half_count;

  // Position in the 8x8 period: py mod 8, then (px mod 8) / 2
  logic [4:0] s5_position;

  // First window row of the group rows (1 to 4), one-hot, one copy per group row
  // It is decoded from py ahead of the register, so that the decode and the load of the select stay off the
  // path into the half sums.
  logic [2:0][4:1] s5_group_row_start;

  // Group-row sums of the newest column
  half_sum_t   [2:0] newest_half_sum;
  half_count_t [2:0] newest_half_count;

  // Shift the window by one column pair
  always_ff @(posedge window_clk) begin
    s5_column_pixel[15] <= lb_pixel;
    s5_column_flag[15] <= lb_flag;
    s5_column_pixel[14:1] <= lb_column[14:1];
    s5_column_flag[14:1] <= lb_column_flag[14:1];
    for (int row = 4; row <= 12; row++) begin
      s5_window_pixel[row][11:4] <= s5_window_pixel[row][13:6];
      s5_window_flag[row][11:4] <= s5_window_flag[row][13:6];
      s5_window_pixel[row][13:12] <= s5_column_pixel[row];
      s5_window_flag[row][13:12] <= s5_column_flag[row];
    end
    s5_half_sum[5:1] <= s5_half_sum[6:2];
    s5_half_count[5:1] <= s5_half_count[6:2];
    s5_half_sum[6] <= newest_half_sum;
    s5_half_count[6] <= newest_half_count;
    s5_position <= {lb_beat.pair_py[2:0], lb_beat.pair_px[2:1]};
    for (int row_group = 0; row_group < 3; row_group++) begin
      for (int start = 1; start <= 4; start++) begin
        s5_group_row_start[row_group][start] <= lb_beat.pair_py[1:0] == 2'(4 - start);
      end
    end
  end

  // Mask flagged pixels of the newest column
  pixel_t [15:1][1:0] newest_masked;

  always_comb begin
    for (int row = 1; row <= 15; row++) begin
      for (int column = 0; column < 2; column++) begin
        newest_masked[row][column] = s5_column_flag[row][column] ? '0 : s5_column_pixel[row][column];
      end
    end
  end

  // Pick the newest column's rows of each group row
  // The first group row starts at window row 4 - (py mod 4).
  pixel_t [2:0][3:0][1:0] newest_group_pixel;
  logic   [2:0][3:0][1:0] newest_group_clear;

  always_comb begin
    for (int row_group = 0; row_group < 3; row_group++) begin
      for (int line = 0; line < 4; line++) begin
        newest_group_pixel[row_group][line] = '0;
        newest_group_clear[row_group][line] = '0;
        for (int start = 1; start <= 4; start++) begin
          if (s5_group_row_start[row_group][start]) begin
            newest_group_pixel[row_group][line] |= newest_masked[start + 4 * row_group + line];
            newest_group_clear[row_group][line] |= ~s5_column_flag[start + 4 * row_group + line];
          end
        end
      end
    end
  end

  // Sum the newest column's unflagged pixels of each group row
  always_comb begin
    for (int row_group = 0; row_group < 3; row_group++) begin
      newest_half_sum[row_group] = '0;
      newest_half_count[row_group] = '0;
      for (int line = 0; line < 4; line++) begin
        for (int column = 0; column < 2; column++) begin
          newest_half_sum[row_group] = newest_half_sum[row_group] + half_sum_t'(newest_group_pixel[row_group][line][column]);
          newest_half_count[row_group] = newest_half_count[row_group] + half_count_t'(newest_group_clear[row_group][line][column]);
        end
      end
    end
  end

  // Gather the half sums of column pairs 1 to 7
  half_sum_t   [7:1][2:0] pair_half_sum;
  half_count_t [7:1][2:0] pair_half_count;

  assign pair_half_sum[6:1] = s5_half_sum;
  assign pair_half_count[6:1] = s5_half_count;
  assign pair_half_sum[7] = newest_half_sum;
  assign pair_half_count[7] = newest_half_count;

  // Select the raw taps by the pair's position
  pixel_t [1:0][TAPS-1:0] tap_pixel;
  logic   [1:0][TAPS-1:0] tap_flag;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_select_pixel
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_select_tap
      pixel_t [POSITIONS-1:0] candidate_pixel;
      logic   [POSITIONS-1:0] candidate_flag;

      for (genvar position = 0; position < POSITIONS; position++) begin : g_position
        assign candidate_pixel[position] = s5_window_pixel[TAP_ROW[position][pixel][tap]][TAP_COL[position][pixel][tap]];
        assign candidate_flag[position] = s5_window_flag[TAP_ROW[position][pixel][tap]][TAP_COL[position][pixel][tap]];
      end

      assign tap_pixel[pixel][tap] = candidate_pixel[s5_position];
      assign tap_flag[pixel][tap] = candidate_flag[s5_position];
    end
  end

  // Capture the pair's taps and half sums
  // The pair keeps its own copy of the half sums, because the window may shift at this edge.
  pixel_t      [1:0][TAPS-1:0] s6_tap_pixel;
  logic        [1:0][TAPS-1:0] s6_tap_flag;
  logic        [4:0]           s6_position;
  half_sum_t   [7:1][2:0]      s6_half_sum;
  half_count_t [7:1][2:0]      s6_half_count;

  always_ff @(posedge s6_clk) begin
    s6_tap_pixel <= tap_pixel;
    s6_tap_flag <= tap_flag;
    s6_position <= s5_position;
    s6_half_sum <= pair_half_sum;
    s6_half_count <= pair_half_count;
  end

  // Add the two column pairs of each group
  // The group columns start at window column 2 when px mod 4 is 2, else at column 4.
  group_sum_t   [GROUPS-1:0] group_sum;
  group_count_t [GROUPS-1:0] group_count;

  always_comb begin
    for (int row_group = 0; row_group < 3; row_group++) begin
      for (int column_group = 0; column_group < 3; column_group++) begin
        if (s6_position[0]) begin
          group_sum[3 * row_group + column_group] = group_sum_t'(s6_half_sum[1 + 2 * column_group][row_group]) + group_sum_t'(s6_half_sum[2 + 2 * column_group][row_group]);
          group_count[3 * row_group + column_group] = group_count_t'(s6_half_count[1 + 2 * column_group][row_group]) + group_count_t'(s6_half_count[2 + 2 * column_group][row_group]);
        end else begin
          group_sum[3 * row_group + column_group] = group_sum_t'(s6_half_sum[2 + 2 * column_group][row_group]) + group_sum_t'(s6_half_sum[3 + 2 * column_group][row_group]);
          group_count[3 * row_group + column_group] = group_count_t'(s6_half_count[2 + 2 * column_group][row_group]) + group_count_t'(s6_half_count[3 + 2 * column_group][row_group]);
        end
      end
    end
  end

  // Look up the reciprocal, offset and scale of each count
  // (S x M + C) >> K is the rounded mean floor((2S + n) / 2n) for every sum S up to 16 x 1023.
  reciprocal_t [GROUPS-1:0] reciprocal;
  offset_t     [GROUPS-1:0] offset;
  scale_t      [GROUPS-1:0] scale;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      case (group_count[group])
        5'd2: begin
          reciprocal[group] = 13'd2048;
          offset[group] = 16'd2048;
          scale[group] = SCALE_12;
        end
        5'd3: begin
          reciprocal[group] = 13'd5461;
          offset[group] = 16'd10917;
          scale[group] = SCALE_14;
        end
        5'd4: begin
          reciprocal[group] = 13'd1024;
          offset[group] = 16'd2048;
          scale[group] = SCALE_12;
        end
        5'd5: begin
          reciprocal[group] = 13'd3277;
          offset[group] = 16'd6553;
          scale[group] = SCALE_14;
        end
        5'd6: begin
          reciprocal[group] = 13'd5461;
          offset[group] = 16'd21839;
          scale[group] = SCALE_15;
        end
        5'd7: begin
          reciprocal[group] = 13'd4681;
          offset[group] = 16'd16381;
          scale[group] = SCALE_15;
        end
        5'd8: begin
          reciprocal[group] = 13'd512;
          offset[group] = 16'd2048;
          scale[group] = SCALE_12;
        end
        5'd9: begin
          reciprocal[group] = 13'd3641;
          offset[group] = 16'd14563;
          scale[group] = SCALE_15;
        end
        5'd10: begin
          reciprocal[group] = 13'd3277;
          offset[group] = 16'd16383;
          scale[group] = SCALE_15;
        end
        5'd11: begin
          reciprocal[group] = 13'd2979;
          offset[group] = 16'd14894;
          scale[group] = SCALE_15;
        end
        5'd12: begin
          reciprocal[group] = 13'd5461;
          offset[group] = 16'd38222;
          scale[group] = SCALE_16;
        end
        5'd13: begin
          reciprocal[group] = 13'd5041;
          offset[group] = 16'd34023;
          scale[group] = SCALE_16;
        end
        5'd14: begin
          reciprocal[group] = 13'd4681;
          offset[group] = 16'd35105;
          scale[group] = SCALE_16;
        end
        5'd15: begin
          reciprocal[group] = 13'd4369;
          offset[group] = 16'd31674;
          scale[group] = SCALE_16;
        end
        5'd16: begin
          reciprocal[group] = 13'd256;
          offset[group] = 16'd2048;
          scale[group] = SCALE_12;
        end
        default: begin
          reciprocal[group] = 13'd4096;
          offset[group] = 16'd2048;
          scale[group] = SCALE_12;
        end
      endcase
    end
  end

  // Carry the taps, the group sums and the reciprocals to S7
  // The lookup sits ahead of the register rather than after it, so that S8 holds the multiplication alone.
  pixel_t      [1:0][TAPS-1:0] s7_tap_pixel;
  logic        [1:0][TAPS-1:0] s7_tap_flag;
  logic        [4:0]           s7_position;
  group_sum_t  [GROUPS-1:0]    s7_group_sum;
  reciprocal_t [GROUPS-1:0]    s7_reciprocal;
  offset_t     [GROUPS-1:0]    s7_offset;
  scale_t      [GROUPS-1:0]    s7_scale;
  logic        [GROUPS-1:0]    s7_patch;

  always_ff @(posedge s7_clk) begin
    s7_tap_pixel <= s6_tap_pixel;
    s7_tap_flag <= s6_tap_flag;
    s7_position <= s6_position;
    s7_group_sum <= group_sum;
    s7_reciprocal <= reciprocal;
    s7_offset <= offset;
    s7_scale <= scale;
    for (int group = 0; group < GROUPS; group++) begin
      s7_patch[group] <= group_count[group] != '0;
    end
  end

  // Multiply by the low and the high bits of the reciprocal apart
  // The split leaves the final addition to the next stage, which keeps each stage within the clock.
  low_product_t  [GROUPS-1:0] low_product;
  high_product_t [GROUPS-1:0] high_product;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      low_product[group] = low_product_t'(s7_group_sum[group]) * low_product_t'(s7_reciprocal[group][6:0]) + low_product_t'(s7_offset[group]);
      high_product[group] = high_product_t'(s7_group_sum[group]) * high_product_t'(s7_reciprocal[group][12:7]);
    end
  end

  // Carry the taps and the partial products to S8
  pixel_t        [1:0][TAPS-1:0] s8_tap_pixel;
  logic          [1:0][TAPS-1:0] s8_tap_flag;
  logic          [4:0]           s8_position;
  low_product_t  [GROUPS-1:0]    s8_low_product;
  high_product_t [GROUPS-1:0]    s8_high_product;
  scale_t        [GROUPS-1:0]    s8_scale;
  logic          [GROUPS-1:0]    s8_patch;

  always_ff @(posedge s8_clk) begin
    s8_tap_pixel <= s7_tap_pixel;
    s8_tap_flag <= s7_tap_flag;
    s8_position <= s7_position;
    s8_low_product <= low_product;
    s8_high_product <= high_product;
    s8_scale <= s7_scale;
    s8_patch <= s7_patch;
  end

  // Add the partial products and keep the ten quotient bits
  product_t [GROUPS-1:0] product;
  pixel_t   [GROUPS-1:0] mean;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      product[group] = {s8_high_product[group], 7'd0} + product_t'(s8_low_product[group]);
      case (s8_scale[group])
        SCALE_12: mean[group] = product[group][21:12];
        SCALE_14: mean[group] = product[group][23:14];
        SCALE_15: mean[group] = product[group][24:15];
        default: mean[group] = product[group][25:16];
      endcase
    end
  end

  // Carry the taps and the means to S9
  pixel_t [1:0][TAPS-1:0] s9_tap_pixel;
  logic   [1:0][TAPS-1:0] s9_tap_flag;
  logic   [4:0]           s9_position;
  pixel_t [GROUPS-1:0]    s9_mean;
  logic   [GROUPS-1:0]    s9_patch;

  always_ff @(posedge s9_clk) begin
    s9_tap_pixel <= s8_tap_pixel;
    s9_tap_flag <= s8_tap_flag;
    s9_position <= s8_position;
    s9_mean <= mean;
    s9_patch <= s8_patch;
  end

  // Replace each flagged tap by its group's mean, unless the group has no unflagged pixel
  pixel_t [1:0][TAPS-1:0] patched;

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_patch_pixel
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_patch_tap
      pixel_t [POSITIONS-1:0] candidate_mean;
      logic   [POSITIONS-1:0] candidate_patch;

      for (genvar position = 0; position < POSITIONS; position++) begin : g_position
        assign candidate_mean[position] = s9_mean[TAP_GROUP[position][pixel][tap]];
        assign candidate_patch[position] = s9_patch[TAP_GROUP[position][pixel][tap]];
      end

      assign patched[pixel][tap] = (s9_tap_flag[pixel][tap] & candidate_patch[s9_position]) ? candidate_mean[s9_position] : s9_tap_pixel[pixel][tap];
    end
  end

  // Register the taps at S10
  always_ff @(posedge s10_clk) begin
    taps <= patched;
  end

endmodule
