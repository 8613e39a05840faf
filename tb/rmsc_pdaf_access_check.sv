// PDAF table access check

module rmsc_pdaf_access_check (
  input logic clk,
  input logic rst,
  input logic pdaf_read,
  input logic pdaf_write
);

  // Fail on a read and a write of u_pdaf in one cycle
  // The table has a single port, so one of the two would be lost.
  always_ff @(posedge clk) begin
    if (!rst && pdaf_read && pdaf_write) begin
      $display("rmsc_pdaf_access_check: read and write of u_pdaf in one cycle at %0t", $time);
      $display("BENCH FAIL");
      $error("rmsc_pdaf_access_check: read and write of u_pdaf in one cycle");
    end
  end

endmodule

// Attach to the RTL unit only
// A flat netlist has no rmsc_pdaf, so netlist runs carry no check.
bind rmsc_pdaf rmsc_pdaf_access_check u_access_check (
  .clk        (clk),
  .rst        (rst),
  .pdaf_read  (pdaf_read),
  .pdaf_write (pdaf_write)
);
