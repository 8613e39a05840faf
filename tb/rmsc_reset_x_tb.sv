// Four-state reset testbench
`timescale 1ns / 1ps

module rmsc_reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 16;
  localparam int GAP_CYCLES = 32;
  localparam int PIXEL_BEATS = 64;
  localparam int TAIL_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;
  localparam real PERIOD_NS = 0.909;

  // Beats: valid, packet, frame and row flags over the payload
  localparam logic [23:0] IDLE = 24'h000000;
  localparam logic [23:0] REGISTER_HEADER = 24'hCA0000;
  localparam logic [23:0] PACKET_DATA = 24'hC00000;
  localparam logic [23:0] FRAME_BEAT = 24'hA00000;
  localparam logic [23:0] PIXEL_BEAT = 24'h800000;

  logic        clk;
  logic        rst_n;
  logic [23:0] w_stream;
  logic [23:0] e_stream;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rmsc dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .w_stream (w_stream),
    .e_stream (e_stream),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Control outputs: e_stream valid, packet, frame and row, and scan_out
  wire [11:0] control = {e_stream[23:20], scan_out};

  int  cycle;
  int  checked;
  int  unknown_cycles;
  bit  checking;

  // Run one cycle with a beat, and judge the control outputs in its middle
  task automatic step(input logic [23:0] beat);
    w_stream = beat;
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("rmsc_reset_x_tb: cycle %0d: e_stream[23:20] = %b, scan_out = %b", cycle, e_stream[23:20],
                   scan_out);
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    w_stream = IDLE;
    scan_en = 1'b0;
    scan_in = 8'h0;
    cycle = 0;
    checked = 0;
    unknown_cycles = 0;
    checking = 1'b0;
    $display("rmsc_reset_x_tb: from an unknown state, period %0.3f ns", PERIOD_NS);
    $display("rmsc_reset_x_tb: control outputs e_stream[23] valid, [22] packet, [21] frame, [20] row, scan_out[7:0]");

    // Hold reset
    repeat (RESET_CYCLES) begin
      step(IDLE);
    end
    rst_n = 1'b1;
    checking = 1'b1;
    $display("rmsc_reset_x_tb: reset released at cycle %0d", cycle);

    // Idle, then write the four registers with their defaults
    repeat (IDLE_CYCLES) begin
      step(IDLE);
    end
    $display("rmsc_reset_x_tb: register packet at cycle %0d", cycle);
    step(REGISTER_HEADER);
    step(PACKET_DATA | 24'h0040);
    step(PACKET_DATA | 24'h0100);
    step(PACKET_DATA | 24'h0000);
    step(PACKET_DATA | 24'h0000);
    repeat (GAP_CYCLES) begin
      step(IDLE);
    end

    // Start a stripe with a few pixel beats of row 0
    $display("rmsc_reset_x_tb: %0d pixel beats from cycle %0d", PIXEL_BEATS, cycle);
    step(FRAME_BEAT | {4'h0, 10'(cycle * 7), 10'(cycle * 3)});
    for (int beat = 1; beat < PIXEL_BEATS; beat++) begin
      step(PIXEL_BEAT | {4'h0, 10'(beat * 13), 10'(beat * 5)});
    end
    repeat (TAIL_CYCLES) begin
      step(IDLE);
    end

    if (unknown_cycles > 0) begin
      $display("rmsc_reset_x_tb: control outputs unknown in %0d of %0d cycles after reset", unknown_cycles, checked);
      $display("X CHECK FAIL");
      $error("rmsc_reset_x_tb: unknown control outputs");
    end else begin
      $display("rmsc_reset_x_tb: control outputs known in all %0d cycles after reset", checked);
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
