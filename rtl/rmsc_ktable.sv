// Kernel table
module rmsc_ktable
  import rmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  pair_t        s14_pair,
  input  logic [2:0]   s14_orientation,
  input  logic         s14_coherence,
  input  logic [2:0]   s14_phase,
  input  logic         kt_write,
  input  logic [6:0]   kt_write_entry,
  input  logic [255:0] kt_write_data,
  output pair_t        s17_pair,
  output logic [255:0] s17_entry
);

  // S15 entry address

  pair_t s15_pair;
  logic [6:0] s15_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s15_pair <= '0;
    end else begin
      s15_pair <= s14_pair;
    end
  end

  always_ff @(posedge clk) begin
    s15_entry <= {s14_orientation, s14_coherence, s14_phase};
  end

  // S16 SRAM access; a configuration write takes the SRAMs

  pair_t s16_read_pair;
  logic [1:0] read;
  logic [1:0] enable;
  logic [5:0] address;
  logic [1:0] s16_read;
  logic [255:0] read_data [2];

  assign read[0] = s15_pair.valid & ~s15_entry[6] & ~kt_write;
  assign read[1] = s15_pair.valid & s15_entry[6] & ~kt_write;
  assign enable[0] = kt_write ? ~kt_write_entry[6] : read[0];
  assign enable[1] = kt_write ? kt_write_entry[6] : read[1];
  assign address = kt_write ? kt_write_entry[5:0] : s15_entry[5:0];

  rmsc_sram_64x256 u_kt0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[0]),
    .write      (kt_write),
    .address    (address),
    .write_data (kt_write_data),
    .read_data  (read_data[0])
  );

  rmsc_sram_64x256 u_kt1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (enable[1]),
    .write      (kt_write),
    .address    (address),
    .write_data (kt_write_data),
    .read_data  (read_data[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s16_read_pair <= '0;
      s16_read <= '0;
    end else begin
      s16_read_pair <= s15_pair;
      s16_read <= read;
    end
  end

  // S17 entry register, loaded in the cycle after a read

  logic s17_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s17_pair <= '0;
    end else begin
      s17_pair <= s16_read_pair;
    end
  end

  rmsc_clkgate u_gate_s17 (
    .clk         (clk),
    .enable      (|s16_read),
    .test_enable (scan_en),
    .gated_clk   (s17_clk)
  );

  always_ff @(posedge s17_clk) begin
    s17_entry <= s16_read[1] ? read_data[1] : read_data[0];
  end

endmodule
