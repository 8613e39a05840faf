// Egress unit testbench
module rmsc_egress_tb;
  import rmsc_pkg::*;

  localparam int CYCLES = 5000;

  logic clk = 1'b0;
  logic rst;
  pair_t s22_pair;
  pixel_t [1:0] s22_pixel;
  logic [23:0] e_stream;

  logic [23:0] expected;
  int errors = 0;
  int pairs = 0;

  rmsc_egress dut (
    .clk       (clk),
    .rst       (rst),
    .s22_pair  (s22_pair),
    .s22_pixel (s22_pixel),
    .e_stream  (e_stream)
  );

  always #5 clk = ~clk;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rmsc_egress_tb: seed %0d", seed);

    rst = 1'b1;
    s22_pair = '0;
    s22_pixel = '0;
    expected = '0;
    repeat (2) @(negedge clk);

    // Drive pairs and idle cycles with junk pixels; reset now and then with a pair waiting
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (e_stream !== expected) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR cycle %0d: east beat %h, expected %h", cycle, e_stream, expected);
        end
      end
      rst = $urandom_range(0, 199) == 0;
      s22_pair.valid = $urandom_range(0, 2) != 0;
      s22_pair.row_start = 1'($urandom);
      s22_pair.frame = 1'($urandom);
      s22_pixel = {pixel_t'($urandom), pixel_t'($urandom)};
      if (rst || !s22_pair.valid) begin
        expected = '0;
      end else begin
        expected = {1'b1, 1'b0, s22_pair.frame, s22_pair.row_start, s22_pixel[1], s22_pixel[0]};
        pairs++;
      end
      if (cycle % 1000 == 0) begin
        $display("rmsc_egress_tb: cycle %0d, %0d pairs, %0d errors", cycle, pairs, errors);
      end
    end

    if (errors != 0 || pairs == 0) begin
      $display("rmsc_egress_tb: FAIL, %0d errors", errors);
      $fatal(1, "rmsc_egress_tb failed");
    end
    $display("rmsc_egress_tb: %0d pairs checked", pairs);
    $display("rmsc_egress_tb: PASS");
    $finish;
  end

endmodule
