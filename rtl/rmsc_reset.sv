// Reset input register
module rmsc_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_q;

  // Register the pin once, in step with the input register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

endmodule
