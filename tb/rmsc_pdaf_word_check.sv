// PDAF word source check

module rmsc_pdaf_word_check (
  input logic       clk,
  input logic       rst,
  input logic       pdaf_read,
  input logic [6:0] pdaf_read_address,
  input logic       s2_valid,
  input logic       s2_stripe_start,
  input logic [5:0] s2_pattern_row,
  input logic [5:0] s2_pattern_column
);

  logic       s2_read;
  logic [6:0] s2_address;
  logic [6:0] held_address [2];
  logic [1:0] held_fresh;
  logic       s3_valid;
  logic [5:0] s3_pattern_row;
  logic [5:0] s3_pattern_column;
  logic [6:0] s3_address;

  // Follow each read to S2
  always_ff @(posedge clk) begin
    s2_read <= !rst & pdaf_read;
    s2_address <= pdaf_read_address;
  end

  // Fail on a read that no taken pixel beat issued
  always_ff @(posedge clk) begin
    if (!rst && s2_read && !s2_valid) begin
      $display("rmsc_pdaf_word_check: u_pdaf read at S2 without a taken pixel beat at %0t", $time);
      $display("BENCH FAIL");
      $error("rmsc_pdaf_word_check: u_pdaf read without a taken pixel beat");
    end
  end

  // Hold the address of the word each half register takes at S3
  // A word read before the stripe's frame beat may predate a table write, so it counts as stale.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic taken;

    assign taken = s2_read & (s2_address[0] == half[0]);

    always_ff @(posedge clk) begin
      if (taken) begin
        held_address[half] <= s2_address;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_fresh[half] <= 1'b0;
      end else begin
        held_fresh[half] <= taken | (held_fresh[half] & !(s2_valid & s2_stripe_start));
      end
    end
  end

  // Carry the beat to S3
  always_ff @(posedge clk) begin
    s3_valid <= !rst & s2_valid;
    s3_pattern_row <= s2_pattern_row;
    s3_pattern_column <= s2_pattern_column;
  end

  // Expect word 2 * py + h, with h the half of the beat's pattern column
  assign s3_address = {s3_pattern_row, s3_pattern_column[5]};

  // Fail when the beat's half register holds another word, or one from before its stripe
  always_ff @(posedge clk) begin
    if (!rst && s3_valid && !(held_fresh[s3_address[0]] && held_address[s3_address[0]] === s3_address)) begin
      $display("rmsc_pdaf_word_check: beat at pattern row %0d, column %0d needs word %0d, its half holds %0s at %0t",
               s3_pattern_row, s3_pattern_column, s3_address,
               held_fresh[s3_address[0]] ? $sformatf("word %0d", held_address[s3_address[0]]) : "none of its stripe",
               $time);
      $display("BENCH FAIL");
      $error("rmsc_pdaf_word_check: flags formed from a word not read for the beat");
    end
  end

endmodule

// Attach to the RTL unit only
// A flat netlist has no rmsc_ingress, so netlist runs carry no check.
bind rmsc_ingress rmsc_pdaf_word_check u_word_check (
  .clk               (clk),
  .rst               (rst),
  .pdaf_read         (pdaf_read),
  .pdaf_read_address (pdaf_read_address),
  .s2_valid          (s2_valid),
  .s2_stripe_start   (s2_stripe_start),
  .s2_pattern_row    (s2_pattern_row),
  .s2_pattern_column (s2_pattern_column)
);
