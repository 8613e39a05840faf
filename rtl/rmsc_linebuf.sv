// Line buffer
module rmsc_linebuf (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Taken pixel beat at S2
  input  logic                              s2_valid,
  input  logic                              s2_row_start,
  input  logic                              s2_stripe_start,
  input  logic [8:0]                        s2_beat,
  input  logic [3:0]                        s2_row,
  input  logic                              s2_row_one,
  input  logic                              s2_row_early,
  input  logic                              s2_row_fifteen,
  input  logic [5:0]                        s2_pattern_row,
  input  logic [5:0]                        s2_pattern_column,
  input  rmsc_pkg::pixel_t [1:0]            s2_pixel,

  // Flags of the beat at S3
  input  logic [1:0]                        s3_flag,

  // Defective column
  input  logic                              defect_enable,
  input  logic [9:0]                        defect_column,

  // Beat at S4, to the newest column
  output rmsc_pkg::beat_t                   lb_beat,
  output rmsc_pkg::pixel_t [14:0][1:0]      lb_column,
  output logic [14:0][1:0]                  lb_column_flag,
  output rmsc_pkg::pixel_t [1:0]            lb_pixel,
  output logic [1:0]                        lb_flag
);

  import rmsc_pkg::*;

  beat_t            s2_info;
  beat_t            s3_info;
  beat_t            s4_info;
  pixel_t [1:0]     s3_pixel;

  // SRAM requests of S2, registered at S3
  logic             read;
  logic             write;
  logic [3:0]       write_slot;
  logic [15:0]      write_onehot;
  logic [5:0]       enable;
  logic [5:0]       s3_enable;
  logic             s3_write;
  logic [7:0]       s3_address;
  logic [15:0]      s3_write_onehot;
  logic [3:0]       s3_row;

  // Write-back pixels and flags of beats 2g-2 and 2g-1, at S4
  logic [1:0]       beat_clk;
  pixel_t [1:0]     s4_even_pixel;
  pixel_t [1:0]     s4_odd_pixel;
  logic [1:0]       s4_even_flag;
  logic [1:0]       s4_odd_flag;
  logic             defect_beat;
  logic [1:0]       s3_pixel_flag;
  pixel_t [3:0]     new_pixel;
  logic [3:0]       new_flag;
  logic             s4_read;
  logic [5:0]       hold_select;
  logic [5:0]       s4_hold;
  logic [3:0]       s4_rotate;

  // SRAM words
  logic [127:0]     write_data [6];
  logic [127:0]     read_data [6];

  // Read and hold registers, by slot and column
  logic [5:0]       read_clk;
  logic [5:0]       hold_clk;
  pixel_t [3:0]     read_pixel [16];
  logic [3:0]       read_flag [16];
  pixel_t [3:0]     hold_pixel [16];
  logic [3:0]       hold_flag [16];
  pixel_t [1:0]     slot_pixel [16];
  logic [1:0]       slot_flag [16];

  // Describe the beat for the later units
  always_comb begin
    s2_info.valid = s2_valid;
    s2_info.row_start = s2_row_start;
    s2_info.stripe_start = s2_stripe_start;
    s2_info.beat = s2_beat;
    s2_info.row_odd = s2_row[0];
    s2_info.row_one = s2_row_one;
    s2_info.row_early = s2_row_early;
    s2_info.pair_valid = s2_valid & !s2_row_early & (s2_beat >= 9'd7);
    s2_info.pair_row_start = s2_valid & !s2_row_early & (s2_beat == 9'd7);
    s2_info.pair_frame = s2_valid & s2_row_fifteen & (s2_beat == 9'd7);
    s2_info.pair_py = s2_pattern_row - 6'd7;
    s2_info.pair_px = s2_pattern_column - 6'd6;
  end

  // Plan the SRAM access of the beat
  // Odd beat 2g+1 reads word g+1 on all six SRAMs. Even beat 2g writes group g-1 into its slot and the flags
  // into u_lb5; beat 0 writes group 255 of the previous row, except at the start of a stripe.
  assign read = s2_valid & s2_beat[0];
  assign write = s2_valid & !s2_beat[0] & !s2_stripe_start;
  assign write_slot = (s2_beat == 9'd0) ? s2_row - 4'd1 : s2_row;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      write_onehot[slot] = (write_slot == slot[3:0]);
    end
    for (int sram = 0; sram < 6; sram++) begin
      enable[sram] = read | (write & ((sram == 5) | (write_slot / 4'd3 == sram[3:0])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_info <= '0;
      s3_enable <= '0;
      s3_write <= 1'b0;
    end else begin
      s3_info <= s2_info;
      s3_enable <= enable;
      s3_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    s3_pixel <= s2_pixel;
    s3_address <= s2_beat[0] ? s2_beat[8:1] + 8'd1 : s2_beat[8:1] - 8'd1;
    s3_write_onehot <= write_onehot;
    s3_row <= s2_row;
  end

  // Register the beat at S4
  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      hold_select[sram] = (sram == 5) | (s3_row / 4'd3 == sram[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_info <= '0;
      s4_read <= 1'b0;
      s4_hold <= '0;
    end else begin
      s4_info <= s3_info;
      s4_read <= s3_info.valid & s3_info.beat[0];
      s4_hold <= {6{s3_info.valid & !s3_info.beat[0]}} & hold_select;
    end
  end

  always_ff @(posedge clk) begin
    s4_rotate <= s3_row + 4'd1;
  end

  // Flag the pixels of the defective column with their PDAF classes
  // The match must join at S3, since a write to DEFECT can land on the edge that takes these flags.
  assign defect_beat = defect_enable & (s3_info.beat == defect_column[9:1]);
  assign s3_pixel_flag = s3_flag | {defect_beat & defect_column[0], defect_beat & !defect_column[0]};

  // Keep the pixels and flags of the two beats of a group
  for (genvar parity = 0; parity < 2; parity++) begin : g_beat
    rmsc_clkgate u_gate (
      .clk         (clk),
      .enable      (s3_info.valid & (s3_info.beat[0] == parity[0])),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[parity])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    s4_even_pixel <= s3_pixel;
    s4_even_flag <= s3_pixel_flag;
  end

  always_ff @(posedge beat_clk[1]) begin
    s4_odd_pixel <= s3_pixel;
    s4_odd_flag <= s3_pixel_flag;
  end

  assign new_pixel = {s4_odd_pixel, s4_even_pixel};
  assign new_flag = {s4_odd_flag, s4_even_flag};

  // Merge the write-back words
  // Bit 12n+k of a word is bit n of pixel k = 4*lane + column. The flag of slot s and column m sits in
  // lanes 1 and 2 of u_lb5 at bit 12*(f/8) + 4 + f%8, f = 4s + m. Unused bits are written as 0.
  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      write_data[sram] = '0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int column = 0; column < 4; column++) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          write_data[slot / 3][12 * bit_index + 4 * (slot % 3) + column] =
            s3_write_onehot[slot] ? new_pixel[column][bit_index] : hold_pixel[slot][column][bit_index];
        end
      end
    end
    for (int index = 0; index < 64; index++) begin
      write_data[5][12 * (index / 8) + 4 + index % 8] =
        s3_write_onehot[index / 4] ? new_flag[index % 4] : hold_flag[index / 4][index % 4];
    end
  end

  // Access the SRAMs at the S4 edge
  rmsc_sram_256x128 u_lb0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[0]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  rmsc_sram_256x128 u_lb1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[1]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  rmsc_sram_256x128 u_lb2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[2]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  rmsc_sram_256x128 u_lb3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[3]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  rmsc_sram_256x128 u_lb4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[4]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[4]),
    .read_data  (read_data[4])
  );

  rmsc_sram_256x128 u_lb5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (s3_enable[5]),
    .write      (s3_write),
    .address    (s3_address),
    .write_data (write_data[5]),
    .read_data  (read_data[5])
  );

  // Capture each read word in the cycle after the read, and hold the word of the group to write back
  // Beat 2g+1 still sees word g at S4, because word g+1 lands at the edge that takes the beat into S5. The hold
  // registers load while even beat 2g-2 is at S4, before beat 2g-1 replaces the read word.
  for (genvar sram = 0; sram < 6; sram++) begin : g_sram
    rmsc_clkgate u_gate_read (
      .clk         (clk),
      .enable      (s4_read),
      .test_enable (scan_en),
      .gated_clk   (read_clk[sram])
    );

    rmsc_clkgate u_gate_hold (
      .clk         (clk),
      .enable      (s4_hold[sram]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[sram])
    );
  end

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    pixel_t [3:0] read_word;
    logic [3:0]   read_flags;
    pixel_t [3:0] hold_word;
    logic [3:0]   hold_flags;

    always_ff @(posedge read_clk[slot / 3]) begin
      for (int column = 0; column < 4; column++) begin
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
          read_word[column][bit_index] <= read_data[slot / 3][12 * bit_index + 4 * (slot % 3) + column];
        end
      end
    end

    always_ff @(posedge read_clk[5]) begin
      for (int column = 0; column < 4; column++) begin
        read_flags[column] <= read_data[5][12 * ((4 * slot + column) / 8) + 4 + (4 * slot + column) % 8];
      end
    end

    always_ff @(posedge hold_clk[slot / 3]) begin
      hold_word <= read_word;
    end

    always_ff @(posedge hold_clk[5]) begin
      hold_flags <= read_flags;
    end

    assign read_pixel[slot] = read_word;
    assign read_flag[slot] = read_flags;
    assign hold_pixel[slot] = hold_word;
    assign hold_flag[slot] = hold_flags;

    // Select the beat's two columns of the slot
    assign slot_pixel[slot] = s4_info.beat[0] ? read_pixel[slot][3:2] : read_pixel[slot][1:0];
    assign slot_flag[slot] = s4_info.beat[0] ? read_flag[slot][3:2] : read_flag[slot][1:0];
  end

  // Rotate the slots into rows R-15 to R-1
  always_comb begin
    for (int row = 0; row < 15; row++) begin
      lb_column[row] = slot_pixel[4'(s4_rotate + row[3:0])];
      lb_column_flag[row] = slot_flag[4'(s4_rotate + row[3:0])];
    end
  end

  assign lb_beat = s4_info;
  assign lb_pixel = s4_info.beat[0] ? s4_odd_pixel : s4_even_pixel;
  assign lb_flag = s4_info.beat[0] ? s4_odd_flag : s4_even_flag;

endmodule
