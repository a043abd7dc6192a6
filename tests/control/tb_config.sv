// Register file and configuration crossing test
`timescale 1ps / 1ps
module tb_config;

  int drain_cycles = 60;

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

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic              flush_command;
  logic              flush_pending;
  logic              status_configured;
  logic              status_flushing;
  logic              status_bist_busy;
  logic [15:0]       status_axi_errors;
  logic [15:0]       status_axi_unexpected;
  logic [6:0][39:0]  config_base;
  logic [6:0][31:0]  config_pitch;
  logic [6:0][12:0]  config_width;
  logic [6:0][12:0]  config_height;
  logic [6:0][15:0]  config_x_scale;
  logic [6:0][15:0]  config_y_scale;

  logic              config_adopt = 1'b0;
  logic              flush_busy = 1'b0;
  logic              bist_busy = 1'b0;
  logic [15:0]       axi_error_count = 16'd0;
  logic [15:0]       axi_unexpected_count = 16'd0;
  logic              cfg_valid;
  logic [6:0][39:0]  cfg_base;
  logic [6:0][31:0]  cfg_pitch;
  logic [6:0][12:0]  cfg_width;
  logic [6:0][12:0]  cfg_height;
  logic [6:0][15:0]  cfg_x_scale;
  logic [6:0][15:0]  cfg_y_scale;
  logic              flush_request;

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

  top_regs u_regs (
      .clk(reg_clk_tree),
      .rst_n(reg_rst_n_sync),
      .reg_req(reg_req),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_ack(reg_ack),
      .reg_rdata(reg_rdata),
      .flush_command(flush_command),
      .flush_pending(flush_pending),
      .status_configured(status_configured),
      .status_flushing(status_flushing),
      .status_bist_busy(status_bist_busy),
      .status_axi_errors(status_axi_errors),
      .status_axi_unexpected(status_axi_unexpected),
      .config_base(config_base),
      .config_pitch(config_pitch),
      .config_width(config_width),
      .config_height(config_height),
      .config_x_scale(config_x_scale),
      .config_y_scale(config_y_scale)
  );

  top_cdc u_cdc (
      .reg_clk(reg_clk_tree),
      .reg_rst_n(reg_rst_n_sync),
      .flush_command(flush_command),
      .flush_pending(flush_pending),
      .config_base(config_base),
      .config_pitch(config_pitch),
      .config_width(config_width),
      .config_height(config_height),
      .config_x_scale(config_x_scale),
      .config_y_scale(config_y_scale),
      .status_configured(status_configured),
      .status_flushing(status_flushing),
      .status_bist_busy(status_bist_busy),
      .status_axi_errors(status_axi_errors),
      .status_axi_unexpected(status_axi_unexpected),
      .clk(clk),
      .rst_n(core_rst_n),
      .reg_rst_n_core(reg_rst_n_core),
      .config_adopt(config_adopt),
      .flush_busy(flush_busy),
      .bist_busy(bist_busy),
      .axi_error_count(axi_error_count),
      .axi_unexpected_count(axi_unexpected_count),
      .cfg_valid(cfg_valid),
      .cfg_base(cfg_base),
      .cfg_pitch(cfg_pitch),
      .cfg_width(cfg_width),
      .cfg_height(cfg_height),
      .cfg_x_scale(cfg_x_scale),
      .cfg_y_scale(cfg_y_scale),
      .flush_request(flush_request)
  );

  // Clocks with random phases
  int unsigned reg_phase;

  initial begin
    forever #444 clk = !clk;
  end

  initial begin
    reg_phase = $urandom_range(3999, 1);
    #(reg_phase);
    forever #2000 reg_clk = !reg_clk;
  end

  initial begin
    forever #20000 tck = !tck;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Drain model
  int drain_count = 0;
  int flush_requests = 0;
  int adopts = 0;
  time adopt_time;

  always @(posedge clk) begin
    config_adopt <= 1'b0;
    if (!core_rst_n) begin
      flush_busy <= 1'b0;
      drain_count <= 0;
    end else if (flush_request) begin
      flush_requests++;
      flush_busy <= 1'b1;
      drain_count <= drain_cycles;
    end else if (flush_busy) begin
      if (drain_count == 0) begin
        config_adopt <= 1'b1;
        flush_busy <= 1'b0;
        adopts++;
        adopt_time = $time;
      end else begin
        drain_count <= drain_count - 1;
      end
    end
  end

  // Configuration in use changes only after an adoption or a core reset
  logic [909:0] cfg_previous;
  logic         cfg_valid_previous;
  logic         adopt_previous;
  logic         core_rst_n_previous;

  bit monitor_enable = 1'b0;

  always @(posedge clk) begin
    if (monitor_enable && ({cfg_base, cfg_pitch, cfg_width, cfg_height, cfg_x_scale, cfg_y_scale} != cfg_previous ||
        cfg_valid != cfg_valid_previous)) begin
      check(adopt_previous || !core_rst_n_previous, "configuration in use changed without an adoption");
    end
    cfg_previous <= {cfg_base, cfg_pitch, cfg_width, cfg_height, cfg_x_scale, cfg_y_scale};
    cfg_valid_previous <= cfg_valid;
    adopt_previous <= config_adopt;
    core_rst_n_previous <= core_rst_n;
  end

  // The bundle holds still while a flush copy is pending
  logic [909:0] bundle_held;
  logic         pending_previous = 1'b0;

  always @(posedge reg_clk_tree) begin
    if (monitor_enable && pending_previous && flush_pending && reg_rst_n_sync) begin
      check({config_base, config_pitch, config_width, config_height, config_x_scale, config_y_scale} == bundle_held,
            "configuration bundle changed while a flush copy was pending");
    end
    if (!pending_previous || !flush_pending) begin
      bundle_held <= {config_base, config_pitch, config_width, config_height, config_x_scale, config_y_scale};
    end
    pending_previous <= flush_pending;
  end

  // Longest flush copy, outside resets
  int pending_cycles = 0;
  int worst_pending = 0;

  always @(posedge reg_clk_tree) begin
    if (flush_pending && reg_rst_n && rst_n && reg_rst_n_sync) begin
      pending_cycles++;
      if (pending_cycles > worst_pending) worst_pending = pending_cycles;
    end else begin
      pending_cycles = 0;
    end
  end

  // The register port never acknowledges in reset
  always @(negedge reg_clk_tree) begin
    if (!reg_rst_n_sync) begin
      check(!reg_ack, "reg_ack high while reg_rst_n_sync is asserted");
    end
  end

  // Register port access
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int wait_cycles;
    @(posedge reg_clk);
    #200;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 2000);
    check(reg_ack, $sformatf("no acknowledge for address 0x%02x", address));
    read_data = reg_rdata;
    @(posedge reg_clk);
    #200;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(1'b0, address, data, data);
  endtask

  // Configuration images
  typedef struct {
    logic [6:0][39:0] base;
    logic [6:0][31:0] pitch;
    logic [6:0][12:0] width;
    logic [6:0][12:0] height;
    logic [6:0][15:0] x_scale;
    logic [6:0][15:0] y_scale;
  } configuration_t;

  configuration_t config_a;
  configuration_t config_b;
  configuration_t config_zero;

  function automatic configuration_t random_configuration();
    configuration_t image;
    for (int k = 0; k < 7; k++) begin
      image.base[k] = {$urandom(), $urandom()} & 40'hFF_FFFF_FF00;
      image.pitch[k] = $urandom() & 32'hFFFF_FF00;
      image.width[k] = 13'($urandom());
      image.height[k] = 13'($urandom());
      image.x_scale[k] = 16'($urandom_range(32768, 1024));
      image.y_scale[k] = 16'($urandom_range(32768, 1024));
    end
    return image;
  endfunction

  task automatic write_configuration(input configuration_t image);
    for (int k = 0; k < 7; k++) begin
      write_register(8'(8'h10 + 8 * k), image.base[k][31:0]);
      write_register(8'(8'h11 + 8 * k), {24'd0, image.base[k][39:32]});
      write_register(8'(8'h12 + 8 * k), image.pitch[k]);
      write_register(8'(8'h13 + 8 * k), {3'd0, image.height[k], 3'd0, image.width[k]});
      write_register(8'(8'h14 + 8 * k), {image.y_scale[k], image.x_scale[k]});
    end
  endtask

  function automatic bit in_use(input configuration_t image);
    return cfg_base == image.base && cfg_pitch == image.pitch && cfg_width == image.width &&
           cfg_height == image.height && cfg_x_scale == image.x_scale && cfg_y_scale == image.y_scale;
  endfunction

  // Flush and wait until STATUS shows it finished
  task automatic flush_and_wait();
    logic [31:0] status;
    int polls;
    write_register(8'h01, 32'd1);
    polls = 0;
    do begin
      read_register(8'h02, status);
      polls++;
    end while (status[1] && polls < 500);
    check(!status[1], "flush did not finish");
  endtask

  task automatic settle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(8'h02, status);
      polls++;
    end while ((status[1] || flush_busy) && polls < 500);
    repeat (20) @(posedge reg_clk);
  endtask

  task automatic pulse_reg_reset(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #($urandom_range(3000, 10));
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic pulse_core_reset(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #($urandom_range(800, 10));
    rst_n = 1'b1;
  endtask

  // Directed cases
  logic [31:0] value;
  int flushes_before;
  int adopts_before;
  time reset_time;
  int measured_lag;
  int worst_lag;
  int outcome_kept = 0;
  int outcome_adopted = 0;
  int outcome_cancelled = 0;

  initial begin
    $display("tb_config: power-up reset");
    repeat (6) @(posedge tck);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    monitor_enable = 1'b1;
    check(!cfg_valid, "configured after the core reset");

    // Register map
    $display("tb_config: register map");
    read_register(8'h00, value);
    check(value == 32'h4246_4D45, $sformatf("ID reads 0x%08x", value));
    read_register(8'h01, value);
    check(value == 32'd0, "CONTROL does not read 0");
    read_register(8'h02, value);
    check(value == 32'd0, $sformatf("STATUS after reset reads 0x%08x", value));
    config_zero = '{default: '0};
    config_a = random_configuration();
    config_b = random_configuration();
    write_configuration(config_a);
    for (int k = 0; k < 7; k++) begin
      read_register(8'(8'h10 + 8 * k), value);
      check(value == config_a.base[k][31:0], $sformatf("BASE_LO %0d reads 0x%08x", k, value));
      read_register(8'(8'h11 + 8 * k), value);
      check(value == {24'd0, config_a.base[k][39:32]}, $sformatf("BASE_HI %0d reads 0x%08x", k, value));
      read_register(8'(8'h12 + 8 * k), value);
      check(value == config_a.pitch[k], $sformatf("PITCH %0d reads 0x%08x", k, value));
      read_register(8'(8'h13 + 8 * k), value);
      check(value == {3'd0, config_a.height[k], 3'd0, config_a.width[k]}, $sformatf("SIZE %0d reads 0x%08x", k, value));
      read_register(8'(8'h14 + 8 * k), value);
      check(value == {config_a.y_scale[k], config_a.x_scale[k]}, $sformatf("SCALE %0d reads 0x%08x", k, value));
    end
    write_register(8'h10, 32'hFFFF_FFFF);
    read_register(8'h10, value);
    check(value == 32'hFFFF_FF00, "BASE_LO bits 7:0 do not read 0");
    write_register(8'h13, 32'hFFFF_FFFF);
    read_register(8'h13, value);
    check(value == 32'h1FFF_1FFF, "SIZE reserved bits do not read 0");
    for (int address = 0; address < 256; address++) begin
      if (address >= 4 && !(address >= 8'h10 && address <= 8'h44 && address % 8 <= 4)) begin
        write_register(8'(address), 32'hFFFF_FFFF);
        read_register(8'(address), value);
        check(value == 32'd0, $sformatf("unmapped address 0x%02x reads 0x%08x", address, value));
      end
    end
    write_configuration(config_a);
    check(!cfg_valid, "configured before any flush");

    // A flush carries the configuration across
    $display("tb_config: flush");
    flushes_before = flush_requests;
    flush_and_wait();
    check(flush_requests == flushes_before + 1, "flush did not raise exactly one flush_request");
    check(cfg_valid && in_use(config_a), "configuration A not in use after the flush");
    read_register(8'h02, value);
    check(value[0] && !value[1], $sformatf("STATUS after the flush reads 0x%08x", value));

    // A write during the copy waits for the copy, and the copy is the old value
    $display("tb_config: write held during the copy");
    write_configuration(config_b);
    write_register(8'h01, 32'd1);
    write_register(8'h10, 32'h1234_5600);
    read_register(8'h10, value);
    check(value == 32'h1234_5600, "held write was lost");
    settle();
    check(in_use(config_b), "configuration staged at the flush is not the one in use");
    write_configuration(config_a);
    flush_and_wait();
    check(in_use(config_a), "configuration A not restored");

    // A flush that crosses during a drain replaces the staged copy
    $display("tb_config: second flush during a drain");
    drain_cycles = 400;
    flushes_before = flush_requests;
    adopts_before = adopts;
    write_register(8'h01, 32'd1);
    wait (!flush_pending);
    check(flush_busy, "drain already over, the case is not reached");
    write_register(8'h18, 32'h5555_5500);
    write_register(8'h01, 32'd1);
    check(flush_busy, "drain over before the second flush crossed");
    settle();
    check(flush_requests == flushes_before + 1 && adopts == adopts_before + 1,
          "second flush during a drain raised another flush_request");
    config_b = config_a;
    config_b.base[1][31:0] = 32'h5555_5500;
    check(cfg_valid && in_use(config_b), "newer staged copy not adopted at the end of the drain");
    drain_cycles = 60;
    write_configuration(config_a);
    flush_and_wait();

    // Register reset alone leaves the configuration in use
    $display("tb_config: register reset alone");
    flushes_before = flush_requests;
    for (int trial = 0; trial < 40; trial++) begin
      repeat ($urandom_range(12, 0)) @(posedge clk);
      #($urandom_range(800, 1));
      pulse_reg_reset(4 + trial % 3);
      repeat (40) @(posedge reg_clk);
      check(cfg_valid && in_use(config_a), "register reset changed the configuration in use");
      read_register(8'h02, value);
      check(value == 32'd1, $sformatf("STATUS after a register reset reads 0x%08x", value));
      read_register(8'h10, value);
      check(value == 32'd0, "register reset did not clear BASE_LO");
    end
    check(flush_requests == flushes_before, "register reset raised a flush_request");

    // Hazard (a): a register reset during a flush never puts defaults in use
    $display("tb_config: register reset during a flush");
    for (int offset = 0; offset < 140; offset++) begin
      write_configuration(config_a);
      flush_and_wait();
      check(in_use(config_a), "configuration A not in use before the trial");
      write_configuration(config_b);
      adopts_before = adopts;
      fork
        write_register(8'h01, 32'd1);
        begin
          @(posedge reg_req);
          #(offset * 600);
          reset_time = $time;
          reg_rst_n = 1'b0;
        end
      join
      wait (!reg_rst_n);
      repeat (4) @(posedge reg_clk);
      #($urandom_range(3000, 10));
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      settle();
      check(cfg_valid, "unconfigured after a register reset during a flush");
      check(in_use(config_a) || in_use(config_b), "configuration in use is neither A nor B");
      check(!in_use(config_zero), "defaults put in use by a register reset");
      if (adopts > adopts_before && adopt_time < reset_time) begin
        check(in_use(config_b), "flush adopted before the reset did not leave B in use");
      end else if (adopts > adopts_before && adopt_time > reset_time + 6000) begin
        check(in_use(config_a), "register reset before the adoption did not keep A");
      end
      if (adopts == adopts_before) begin
        outcome_cancelled++;
      end else if (in_use(config_b)) begin
        outcome_adopted++;
      end else begin
        outcome_kept++;
      end
    end
    $display("tb_config: %0d flushes never started, %0d kept A after the drain, %0d adopted B",
             outcome_cancelled, outcome_kept, outcome_adopted);
    check(outcome_cancelled > 0 && outcome_kept > 0 && outcome_adopted > 0,
          "the sweep did not reach every outcome");

    // Hazard (a) from the unconfigured state
    $display("tb_config: register reset during the first flush");
    pulse_core_reset(4);
    repeat (4) @(posedge reg_clk);
    check(!cfg_valid, "configured after a core reset");
    write_configuration(config_b);
    fork
      write_register(8'h01, 32'd1);
      begin
        @(posedge reg_req);
        #5000;
        reg_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    settle();
    check(!cfg_valid, "register reset during the first flush left the unit configured");

    // Hazard (b): a register reset never raises a flush on the core side
    $display("tb_config: register reset against the toggles");
    write_configuration(config_a);
    flush_and_wait();
    write_configuration(config_a);
    flush_and_wait();
    write_configuration(config_a);
    flush_and_wait();
    check(u_cdc.flush_toggle == 1'b1, "flush toggle should be 1 after an odd number of flushes");
    flushes_before = flush_requests;
    pulse_reg_reset(4);
    repeat (40) @(posedge reg_clk);
    check(flush_requests == flushes_before, "register reset with the flush toggle at 1 raised a flush_request");
    for (int trial = 0; trial < 60; trial++) begin
      write_configuration(config_a);
      write_register(8'h01, 32'd1);
      repeat ($urandom_range(40, 0)) @(posedge clk);
      flushes_before = flush_requests;
      settle();
      flushes_before = flush_requests;
      repeat ($urandom_range(30, 0)) @(posedge clk);
      #($urandom_range(800, 1));
      pulse_reg_reset(4);
      repeat (40) @(posedge reg_clk);
      check(flush_requests == flushes_before, "register reset raised a flush_request");
      check(cfg_valid && in_use(config_a), "register reset changed the configuration in use");
    end

    // Core reset at any point of the status handshake
    $display("tb_config: core reset against the crossings");
    for (int trial = 0; trial < 60; trial++) begin
      write_configuration(config_a);
      if (trial % 2 == 0) begin
        write_register(8'h01, 32'd1);
      end
      repeat ($urandom_range(120, 0)) @(posedge clk);
      #($urandom_range(800, 1));
      pulse_core_reset(4);
      @(posedge clk);
      check(!cfg_valid, "configured after a core reset");
      settle();
      flushes_before = flush_requests;
      repeat (30) @(posedge reg_clk);
      check(flush_requests == flushes_before, "flush_request after a core reset with no command");
      read_register(8'h02, value);
      check(value == 32'd0, $sformatf("STATUS after a core reset reads 0x%08x", value));
      flush_and_wait();
      check(cfg_valid && in_use(config_a), "flush after a core reset did not configure the unit");
    end

    // A flush written during a core reset is dropped
    $display("tb_config: flush during a core reset");
    flushes_before = flush_requests;
    rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    write_register(8'h01, 32'd1);
    settle();
    read_register(8'h02, value);
    check(value == 32'd0, $sformatf("STATUS after a flush in core reset reads 0x%08x", value));
    rst_n = 1'b1;
    repeat (20) @(posedge reg_clk);
    check(flush_requests == flushes_before, "flush written in core reset raised a flush_request");
    check(!cfg_valid, "flush written in core reset configured the unit");
    write_register(8'h10, 32'hABCD_0000);
    read_register(8'h10, value);
    check(value == 32'hABCD_0000, "reference write stuck after a dropped flush");

    // Status lag
    $display("tb_config: status lag");
    worst_lag = 0;
    for (int trial = 0; trial < 200; trial++) begin
      @(posedge clk);
      #100;
      axi_error_count = 16'($urandom());
      axi_unexpected_count = 16'($urandom());
      bist_busy = 1'($urandom());
      measured_lag = 0;
      while ((status_axi_errors != axi_error_count || status_axi_unexpected != axi_unexpected_count ||
              status_bist_busy != bist_busy) && measured_lag < 100) begin
        @(posedge reg_clk_tree);
        #1;
        measured_lag++;
      end
      if (measured_lag > worst_lag) worst_lag = measured_lag;
      repeat ($urandom_range(20, 0)) @(posedge clk);
    end
    $display("tb_config: worst status lag %0d reg_clk cycles", worst_lag);
    $display("tb_config: longest flush copy %0d reg_clk cycles", worst_pending);
    check(worst_pending <= 10, "flush copy pending for more than 10 reg_clk cycles");
    check(worst_lag <= 9, "status lag above 9 reg_clk cycles");
    read_register(8'h03, value);
    check(value == {axi_unexpected_count, axi_error_count}, "AXI_ERRORS does not show the counts");

    // Reset under a continuous request, then an access in the first cycle after it
    $display("tb_config: register reset under a continuous request");
    for (int trial = 0; trial < 24; trial++) begin
      @(posedge reg_clk);
      #200;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = 8'h00;
      repeat (trial % 5) @(posedge reg_clk);
      #($urandom_range(3800, 100));
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      #200;
      reg_rst_n = 1'b1;
      wait (reg_rst_n_sync);
      @(negedge reg_clk);
      @(negedge reg_clk);
      check(reg_ack && reg_rdata == 32'h4246_4D45, "access in the first cycle after reset not served");
      @(posedge reg_clk);
      #200;
      reg_req = 1'b0;
      repeat (2) @(posedge reg_clk);
    end

    if (errors == 0) begin
      $display("PASS tb_config");
    end else begin
      $display("FAIL tb_config: %0d errors", errors);
    end
    $finish;
  end

endmodule
