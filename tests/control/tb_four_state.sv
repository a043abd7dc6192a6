// Four-state check after reset
`timescale 1ps / 1ps
module tb_four_state;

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
  logic              cfg_valid;
  logic [6:0][39:0]  cfg_base;
  logic [6:0][31:0]  cfg_pitch;
  logic [6:0][12:0]  cfg_width;
  logic [6:0][12:0]  cfg_height;
  logic [6:0][15:0]  cfg_x_scale;
  logic [6:0][15:0]  cfg_y_scale;
  logic              flush_request;

  logic               bist_request_toggle;
  logic [40:0]        bist_status;
  logic               bist_request;
  logic               bist_finished;
  logic               bist_busy;
  logic               cache_bist_active;
  logic               cache_bist_enable;
  logic               cache_bist_write;
  logic [7:0]         cache_bist_address;
  logic [127:0]       cache_bist_write_data;
  logic [3:0][127:0]  cache_bist_read_data;
  logic [3:0]         engine_bist_start;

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
      .config_adopt(1'b0),
      .flush_busy(1'b0),
      .bist_busy(bist_busy),
      .axi_error_count(16'd0),
      .axi_unexpected_count(16'd0),
      .cfg_valid(cfg_valid),
      .cfg_base(cfg_base),
      .cfg_pitch(cfg_pitch),
      .cfg_width(cfg_width),
      .cfg_height(cfg_height),
      .cfg_x_scale(cfg_x_scale),
      .cfg_y_scale(cfg_y_scale),
      .flush_request(flush_request)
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
      .bist_go(1'b0),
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
      .engine_bist_done(4'd0),
      .engine_bist_fail(36'd0)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_sp_256x128 u_bank (
        .clk(clk),
        .enable(1'b0),
        .write(1'b0),
        .address(8'd0),
        .write_data(128'd0),
        .read_data(cache_bist_read_data[bank]),
        .bist_active(cache_bist_active),
        .bist_enable(cache_bist_enable),
        .bist_write(cache_bist_write),
        .bist_address(cache_bist_address),
        .bist_write_data(cache_bist_write_data)
    );
  end

  // Clocks
  initial begin
    forever #444 clk = !clk;
  end

  initial begin
    #1300;
    forever #2000 reg_clk = !reg_clk;
  end

  initial begin
    #7000;
    forever #20000 tck = !tck;
  end

  int errors = 0;

  task automatic check_known(input logic [1023:0] value, input string name);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR %0t: %s is unknown after reset", $time, name);
    end
  endtask

  task automatic check_outputs();
    check_known({1023'd0, core_rst_n}, "core_rst_n");
    check_known({1023'd0, reg_rst_n_sync}, "reg_rst_n_sync");
    check_known({1023'd0, tap_rst_n}, "tap_rst_n");
    check_known({1023'd0, reg_rst_n_core}, "reg_rst_n_core");
    check_known({1023'd0, trst_n_core}, "trst_n_core");
    check_known({1023'd0, reg_ack}, "reg_ack");
    check_known({992'd0, reg_rdata}, "reg_rdata");
    check_known({1023'd0, flush_command}, "flush_command");
    check_known({1023'd0, flush_pending}, "flush_pending");
    check_known({1019'd0, status_configured, status_flushing, status_bist_busy, status_axi_errors[0]},
                "register-side status");
    check_known({992'd0, status_axi_unexpected, status_axi_errors}, "register-side counts");
    check_known({1023'd0, cfg_valid}, "cfg_valid");
    check_known({1023'd0, flush_request}, "flush_request");
    check_known({114'd0, cfg_base, cfg_pitch}, "cfg_base and cfg_pitch");
    check_known({210'd0, cfg_width, cfg_height, cfg_x_scale, cfg_y_scale}, "cfg sizes and scales");
    check_known({1023'd0, tdo}, "tdo");
    check_known({1023'd0, bist_request_toggle}, "bist_request_toggle");
    check_known({1023'd0, bist_status[0]}, "bist_status done");
    check_known({1021'd0, bist_request, bist_finished, bist_busy}, "BIST handshake");
    check_known({1012'd0, cache_bist_active, cache_bist_enable, cache_bist_write, cache_bist_address},
                "cache BIST control");
    check_known({896'd0, cache_bist_write_data}, "cache_bist_write_data");
    check_known({1020'd0, engine_bist_start}, "engine_bist_start");
  endtask

  logic [31:0] read_value;
  logic [40:0] captured;

  initial begin
    $display("tb_four_state: resets at their minimum lengths");
    fork
      begin
        repeat (4) @(posedge clk);
        #10;
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #10;
        reg_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge tck);
        #10;
        trst_n = 1'b1;
      end
    join
    repeat (4) @(posedge tck);
    $display("tb_four_state: checking outputs after reset");
    check_outputs();

    $display("tb_four_state: register read after reset");
    @(posedge reg_clk);
    #200;
    reg_req = 1'b1;
    reg_addr = 8'h02;
    @(negedge reg_clk);
    @(negedge reg_clk);
    if (!reg_ack || $isunknown(reg_rdata)) begin
      errors++;
      $display("ERROR %0t: STATUS read after reset not answered cleanly", $time);
    end
    @(posedge reg_clk);
    #200;
    reg_req = 1'b0;

    $display("tb_four_state: BIST_STATUS capture with done low");
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b1;
    for (int i = 0; i < 4; i++) begin
      @(negedge tck);
      tdi = i == 0 || i == 3;
      tms = i == 3;
    end
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    for (int i = 0; i < 41; i++) begin
      @(negedge tck);
      #1;
      captured[i] = tdo;
      tms = i == 40;
    end
    if ($isunknown(captured)) begin
      errors++;
      $display("ERROR %0t: BIST_STATUS shifted out unknown bits %b", $time, captured);
    end
    check_outputs();

    if (errors == 0) begin
      $display("PASS tb_four_state");
    end else begin
      $display("FAIL tb_four_state: %0d errors", errors);
    end
    $finish;
  end

endmodule
