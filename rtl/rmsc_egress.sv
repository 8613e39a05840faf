// East stream register
module rmsc_egress
  import rmsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  pair_t        s20_pair,
  input  pixel_t [1:0] s20_pixel,
  output logic [23:0]  e_stream
);

  // Send the pair with its flags, or all zeros
  always_ff @(posedge clk) begin
    if (rst) begin
      e_stream <= '0;
    end else if (s20_pair.valid) begin
      e_stream <= {1'b1, 1'b0, s20_pair.frame, s20_pair.row_start, s20_pixel[1], s20_pixel[0]};
    end else begin
      e_stream <= '0;
    end
  end

endmodule
