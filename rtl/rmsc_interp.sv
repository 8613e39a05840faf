// Interpolator
module rmsc_interp
  import rmsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  pixel_t [1:0][TAPS-1:0] taps,
  input  logic                   s9_pair_valid,
  input  pair_t                  s16_pair,
  input  logic [255:0]           s16_entry,
  output pair_t                  s20_pair,
  output pixel_t [1:0]           s20_pixel
);

  // Two taps a product pair, and the pairs summed in two halves
  localparam int PAIRS = (TAPS + 1) / 2;
  localparam int FIRST_HALF = (PAIRS + 1) / 2;
  localparam int PAIR_BITS = 19;
  localparam int HALF_BITS = 21;
  localparam int TOTAL_BITS = 22;
  localparam int SCALED_BITS = TOTAL_BITS - 7;

  typedef pixel_t [1:0][TAPS-1:0] taps_t;

  // Tap pipeline, S10 to S16

  logic s10_valid;
  logic s11_valid;
  logic s12_valid;
  logic s13_valid;
  logic s14_valid;
  logic s15_valid;
  logic s10_clk;
  logic s11_clk;
  logic s12_clk;
  logic s13_clk;
  logic s14_clk;
  logic s15_clk;
  logic s16_clk;
  taps_t s10_taps;
  taps_t s11_taps;
  taps_t s12_taps;
  taps_t s13_taps;
  taps_t s14_taps;
  taps_t s15_taps;
  taps_t s16_taps;

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid <= 1'b0;
      s11_valid <= 1'b0;
      s12_valid <= 1'b0;
      s13_valid <= 1'b0;
      s14_valid <= 1'b0;
      s15_valid <= 1'b0;
    end else begin
      s10_valid <= s9_pair_valid;
      s11_valid <= s10_valid;
      s12_valid <= s11_valid;
      s13_valid <= s12_valid;
      s14_valid <= s13_valid;
      s15_valid <= s14_valid;
    end
  end

  rmsc_clkgate u_gate_s10 (
    .clk         (clk),
    .enable      (s9_pair_valid),
    .test_enable (scan_en),
    .gated_clk   (s10_clk)
  );

  rmsc_clkgate u_gate_s11 (
    .clk         (clk),
    .enable      (s10_valid),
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

  always_ff @(posedge s10_clk) begin
    s10_taps <= taps;
  end

  always_ff @(posedge s11_clk) begin
    s11_taps <= s10_taps;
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

  // Pair flags, S17 to S20

  pair_t s17_pair;
  pair_t s18_pair;
  pair_t s19_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      s17_pair <= '0;
      s18_pair <= '0;
      s19_pair <= '0;
      s20_pair <= '0;
    end else begin
      s17_pair <= s16_pair;
      s18_pair <= s17_pair;
      s19_pair <= s18_pair;
      s20_pair <= s19_pair;
    end
  end

  // S17 products, summed two taps at a time

  logic s17_clk;
  logic [PAIR_BITS-1:0] product_pair [2][PAIRS];
  logic [PAIR_BITS-1:0] s17_product_pair [2][PAIRS];

  // Multiply each unsigned tap by its signed weight; weights TAPS to 15 are not read
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      logic signed [PAIR_BITS-1:0] even_product;
      logic signed [PAIR_BITS-1:0] odd_product;

      assign even_product = $signed({1'b0, s16_taps[pixel][2 * pair]}) * $signed(s16_entry[128 * pixel + 16 * pair +: 8]);

      if (2 * pair + 1 < TAPS) begin : g_odd
        assign odd_product = $signed({1'b0, s16_taps[pixel][2 * pair + 1]}) * $signed(s16_entry[128 * pixel + 16 * pair + 8 +: 8]);
      end else begin : g_none
        assign odd_product = '0;
      end

      assign product_pair[pixel][pair] = even_product + odd_product;
    end
  end

  rmsc_clkgate u_gate_s17 (
    .clk         (clk),
    .enable      (s16_pair.valid),
    .test_enable (scan_en),
    .gated_clk   (s17_clk)
  );

  always_ff @(posedge s17_clk) begin
    s17_product_pair <= product_pair;
  end

  // S18 sums of the two halves

  logic signed [HALF_BITS-1:0] half_sum [2][2];
  logic signed [HALF_BITS-1:0] s18_half_sum [2][2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      half_sum[pixel][0] = '0;
      half_sum[pixel][1] = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        if (pair < FIRST_HALF) begin
          half_sum[pixel][0] = half_sum[pixel][0] + HALF_BITS'($signed(s17_product_pair[pixel][pair]));
        end else begin
          half_sum[pixel][1] = half_sum[pixel][1] + HALF_BITS'($signed(s17_product_pair[pixel][pair]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s18_half_sum <= half_sum;
  end

  // S19 total, rounded half up and scaled by 2^-7

  logic signed [TOTAL_BITS-1:0] total [2];
  logic signed [SCALED_BITS-1:0] s19_scaled [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      total[pixel] = TOTAL_BITS'(s18_half_sum[pixel][0]) + TOTAL_BITS'(s18_half_sum[pixel][1]) + TOTAL_BITS'(64);
    end
  end

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      s19_scaled[pixel] <= total[pixel][TOTAL_BITS-1:7];
    end
  end

  // S20 clip to the pixel range

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      if (s19_scaled[pixel][SCALED_BITS-1]) begin
        s20_pixel[pixel] <= '0;
      end else if (s19_scaled[pixel][SCALED_BITS-2:PIXEL_BITS] != '0) begin
        s20_pixel[pixel] <= '1;
      end else begin
        s20_pixel[pixel] <= s19_scaled[pixel][PIXEL_BITS-1:0];
      end
    end
  end

endmodule
