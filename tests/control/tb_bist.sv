// TAP and memory BIST test
`timescale 1ps / 1ps
module tb_bist;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic reg_clk_tree;
  logic tck_tree;
  logic core_rst_n;
  logic reg_rst_n_sync;
  logic tap_rst_n;
  logic reg_rst_n_core;
  logic trst_n_core;

  logic               bist_request_toggle;
  logic [40:0]        bist_status;
  logic               bist_request;
  logic               bist_go = 1'b0;
  logic               bist_finished;
  logic               bist_busy;
  logic               cache_bist_active;
  logic               cache_bist_enable;
  logic               cache_bist_write;
  logic [7:0]         cache_bist_address;
  logic [127:0]       cache_bist_write_data;
  logic [3:0][127:0]  bank_read_data;
  logic [3:0][127:0]  cache_bist_read_data;
  logic [3:0]         engine_bist_start;
  logic [3:0]         engine_bist_done = 4'd0;
  logic [3:0][8:0]    engine_bist_fail = '0;

  top_clocks u_clocks (
      .clk(clk),
      .reg_clk(reg_clk),
      .tck(tck),
      .scan_mode(scan_mode),
      .reg_clk_tree(reg_clk_tree),
      .tck_tree(tck_tree)
  );

  top_reset u_reset (
      .clk(clk),
      .reg_clk_tree(reg_clk_tree),
      .tck_tree(tck_tree),
      .scan_mode(scan_mode),
      .rst_n(rst_n),
      .reg_rst_n(reg_rst_n),
      .trst_n(trst_n),
      .core_rst_n(core_rst_n),
      .reg_rst_n_sync(reg_rst_n_sync),
      .tap_rst_n(tap_rst_n),
      .reg_rst_n_core(reg_rst_n_core),
      .trst_n_core(trst_n_core)
  );

  top_tap u_tap (
      .clk(tck_tree),
      .rst_n(tap_rst_n),
      .tms(tms),
      .tdi(tdi),
      .tdo(tdo),
      .bist_request_toggle(bist_request_toggle),
      .bist_status(bist_status)
  );

  top_mbist u_mbist (
      .clk(clk),
      .rst_n(core_rst_n),
      .trst_n_core(trst_n_core),
      .bist_request_toggle(bist_request_toggle),
      .bist_request(bist_request),
      .bist_go(bist_go),
      .bist_finished(bist_finished),
      .bist_busy(bist_busy),
      .bist_status(bist_status),
      .cache_bist_active(cache_bist_active),
      .cache_bist_enable(cache_bist_enable),
      .cache_bist_write(cache_bist_write),
      .cache_bist_address(cache_bist_address),
      .cache_bist_write_data(cache_bist_write_data),
      .cache_bist_read_data(cache_bist_read_data),
      .engine_bist_start(engine_bist_start),
      .engine_bist_done(engine_bist_done),
      .engine_bist_fail(engine_bist_fail)
  );

  // Cache banks with an optional stuck-at-1 read bit
  int stuck_bank = -1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_256x128 u_bank (
        .clk(clk),
        .enable(1'b0),
        .write(1'b0),
        .address(8'd0),
        .write_data(128'd0),
        .read_data(bank_read_data[bank]),
        .bist_active(cache_bist_active),
        .bist_enable(cache_bist_enable),
        .bist_write(cache_bist_write),
        .bist_address(cache_bist_address),
        .bist_write_data(cache_bist_write_data)
    );

    assign cache_bist_read_data[bank] = bank_read_data[bank] | {127'd0, stuck_bank == bank};
  end

  // Clocks
  int unsigned reg_phase;

  initial begin
    forever #444 clk = !clk;
  end

  initial begin
    reg_phase = $urandom_range(3999, 1);
    #(reg_phase);
    forever #2000 reg_clk = !reg_clk;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Count events only after the power-up reset
  bit powered_up = 1'b0;

  // Engine models
  int engine_test_cycles[4] = '{1500, 1600, 1700, 1800};
  bit engine_hang[4] = '{0, 0, 0, 0};
  logic [3:0][8:0] engine_fault = '0;
  int engine_starts[4] = '{0, 0, 0, 0};

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    int count = -1;
    always @(posedge clk) begin
      if (!core_rst_n) begin
        count <= -1;
      end else if (engine_bist_start[engine] && powered_up) begin
        engine_starts[engine]++;
        count <= engine_test_cycles[engine];
      end else if (count == engine_test_cycles[engine] - 3) begin
        engine_bist_done[engine] <= 1'b0;
        count <= count - 1;
      end else if (count == 0) begin
        if (!engine_hang[engine]) begin
          engine_bist_done[engine] <= 1'b1;
          engine_bist_fail[engine] <= engine_fault[engine];
        end
        count <= -1;
      end else if (count > 0) begin
        count <= count - 1;
      end
    end
  end

  // Drain model
  int requests = 0;
  int finishes = 0;
  int go_delay = -1;

  always @(posedge clk) begin
    bist_go <= 1'b0;
    if (!core_rst_n || !powered_up) begin
      go_delay <= -1;
    end else if (bist_request) begin
      $display("tb_bist: bist_request at %0t", $time);
      requests++;
      go_delay <= 40;
    end else if (go_delay == 0) begin
      bist_go <= 1'b1;
      go_delay <= -1;
    end else if (go_delay > 0) begin
      go_delay <= go_delay - 1;
    end
    if (core_rst_n && powered_up && bist_finished) begin
      finishes++;
    end
  end

  // Measure the run from bist_go to bist_finished
  time go_time;
  time run_time;

  always @(posedge clk) begin
    if (bist_go) go_time = $time;
    if (bist_finished) run_time = $time - go_time;
  end

  // Count March operations on the banks
  int march_writes = 0;
  int march_reads = 0;

  always @(posedge clk) begin
    if (powered_up && cache_bist_active && cache_bist_enable) begin
      if (cache_bist_write) begin
        march_writes++;
      end else begin
        march_reads++;
      end
    end
  end

  // TAP driver
  bit tck_free_running = 1'b0;

  task automatic cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #20000;
    tdo_value = tdo;
    tck = 1'b1;
    #20000;
    tck = 1'b0;
  endtask

  task automatic idle_cycles(input int count);
    logic unused;
    repeat (count) cycle(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic unused;
    cycle(1'b1, 1'b0, unused);
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      cycle(i == 3, instruction[i], unused);
    end
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
  endtask

  task automatic shift_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = 64'd0;
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    cycle(1'b1, 1'b0, bit_out);
    cycle(1'b0, 1'b0, bit_out);
  endtask

  // Minimum TAP reset with tck running, then on to Run-Test/Idle
  task automatic tap_reset(input int cycles);
    logic unused;
    #($urandom_range(19000, 1));
    trst_n = 1'b0;
    repeat (cycles) cycle(1'b1, 1'b0, unused);
    trst_n = 1'b1;
    repeat (3) cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
  endtask

  task automatic request_test();
    logic [63:0] unused;
    load_instruction(4'b1000);
    shift_data(1, 64'd1, unused);
  endtask

  task automatic read_status(output logic [40:0] status);
    logic [63:0] shifted;
    load_instruction(4'b1001);
    shift_data(41, 64'd0, shifted);
    status = shifted[40:0];
  endtask

  task automatic wait_done(output logic [40:0] status);
    int polls;
    polls = 0;
    do begin
      idle_cycles(20);
      read_status(status);
      polls++;
    end while (!status[0] && polls < 400);
    check(status[0], "BIST did not report done");
  endtask

  logic [40:0] status;
  logic [40:0] expected;
  int requests_before;
  int finishes_before;

  initial begin
    $display("tb_bist: power-up with the TAP reset");
    repeat (8) @(posedge clk);
    reg_rst_n = 1'b1;
    tap_reset(4);
    repeat (4) @(posedge clk);
    powered_up = 1'b1;

    // Hazard (c): toggle left at 1 with tck stopped, then a TAP reset
    $display("tb_bist: TAP reset after the core reset");
    for (int trial = 0; trial < 12; trial++) begin
      rst_n = 1'b0;
      if (!bist_request_toggle) begin
        request_test();
      end
      check(bist_request_toggle, "toggle not at 1 before the core reset ends");
      #($urandom_range(30000, 1));
      rst_n = 1'b1;
      repeat (300) @(posedge clk);
      #($urandom_range(800, 1));
      trst_n = 1'b0;
      #($urandom_range(60000, 1));
      begin
        logic unused;
        repeat (4) cycle(1'b1, 1'b0, unused);
        trst_n = 1'b1;
        check(!bist_request_toggle, "TAP reset did not clear the toggle");
        repeat (3 + trial % 3) cycle(1'b1, 1'b0, unused);
        cycle(1'b0, 1'b0, unused);
      end
      repeat (300) @(posedge clk);
      check(requests == 0, "a TAP reset after the core reset started a BIST");
    end

    // A request after both resets runs every test
    $display("tb_bist: request after both resets");
    request_test();
    wait_done(status);
    check(requests == 1 && finishes == 1, $sformatf("%0d requests and %0d finishes", requests, finishes));
    check(status == 41'd1, $sformatf("clean run reads status %h", status));
    $display("tb_bist: run took %0d clk cycles from bist_go", run_time / 888);
    check(run_time / 888 <= 2570, "cache test longer than 2570 cycles");
    check(march_writes == 1280 && march_reads == 1280,
          $sformatf("March C- issued %0d writes and %0d reads", march_writes, march_reads));
    check(engine_starts[0] == 1 && engine_starts[1] == 1 && engine_starts[2] == 1 && engine_starts[3] == 1,
          "each engine was not started once");
    check(!cache_bist_active && !bist_busy, "BIST still owns the cache after finishing");

    // Injected faults reach only their own bits
    $display("tb_bist: injected faults");
    stuck_bank = 2;
    engine_fault[1] = 9'h100;
    engine_fault[3] = 9'h020;
    request_test();
    idle_cycles(2);
    read_status(status);
    check(status == 41'd0, "done still high after a new request");
    wait_done(status);
    expected = 41'd1;
    expected[37 + 2] = 1'b1;
    expected[1 + 9 * 1 + 8] = 1'b1;
    expected[1 + 9 * 3 + 5] = 1'b1;
    check(status == expected, $sformatf("fault run reads %h, expected %h", status, expected));
    for (int bank = 0; bank < 4; bank++) begin
      if (bank != 2) begin
        stuck_bank = bank;
        request_test();
        wait_done(status);
        check(status == ((41'd1 << (37 + bank)) | 41'd1 | (41'd1 << 18) | (41'd1 << 33)),
              $sformatf("stuck bit in bank %0d reads %h", bank, status));
      end
    end
    stuck_bank = -1;
    engine_fault = '0;

    // A TAP reset and a second request during a test do not stop it
    $display("tb_bist: TAP activity during a test");
    requests_before = requests;
    finishes_before = finishes;
    request_test();
    wait (bist_go);
    request_test();
    tap_reset(4);
    request_test();
    wait (finishes == finishes_before + 1);
    repeat (100) @(posedge clk);
    check(requests == requests_before + 1, "TAP activity during a test started another test");
    wait_done(status);
    check(status == 41'd1, $sformatf("status after TAP activity reads %h", status));

    // A hung engine is reported and the test completes
    $display("tb_bist: engine timeout");
    engine_hang[0] = 1'b1;
    request_test();
    wait (bist_go);
    wait (bist_finished);
    engine_hang[0] = 1'b0;
    wait_done(status);
    check(status == {40'h00_0000_01FF, 1'b1}, $sformatf("hung engine reads %h", status));

    // A core reset ends a test and clears done
    $display("tb_bist: core reset during a test");
    request_test();
    wait (cache_bist_active);
    repeat (500) @(posedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(!bist_busy && !cache_bist_active, "core reset did not end the test");
    idle_cycles(4);
    read_status(status);
    check(status == 41'd0, $sformatf("status after a core reset reads %h", status));

    if (errors == 0) begin
      $display("PASS tb_bist");
    end else begin
      $display("FAIL tb_bist: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("FAIL tb_bist: watchdog");
    $finish;
  end

endmodule
