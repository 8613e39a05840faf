// Single-port SRAM model, 64 x 256
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:63];

  // Read the addressed word, and leave the output unknown after any other cycle
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Replace the word on a write
  // An unknown enable, write or address on an enabled access corrupts what it could have written, as the part would.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ((^addr_in) === 1'bx) begin
        for (int word = 0; word < 64; word++) begin
          memory[word] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

endmodule
