// West stream ingress
module rmsc_ingress (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_n,
  input  logic [23:0]                w_stream,

  // Phases from configuration
  input  logic [5:1]                 shadow_row_phase,
  input  logic [5:1]                 shadow_col_phase,
  input  logic [5:1]                 col_phase,

  // Beat at S1, to configuration
  output logic                       packet_valid,
  output logic [19:0]                packet_payload,
  output logic                       pixel_seen,
  output logic                       frame_taken,

  // PDAF word read, issued at the S2 edge
  output logic                       pdaf_read,
  output logic [6:0]                 pdaf_read_address,

  // Taken pixel beat at S2
  output logic                       s2_valid,
  output logic                       s2_row_start,
  output logic                       s2_stripe_start,
  output logic [8:0]                 s2_beat,
  output logic [3:0]                 s2_row,
  output logic                       s2_row_one,
  output logic                       s2_row_early,
  output logic                       s2_row_fifteen,
  output logic [5:0]                 s2_pattern_row,
  output logic [5:0]                 s2_pattern_column,
  output rmsc_pkg::pixel_t [1:0]     s2_pixel
);

  import rmsc_pkg::*;

  logic        s1_valid;
  logic [22:0] s1_beat;

  logic       active;
  logic [8:0] beat;
  logic [3:0] row;
  logic       row_one;
  logic       row_early;
  logic       row_fifteen;
  logic [5:0] pattern_row;
  logic [5:0] pattern_column;
  logic       half_pending;

  logic       pixel_beat;
  logic       frame;
  logic       row_flag;
  logic       plain;
  logic       row_complete;
  logic       new_row;
  logic       next_beat;
  logic       take;
  logic       stripe_end;
  logic       half_read;
  logic [5:0] next_pattern_row;
  logic [5:0] next_pattern_column;

  // Register the west beat, taking none while the reset pin is low
  always_ff @(posedge clk) begin
    s1_valid <= w_stream[23] & rst_n;
    s1_beat <= w_stream[22:0];
  end

  // Decode the beat
  assign pixel_beat = s1_valid & !s1_beat[22];
  assign packet_valid = s1_valid & s1_beat[22];
  assign packet_payload = s1_beat[19:0];
  assign pixel_seen = pixel_beat;
  assign frame = pixel_beat & s1_beat[21];
  assign row_flag = pixel_beat & !s1_beat[21] & s1_beat[20];
  assign plain = pixel_beat & !s1_beat[21] & !s1_beat[20];
  assign frame_taken = frame;

  // Take or drop it against the stripe state
  assign row_complete = (beat == 9'd511);
  assign new_row = active & row_flag & row_complete;
  assign next_beat = active & plain & !row_complete;
  assign take = frame | new_row | next_beat;
  assign stripe_end = packet_valid | (active & row_flag & !row_complete) | (active & plain & row_complete);

  // Track the pattern position of the beat
  // A new stripe takes the shadow phases at once, because its frame flag makes them take effect.
  always_comb begin
    if (frame) begin
      next_pattern_row = {shadow_row_phase, 1'b0};
      next_pattern_column = {shadow_col_phase, 1'b0};
    end else if (new_row) begin
      next_pattern_row = pattern_row + 6'd1;
      next_pattern_column = {col_phase, 1'b0};
    end else begin
      next_pattern_row = pattern_row;
      next_pattern_column = pattern_column + 6'd2;
    end
  end

  // Read each half of the pattern row once, when a beat first needs it
  assign half_read = next_beat & half_pending & (pattern_column[4:1] == 4'd15);
  assign pdaf_read = frame | new_row | half_read;
  assign pdaf_read_address = {next_pattern_row, next_pattern_column[5]};

  // Update the stripe state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame) begin
      active <= 1'b1;
    end else if (stripe_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      row <= '0;
      row_one <= 1'b0;
      row_early <= 1'b1;
      row_fifteen <= 1'b0;
      pattern_row <= '0;
      pattern_column <= '0;
      half_pending <= 1'b0;
    end else if (take) begin
      beat <= (frame | new_row) ? 9'd0 : beat + 9'd1;
      row <= frame ? 4'd0 : new_row ? row + 4'd1 : row;
      row_one <= frame ? 1'b0 : new_row ? (row_early & (row == 4'd0)) : row_one;
      row_early <= frame ? 1'b1 : new_row ? (row_early & (row != 4'd14)) : row_early;
      row_fifteen <= frame ? 1'b0 : new_row ? (row_early & (row == 4'd14)) : row_fifteen;
      pattern_row <= next_pattern_row;
      pattern_column <= next_pattern_column;
      half_pending <= (frame | new_row) | (half_pending & !half_read);
    end
  end

  // Register the taken beat
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_row_start <= 1'b0;
      s2_stripe_start <= 1'b0;
    end else begin
      s2_valid <= take;
      s2_row_start <= frame | new_row;
      s2_stripe_start <= frame;
    end
  end

  always_ff @(posedge clk) begin
    s2_pixel[0] <= s1_beat[9:0];
    s2_pixel[1] <= s1_beat[19:10];
  end

  assign s2_beat = beat;
  assign s2_row = row;
  assign s2_row_one = row_one;
  assign s2_row_early = row_early;
  assign s2_row_fifteen = row_fifteen;
  assign s2_pattern_row = pattern_row;
  assign s2_pattern_column = pattern_column;

endmodule
