// PDAF class lookup
module rmsc_pdaf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Read of the beat at S1
  input  logic        pdaf_read,
  input  logic [6:0]  pdaf_read_address,

  // Table write from a packet at S1
  input  logic        pdaf_write,
  input  logic [6:0]  pdaf_write_address,
  input  logic [63:0] pdaf_write_data,

  // Pattern column of the beat at S2
  input  logic [5:1]  s2_pattern_column,

  // Flags of the beat at S3
  output logic [1:0]  s3_flag
);

  logic [63:0] read_data;
  logic        s2_read;
  logic        s2_half;
  logic [1:0]  word_clk;
  logic [63:0] s3_word [2];
  logic [5:1]  s3_pattern_column;
  logic [3:0]  s3_classes;

  // Access the table at the S2 edge
  rmsc_sram_128x64 u_pdaf (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (pdaf_read | pdaf_write),
    .write      (pdaf_write),
    .address    (pdaf_write ? pdaf_write_address : pdaf_read_address),
    .write_data (pdaf_write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_read <= 1'b0;
    end else begin
      s2_read <= pdaf_read;
    end
  end

  always_ff @(posedge clk) begin
    s2_half <= pdaf_read_address[0];
    s3_pattern_column <= s2_pattern_column;
  end

  // Capture the word of each half of the pattern row
  for (genvar half = 0; half < 2; half++) begin : g_word
    rmsc_clkgate u_gate (
      .clk         (clk),
      .enable      (s2_read & (s2_half == half[0])),
      .test_enable (scan_en),
      .gated_clk   (word_clk[half])
    );

    logic [63:0] word;

    always_ff @(posedge word_clk[half]) begin
      word <= read_data;
    end

    assign s3_word[half] = word;
  end

  // Select the classes of the beat's two columns
  assign s3_classes = s3_word[s3_pattern_column[5]][4*s3_pattern_column[4:1] +: 4];
  assign s3_flag[0] = |s3_classes[1:0];
  assign s3_flag[1] = |s3_classes[3:2];

endmodule
