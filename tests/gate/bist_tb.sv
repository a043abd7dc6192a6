// Memory BIST through the TAP
`timescale 1ps / 1ps
`include "bist_probes.svh"

module bist_tb;

  localparam int CHAINS = fme_pkg::UNIT_CHAINS;
  localparam int REG_CLK_PERIOD = 4000;
  localparam int MAX_BITS = 64;
  localparam int MID_RUN_CYCLES = 12;
  localparam longint WATCHDOG = 1_000_000_000;

  // Sequence from the generated data file
  int clk_period;
  int tck_period;
  logic [MAX_BITS-1:0] capture_ir;
  int status_length;
  logic [MAX_BITS-1:0] idcode;
  string step_tms[string];
  string step_tdi[string];
  string step_tdo[string];
  string step_trst[string];
  string sequence_steps[$];
  string repeat_steps[$];
  string request_step;
  int request_position;
  int max_polls;
  int done_clk_limit;
  int done_tck_limit;
  int timeout_clk;
  int max_clk;
  int max_tck;
  int tap_sync_tck;
  string bit_macro[int];
  bit loaded = 1'b0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  [CHAINS-1:0] scan_out;

  fme_top dut (
      .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .tck(tck), .trst_n(trst_n),
      .cand_valid(1'b0), .cand_ready(), .cand_tag(16'd0), .cand_blk_x(13'd0), .cand_blk_y(13'd0),
      .cand_mv_x(12'd0), .cand_mv_y(12'd0), .cand_ref(3'd0), .cand_filter_x(2'd0),
      .cand_filter_y(2'd0), .cand_cost(16'd0), .cand_src(512'd0),
      .res_valid(), .res_ready(1'b1), .res_tag(), .res_mv_x(), .res_mv_y(), .res_cost(),
      .m_axi_araddr(), .m_axi_arlen(), .m_axi_arsize(), .m_axi_arburst(), .m_axi_arvalid(),
      .m_axi_arready(1'b0), .m_axi_rdata(256'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
      .m_axi_rvalid(1'b0), .m_axi_rready(),
      .reg_req(1'b0), .reg_write(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
      .tms(tms), .tdi(tdi), .tdo(tdo),
      .scan_mode(1'b0), .scan_en(1'b0), .scan_in({CHAINS{1'b0}}), .scan_out(scan_out)
  );

  string fault = "";
  int errors = 0;

  function automatic void error(input string message);
    $display("bist_tb: ERROR %s", message);
    errors++;
  endfunction

  function automatic void stop(input string message);
    $display("bist_tb: ERROR %s", message);
    $display("bist_tb: FAIL");
    $fatal(1);
  endfunction

  // Read the data file, one record a line
  function automatic void load_sequence();
    int file;
    string path;
    string line;
    string key;
    string field[5];

    if (!$value$plusargs("sequence=%s", path)) stop("no +sequence=FILE given");
    file = $fopen(path, "r");
    if (file == 0) stop({"cannot read ", path});
    while ($fgets(line, file) > 0) begin
      // Check the fields, not the count, because $sscanf returns -1 here on a short line
      key = "";
      foreach (field[index]) field[index] = "";
      void'($sscanf(line, "%s %s %s %s %s %s", key, field[0], field[1], field[2], field[3], field[4]));
      if (key == "" || key[0] == "#") continue;
      case (key)
        "clk_period": clk_period = field[0].atoi();
        "tck_period": tck_period = field[0].atoi();
        "capture_ir": capture_ir = MAX_BITS'(field[0].atobin());
        "status_length": status_length = field[0].atoi();
        "idcode": idcode = MAX_BITS'(field[0].atohex());
        "step": begin
          if (field[4] == "") stop({"bad step record: ", line});
          step_tms[field[0]] = field[1];
          step_tdi[field[0]] = field[2];
          step_tdo[field[0]] = field[3];
          step_trst[field[0]] = field[4];
        end
        "sequence": sequence_steps.push_back(field[0]);
        "repeat": repeat_steps.push_back(field[0]);
        "request": request_step = field[0];
        "max_polls": max_polls = field[0].atoi();
        "done_clk": done_clk_limit = field[0].atoi();
        "done_tck": done_tck_limit = field[0].atoi();
        "timeout_clk": timeout_clk = field[0].atoi();
        "max_clk": max_clk = field[0].atoi();
        "max_tck": max_tck = field[0].atoi();
        "tap_sync_tck": tap_sync_tck = field[0].atoi();
        "bit": bit_macro[field[0].atoi()] = field[1];
        default: stop({"unknown record: ", line});
      endcase
    end
    $fclose(file);

    request_position = -1;
    foreach (sequence_steps[index]) begin
      if (!step_tms.exists(sequence_steps[index])) stop({"no step named ", sequence_steps[index]});
      if (sequence_steps[index] == request_step) request_position = index;
    end
    if (request_position < 1 || clk_period == 0 || tck_period == 0 || status_length == 0 || max_polls == 0 ||
        bit_macro.num() != status_length - 1 || status_length > MAX_BITS) begin
      stop({path, " is incomplete"});
    end
    $display("bist_tb: %0d steps, %0d status bits from %s", step_tms.num(), status_length, path);
  endfunction

  initial begin
    load_sequence();
    loaded = 1'b1;
  end

  // Free-running clocks with unrelated phases
  initial begin
    wait (loaded);
    #(clk_period / 2);
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    wait (loaded);
    #1300;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    wait (loaded);
    #7100;
    forever #(tck_period / 2) tck = ~tck;
  end

  initial begin
    #(WATCHDOG);
    stop("time-out");
  end

  // Count the edges of both clocks, and note where the probed flops change
  int clk_edges = 0;
  int tck_edges = 0;
  int request_clk;
  int request_tck;
  int core_done_edge;
  int core_done_rises;
  int core_done_falls;
  int tap_done_edge;
  int start_edge;
  int starts;
  logic core_done_last = 1'b0;
  logic tap_done_last = 1'b0;
  logic start_last = 1'b0;

  always @(posedge clk) clk_edges++;
  always @(posedge tck) tck_edges++;

  always @(negedge clk) begin
    if (`BIST_CORE_DONE !== core_done_last) begin
      if (`BIST_CORE_DONE === 1'b1) begin
        core_done_rises++;
        core_done_edge = clk_edges;
      end else begin
        core_done_falls++;
      end
    end
    core_done_last = `BIST_CORE_DONE;
    if (`BIST_ENGINE_START === 1'b1 && start_last !== 1'b1) begin
      starts++;
      start_edge = clk_edges;
    end
    start_last = `BIST_ENGINE_START;
  end

  always @(negedge tck) begin
    if (`BIST_TAP_DONE === 1'b1 && tap_done_last !== 1'b1) tap_done_edge = tck_edges;
    tap_done_last = `BIST_TAP_DONE;
  end

  // Set tms, tdi and trst_n after a falling tck edge and sample tdo before the next rising edge
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, input logic trst_value,
                           output logic tdo_value);
    @(negedge tck);
    #(tck_period / 8);
    tms = tms_value;
    tdi = tdi_value;
    trst_n = trst_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) tap_cycle(1'b0, 1'b0, 1'b1, unused);
  endtask

  // Run one step of the file. A step that shifts the DR leaves the bits in
  // shifted, bit 0 first. The IR bits must be the Capture-IR value.
  logic [MAX_BITS-1:0] shifted;

  task automatic run_step(input string name, input bit with_trst = 1'b1);
    string tms_bits;
    string tdi_bits;
    string tdo_use;
    string trst_bits;
    logic bit_out;
    logic [MAX_BITS-1:0] ir_out;
    logic [MAX_BITS-1:0] dr_out;
    int ir_count;
    int dr_count;

    tms_bits = step_tms[name];
    tdi_bits = step_tdi[name];
    tdo_use = step_tdo[name];
    trst_bits = step_trst[name];
    ir_out = '0;
    dr_out = '0;
    ir_count = 0;
    dr_count = 0;
    for (int index = 0; index < tms_bits.len(); index++) begin
      tap_cycle(tms_bits[index] == "1", tdi_bits[index] == "1", !with_trst || trst_bits[index] == "1", bit_out);
      if (tdo_use[index] == "i") ir_out[ir_count++] = bit_out;
      if (tdo_use[index] == "d") dr_out[dr_count++] = bit_out;
    end
    if (ir_count != 0 && ir_out !== capture_ir) begin
      error($sformatf("step %s: Capture-IR shifted out %b, not %b", name, ir_out, capture_ir));
    end
    if (dr_count != 0) shifted = dr_out;
    if (name == request_step) begin
      #1;
      request_clk = clk_edges;
      request_tck = tck_edges;
      $display("bist_tb: request at %0t ps", $time);
    end
  endtask

  task automatic request_run();
    for (int index = 1; index <= request_position; index++) run_step(sequence_steps[index]);
  endtask

  // The steps after the request, then the repeated ones until done
  task automatic poll(output logic [MAX_BITS-1:0] status, output int polls);
    for (int index = request_position + 1; index < sequence_steps.size(); index++) begin
      run_step(sequence_steps[index]);
    end
    status = shifted;
    polls = 1;
    $display("bist_tb: poll %0d at %0t ps, status %h", polls, $time, status);
    while (!status[0] && polls < max_polls) begin
      foreach (repeat_steps[index]) run_step(repeat_steps[index]);
      status = shifted;
      polls++;
      $display("bist_tb: poll %0d at %0t ps, status %h", polls, $time, status);
    end
  endtask

  function automatic bit repeated(input string name);
    foreach (repeat_steps[index]) begin
      if (repeat_steps[index] == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Select BIST_STATUS and read it at once, without the wait of a poll
  task automatic read_status(output logic [MAX_BITS-1:0] status);
    for (int index = request_position + 1; index < sequence_steps.size(); index++) begin
      if (index == sequence_steps.size() - 1 || !repeated(sequence_steps[index])) begin
        run_step(sequence_steps[index]);
      end
    end
    status = shifted;
  endtask

  function automatic string bit_name(input int index);
    return $sformatf("bit %0d (%s)", index, bit_macro.exists(index) ? bit_macro[index] : "done");
  endfunction

  // Done, and every fail bit as expected
  logic [MAX_BITS-1:0] expected;

  function automatic void check_status(input logic [MAX_BITS-1:0] status, input string label);
    if (status[0] !== 1'b1) begin
      error({label, ": done is not 1"});
      return;
    end
    for (int index = 1; index < status_length; index++) begin
      if (status[index] !== expected[index]) begin
        error($sformatf("%s: %s reported %s", label, bit_name(index), status[index] ? "fail" : "pass"));
      end
    end
  endfunction

  // Cycles from the request to the start, to done in the core and to done at the TAP
  function automatic void check_cycles(input string label, input int rises_before);
    int start_cycles;
    int done_cycles;
    int tap_cycles;
    int latest_clk;
    int latest_tck;

    if (core_done_rises != rises_before + 1 || core_done_edge <= request_clk || tap_done_edge <= request_tck) begin
      error($sformatf("%s: done rose %0d times after the request", label, core_done_rises - rises_before));
      return;
    end
    start_cycles = start_edge - request_clk;
    done_cycles = core_done_edge - request_clk;
    tap_cycles = tap_done_edge - request_tck;
    latest_clk = start_cycles + timeout_clk;
    latest_tck = int'((longint'(latest_clk) * clk_period) / tck_period) + tap_sync_tck;
    $display("bist_tb: %s: test start after %0d clk cycles, done after %0d clk cycles, at the TAP after %0d tck cycles",
             label, start_cycles, done_cycles, tap_cycles);
    $display("bist_tb: %s: latest done by the timeout rule %0d clk cycles, %0d tck cycles", label, latest_clk,
             latest_tck);
    if (done_cycles > done_clk_limit) error($sformatf("%s: done after %0d clk cycles, the limit is %0d", label,
                                                      done_cycles, done_clk_limit));
    if (tap_cycles > done_tck_limit) error($sformatf("%s: done at the TAP after %0d tck cycles, the limit is %0d",
                                                     label, tap_cycles, done_tck_limit));
    if (latest_clk > max_clk || latest_tck > max_tck) begin
      error($sformatf("%s: the timeout bound %0d clk, %0d tck exceeds the stated %0d clk, %0d tck", label,
                      latest_clk, latest_tck, max_clk, max_tck));
    end
  endfunction

  // One run from the request to done
  task automatic full_run(input string label);
    logic [MAX_BITS-1:0] status;
    int polls;
    int rises;

    rises = core_done_rises;
    request_run();
    poll(status, polls);
    check_status(status, label);
    check_cycles(label, rises);
  endtask

  // Inject the fault of a Test-Logic-Reset through tms that clears the request toggle. Write the
  // flop in the middle of the high phase of tck, because at the edge its own update would win.
  task automatic clear_toggle(input bit with_trst);
    #(tck_period / 4);
    if (fault == "tlr_clears_toggle" && !with_trst) `BIST_REQUEST_TOGGLE <= 1'b0;
    #1;
  endtask

  // A TAP reset when the run has ended must leave done and the fail bits, and start nothing
  task automatic reset_after_run(input string label, input bit with_trst, input logic toggle_after);
    logic [MAX_BITS-1:0] status;
    int starts_before;
    int falls_before;

    starts_before = starts;
    falls_before = core_done_falls;
    run_step(sequence_steps[0], with_trst);
    clear_toggle(with_trst);
    if (`BIST_REQUEST_TOGGLE !== toggle_after) begin
      error($sformatf("%s: request toggle %b after the reset, not %b", label, `BIST_REQUEST_TOGGLE, toggle_after));
    end
    if (!with_trst) begin
      run_step(repeat_steps[repeat_steps.size() - 1]);
      $display("bist_tb: %s: DR after Test-Logic-Reset %h", label, shifted);
      if (shifted !== idcode) error($sformatf("%s: read %h after Test-Logic-Reset, not IDCODE %h", label, shifted,
                                              idcode));
    end
    read_status(status);
    $display("bist_tb: %s: status after the reset %h", label, status);
    check_status(status, {label, ", right after the reset"});
    foreach (repeat_steps[index]) run_step(repeat_steps[index]);
    $display("bist_tb: %s: status one poll later %h", label, shifted);
    check_status(shifted, {label, ", one poll later"});
    if (starts != starts_before || core_done_falls != falls_before) begin
      error($sformatf("%s: %0d runs started and done fell %0d times after the reset", label, starts - starts_before,
                      core_done_falls - falls_before));
    end
  endtask

  // A TAP reset in the middle of a run must not stop it or start another
  task automatic reset_during_run(input string label, input bit with_trst);
    logic [MAX_BITS-1:0] status;
    int polls;
    int rises;
    int starts_before;

    rises = core_done_rises;
    starts_before = starts;
    request_run();
    idle(MID_RUN_CYCLES);
    if (starts != starts_before + 1 || `BIST_CORE_DONE !== 1'b0) begin
      error($sformatf("%s: no run in progress %0d tck cycles after the request", label, MID_RUN_CYCLES));
    end
    $display("bist_tb: %s: TAP reset at %0t ps", label, $time);
    run_step(sequence_steps[0], with_trst);
    clear_toggle(with_trst);
    poll(status, polls);
    check_status(status, label);
    check_cycles(label, rises);
    if (starts != starts_before + 1) error($sformatf("%s: %0d runs started", label, starts - starts_before));
  endtask

  initial begin
    logic [MAX_BITS-1:0] status;
    string scenario;
    string macro;
    bit found;

    wait (loaded);
    scenario = "run";
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("fault=%s", fault));
    expected = '0;
    if ($value$plusargs("expect_macro=%s", macro)) begin
      found = 1'b0;
      foreach (bit_macro[index]) begin
        if (bit_macro[index] == macro) begin
          expected[index] = 1'b1;
          found = 1'b1;
          $display("bist_tb: expecting a failure of %s", bit_name(index));
        end
      end
      if (!found) stop({macro, " is not in the bit map"});
    end
    if ($value$plusargs("stuck_macro=%s", macro)) begin
      $display("bist_tb: stuck bit injected in macros matching %s", macro);
    end
    $display("bist_tb: scenario %s%s", scenario, fault != "" ? {", fault ", fault} : "");

    // Resets at their minimum lengths, with every clock running
    $display("bist_tb: resets");
    fork
      begin
        repeat (4) @(posedge clk);
        #100 rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #100 reg_rst_n = 1'b1;
      end
    join_none
    run_step(sequence_steps[0]);

    // Done and every fail bit read 0 after the core reset, before any request
    read_status(status);
    $display("bist_tb: status before the request %h", status);
    if (status !== '0) stop("status is not 0 after the core reset");
    starts = 0;
    core_done_rises = 0;
    core_done_falls = 0;
    if (fault == "core_ignores_trst") force `BIST_TRST_CORE = 1'b1;

    case (scenario)
      "run": full_run("run");
      "trst": begin
        full_run("run 1");
        reset_after_run("trst_n after run 1", 1'b1, 1'b0);
        reset_during_run("trst_n during run 2", 1'b1);
      end
      "tlr": begin
        full_run("run 1");
        reset_after_run("Test-Logic-Reset after run 1", 1'b0, 1'b1);
        reset_during_run("Test-Logic-Reset during run 2", 1'b0);
      end
      default: stop({"unknown scenario ", scenario});
    endcase

    if (errors != 0) begin
      $display("bist_tb: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("bist_tb: %0d fail bits as expected", status_length - 1);
    $display("bist_tb: PASS");
    $finish;
  end

endmodule
