// Front units testbench
module rmsc_front_tb;

  import rmsc_pkg::*;

  // Expected beat at S4
  typedef struct {
    int                 cycle;
    int                 row;
    beat_t              info;
    pixel_t [1:0]       pixel;
    logic [1:0]         flag;
    logic [14:0]        known;
    pixel_t [14:0][1:0] column;
    logic [14:0][1:0]   column_flag;
  } expected_beat_t;

  // Expected kernel write
  typedef struct {
    int           cycle;
    logic [6:0]   entry;
    logic [255:0] data;
  } expected_kernel_t;

  // Coherence thresholds in effect from a cycle on
  typedef struct {
    int         cycle;
    coherence_t value;
  } expected_coherence_t;

  // DEFECT in effect from a cycle on
  typedef struct {
    int         cycle;
    logic       enable;
    logic [9:0] column;
  } expected_defect_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] w_stream = '0;
  logic        scan_en = 1'b0;
  int          cycle = 0;

  // Design signals
  logic                rst;
  logic                packet_valid;
  logic [19:0]         packet_payload;
  logic                pixel_seen;
  logic                frame_taken;
  logic                pdaf_read;
  logic [6:0]          pdaf_read_address;
  logic                pdaf_write;
  logic [6:0]          pdaf_write_address;
  logic [63:0]         pdaf_write_data;
  logic [5:1]          shadow_row_phase;
  logic [5:1]          shadow_col_phase;
  logic [5:1]          col_phase;
  coherence_t          stripe_coherence;
  logic                kt_write;
  logic [6:0]          kt_write_entry;
  logic [255:0]        kt_write_data;
  logic                defect_enable;
  logic [9:0]          defect_column;
  logic                s2_valid;
  logic                s2_row_start;
  logic                s2_stripe_start;
  logic [8:0]          s2_beat;
  logic [3:0]          s2_row;
  logic                s2_row_one;
  logic                s2_row_early;
  logic                s2_row_fifteen;
  logic [5:0]          s2_pattern_row;
  logic [5:0]          s2_pattern_column;
  pixel_t [1:0]        s2_pixel;
  logic [1:0]          s3_flag;
  beat_t               lb_beat;
  pixel_t [14:0][1:0]  lb_column;
  logic [14:0][1:0]    lb_column_flag;
  pixel_t [1:0]        lb_pixel;
  logic [1:0]          lb_flag;

  // Model state
  logic [63:0]         model_pdaf [128];
  logic [7:0]          shadow_ratio;
  logic [15:0]         shadow_floor;
  int                  shadow_row_phase_model;
  int                  shadow_col_phase_model;
  coherence_t          effect_coherence;
  int                  effect_row_phase;
  int                  effect_col_phase;
  bit                  model_defect_enable;
  int                  model_defect_column;
  bit                  active;
  int                  row;
  int                  beat;
  bit                  header;
  int                  target;
  int                  address;
  int                  chunk;
  logic [255:0]        collected;
  pixel_t              model_pixel [16][1024];
  logic                model_flag [16][1024];
  bit                  model_known [16];

  expected_beat_t      expected[$];
  expected_kernel_t    expected_kernel[$];
  expected_coherence_t expected_coherence[$];
  coherence_t          coherence_now;
  expected_defect_t    expected_defect[$];
  logic                defect_enable_now;
  logic [9:0]          defect_column_now;
  int                  errors = 0;
  int                  checked_beats = 0;
  int                  checked_columns = 0;
  int                  checked_kernels = 0;
  int                  defect_pixels = 0;
  bit                  checking = 1'b0;

  // Front units as the top connects them
  rmsc_reset u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  rmsc_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .rst_n             (rst_n),
    .w_stream          (w_stream),
    .shadow_row_phase  (shadow_row_phase),
    .shadow_col_phase  (shadow_col_phase),
    .col_phase         (col_phase),
    .packet_valid      (packet_valid),
    .packet_payload    (packet_payload),
    .pixel_seen        (pixel_seen),
    .frame_taken       (frame_taken),
    .pdaf_read         (pdaf_read),
    .pdaf_read_address (pdaf_read_address),
    .s2_valid          (s2_valid),
    .s2_row_start      (s2_row_start),
    .s2_stripe_start   (s2_stripe_start),
    .s2_beat           (s2_beat),
    .s2_row            (s2_row),
    .s2_row_one        (s2_row_one),
    .s2_row_early      (s2_row_early),
    .s2_row_fifteen    (s2_row_fifteen),
    .s2_pattern_row    (s2_pattern_row),
    .s2_pattern_column (s2_pattern_column),
    .s2_pixel          (s2_pixel)
  );

  rmsc_config u_config (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_payload     (packet_payload),
    .pixel_seen         (pixel_seen),
    .frame_taken        (frame_taken),
    .shadow_row_phase   (shadow_row_phase),
    .shadow_col_phase   (shadow_col_phase),
    .col_phase          (col_phase),
    .stripe_coherence   (stripe_coherence),
    .pdaf_write         (pdaf_write),
    .pdaf_write_address (pdaf_write_address),
    .pdaf_write_data    (pdaf_write_data),
    .kt_write           (kt_write),
    .kt_write_entry     (kt_write_entry),
    .kt_write_data      (kt_write_data),
    .defect_enable      (defect_enable),
    .defect_column      (defect_column)
  );

  rmsc_pdaf u_flags (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .pdaf_read          (pdaf_read),
    .pdaf_read_address  (pdaf_read_address),
    .pdaf_write         (pdaf_write),
    .pdaf_write_address (pdaf_write_address),
    .pdaf_write_data    (pdaf_write_data),
    .s2_pattern_column  (s2_pattern_column[5:1]),
    .s3_flag            (s3_flag)
  );

  rmsc_linebuf u_linebuf (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s2_valid          (s2_valid),
    .s2_row_start      (s2_row_start),
    .s2_stripe_start   (s2_stripe_start),
    .s2_beat           (s2_beat),
    .s2_row            (s2_row),
    .s2_row_one        (s2_row_one),
    .s2_row_early      (s2_row_early),
    .s2_row_fifteen    (s2_row_fifteen),
    .s2_pattern_row    (s2_pattern_row),
    .s2_pattern_column (s2_pattern_column),
    .s2_pixel          (s2_pixel),
    .s3_flag           (s3_flag),
    .defect_enable     (defect_enable),
    .defect_column     (defect_column),
    .lb_beat           (lb_beat),
    .lb_column         (lb_column),
    .lb_column_flag    (lb_column_flag),
    .lb_pixel          (lb_pixel),
    .lb_flag           (lb_flag)
  );

  // Run the clock
  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop a run that hangs
  initial begin
    #20000000;
    $display("FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Look up the flag of a stripe pixel
  function automatic logic class_flag(input int stripe_row, input int stripe_column);
    int py;
    int px;
    logic [63:0] word;
    py = (stripe_row + effect_row_phase) % 64;
    px = (stripe_column + effect_col_phase) % 64;
    word = model_pdaf[2 * py + px / 32];
    return |word[2 * (px % 32) +: 2];
  endfunction

  // Flag the defective column
  function automatic logic defect_flag(input int stripe_column);
    return model_defect_enable && stripe_column == model_defect_column;
  endfunction

  // Write DEFECT, in effect at once
  task automatic model_defect(input logic enable, input logic [9:0] column);
    model_defect_enable = enable;
    model_defect_column = column;
    expected_defect.push_back('{cycle: cycle + 2, enable: enable, column: column});
  endtask

  // Model a reset seen on the pin in this cycle
  task automatic model_reset();
    while (expected.size() > 0 && expected[$].cycle >= cycle + 2) begin
      void'(expected.pop_back());
    end
    while (expected_coherence.size() > 0 && expected_coherence[$].cycle >= cycle + 2) begin
      void'(expected_coherence.pop_back());
    end
    while (expected_defect.size() > 0 && expected_defect[$].cycle >= cycle + 2) begin
      void'(expected_defect.pop_back());
    end
    active = 1'b0;
    header = 1'b0;
    chunk = 0;
    shadow_ratio = 8'h40;
    shadow_floor = 16'h0100;
    shadow_row_phase_model = 0;
    shadow_col_phase_model = 0;
    effect_coherence = '{ratio: 8'h40, floor: 16'h0100};
    effect_row_phase = 0;
    effect_col_phase = 0;
    expected_coherence.push_back('{cycle: cycle + 2, value: effect_coherence});
    model_defect(1'b0, 10'd0);
  endtask

  // Model a packet beat
  task automatic model_packet(input logic [19:0] payload);
    if (payload[19]) begin
      header = 1'b1;
      target = payload[17:16];
      address = payload[6:0];
      chunk = 0;
    end else if (header) begin
      case (target)
        0: begin
          collected[16 * chunk +: 16] = payload[15:0];
          chunk++;
          if (chunk == 4) begin
            model_pdaf[address] = collected[63:0];
            address = (address + 1) % 128;
            chunk = 0;
          end
        end
        1: begin
          collected[16 * chunk +: 16] = payload[15:0];
          chunk++;
          if (chunk == 16) begin
            expected_kernel.push_back('{cycle: cycle + 2, entry: 7'(address), data: collected});
            address = (address + 1) % 128;
            chunk = 0;
          end
        end
        2: begin
          case (address)
            0: shadow_ratio = payload[7:0];
            1: shadow_floor = payload[15:0];
            2: shadow_row_phase_model = payload[5:0] & 6'h3E;
            3: shadow_col_phase_model = payload[5:0] & 6'h3E;
            4: model_defect(payload[15], payload[9:0]);
            default: ;
          endcase
          address = (address + 1) % 128;
        end
        default: ;
      endcase
    end
  endtask

  // Model a taken pixel beat
  task automatic model_take(input logic [19:0] payload, input bit row_start, input bit stripe_start);
    expected_beat_t item;
    int slot;
    int pair_column;
    slot = row % 16;
    if (row_start) begin
      model_known[slot] = 1'b0;
    end
    if (stripe_start) begin
      for (int index = 0; index < 16; index++) begin
        model_known[index] = 1'b0;
      end
    end
    item.cycle = cycle + 4;
    item.row = row;
    item.info.valid = 1'b1;
    item.info.row_start = row_start;
    item.info.stripe_start = stripe_start;
    item.info.beat = 9'(beat);
    item.info.row_odd = row[0];
    item.info.row_one = (row == 1);
    item.info.row_early = (row < 15);
    item.info.pair_valid = (row >= 15) && (beat >= 7);
    item.info.pair_row_start = (row >= 15) && (beat == 7);
    item.info.pair_frame = (row == 15) && (beat == 7);
    item.info.pair_py = 6'((row - 7 + effect_row_phase + 64) % 64);
    item.info.pair_px = 6'((2 * beat - 6 + effect_col_phase + 64) % 64);
    for (int side = 0; side < 2; side++) begin
      item.pixel[side] = payload[10 * side +: 10];
      item.flag[side] = class_flag(row, 2 * beat + side) | defect_flag(2 * beat + side);
      defect_pixels += defect_flag(2 * beat + side);
      model_pixel[slot][2 * beat + side] = item.pixel[side];
      model_flag[slot][2 * beat + side] = item.flag[side];
    end
    for (int index = 0; index < 15; index++) begin
      int source;
      source = row - 15 + index;
      item.known[index] = (source >= 0) && model_known[source % 16];
      for (int side = 0; side < 2; side++) begin
        pair_column = 2 * beat + side;
        item.column[index][side] = item.known[index] ? model_pixel[source % 16][pair_column] : '0;
        item.column_flag[index][side] = item.known[index] ? model_flag[source % 16][pair_column] : 1'b0;
      end
    end
    if (beat == 511) begin
      model_known[slot] = 1'b1;
    end
    expected.push_back(item);
  endtask

  // Model the beat on the pins in this cycle
  task automatic model_pins(input logic [23:0] beat_in, input logic reset_pin);
    if (!reset_pin) begin
      model_reset();
      return;
    end
    if (!beat_in[23]) begin
      return;
    end
    if (beat_in[22]) begin
      model_packet(beat_in[19:0]);
      active = 1'b0;
      return;
    end
    header = 1'b0;
    chunk = 0;
    if (beat_in[21]) begin
      effect_coherence = '{ratio: shadow_ratio, floor: shadow_floor};
      effect_row_phase = shadow_row_phase_model;
      effect_col_phase = shadow_col_phase_model;
      expected_coherence.push_back('{cycle: cycle + 2, value: effect_coherence});
      active = 1'b1;
      row = 0;
      beat = 0;
      model_take(beat_in[19:0], 1'b1, 1'b1);
    end else if (!active) begin
      return;
    end else if (beat_in[20]) begin
      if (beat == 511) begin
        row++;
        beat = 0;
        model_take(beat_in[19:0], 1'b1, 1'b0);
      end else begin
        active = 1'b0;
      end
    end else begin
      if (beat < 511) begin
        beat++;
        model_take(beat_in[19:0], 1'b0, 1'b0);
      end else begin
        active = 1'b0;
      end
    end
  endtask

  // Drive one cycle of the west port
  task automatic put(input logic [23:0] beat_in, input logic reset_pin = 1'b1);
    @(posedge clk);
    #1;
    w_stream = beat_in;
    rst_n = reset_pin;
    model_pins(beat_in, reset_pin);
  endtask

  task automatic idle(input int count);
    for (int index = 0; index < count; index++) begin
      put(24'h0);
    end
  endtask

  task automatic pixel_beat(input bit frame, input bit row_flag);
    put({1'b1, 1'b0, frame, row_flag, 10'($urandom_range(1023)), 10'($urandom_range(1023))});
  endtask

  // Send rows of a stripe; beats can be preceded by idle cycles
  task automatic rows(input int count, input bit start_stripe, input int idle_percent, input int last_beats = 512,
                      input bit idle_first = 1'b1);
    for (int row_index = 0; row_index < count; row_index++) begin
      for (int beat_index = 0; beat_index < 512; beat_index++) begin
        if (row_index == count - 1 && beat_index == last_beats) begin
          return;
        end
        while ((idle_first || row_index > 0 || beat_index > 0) && $urandom_range(99) < idle_percent) begin
          put(24'h0);
        end
        pixel_beat(start_stripe && row_index == 0 && beat_index == 0, beat_index == 0);
      end
    end
  endtask

  task automatic packet(input logic [19:0] payload);
    put({1'b1, 1'b1, 2'b00, payload});
  endtask

  task automatic header_beat(input int target_index, input int start);
    packet({1'b1, 1'b0, 2'(target_index), 9'd0, 7'(start)});
  endtask

  task automatic data_beat(input logic [15:0] value);
    packet({4'b0000, value});
  endtask

  task automatic write_registers(input logic [7:0] ratio, input logic [15:0] floor_value,
                                 input int row_phase, input int col_phase_value, input logic [15:0] defect);
    header_beat(2, 0);
    data_beat({8'($urandom), ratio});
    data_beat(floor_value);
    data_beat(16'(row_phase) | 16'h0001);
    data_beat(16'(col_phase_value));
    data_beat(defect);
  endtask

  task automatic load_pdaf(input int start, input int count, input int percent);
    header_beat(0, start);
    for (int word = 0; word < count; word++) begin
      logic [63:0] value;
      for (int entry = 0; entry < 32; entry++) begin
        value[2 * entry +: 2] = ($urandom_range(99) < percent) ? 2'($urandom_range(3, 1)) : 2'd0;
      end
      for (int part = 0; part < 4; part++) begin
        data_beat(value[16 * part +: 16]);
      end
    end
  endtask

  task automatic load_kernels(input int start, input int count);
    header_beat(1, start);
    for (int index = 0; index < 16 * count; index++) begin
      data_beat(16'($urandom));
    end
  endtask

  // Check the beat at S4 and the other outputs
  always @(negedge clk) begin
    if (checking) begin
      while (expected.size() > 0 && expected[0].cycle < cycle) begin
        fail($sformatf("beat R=%0d b=%0d missing", expected[0].row, expected[0].info.beat));
        void'(expected.pop_front());
      end
      if ($isunknown({lb_beat.valid, lb_beat.row_start, lb_beat.stripe_start, lb_beat.pair_valid,
                      lb_beat.pair_row_start, lb_beat.pair_frame, lb_beat.beat, lb_beat.row_odd,
                      lb_beat.row_one, lb_beat.row_early})) begin
        fail("unknown control field in lb_beat");
      end else if (lb_beat.valid) begin
        if (expected.size() == 0 || expected[0].cycle != cycle) begin
          fail($sformatf("unexpected beat b=%0d", lb_beat.beat));
        end else begin
          expected_beat_t item;
          item = expected.pop_front();
          if (lb_beat !== item.info) begin
            fail($sformatf("R=%0d b=%0d lb_beat %h, expected %h", item.row, item.info.beat, lb_beat, item.info));
          end
          if (lb_pixel !== item.pixel || lb_flag !== item.flag) begin
            fail($sformatf("R=%0d b=%0d pixel %h flag %b, expected %h %b", item.row, item.info.beat,
                           lb_pixel, lb_flag, item.pixel, item.flag));
          end
          for (int index = 0; index < 15; index++) begin
            if (item.known[index]) begin
              checked_columns++;
              if (lb_column[index] !== item.column[index] || lb_column_flag[index] !== item.column_flag[index]) begin
                fail($sformatf("R=%0d b=%0d row R-%0d: column %h flag %b, expected %h %b", item.row,
                               item.info.beat, 15 - index, lb_column[index], lb_column_flag[index],
                               item.column[index], item.column_flag[index]));
              end
            end
          end
          if (item.row >= 15 && $isunknown({lb_column, lb_column_flag})) begin
            fail($sformatf("R=%0d b=%0d unknown bits in lb_column", item.row, item.info.beat));
          end
          checked_beats++;
        end
      end
      if (expected.size() > 0 && expected[0].cycle == cycle && lb_beat.valid !== 1'b1) begin
        fail($sformatf("beat R=%0d b=%0d not valid at S4", expected[0].row, expected[0].info.beat));
        void'(expected.pop_front());
      end

      // Kernel-table writes
      if (kt_write !== 1'b0 && kt_write !== 1'b1) begin
        fail("kt_write unknown");
      end
      while (expected_kernel.size() > 0 && expected_kernel[0].cycle < cycle) begin
        fail($sformatf("kernel write of entry %0d missing", expected_kernel[0].entry));
        void'(expected_kernel.pop_front());
      end
      if (kt_write === 1'b1) begin
        if (expected_kernel.size() == 0 || expected_kernel[0].cycle != cycle) begin
          fail("unexpected kernel write");
        end else begin
          expected_kernel_t item;
          item = expected_kernel.pop_front();
          if (kt_write_entry !== item.entry || kt_write_data !== item.data) begin
            fail($sformatf("kernel write entry %0d, expected %0d", kt_write_entry, item.entry));
          end
          checked_kernels++;
        end
      end

      // Thresholds in effect
      while (expected_coherence.size() > 0 && expected_coherence[0].cycle <= cycle) begin
        expected_coherence_t change;
        change = expected_coherence.pop_front();
        coherence_now = change.value;
      end
      if (stripe_coherence !== coherence_now) begin
        fail($sformatf("stripe_coherence %h, expected %h", stripe_coherence, coherence_now));
      end

      // DEFECT
      while (expected_defect.size() > 0 && expected_defect[0].cycle <= cycle) begin
        expected_defect_t change;
        change = expected_defect.pop_front();
        defect_enable_now = change.enable;
        defect_column_now = change.column;
      end
      if (defect_enable !== defect_enable_now || defect_column !== defect_column_now) begin
        fail($sformatf("DEFECT enable %b column %0d, expected %b %0d", defect_enable, defect_column,
                       defect_enable_now, defect_column_now));
      end

      // Line-buffer SRAMs only on a beat at S3
      // A beat at S3 in the reset cycle still reaches its SRAMs, and reset then drops it.
      if ({u_linebuf.u_lb0.u_ram.ce_in, u_linebuf.u_lb1.u_ram.ce_in, u_linebuf.u_lb2.u_ram.ce_in,
           u_linebuf.u_lb3.u_ram.ce_in, u_linebuf.u_lb4.u_ram.ce_in, u_linebuf.u_lb5.u_ram.ce_in} !== 6'd0) begin
        if (!rst && !(expected.size() > 0 && expected[0].cycle == cycle + 1)) begin
          if (!(expected.size() > 1 && expected[1].cycle == cycle + 1)) begin
            fail("line-buffer SRAM enabled without a beat at S3");
          end
        end
      end
    end
  end

  // Run the cases
  initial begin
    int rows_sent;
    shadow_ratio = 8'h40;
    shadow_floor = 16'h0100;
    coherence_now = '{ratio: 8'h40, floor: 16'h0100};
    defect_enable_now = 1'b0;
    defect_column_now = '0;
    for (int index = 0; index < 16; index++) begin
      model_known[index] = 1'b0;
    end
    for (int index = 0; index < 128; index++) begin
      model_pdaf[index] = 'x;
    end

    $display("reset");
    for (int index = 0; index < 4; index++) begin
      put(24'h0, 1'b0);
    end
    checking = 1'b1;
    idle(3);

    $display("load the PDAF table, registers and kernel entries, DEFECT 0xFC25 (column 37)");
    load_pdaf(0, 128, 30);
    write_registers(8'h55, 16'h1234, 56, 38, 16'hFC25);
    load_kernels(126, 3);
    idle(20);

    $display("stripe 1: 20 rows at full rate");
    rows(20, 1'b1, 0);

    $display("packet in the cycle after the last beat, frame flag in the cycle after the packet, DEFECT 0x8000");
    write_registers(8'h12, 16'hBEEF, 6, 2, 16'h8000);
    rows(18, 1'b1, 25, 512, 1'b0);

    $display("errors: early row flag, 513th beat, packet inside a row, row flag while waiting");
    rows(2, 1'b0, 10, 300);
    pixel_beat(1'b0, 1'b1);
    rows(3, 1'b0, 0);
    rows(17, 1'b1, 5);
    pixel_beat(1'b0, 1'b0);
    rows(1, 1'b0, 0);
    rows(16, 1'b1, 5, 100);
    packet(20'h00123);
    rows(2, 1'b0, 0);

    $display("incomplete words, target 3, DEFECT 0x7777 (off), ignored indexes and address wrap");
    header_beat(0, 5);
    data_beat(16'h1111);
    data_beat(16'h2222);
    data_beat(16'h3333);
    pixel_beat(1'b0, 1'b0);
    data_beat(16'h4444);
    header_beat(3, 0);
    data_beat(16'h5555);
    header_beat(2, 3);
    data_beat(16'h0010);
    data_beat(16'h7777);
    data_beat(16'h83FF);
    header_beat(1, 127);
    for (int index = 0; index < 20; index++) begin
      data_beat(16'($urandom));
    end
    header_beat(0, 127);
    for (int index = 0; index < 8; index++) begin
      data_beat(16'($urandom));
    end
    load_pdaf(2, 120, 50);
    load_kernels(0, 2);

    $display("frame flag inside a row, then a stripe with idle cycles");
    rows(3, 1'b1, 0, 200);
    rows(19, 1'b1, 40);

    // The new column lies in the last beat, which must keep the old flags.
    $display("DEFECT 0xFFFE (column 1022) in the cycle after the last beat, frame flag in the next cycle");
    header_beat(2, 4);
    data_beat(16'hFFFE);
    rows(16, 1'b1, 0, 512, 1'b0);

    $display("reset in mid-stripe with DEFECT 0x8155 (column 341), frame flag in the first cycle after reset");
    write_registers(8'h77, 16'h0042, 20, 60, 16'h8155);
    rows(17, 1'b1, 10, 77);
    put({1'b1, 1'b0, 2'b10, 20'h12345}, 1'b0);
    put({1'b1, 1'b0, 2'b10, 20'h12345}, 1'b0);
    rows(17, 1'b1, 10, 512, 1'b0);
    put(24'h0, 1'b0);
    rows(16, 1'b1, 0);

    $display("long stripe over the pattern and row-counter wrap, DEFECT 0x8259 (column 601)");
    load_pdaf(0, 128, 20);
    write_registers(8'h01, 16'h0002, 62, 30, 16'h8259);
    rows_sent = 0;
    rows(1, 1'b1, 0);
    while (rows_sent < 69) begin
      rows(1, 1'b0, (rows_sent % 7 == 3) ? 30 : 0);
      rows_sent++;
      if (rows_sent % 10 == 0) begin
        $display("  %0d rows, %0d beats checked", rows_sent + 1, checked_beats);
      end
    end
    idle(10);

    $display("%0d beats (%0d defective pixels), %0d column rows and %0d kernel writes checked, %0d errors",
             checked_beats, defect_pixels, checked_columns, checked_kernels, errors);
    if (errors == 0 && expected.size() == 0 && expected_kernel.size() == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("front unit test failed");
    end
    $finish;
  end

endmodule
