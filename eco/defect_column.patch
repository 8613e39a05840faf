diff --git a/rtl/rmsc.sv b/rtl/rmsc.sv
index 952cbcd..887b628 100644
--- a/rtl/rmsc.sv
+++ b/rtl/rmsc.sv
@@ -30,6 +30,8 @@ module rmsc (
   logic               kt_write;
   logic [6:0]         kt_write_entry;
   logic [255:0]       kt_write_data;
+  logic               defect_enable;
+  logic [9:0]         defect_column;
 
   // Taken pixel beat at S2 and its flags at S3
   logic               s2_valid;
@@ -119,7 +121,9 @@ module rmsc (
     .pdaf_write_data    (pdaf_write_data),
     .kt_write           (kt_write),
     .kt_write_entry     (kt_write_entry),
-    .kt_write_data      (kt_write_data)
+    .kt_write_data      (kt_write_data),
+    .defect_enable      (defect_enable),
+    .defect_column      (defect_column)
   );
 
   rmsc_pdaf u_flags (
@@ -151,6 +155,8 @@ module rmsc (
     .s2_pattern_column (s2_pattern_column),
     .s2_pixel          (s2_pixel),
     .s3_flag           (s3_flag),
+    .defect_enable     (defect_enable),
+    .defect_column     (defect_column),
     .lb_beat           (lb_beat),
     .lb_column         (lb_column),
     .lb_column_flag    (lb_column_flag),
diff --git a/rtl/rmsc_config.sv b/rtl/rmsc_config.sv
index 115838f..3f37e27 100644
--- a/rtl/rmsc_config.sv
+++ b/rtl/rmsc_config.sv
@@ -24,7 +24,11 @@ module rmsc_config (
   // Kernel table write
   output logic                       kt_write,
   output logic [6:0]                 kt_write_entry,
-  output logic [255:0]               kt_write_data
+  output logic [255:0]               kt_write_data,
+
+  // Defective column, in effect at once
+  output logic                       defect_enable,
+  output logic [9:0]                 defect_column
 );
 
   import rmsc_pkg::*;
@@ -172,6 +176,18 @@ module rmsc_config (
     shadow_col_phase <= rst ? 5'd0 : packet_payload[5:1];
   end
 
+  // Write DEFECT with no shadow copy
+  // A packet ends every stripe, so no stripe that takes pixels sees the write.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      defect_enable <= 1'b0;
+      defect_column <= '0;
+    end else if (register_data & (address == 7'd4)) begin
+      defect_enable <= packet_payload[15];
+      defect_column <= packet_payload[9:0];
+    end
+  end
+
   // Put the shadow copies into effect when a frame flag is taken
   assign effect_enable = rst | frame_taken;
 
diff --git a/rtl/rmsc_linebuf.sv b/rtl/rmsc_linebuf.sv
index 54b4dc8..57490a2 100644
--- a/rtl/rmsc_linebuf.sv
+++ b/rtl/rmsc_linebuf.sv
@@ -20,6 +20,10 @@ module rmsc_linebuf (
   // Flags of the beat at S3
   input  logic [1:0]                        s3_flag,
 
+  // Defective column
+  input  logic                              defect_enable,
+  input  logic [9:0]                        defect_column,
+
   // Beat at S4, to the newest column
   output rmsc_pkg::beat_t                   lb_beat,
   output rmsc_pkg::pixel_t [14:0][1:0]      lb_column,
@@ -53,6 +57,8 @@ module rmsc_linebuf (
   pixel_t [1:0]     s4_odd_pixel;
   logic [1:0]       s4_even_flag;
   logic [1:0]       s4_odd_flag;
+  logic             defect_beat;
+  logic [1:0]       s3_pixel_flag;
   pixel_t [3:0]     new_pixel;
   logic [3:0]       new_flag;
   logic             s4_read;
@@ -148,6 +154,11 @@ module rmsc_linebuf (
     s4_rotate <= s3_row + 4'd1;
   end
 
+  // Flag the pixels of the defective column with their PDAF classes
+  // The match must join at S3, since a write to DEFECT can land on the edge that takes these flags.
+  assign defect_beat = defect_enable & (s3_info.beat == defect_column[9:1]);
+  assign s3_pixel_flag = s3_flag | {defect_beat & defect_column[0], defect_beat & !defect_column[0]};
+
   // Keep the pixels and flags of the two beats of a group
   for (genvar parity = 0; parity < 2; parity++) begin : g_beat
     rmsc_clkgate u_gate (
@@ -160,12 +171,12 @@ module rmsc_linebuf (
 
   always_ff @(posedge beat_clk[0]) begin
     s4_even_pixel <= s3_pixel;
-    s4_even_flag <= s3_flag;
+    s4_even_flag <= s3_pixel_flag;
   end
 
   always_ff @(posedge beat_clk[1]) begin
     s4_odd_pixel <= s3_pixel;
-    s4_odd_flag <= s3_flag;
+    s4_odd_flag <= s3_pixel_flag;
   end
 
   assign new_pixel = {s4_odd_pixel, s4_even_pixel};
