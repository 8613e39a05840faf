// Packet decode and configuration registers
module rmsc_config (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Beat at S1, from the ingress
  input  logic                       packet_valid,
  input  logic [19:0]                packet_payload,
  input  logic                       pixel_seen,
  input  logic                       frame_taken,

  // Phases and coherence thresholds
  output logic [5:1]                 shadow_row_phase,
  output logic [5:1]                 shadow_col_phase,
  output logic [5:1]                 col_phase,
  output rmsc_pkg::coherence_t       stripe_coherence,

  // PDAF table write, issued at the S2 edge
  output logic                       pdaf_write,
  output logic [6:0]                 pdaf_write_address,
  output logic [63:0]                pdaf_write_data,

  // Kernel table write
  output logic                       kt_write,
  output logic [6:0]                 kt_write_entry,
  output logic [255:0]               kt_write_data,

  // Defective column, in effect at once
  output logic                       defect_enable,
  output logic [9:0]                 defect_column
);

  import rmsc_pkg::*;

  localparam logic [1:0] TARGET_PDAF = 2'd0;
  localparam logic [1:0] TARGET_KERNEL = 2'd1;
  localparam logic [1:0] TARGET_REGISTER = 2'd2;

  localparam logic [7:0] RATIO_DEFAULT = 8'h40;
  localparam logic [15:0] FLOOR_DEFAULT = 16'h0100;

  logic       header;
  logic [1:0] target;
  logic [6:0] address;
  logic [3:0] chunk;

  logic       header_beat;
  logic       data_beat;
  logic       pdaf_data;
  logic       kernel_data;
  logic       register_data;
  logic       kernel_done;
  logic       word_done;

  logic [15:0] chunk_enable;
  logic [15:0] chunk_clk;
  logic [255:0] packet_data;

  logic [3:0] register_enable;
  logic [3:0] register_clk;
  logic       effect_enable;
  logic       effect_clk;

  logic [7:0]  shadow_ratio;
  logic [15:0] shadow_floor;

  // Decode the packet beat
  assign header_beat = packet_valid & packet_payload[19];
  assign data_beat = packet_valid & !packet_payload[19] & header;
  assign pdaf_data = data_beat & (target == TARGET_PDAF);
  assign kernel_data = data_beat & (target == TARGET_KERNEL);
  assign register_data = data_beat & (target == TARGET_REGISTER);
  assign pdaf_write = pdaf_data & (chunk == 4'd3);
  assign kernel_done = kernel_data & (chunk == 4'd15);
  assign word_done = pdaf_write | kernel_done;

  // Keep the header until the next header, a pixel beat or reset
  // A word left incomplete when its header ends is discarded by clearing the chunk count.
  always_ff @(posedge clk) begin
    if (rst) begin
      header <= 1'b0;
      target <= '0;
      address <= '0;
      chunk <= '0;
    end else if (header_beat) begin
      header <= 1'b1;
      target <= packet_payload[17:16];
      address <= packet_payload[6:0];
      chunk <= '0;
    end else if (pixel_seen) begin
      header <= 1'b0;
      chunk <= '0;
    end else if (pdaf_data | kernel_data) begin
      chunk <= word_done ? 4'd0 : chunk + 4'd1;
      address <= word_done ? address + 7'd1 : address;
    end else if (register_data) begin
      address <= address + 7'd1;
    end
  end

  // Collect the table word, 16 bits a beat
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      chunk_enable[index] = (pdaf_data | kernel_data) & (chunk == index[3:0]);
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_chunk
    rmsc_clkgate u_gate (
      .clk         (clk),
      .enable      (chunk_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk[index])
    );

    logic [15:0] chunk_data;

    always_ff @(posedge chunk_clk[index]) begin
      chunk_data <= packet_payload[15:0];
    end

    assign packet_data[16*index +: 16] = chunk_data;
  end

  // Write the PDAF word with its last beat
  assign pdaf_write_address = address;
  assign pdaf_write_data = {packet_payload[15:0], packet_data[47:0]};

  // Write the kernel entry in the cycle after its last beat
  always_ff @(posedge clk) begin
    if (rst) begin
      kt_write <= 1'b0;
    end else begin
      kt_write <= kernel_done;
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_done) begin
      kt_write_entry <= address;
    end
  end

  assign kt_write_data = packet_data;

  // Write the shadow registers
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      register_enable[index] = rst | (register_data & (address == 7'(index)));
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_register
    rmsc_clkgate u_gate (
      .clk         (clk),
      .enable      (register_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  always_ff @(posedge register_clk[0]) begin
    shadow_ratio <= rst ? RATIO_DEFAULT : packet_payload[7:0];
  end

  always_ff @(posedge register_clk[1]) begin
    shadow_floor <= rst ? FLOOR_DEFAULT : packet_payload[15:0];
  end

  always_ff @(posedge register_clk[2]) begin
    shadow_row_phase <= rst ? 5'd0 : packet_payload[5:1];
  end

  always_ff @(posedge register_clk[3]) begin
    shadow_col_phase <= rst ? 5'd0 : packet_payload[5:1];
  end

  // Write DEFECT with no shadow copy
  // A packet ends every stripe, so no stripe that takes pixels sees the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      defect_enable <= 1'b0;
      defect_column <= '0;
    end else if (register_data & (address == 7'd4)) begin
      defect_enable <= packet_payload[15];
      defect_column <= packet_payload[9:0];
    end
  end

  // Put the shadow copies into effect when a frame flag is taken
  assign effect_enable = rst | frame_taken;

  rmsc_clkgate u_gate_effect (
    .clk         (clk),
    .enable      (effect_enable),
    .test_enable (scan_en),
    .gated_clk   (effect_clk)
  );

  always_ff @(posedge effect_clk) begin
    if (rst) begin
      stripe_coherence.ratio <= RATIO_DEFAULT;
      stripe_coherence.floor <= FLOOR_DEFAULT;
      col_phase <= 5'd0;
    end else begin
      stripe_coherence.ratio <= shadow_ratio;
      stripe_coherence.floor <= shadow_floor;
      col_phase <= shadow_col_phase;
    end
  end

endmodule
