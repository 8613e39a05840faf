// East stream register
module rmsc_egress
  import rmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  pair_t        s22_pair,
  input  pixel_t [1:0] s22_pixel,
  output logic [23:0]  e_stream
);

  // Send the pair with its flags, or all zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      e_stream <= '0;
    end else if (s22_pair.valid) begin
      e_stream <= {1'b1, 1'b0, s22_pair.frame, s22_pair.row_start, s22_pixel[1], s22_pixel[0]};
    end else begin
      e_stream <= '0;
    end
  end

endmodule
