// Sundial-RMSC remosaic engine
module rmsc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] w_stream,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [23:0] e_stream,
  output logic [7:0]  scan_out
);

  import rmsc_pkg::*;

  logic               rst;

  // Ingress and configuration
  logic               packet_valid;
  logic [19:0]        packet_payload;
  logic               pixel_seen;
  logic               frame_taken;
  logic [5:1]         shadow_row_phase;
  logic [5:1]         shadow_col_phase;
  logic [5:1]         col_phase;
  coherence_t         stripe_coherence;
  logic               pdaf_read;
  logic [6:0]         pdaf_read_address;
  logic               pdaf_write;
  logic [6:0]         pdaf_write_address;
  logic [63:0]        pdaf_write_data;
  logic               kt_write;
  logic [6:0]         kt_write_entry;
  logic [255:0]       kt_write_data;
  logic               defect_enable;
  logic [9:0]         defect_column;

  // Taken pixel beat at S2 and its flags at S3
  logic               s2_valid;
  logic               s2_row_start;
  logic               s2_stripe_start;
  logic [8:0]         s2_beat;
  logic [3:0]         s2_row;
  logic               s2_row_one;
  logic               s2_row_early;
  logic               s2_row_fifteen;
  logic [5:0]         s2_pattern_row;
  logic [5:0]         s2_pattern_column;
  pixel_t [1:0]       s2_pixel;
  logic [1:0]         s3_flag;

  // Newest column at S4
  beat_t              lb_beat;
  pixel_t [14:0][1:0] lb_column;
  logic [14:0][1:0]   lb_column_flag;
  pixel_t [1:0]       lb_pixel;
  logic [1:0]         lb_flag;

  // Taps and class
  pixel_t [1:0][TAPS-1:0] taps;
  logic               s10_pair_valid;
  pair_t              s14_pair;
  logic [2:0]         s14_orientation;
  logic               s14_coherence;
  logic [2:0]         s14_phase;

  // Kernel entry and output pair
  pair_t              s17_pair;
  logic [255:0]       s17_entry;
  pair_t              s22_pair;
  pixel_t [1:0]       s22_pixel;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  rmsc_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rmsc_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .w_stream          (w_stream),
    .shadow_row_phase  (shadow_row_phase),
    .shadow_col_phase  (shadow_col_phase),
    .col_phase         (col_phase),
    .packet_valid      (packet_valid),
    .packet_payload    (packet_payload),
    .pixel_seen        (pixel_seen),
    .frame_taken       (frame_taken),
    .pdaf_read         (pdaf_read),
    .pdaf_read_address (pdaf_read_address),
    .s2_valid          (s2_valid),
    .s2_row_start      (s2_row_start),
    .s2_stripe_start   (s2_stripe_start),
    .s2_beat           (s2_beat),
    .s2_row            (s2_row),
    .s2_row_one        (s2_row_one),
    .s2_row_early      (s2_row_early),
    .s2_row_fifteen    (s2_row_fifteen),
    .s2_pattern_row    (s2_pattern_row),
    .s2_pattern_column (s2_pattern_column),
    .s2_pixel          (s2_pixel)
  );

  rmsc_config u_config (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_payload     (packet_payload),
    .pixel_seen         (pixel_seen),
    .frame_taken        (frame_taken),
    .shadow_row_phase   (shadow_row_phase),
    .shadow_col_phase   (shadow_col_phase),
    .col_phase          (col_phase),
    .stripe_coherence   (stripe_coherence),
    .pdaf_write         (pdaf_write),
    .pdaf_write_address (pdaf_write_address),
    .pdaf_write_data    (pdaf_write_data),
    .kt_write           (kt_write),
    .kt_write_entry     (kt_write_entry),
    .kt_write_data      (kt_write_data),
    .defect_enable      (defect_enable),
    .defect_column      (defect_column)
  );

  rmsc_pdaf u_flags (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pdaf_read          (pdaf_read),
    .pdaf_read_address  (pdaf_read_address),
    .pdaf_write         (pdaf_write),
    .pdaf_write_address (pdaf_write_address),
    .pdaf_write_data    (pdaf_write_data),
    .s2_pattern_column  (s2_pattern_column[5:1]),
    .s3_flag            (s3_flag)
  );

  rmsc_linebuf u_linebuf (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s2_valid          (s2_valid),
    .s2_row_start      (s2_row_start),
    .s2_stripe_start   (s2_stripe_start),
    .s2_beat           (s2_beat),
    .s2_row            (s2_row),
    .s2_row_one        (s2_row_one),
    .s2_row_early      (s2_row_early),
    .s2_row_fifteen    (s2_row_fifteen),
    .s2_pattern_row    (s2_pattern_row),
    .s2_pattern_column (s2_pattern_column),
    .s2_pixel          (s2_pixel),
    .s3_flag           (s3_flag),
    .defect_enable     (defect_enable),
    .defect_column     (defect_column),
    .lb_beat           (lb_beat),
    .lb_column         (lb_column),
    .lb_column_flag    (lb_column_flag),
    .lb_pixel          (lb_pixel),
    .lb_flag           (lb_flag)
  );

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

  rmsc_tensor u_tensor (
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

  rmsc_ktable u_ktable (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s14_pair        (s14_pair),
    .s14_orientation (s14_orientation),
    .s14_coherence   (s14_coherence),
    .s14_phase       (s14_phase),
    .kt_write        (kt_write),
    .kt_write_entry  (kt_write_entry),
    .kt_write_data   (kt_write_data),
    .s17_pair        (s17_pair),
    .s17_entry       (s17_entry)
  );

  rmsc_interp u_interp (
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

  rmsc_egress u_egress (
    .clk       (clk),
    .rst       (rst),
    .s22_pair  (s22_pair),
    .s22_pixel (s22_pixel),
    .e_stream  (e_stream)
  );

endmodule
