--- a/rtl/rmsc.sv
+++ b/rtl/rmsc.sv
@@ -18,6 +18,7 @@
   logic [19:0]        packet_payload;
   logic               pixel_seen;
   logic               frame_taken;
+  logic               stripe_failed;
   logic [5:1]         shadow_row_phase;
   logic [5:1]         shadow_col_phase;
   logic [5:1]         col_phase;
@@ -87,6 +88,7 @@
     .packet_payload    (packet_payload),
     .pixel_seen        (pixel_seen),
     .frame_taken       (frame_taken),
+    .stripe_failed     (stripe_failed),
     .pdaf_read         (pdaf_read),
     .pdaf_read_address (pdaf_read_address),
     .s2_valid          (s2_valid),
@@ -215,11 +217,12 @@
   );
 
   rmsc_egress u_egress (
-    .clk       (clk),
-    .rst       (rst),
-    .s22_pair  (s22_pair),
-    .s22_pixel (s22_pixel),
-    .e_stream  (e_stream)
+    .clk           (clk),
+    .rst           (rst),
+    .s22_pair      (s22_pair),
+    .s22_pixel     (s22_pixel),
+    .stripe_failed (stripe_failed),
+    .e_stream      (e_stream)
   );
 
 endmodule
--- a/rtl/rmsc_egress.sv
+++ b/rtl/rmsc_egress.sv
@@ -6,15 +6,17 @@
   input  logic         rst,
   input  pair_t        s22_pair,
   input  pixel_t [1:0] s22_pixel,
+  input  logic         stripe_failed,
   output logic [23:0]  e_stream
 );
 
   // Send the pair with its flags, or all zeros
+  // The packet flag marks pairs that leave after their stripe ended as an error.
   always_ff @(posedge clk) begin
     if (rst) begin
       e_stream <= '0;
     end else if (s22_pair.valid) begin
-      e_stream <= {1'b1, 1'b0, s22_pair.frame, s22_pair.row_start, s22_pixel[1], s22_pixel[0]};
+      e_stream <= {1'b1, stripe_failed, s22_pair.frame, s22_pair.row_start, s22_pixel[1], s22_pixel[0]};
     end else begin
       e_stream <= '0;
     end
--- a/rtl/rmsc_ingress.sv
+++ b/rtl/rmsc_ingress.sv
@@ -16,6 +16,9 @@
   output logic                       pixel_seen,
   output logic                       frame_taken,
 
+  // Stripe cut off by an error, until the next frame flag
+  output logic                       stripe_failed,
+
   // PDAF word read, issued at the S2 edge
   output logic                       pdaf_read,
   output logic [6:0]                 pdaf_read_address,
@@ -58,6 +61,7 @@
   logic       next_beat;
   logic       take;
   logic       stripe_end;
+  logic       stripe_error;
   logic       half_read;
   logic [5:0] next_pattern_row;
   logic [5:0] next_pattern_column;
@@ -84,6 +88,7 @@
   assign next_beat = active & plain & !row_complete;
   assign take = frame | new_row | next_beat;
   assign stripe_end = packet_valid | (active & row_flag & !row_complete) | (active & plain & row_complete);
+  assign stripe_error = active & (row_complete ? plain : (row_flag | packet_valid));
 
   // Track the pattern position of the beat
   // A new stripe takes the shadow phases at once, because its frame flag makes them take effect.
@@ -116,6 +121,17 @@
     end
   end
 
+  // Hold an error until the next stripe starts
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stripe_failed <= 1'b0;
+    end else if (frame) begin
+      stripe_failed <= 1'b0;
+    end else if (stripe_error) begin
+      stripe_failed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       beat <= '0;
