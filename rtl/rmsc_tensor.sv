// Structure tensor and classifier
module rmsc_tensor
  import rmsc_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  beat_t              lb_beat,
  input  pixel_t [14:0][1:0] lb_column,
  input  logic   [14:0][1:0] lb_column_flag,
  input  pixel_t [1:0]       lb_pixel,
  input  logic   [1:0]       lb_flag,
  input  coherence_t         stripe_coherence,
  output logic               s10_pair_valid,
  output pair_t              s14_pair,
  output logic [2:0]         s14_orientation,
  output logic               s14_coherence,
  output logic [2:0]         s14_phase
);

  localparam int GRADIENT_BITS = 12;
  localparam int PRODUCT_BITS = 18;
  localparam int COLUMN_BITS = 21;
  localparam int ROW_BITS = 24;

  // Four pixels of a bin and their flags
  typedef struct packed {
    pixel_t [1:0] top;
    pixel_t [1:0] bottom;
    logic   [1:0] top_flag;
    logic   [1:0] bottom_flag;
  } bin_t;

  // Gradients of a bin, two's complement
  typedef struct packed {
    logic [GRADIENT_BITS-1:0] x;
    logic [GRADIENT_BITS-1:0] y;
  } gradient_t;

  // Products of a bin; xy is two's complement
  typedef struct packed {
    logic [PRODUCT_BITS-1:0] xy;
    logic [PRODUCT_BITS-1:0] yy;
    logic [PRODUCT_BITS-1:0] xx;
  } product_t;

  // Sums of one bin column, in the layout of a u_cs half word
  typedef struct packed {
    logic [COLUMN_BITS-1:0] xy;
    logic [COLUMN_BITS-1:0] yy;
    logic [COLUMN_BITS-1:0] xx;
  } column_sum_t;

  // Take the gradients inside a bin
  function automatic gradient_t bin_gradient(bin_t bin);
    logic [GRADIENT_BITS-1:0] left;
    logic [GRADIENT_BITS-1:0] right;
    logic [GRADIENT_BITS-1:0] upper;
    logic [GRADIENT_BITS-1:0] lower;
    gradient_t gradient;
    left = GRADIENT_BITS'(bin.top[0]) + GRADIENT_BITS'(bin.bottom[0]);
    right = GRADIENT_BITS'(bin.top[1]) + GRADIENT_BITS'(bin.bottom[1]);
    upper = GRADIENT_BITS'(bin.top[0]) + GRADIENT_BITS'(bin.top[1]);
    lower = GRADIENT_BITS'(bin.bottom[0]) + GRADIENT_BITS'(bin.bottom[1]);
    gradient.x = right - left;
    gradient.y = lower - upper;
    return gradient;
  endfunction

  // Form the truncated products, or zero for a masked bin
  function automatic product_t bin_product(gradient_t gradient, logic zero);
    logic signed [2*GRADIENT_BITS-1:0] square_x;
    logic signed [2*GRADIENT_BITS-1:0] square_y;
    logic signed [2*GRADIENT_BITS-1:0] mixed;
    product_t product;
    square_x = $signed(gradient.x) * $signed(gradient.x);
    square_y = $signed(gradient.y) * $signed(gradient.y);
    mixed = $signed(gradient.x) * $signed(gradient.y);
    product.xx = zero ? '0 : square_x[PRODUCT_BITS+3:4];
    product.yy = zero ? '0 : square_y[PRODUCT_BITS+3:4];
    product.xy = zero ? '0 : mixed[PRODUCT_BITS+4:5];
    return product;
  endfunction

  // Widen a product to a column sum
  function automatic column_sum_t widen_product(product_t product);
    column_sum_t sum;
    sum.xx = COLUMN_BITS'(product.xx);
    sum.yy = COLUMN_BITS'(product.yy);
    sum.xy = COLUMN_BITS'($signed(product.xy));
    return sum;
  endfunction

  // S5 beat register

  logic s5_valid;
  pair_t s5_pair;
  logic s5_clk;
  logic s5_row_start;
  logic s5_stripe_start;
  logic [8:0] s5_beat;
  logic s5_row_odd;
  logic s5_row_one;
  logic s5_row_early;
  logic [2:0] s5_phase;
  bin_t s5_newest;
  bin_t s5_leaving;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
      s5_pair <= '0;
    end else begin
      s5_valid <= lb_beat.valid;
      s5_pair.valid <= lb_beat.valid & lb_beat.pair_valid;
      s5_pair.row_start <= lb_beat.pair_row_start;
      s5_pair.frame <= lb_beat.pair_frame;
    end
  end

  rmsc_clkgate u_gate_s5 (
    .clk         (clk),
    .enable      (lb_beat.valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  // Keep the newest bin (rows R-1, R) and the leaving bin (rows R-15, R-14)
  always_ff @(posedge s5_clk) begin
    s5_row_start <= lb_beat.row_start;
    s5_stripe_start <= lb_beat.stripe_start;
    s5_beat <= lb_beat.beat;
    s5_row_odd <= lb_beat.row_odd;
    s5_row_one <= lb_beat.row_one;
    s5_row_early <= lb_beat.row_early;
    s5_phase <= {lb_beat.pair_py[1:0], lb_beat.pair_px[1]};
    s5_newest.top <= lb_column[14];
    s5_newest.bottom <= lb_pixel;
    s5_newest.top_flag <= lb_column_flag[14];
    s5_newest.bottom_flag <= lb_flag;
    s5_leaving.top <= lb_column[0];
    s5_leaving.bottom <= lb_column[1];
    s5_leaving.top_flag <= lb_column_flag[0];
    s5_leaving.bottom_flag <= lb_column_flag[1];
  end

  // S6 gradients and the u_cs access

  logic s6_valid;
  pair_t s6_pair;
  logic s6_clk;
  logic s6_row_start;
  logic s6_stripe_start;
  logic [1:0] s6_beat;
  logic s6_row_odd;
  logic s6_row_one;
  logic [2:0] s6_phase;
  logic s6_update;
  logic s6_update_clk;
  gradient_t s6_newest_gradient;
  gradient_t s6_leaving_gradient;
  logic s6_newest_zero;
  logic s6_leaving_zero;
  logic row_zero;
  logic in_row_zero;
  logic cs_read;
  logic cs_write;
  logic s6_cs_enable;
  logic s6_cs_write;
  logic [7:0] s6_cs_address;

  // Find whether the S5 beat lies in row 0 of its stripe
  assign in_row_zero = s5_stripe_start | (row_zero & ~s5_row_start);

  // Read ahead on odd beats and write back two groups behind on even beats of odd rows
  // Groups 254 and 255 of an odd row are written on beats 0 and 2 of the next row of the same stripe.
  assign cs_read = s5_valid & s5_beat[0];
  assign cs_write = s5_valid & ~s5_beat[0] & ((s5_beat[8:2] == '0) ? ~s5_row_odd & ~in_row_zero : s5_row_odd);

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
      s6_pair <= '0;
      s6_update <= 1'b0;
      s6_cs_enable <= 1'b0;
      s6_cs_write <= 1'b0;
      row_zero <= 1'b1;
    end else begin
      s6_valid <= s5_valid;
      s6_pair <= s5_pair;
      s6_update <= s5_valid & s5_row_odd;
      s6_cs_enable <= cs_read | cs_write;
      s6_cs_write <= cs_write;
      if (s5_valid) begin
        row_zero <= in_row_zero;
      end
    end
  end

  rmsc_clkgate u_gate_s6 (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_row_start <= s5_row_start;
    s6_stripe_start <= s5_stripe_start;
    s6_beat <= s5_beat[1:0];
    s6_row_odd <= s5_row_odd;
    s6_row_one <= s5_row_one;
    s6_phase <= s5_phase;
    s6_cs_address <= s5_beat[0] ? s5_beat[8:1] + 8'd1 : s5_beat[8:1] - 8'd2;
  end

  // Compute gradients only on odd rows, the rows that update the column sums
  rmsc_clkgate u_gate_s6_update (
    .clk         (clk),
    .enable      (s5_valid & s5_row_odd),
    .test_enable (scan_en),
    .gated_clk   (s6_update_clk)
  );

  always_ff @(posedge s6_update_clk) begin
    s6_newest_gradient <= bin_gradient(s5_newest);
    s6_leaving_gradient <= bin_gradient(s5_leaving);
    s6_newest_zero <= |{s5_newest.top_flag, s5_newest.bottom_flag};
    s6_leaving_zero <= |{s5_leaving.top_flag, s5_leaving.bottom_flag, s5_row_early};
  end

  // S7 products; u_cs is clocked here

  logic s7_valid;
  pair_t s7_pair;
  logic s7_clk;
  logic s7_row_start;
  logic s7_stripe_start;
  logic [1:0] s7_beat;
  logic s7_row_odd;
  logic s7_row_one;
  logic [2:0] s7_phase;
  logic s7_update_clk;
  product_t s7_newest;
  product_t s7_leaving;
  logic s7_cs_read;
  logic [127:0] cs_read_data;
  column_sum_t write_back [2][2];

  // Drive u_cs from the S6 registers; write data comes from the held group of the same parity
  rmsc_sram_256x128 u_cs (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s6_cs_enable),
    .write      (s6_cs_write),
    .address    (s6_cs_address),
    .write_data ({2'b00, write_back[s6_beat[1]][1], write_back[s6_beat[1]][0]}),
    .read_data  (cs_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
      s7_pair <= '0;
      s7_cs_read <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_pair <= s6_pair;
      s7_cs_read <= s6_cs_enable & ~s6_cs_write;
    end
  end

  rmsc_clkgate u_gate_s7 (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_row_start <= s6_row_start;
    s7_stripe_start <= s6_stripe_start;
    s7_beat <= s6_beat;
    s7_row_odd <= s6_row_odd;
    s7_row_one <= s6_row_one;
    s7_phase <= s6_phase;
  end

  rmsc_clkgate u_gate_s7_update (
    .clk         (clk),
    .enable      (s6_update),
    .test_enable (scan_en),
    .gated_clk   (s7_update_clk)
  );

  always_ff @(posedge s7_update_clk) begin
    s7_newest <= bin_product(s6_newest_gradient, s6_newest_zero);
    s7_leaving <= bin_product(s6_leaving_gradient, s6_leaving_zero);
  end

  // S8 column-sum update

  logic s8_valid;
  pair_t s8_pair;
  logic s8_clk;
  logic s8_word_clk;
  logic s8_row_start;
  logic s8_stripe_start;
  logic [1:0] s8_beat;
  logic s8_row_odd;
  logic [2:0] s8_phase;
  column_sum_t s8_cs_word;
  column_sum_t s8_stored_sum;
  column_sum_t base_sum;
  column_sum_t newest_sum;
  column_sum_t leaving_sum;
  column_sum_t updated_sum;
  column_sum_t s8_sum;

  // Hold the upper half of the read word in the cycle after the read
  // The word read on beat 2g+1 lands at that beat's own S8 edge, so beat 2g+1 still updates from word g.
  rmsc_clkgate u_gate_s8_word (
    .clk         (clk),
    .enable      (s7_cs_read),
    .test_enable (scan_en),
    .gated_clk   (s8_word_clk)
  );

  always_ff @(posedge s8_word_clk) begin
    s8_cs_word <= cs_read_data[125:63];
  end

  // Add the newest bin and subtract the leaving one; bin row 0 overwrites
  assign base_sum = s7_row_one ? '0 : s8_stored_sum;
  assign newest_sum = widen_product(s7_newest);
  assign leaving_sum = widen_product(s7_leaving);
  assign updated_sum.xx = base_sum.xx + newest_sum.xx - leaving_sum.xx;
  assign updated_sum.yy = base_sum.yy + newest_sum.yy - leaving_sum.yy;
  assign updated_sum.xy = base_sum.xy + newest_sum.xy - leaving_sum.xy;

  always_ff @(posedge clk) begin
    if (rst) begin
      s8_valid <= 1'b0;
      s8_pair <= '0;
    end else begin
      s8_valid <= s7_valid;
      s8_pair <= s7_pair;
    end
  end

  rmsc_clkgate u_gate_s8 (
    .clk         (clk),
    .enable      (s7_valid),
    .test_enable (scan_en),
    .gated_clk   (s8_clk)
  );

  // Pick the stored sums of the column that the next beat updates
  // An odd beat takes the lower half of the word it read, an even beat the held upper half. Choosing
  // the half a beat ahead keeps the select off the update path. It relies on the beats of a stripe
  // coming in order, as the read schedule does; only the first beat of a stripe can take the other
  // half, and its row 0 sums are never written back or used by a pair.
  always_ff @(posedge s8_clk) begin
    s8_row_start <= s7_row_start;
    s8_stripe_start <= s7_stripe_start;
    s8_beat <= s7_beat;
    s8_row_odd <= s7_row_odd;
    s8_phase <= s7_phase;
    s8_sum <= s7_row_odd ? updated_sum : s8_stored_sum;
    s8_stored_sum <= s7_cs_read ? cs_read_data[62:0] : s8_cs_word;
  end

  // Hold the updated sums of the last two groups for the write-back
  for (genvar parity = 0; parity < 2; parity++) begin : g_write_back
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic write_back_clk;

      rmsc_clkgate u_gate (
        .clk         (clk),
        .enable      (s8_valid & s8_row_odd & (s8_beat == 2'(2 * parity + half))),
        .test_enable (scan_en),
        .gated_clk   (write_back_clk)
      );

      column_sum_t held_sum;

      always_ff @(posedge write_back_clk) begin
        held_sum <= s8_sum;
      end

      assign write_back[parity][half] = held_sum;
    end
  end

  // S9 row sums over bin columns b-6 to b

  logic s9_valid;
  pair_t s9_pair;
  logic s9_clk;
  logic s9_stripe_start;
  logic [2:0] s9_phase;
  logic [6:0] s9_live;
  column_sum_t [6:0] s9_delay;
  column_sum_t leaving_column;
  logic [ROW_BITS-1:0] s9_sxx;
  logic [ROW_BITS-1:0] s9_syy;
  logic [ROW_BITS-1:0] s9_sxy;
  logic [ROW_BITS-1:0] kept_sxx;
  logic [ROW_BITS-1:0] kept_syy;
  logic [ROW_BITS-1:0] kept_sxy;

  // Mark which delay entries hold columns of the current row
  // A row start empties the delay by clearing these marks instead of the 441 delay bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      s9_valid <= 1'b0;
      s9_pair <= '0;
      s9_live <= '0;
    end else begin
      s9_valid <= s8_valid;
      s9_pair <= s8_pair;
      if (s8_valid) begin
        s9_live <= s8_row_start ? 7'b0000001 : {s9_live[5:0], 1'b1};
      end
    end
  end

  // Clear the sums at a row start and drop the column seven back
  assign leaving_column = (s9_live[6] & ~s8_row_start) ? s9_delay[6] : '0;
  assign kept_sxx = s8_row_start ? '0 : s9_sxx;
  assign kept_syy = s8_row_start ? '0 : s9_syy;
  assign kept_sxy = s8_row_start ? '0 : s9_sxy;

  rmsc_clkgate u_gate_s9 (
    .clk         (clk),
    .enable      (s8_valid),
    .test_enable (scan_en),
    .gated_clk   (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_stripe_start <= s8_stripe_start;
    s9_phase <= s8_phase;
    s9_delay <= {s9_delay[5:0], s8_sum};
    s9_sxx <= kept_sxx + ROW_BITS'(s8_sum.xx) - ROW_BITS'(leaving_column.xx);
    s9_syy <= kept_syy + ROW_BITS'(s8_sum.yy) - ROW_BITS'(leaving_column.yy);
    s9_sxy <= kept_sxy + ROW_BITS'($signed(s8_sum.xy)) - ROW_BITS'($signed(leaving_column.xy));
  end

  // S10 A, |B| / 4 and T; thresholds of the stripe

  pair_t s10_pair;
  logic s10_clk;
  logic s10_threshold_clk;
  coherence_t s10_threshold;
  logic [2:0] s10_phase;
  logic s10_a_negative;
  logic [ROW_BITS-1:0] s10_a_magnitude;
  logic s10_b_negative;
  logic [ROW_BITS-1:0] s10_b_magnitude;
  logic [ROW_BITS:0] s10_t;
  logic [ROW_BITS:0] forward_difference;
  logic [ROW_BITS:0] backward_difference;

  // Latch the thresholds as the stripe's first beat passes, so that pairs ahead of it keep their own
  rmsc_clkgate u_gate_s10_threshold (
    .clk         (clk),
    .enable      (s9_valid & s9_stripe_start),
    .test_enable (scan_en),
    .gated_clk   (s10_threshold_clk)
  );

  always_ff @(posedge s10_threshold_clk) begin
    s10_threshold <= stripe_coherence;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_pair <= '0;
    end else begin
      s10_pair <= s9_pair;
    end
  end

  // Send the pair valid bit at S10, beside the window's taps
  assign s10_pair_valid = s10_pair.valid;

  // Take |A| from whichever difference is positive
  assign forward_difference = {1'b0, s9_sxx} - {1'b0, s9_syy};
  assign backward_difference = {1'b0, s9_syy} - {1'b0, s9_sxx};

  rmsc_clkgate u_gate_s10 (
    .clk         (clk),
    .enable      (s9_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s10_clk)
  );

  always_ff @(posedge s10_clk) begin
    s10_phase <= s9_phase;
    s10_a_negative <= forward_difference[ROW_BITS];
    s10_a_magnitude <= forward_difference[ROW_BITS] ? backward_difference[ROW_BITS-1:0] : forward_difference[ROW_BITS-1:0];
    s10_b_negative <= s9_sxy[ROW_BITS-1];
    s10_b_magnitude <= s9_sxy[ROW_BITS-1] ? -s9_sxy : s9_sxy;
    s10_t <= {1'b0, s9_sxx} + {1'b0, s9_syy};
  end

  // S11 angle compares, floor and the byte products

  pair_t s11_pair;
  logic s11_clk;
  logic [2:0] s11_phase;
  logic [7:0] s11_ratio;
  logic s11_floor_ok;
  logic s11_a_negative;
  logic s11_b_negative;
  logic s11_near_horizontal;
  logic s11_near_vertical;
  logic [15:0] s11_a_high_square;
  logic [15:0] s11_a_high_middle;
  logic [15:0] s11_a_high_low;
  logic [15:0] s11_a_middle_square;
  logic [15:0] s11_a_middle_low;
  logic [15:0] s11_a_low_square;
  logic [15:0] s11_b_high_square;
  logic [15:0] s11_b_high_middle;
  logic [15:0] s11_b_high_low;
  logic [15:0] s11_b_middle_square;
  logic [15:0] s11_b_middle_low;
  logic [15:0] s11_b_low_square;
  logic [17:0] s11_t_high_square;
  logic [16:0] s11_t_high_middle;
  logic [16:0] s11_t_high_low;
  logic [15:0] s11_t_middle_square;
  logic [15:0] s11_t_middle_low;
  logic [15:0] s11_t_low_square;
  logic [33:0] scaled_b;
  logic [33:0] sloped_a;
  logic [33:0] scaled_a;
  logic [33:0] sloped_b;
  logic near_horizontal;
  logic near_vertical;

  // Compare the angle with the 22.5 degree lines: 128|B| < 53|A| and 128|A| < 53|B|
  assign scaled_b = 34'(s10_b_magnitude) << 9;
  assign sloped_a = 34'(s10_a_magnitude) * 34'd53;
  assign scaled_a = 34'(s10_a_magnitude) << 5;
  assign sloped_b = 34'(s10_b_magnitude) * 34'd53;
  assign near_horizontal = scaled_b < sloped_a;
  assign near_vertical = scaled_a < sloped_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_pair <= '0;
    end else begin
      s11_pair <= s10_pair;
    end
  end

  rmsc_clkgate u_gate_s11 (
    .clk         (clk),
    .enable      (s10_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s11_clk)
  );

  // Split each magnitude into bytes x2, x1, x0 (x2 of T has 9 bits):
  // x^2 = x2^2 * 2^32 + x2 * x1 * 2^25 + x2 * x0 * 2^17 + x1^2 * 2^16 + x1 * x0 * 2^9 + x0^2
  always_ff @(posedge s11_clk) begin
    s11_phase <= s10_phase;
    s11_ratio <= s10_threshold.ratio;
    s11_floor_ok <= s10_t >= (ROW_BITS + 1)'(s10_threshold.floor);
    s11_a_negative <= s10_a_negative;
    s11_b_negative <= s10_b_negative;
    s11_near_horizontal <= near_horizontal;
    s11_near_vertical <= near_vertical;
    s11_a_high_square <= s10_a_magnitude[23:16] * s10_a_magnitude[23:16];
    s11_a_high_middle <= s10_a_magnitude[23:16] * s10_a_magnitude[15:8];
    s11_a_high_low <= s10_a_magnitude[23:16] * s10_a_magnitude[7:0];
    s11_a_middle_square <= s10_a_magnitude[15:8] * s10_a_magnitude[15:8];
    s11_a_middle_low <= s10_a_magnitude[15:8] * s10_a_magnitude[7:0];
    s11_a_low_square <= s10_a_magnitude[7:0] * s10_a_magnitude[7:0];
    s11_b_high_square <= s10_b_magnitude[23:16] * s10_b_magnitude[23:16];
    s11_b_high_middle <= s10_b_magnitude[23:16] * s10_b_magnitude[15:8];
    s11_b_high_low <= s10_b_magnitude[23:16] * s10_b_magnitude[7:0];
    s11_b_middle_square <= s10_b_magnitude[15:8] * s10_b_magnitude[15:8];
    s11_b_middle_low <= s10_b_magnitude[15:8] * s10_b_magnitude[7:0];
    s11_b_low_square <= s10_b_magnitude[7:0] * s10_b_magnitude[7:0];
    s11_t_high_square <= s10_t[24:16] * s10_t[24:16];
    s11_t_high_middle <= s10_t[24:16] * s10_t[15:8];
    s11_t_high_low <= s10_t[24:16] * s10_t[7:0];
    s11_t_middle_square <= s10_t[15:8] * s10_t[15:8];
    s11_t_middle_low <= s10_t[15:8] * s10_t[7:0];
    s11_t_low_square <= s10_t[7:0] * s10_t[7:0];
  end

  // S12 orientation, A^2, (B / 4)^2 and T^2

  pair_t s12_pair;
  logic s12_clk;
  logic [2:0] s12_phase;
  logic [7:0] s12_ratio;
  logic s12_floor_ok;
  logic [2:0] s12_orientation;
  logic [47:0] s12_a_square;
  logic [47:0] s12_b_square;
  logic [49:0] s12_t_square;
  logic [2:0] orientation;

  // Sort the angle into eight sectors
  always_comb begin
    if (s11_near_horizontal) begin
      orientation = s11_a_negative ? 3'd4 : 3'd0;
    end else if (s11_near_vertical) begin
      orientation = s11_b_negative ? 3'd6 : 3'd2;
    end else begin
      case ({s11_a_negative, s11_b_negative})
        2'b00: orientation = 3'd1;
        2'b10: orientation = 3'd3;
        2'b11: orientation = 3'd5;
        default: orientation = 3'd7;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s12_pair <= '0;
    end else begin
      s12_pair <= s11_pair;
    end
  end

  rmsc_clkgate u_gate_s12 (
    .clk         (clk),
    .enable      (s11_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s12_clk)
  );

  // Sum the byte products
  always_ff @(posedge s12_clk) begin
    s12_phase <= s11_phase;
    s12_ratio <= s11_ratio;
    s12_floor_ok <= s11_floor_ok;
    s12_orientation <= orientation;
    s12_a_square <= (48'(s11_a_high_square) << 32)
                  + (48'(s11_a_high_middle) << 25)
                  + (48'(s11_a_high_low) << 17)
                  + (48'(s11_a_middle_square) << 16)
                  + (48'(s11_a_middle_low) << 9)
                  + 48'(s11_a_low_square);
    s12_b_square <= (48'(s11_b_high_square) << 32)
                  + (48'(s11_b_high_middle) << 25)
                  + (48'(s11_b_high_low) << 17)
                  + (48'(s11_b_middle_square) << 16)
                  + (48'(s11_b_middle_low) << 9)
                  + 48'(s11_b_low_square);
    s12_t_square <= (50'(s11_t_high_square) << 32)
                  + (50'(s11_t_high_middle) << 25)
                  + (50'(s11_t_high_low) << 17)
                  + (50'(s11_t_middle_square) << 16)
                  + (50'(s11_t_middle_low) << 9)
                  + 50'(s11_t_low_square);
  end

  // S13 256 * (A^2 + B^2) and RATIO * T^2 in four parts

  pair_t s13_carried_pair;
  logic s13_clk;
  logic [2:0] s13_carried_phase;
  logic [2:0] s13_carried_orientation;
  logic s13_floor_ok;
  logic [60:0] s13_energy;
  logic [51:0] s13_ratio_part [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s13_carried_pair <= '0;
    end else begin
      s13_carried_pair <= s12_pair;
    end
  end

  rmsc_clkgate u_gate_s13 (
    .clk         (clk),
    .enable      (s12_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s13_clk)
  );

  // Scale the squares; B^2 = 16 * (B / 4)^2
  // RATIO * T^2 is kept as the products of T^2 and the four 2-bit digits of RATIO, which S14 adds
  // in the compare, since a whole product would be the deepest logic of the classifier.
  always_ff @(posedge s13_clk) begin
    s13_carried_phase <= s12_phase;
    s13_carried_orientation <= s12_orientation;
    s13_floor_ok <= s12_floor_ok;
    s13_energy <= (61'(s12_a_square) << 8) + (61'(s12_b_square) << 12);
    for (int digit = 0; digit < 4; digit++) begin
      s13_ratio_part[digit] <= 52'(s12_ratio[2*digit +: 2]) * 52'(s12_t_square);
    end
  end

  // S14 coherence and class

  logic s14_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s14_pair <= '0;
    end else begin
      s14_pair <= s13_carried_pair;
    end
  end

  rmsc_clkgate u_gate_s14 (
    .clk         (clk),
    .enable      (s13_carried_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s14_clk)
  );

  always_ff @(posedge s14_clk) begin
    s14_phase <= s13_carried_phase;
    s14_orientation <= s13_carried_orientation;
    s14_coherence <= s13_floor_ok & (s13_energy >= 61'(s13_ratio_part[0])
                                                  + (61'(s13_ratio_part[1]) << 2)
                                                  + (61'(s13_ratio_part[2]) << 4)
                                                  + (61'(s13_ratio_part[3]) << 6));
  end

endmodule
