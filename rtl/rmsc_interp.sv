// Interpolator
module rmsc_interp
  import rmsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  pixel_t [1:0][TAPS-1:0] taps,
  input  logic                   s10_pair_valid,
  input  pair_t                  s17_pair,
  input  logic [255:0]           s17_entry,
  output pair_t                  s22_pair,
  output pixel_t [1:0]           s22_pixel
);

  // Products one by one, then two taps a pair, and the pairs summed in two halves
  localparam int PRODUCT_BITS = 18;
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int FIRST_HALF = (PAIRS + 1) / 2;
  localparam int PAIR_BITS = 19;
  localparam int HALF_BITS = 21;
  localparam int TOTAL_BITS = 22;
  localparam int SCALED_BITS = TOTAL_BITS - 7;

  typedef pixel_t [1:0][TAPS-1:0] taps_t;

  // Tap pipeline, S11 to S17

  logic s11_valid;
  logic s12_valid;
  logic s13_valid;
  logic s14_valid;
  logic s15_valid;
  logic s16_valid;
  logic s11_clk;
  logic s12_clk;
  logic s13_clk;
  logic s14_clk;
  logic s15_clk;
  logic s16_clk;
  logic s17_clk;
  taps_t s11_taps;
  taps_t s12_taps;
  taps_t s13_taps;
  taps_t s14_taps;
  taps_t s15_taps;
  taps_t s16_taps;
  taps_t s17_taps;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      s14_valid <= 1'b0;
      s15_valid <= 1'b0;
      s16_valid <= 1'b0;
    end else begin
      s11_valid <= s10_pair_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
      s14_valid <= s13_valid;
      s15_valid <= s14_valid;
      s16_valid <= s15_valid;
    end
  end

  rmsc_clkgate u_gate_s11 (
    .clk         (clk),
    .enable      (s10_pair_valid),
    .test_enable (scan_en),
    .gated_clk   (s11_clk)
  );

  rmsc_clkgate u_gate_s12 (
    .clk         (clk),
    .enable      (s11_valid),
    .test_enable (scan_en),
    .gated_clk   (s12_clk)
  );

  rmsc_clkgate u_gate_s13 (
    .clk         (clk),
    .enable      (s12_valid),
    .test_enable (scan_en),
    .gated_clk   (s13_clk)
  );

  rmsc_clkgate u_gate_s14 (
    .clk         (clk),
    .enable      (s13_valid),
    .test_enable (scan_en),
    .gated_clk   (s14_clk)
  );

  rmsc_clkgate u_gate_s15 (
    .clk         (clk),
    .enable      (s14_valid),
    .test_enable (scan_en),
    .gated_clk   (s15_clk)
  );

  rmsc_clkgate u_gate_s16 (
    .clk         (clk),
    .enable      (s15_valid),
    .test_enable (scan_en),
    .gated_clk   (s16_clk)
  );

  rmsc_clkgate u_gate_s17 (
    .clk         (clk),
    .enable      (s16_valid),
    .test_enable (scan_en),
    .gated_clk   (s17_clk)
  );

  always_ff @(posedge s11_clk) begin
    s11_taps <= taps;
  end

  always_ff @(posedge s12_clk) begin
    s12_taps <= s11_taps;
  end

  always_ff @(posedge s13_clk) begin
    s13_taps <= s12_taps;
  end

  always_ff @(posedge s14_clk) begin
    s14_taps <= s13_taps;
  end

  always_ff @(posedge s15_clk) begin
    s15_taps <= s14_taps;
  end

  always_ff @(posedge s16_clk) begin
    s16_taps <= s15_taps;
  end

  always_ff @(posedge s17_clk) begin
    s17_taps <= s16_taps;
  end

  // Pair flags, S18 to S22

  pair_t s18_pair;
  pair_t s19_pair;
  pair_t s20_flags;
  pair_t s21_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      s18_pair <= '0;
      s19_pair <= '0;
      s20_flags <= '0;
      s21_pair <= '0;
      s22_pair <= '0;
    end else begin
      s18_pair <= s17_pair;
      s19_pair <= s18_pair;
      s20_flags <= s19_pair;
      s21_pair <= s20_flags;
      s22_pair <= s21_pair;
    end
  end

  // S18 products
  // Each unsigned tap times its signed weight; weights TAPS to 15 are not read.

  logic s18_clk;
  logic signed [PRODUCT_BITS-1:0] product [2][TAPS];
  logic signed [PRODUCT_BITS-1:0] s18_product [2][TAPS];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign product[pixel][tap] = PRODUCT_BITS'($signed({1'b0, s17_taps[pixel][tap]}) *
                                                 $signed(s17_entry[128 * pixel + 8 * tap +: 8]));
    end
  end

  rmsc_clkgate u_gate_s18 (
    .clk         (clk),
    .enable      (s17_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s18_clk)
  );

  always_ff @(posedge s18_clk) begin
    s18_product <= product;
  end

  // S19 products summed two taps at a time

  logic signed [PAIR_BITS-1:0] product_pair [2][PAIRS];
  logic signed [PAIR_BITS-1:0] s19_product_pair [2][PAIRS];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        product_pair[pixel][pair] = PAIR_BITS'(s18_product[pixel][2 * pair]);
        if (2 * pair + 1 < TAPS) begin
          product_pair[pixel][pair] = product_pair[pixel][pair] + PAIR_BITS'(s18_product[pixel][2 * pair + 1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s19_product_pair <= product_pair;
  end

  // S20 sums of the two halves

  logic signed [HALF_BITS-1:0] half_sum [2][2];
  logic signed [HALF_BITS-1:0] s20_half_sum [2][2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      half_sum[pixel][0] = '0;
      half_sum[pixel][1] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair < FIRST_HALF) begin
          half_sum[pixel][0] = half_sum[pixel][0] + HALF_BITS'(s19_product_pair[pixel][pair]);
        end else begin
          half_sum[pixel][1] = half_sum[pixel][1] + HALF_BITS'(s19_product_pair[pixel][pair]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s20_half_sum <= half_sum;
  end

  // S21 total, rounded half up and scaled by 2^-7

  logic signed [TOTAL_BITS-1:0] total [2];
  logic signed [SCALED_BITS-1:0] s21_scaled [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      total[pixel] = TOTAL_BITS'(s20_half_sum[pixel][0]) + TOTAL_BITS'(s20_half_sum[pixel][1]) + TOTAL_BITS'(64);
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      s21_scaled[pixel] <= total[pixel][TOTAL_BITS-1:7];
    end
  end

  // S22 clip to the pixel range

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (s21_scaled[pixel][SCALED_BITS-1]) begin
        s22_pixel[pixel] <= '0;
      end else if (s21_scaled[pixel][SCALED_BITS-2:PIXEL_BITS] != '0) begin
        s22_pixel[pixel] <= '1;
      end else begin
        s22_pixel[pixel] <= s21_scaled[pixel][PIXEL_BITS-1:0];
      end
    end
  end

endmodule
