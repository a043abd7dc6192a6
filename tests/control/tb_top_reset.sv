// Reset synchronizer test
`timescale 1ps / 1ps
module tb_top_reset;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic reg_clk_tree;
  logic tck_tree;
  logic core_rst_n;
  logic reg_rst_n_sync;
  logic tap_rst_n;
  logic reg_rst_n_core;
  logic trst_n_core;

  int errors = 0;
  int core_reset_edges;
  int reg_reset_edges;
  int tap_reset_edges;
  time reg_core_fall;
  time reg_sync_fall;
  time reg_core_rise;
  time reg_sync_rise;
  time tap_core_rise;
  time tap_core_fall;
  time tap_sync_fall;
  time tap_sync_rise;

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

  // Clocks with random phases
  int unsigned reg_phase;
  int unsigned tck_phase;

  initial begin
    forever #444 clk = !clk;
  end

  initial begin
    reg_phase = $urandom_range(3999, 1);
    #(reg_phase);
    forever #2000 reg_clk = !reg_clk;
  end

  initial begin
    tck_phase = $urandom_range(39999, 1);
    #(tck_phase);
    forever #20000 tck = !tck;
  end

  // Count edges that see each reset asserted
  always @(posedge clk) begin
    if (!core_rst_n) core_reset_edges++;
  end

  always @(posedge reg_clk_tree) begin
    if (!reg_rst_n_sync) reg_reset_edges++;
  end

  always @(posedge tck_tree) begin
    if (!tap_rst_n) tap_reset_edges++;
  end

  always @(negedge reg_rst_n_core) reg_core_fall = $time;
  always @(negedge reg_rst_n_sync) reg_sync_fall = $time;
  always @(posedge reg_rst_n_core) reg_core_rise = $time;
  always @(posedge reg_rst_n_sync) reg_sync_rise = $time;
  always @(posedge trst_n_core) tap_core_rise = $time;
  always @(negedge trst_n_core) tap_core_fall = $time;
  always @(negedge tap_rst_n) tap_sync_fall = $time;
  always @(posedge tap_rst_n) tap_sync_rise = $time;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Pulse one reset pin for a number of its own clock cycles
  task automatic pulse_core(input int cycles);
    @(posedge clk);
    #($urandom_range(880, 10));
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(400, 10));
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg(input int cycles);
    @(posedge reg_clk);
    #($urandom_range(3990, 10));
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #($urandom_range(1900, 10));
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_tap(input int cycles);
    @(posedge tck);
    #($urandom_range(39990, 10));
    trst_n = 1'b0;
    repeat (cycles) @(posedge tck);
    #($urandom_range(19000, 10));
    trst_n = 1'b1;
  endtask

  initial begin
    $display("tb_top_reset: power-up reset");
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge tck);
    check(core_rst_n && reg_rst_n_sync && tap_rst_n && reg_rst_n_core && trst_n_core,
          "a reset output is still asserted after power-up");

    // Every minimum-length pulse must reach its domain
    $display("tb_top_reset: minimum-length pulses");
    for (int trial = 0; trial < 40; trial++) begin
      core_reset_edges = 0;
      reg_reset_edges = 0;
      tap_reset_edges = 0;
      fork
        pulse_core(4);
        pulse_reg(4);
        pulse_tap(4);
      join
      repeat (4) @(posedge tck);
      check(core_reset_edges >= 1, $sformatf("core reset of 4 cycles seen by %0d edges", core_reset_edges));
      check(reg_reset_edges >= 1, $sformatf("register reset of 4 cycles seen by %0d edges", reg_reset_edges));
      check(tap_reset_edges >= 1, $sformatf("TAP reset of 4 cycles seen by %0d edges", tap_reset_edges));
      check(core_reset_edges <= 6, "core reset held too long");
    end

    // The core must see a slow reset before the slow domain acts on it
    $display("tb_top_reset: ordering of the core views");
    for (int trial = 0; trial < 40; trial++) begin
      pulse_reg(4 + trial % 3);
      repeat (3) @(posedge reg_clk);
      check(reg_core_fall <= reg_sync_fall,
            "core view of reg_rst_n asserted after the register domain's reset");
      check(reg_core_rise <= reg_sync_rise,
            "core view of reg_rst_n released after the register domain's reset");
      pulse_tap(4);
      repeat (3) @(posedge tck);
      check(tap_core_fall <= tap_sync_fall,
            "core view of trst_n asserted after the TAP reset");
      check(tap_core_rise <= tap_sync_rise,
            "core view of trst_n released after the TAP reset");
    end

    // Scan mode hands every reset to the pin
    $display("tb_top_reset: scan mode");
    scan_mode = 1'b1;
    #1000;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #10;
    check(!core_rst_n && !reg_rst_n_sync && !tap_rst_n && !reg_rst_n_core && !trst_n_core,
          "scan mode does not pass the reset pins through");
    #10;
    check(reg_clk_tree == clk && tck_tree == clk, "scan mode does not select clk for the slow trees");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    #10;
    check(core_rst_n && reg_rst_n_sync && tap_rst_n && reg_rst_n_core && trst_n_core,
          "scan mode does not release the resets with the pins");

    if (errors == 0) begin
      $display("PASS tb_top_reset");
    end else begin
      $display("FAIL tb_top_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
