// March C- controller test
module engine_mbist_tb #(
    parameter int FAULT_BANK = 8,
    parameter int STUCK_ADDRESS = 45,
    parameter int STUCK_BIT = 17,
    parameter logic STUCK_VALUE = 1'b0,
    parameter logic SOURCE_FAULT = 1'b0
);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [8:0] bist_fail;
  logic bist_active;
  logic bist_read_enable;
  logic bist_write_enable;
  logic [6:0] bist_address;
  logic [63:0] bist_write_data;
  logic [7:0][63:0] bist_window_data;
  logic [63:0] bist_source_data;

  logic src_ready;
  logic load_done;
  logic [511:0] source_set0;
  logic [511:0] source_set1;

  logic [8:0] expected_fail;
  logic active_before = 1'b0;
  int errors = 0;
  int reads = 0;
  int writes = 0;
  bit corrupt_expectation = 1'b0;

  always #5 clk = ~clk;

  engine_mbist dut (.*);

  // Place the eight window banks, one of them faulty if asked
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    if (bank == FAULT_BANK) begin : g_faulty
      faulty_bank_128x64 #(
          .STUCK_ADDRESS(STUCK_ADDRESS),
          .STUCK_BIT(STUCK_BIT),
          .STUCK_VALUE(STUCK_VALUE)
      ) u_bank (
          .clk(clk),
          .read_enable(1'b0),
          .read_address(7'd0),
          .read_data(bist_window_data[bank]),
          .write_enable(1'b0),
          .write_address(7'd0),
          .write_data(64'd0),
          .bist_active(bist_active),
          .bist_read_enable(bist_read_enable),
          .bist_write_enable(bist_write_enable),
          .bist_address(bist_address),
          .bist_write_data(bist_write_data)
      );
    end else begin : g_good
      sram_1r1w_128x64 u_bank (
          .clk(clk),
          .read_enable(1'b0),
          .read_address(7'd0),
          .read_data(bist_window_data[bank]),
          .write_enable(1'b0),
          .write_address(7'd0),
          .write_data(64'd0),
          .bist_active(bist_active),
          .bist_read_enable(bist_read_enable),
          .bist_write_enable(bist_write_enable),
          .bist_address(bist_address),
          .bist_write_data(bist_write_data)
      );
    end
  end

  engine_source u_source (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .src_valid(1'b0),
      .src_ready(src_ready),
      .src_slot(2'd0),
      .src_row(3'd0),
      .src_data(64'd0),
      .load_request(1'b0),
      .load_slot(2'd0),
      .load_set(1'b0),
      .load_done(load_done),
      .source_set0(source_set0),
      .source_set1(source_set1),
      .bist_active(bist_active),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .bist_read_data(bist_source_data)
  );

  // Count bus operations and check the bus rules
  always @(posedge clk) begin
    active_before <= bist_active;
    if (bist_read_enable) reads++;
    if (bist_write_enable) writes++;
    if (rst_n && (^{bist_done, bist_fail, bist_active, bist_read_enable, bist_write_enable, src_ready}) === 1'bx) begin
      errors++;
      $display("FAIL control output unknown after reset at %0t", $time);
    end
    if (bist_read_enable && bist_write_enable) begin
      errors++;
      $display("FAIL read and write in one cycle at %0t", $time);
    end
    if (!bist_active && (bist_read_enable || bist_write_enable)) begin
      errors++;
      $display("FAIL bus operation outside the test at %0t", $time);
    end
    if (bist_active && active_before && src_ready) begin
      errors++;
      $display("FAIL src_ready high during the test at %0t", $time);
    end
  end

  task automatic run_test(input int expected_cycles);
    int cycles;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    if (bist_done) begin
      errors++;
      $display("FAIL bist_done still high after the start");
    end
    while (!bist_done && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    $display("engine_mbist: done %0d cycles after the start, fail %b, %0d reads, %0d writes", cycles, bist_fail, reads,
             writes);
    if (cycles != expected_cycles) begin
      errors++;
      $display("FAIL duration %0d cycles, expected %0d", cycles, expected_cycles);
    end
    if (bist_fail !== expected_fail) begin
      errors++;
      $display("FAIL bist_fail %b, expected %b", bist_fail, expected_fail);
    end
    if (bist_active) begin
      errors++;
      $display("FAIL bist_active high after done");
    end
    repeat (20) @(negedge clk);
    if (!bist_done || bist_fail !== expected_fail) begin
      errors++;
      $display("FAIL done or fail bits not held after the test");
    end
  endtask

  initial begin
    if ($test$plusargs("corrupt_expectation")) corrupt_expectation = 1'b1;
    expected_fail = '0;
    if (FAULT_BANK < 8) expected_fail[FAULT_BANK] = 1'b1;
    if (SOURCE_FAULT) expected_fail[8] = 1'b1;
    if (corrupt_expectation) expected_fail = ~expected_fail;
    $display("engine_mbist: fault bank %0d, source fault %0d, expecting fail %b", FAULT_BANK, SOURCE_FAULT,
             expected_fail);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (bist_done || bist_active || bist_fail != 0 || bist_read_enable || bist_write_enable) begin
      errors++;
      $display("FAIL controller not idle after reset");
    end

    run_test(2565);
    if (reads != 2 * 5 * 128 || writes != 2 * 5 * 128) begin
      errors++;
      $display("FAIL %0d reads and %0d writes, expected 1280 each", reads, writes);
    end
    $display("engine_mbist: second run");
    run_test(2565);

    if (errors == 0) begin
      $display("PASS engine_mbist");
      $finish;
    end else begin
      $fatal(1, "FAIL engine_mbist, %0d errors", errors);
    end
  end

endmodule
