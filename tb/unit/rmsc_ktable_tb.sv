// Kernel table unit testbench
module rmsc_ktable_tb;
  import rmsc_pkg::*;

  localparam int READS = 20000;
  localparam int LATENCY = 3;

  typedef struct {
    int edge_number;
    int entry;
    logic [255:0] data;
    logic row_start;
    logic frame;
  } expected_t;

  logic clk = 1'b0;
  logic rst;
  logic scan_en;
  pair_t s14_pair;
  logic [2:0] s14_orientation;
  logic s14_coherence;
  logic [2:0] s14_phase;
  logic kt_write;
  logic [6:0] kt_write_entry;
  logic [255:0] kt_write_data;
  pair_t s17_pair;
  logic [255:0] s17_entry;

  logic [255:0] table_model [128];
  expected_t expected [$];
  int edge_number = 0;
  int errors = 0;
  int checked = 0;
  int writes = 0;
  int reads_after_write = 0;
  int last_written;

  rmsc_ktable dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s14_pair        (s14_pair),
    .s14_orientation (s14_orientation),
    .s14_coherence   (s14_coherence),
    .s14_phase       (s14_phase),
    .kt_write        (kt_write),
    .kt_write_entry  (kt_write_entry),
    .kt_write_data   (kt_write_data),
    .s17_pair        (s17_pair),
    .s17_entry       (s17_entry)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  // Drive a configuration write, or none, and note it in the model
  task automatic drive_write(bit write, int entry);
    kt_write = write;
    kt_write_entry = 7'(entry);
    kt_write_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (write) begin
      table_model[entry] = kt_write_data;
      last_written = entry;
      writes++;
    end
  endtask

  // Drive a class at S14, or an idle cycle with junk on the class
  task automatic drive_class(bit valid, int entry);
    expected_t pair;
    s14_pair.valid = valid;
    s14_pair.row_start = 1'($urandom);
    s14_pair.frame = 1'($urandom);
    {s14_orientation, s14_coherence, s14_phase} = valid ? 7'(entry) : 7'($urandom);
    if (valid) begin
      pair.edge_number = edge_number + LATENCY;
      pair.entry = entry;
      pair.data = table_model[entry];
      pair.row_start = s14_pair.row_start;
      pair.frame = s14_pair.frame;
      expected.push_back(pair);
    end
  endtask

  // Compare the entry register and the SRAM enables
  task automatic check_outputs();
    if (dut.u_kt0.enable === 1'b1 && dut.u_kt1.enable === 1'b1) begin
      errors++;
      $display("ERROR edge %0d: both kernel SRAMs enabled", edge_number);
    end
    if ($isunknown(s17_pair.valid)) begin
      errors++;
      $display("ERROR edge %0d: unknown pair valid", edge_number);
    end else if (s17_pair.valid) begin
      expected_t pair;
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR edge %0d: entry with none expected", edge_number);
        return;
      end
      pair = expected.pop_front();
      checked++;
      if (pair.edge_number != edge_number || s17_entry !== pair.data ||
          s17_pair.row_start !== pair.row_start || s17_pair.frame !== pair.frame) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR edge %0d: entry %0d expected at edge %0d, got %h, expected %h",
                   edge_number, pair.entry, pair.edge_number, s17_entry, pair.data);
        end
      end
    end else if (expected.size() != 0 && expected[0].edge_number == edge_number) begin
      errors++;
      $display("ERROR edge %0d: missing entry %0d", edge_number, expected[0].entry);
      void'(expected.pop_front());
    end
  endtask

  initial begin
    int seed;
    int order [128];
    int reads;
    bit read_before;
    bit reset_done;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("rmsc_ktable_tb: seed %0d", seed);

    scan_en = 1'b0;
    rst = 1'b1;
    drive_write(1'b0, 0);
    drive_class(1'b0, 0);
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Load every entry once, in a shuffled order and back to back
    for (int entry = 0; entry < 128; entry++) begin
      order[entry] = entry;
    end
    order.shuffle();
    for (int k = 0; k < 128; k++) begin
      @(negedge clk);
      check_outputs();
      drive_write(1'b1, order[k]);
    end
    @(negedge clk);
    check_outputs();
    drive_write(1'b0, 0);
    $display("rmsc_ktable_tb: %0d entries loaded", writes);

    // Read with idle cycles, and write between the reads where no read is in S15
    reads = 0;
    read_before = 1'b0;
    reset_done = 1'b0;
    while (reads < READS || expected.size() != 0) begin
      bit valid;
      int entry;
      @(negedge clk);
      check_outputs();
      if (reads == READS / 2 && !reset_done) begin
        reset_done = 1'b1;
        rst = 1'b1;
        drive_write(1'b0, 0);
        drive_class(1'b0, 0);
        expected.delete();
        read_before = 1'b0;
        $display("rmsc_ktable_tb: reset in mid-traffic after %0d reads", reads);
        continue;
      end
      rst = 1'b0;
      drive_write(!read_before && $urandom_range(0, 9) == 0, $urandom_range(0, 127));
      valid = reads < READS && $urandom_range(0, 99) < 70;
      entry = $urandom_range(0, 3) == 0 ? last_written : $urandom_range(0, 127);
      if (valid && kt_write && entry == last_written) begin
        reads_after_write++;
      end
      drive_class(valid, entry);
      read_before = valid;
      if (valid) begin
        reads++;
        if (reads % 5000 == 0) begin
          $display("rmsc_ktable_tb: %0d reads, %0d writes, %0d checked, %0d errors", reads, writes, checked, errors);
        end
      end
    end

    $display("rmsc_ktable_tb: %0d reads checked, %0d writes, %0d reads in the cycle of their entry's write",
             checked, writes, reads_after_write);
    if (errors != 0 || checked == 0 || reads_after_write == 0) begin
      $display("rmsc_ktable_tb: FAIL, %0d errors", errors);
      $fatal(1, "rmsc_ktable_tb failed");
    end
    $display("rmsc_ktable_tb: PASS");
    $finish;
  end

endmodule
