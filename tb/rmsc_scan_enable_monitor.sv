// SRAM enable monitor for the scan shift testbench
`timescale 1ns / 1ps

module rmsc_scan_enable_monitor (
  input logic clk,
  input logic ce_in
);

  initial begin
    rmsc_scan_tb.register_sram($sformatf("%m"));
  end

  // Judge the settled enable after each change and in the middle of each cycle
  always @(ce_in) begin
    #0.001;
    if (rmsc_scan_tb.scan_en === 1'b1 && ce_in !== 1'b0) begin
      rmsc_scan_tb.report_enable($sformatf("%m"), ce_in, rmsc_scan_tb.cycles_run);
    end
  end

  always @(negedge clk) begin
    if (rmsc_scan_tb.scan_en === 1'b1 && ce_in !== 1'b0) begin
      rmsc_scan_tb.report_enable($sformatf("%m"), ce_in, rmsc_scan_tb.cycles_run);
    end
  end

endmodule
