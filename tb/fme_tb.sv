// Bittern-FME unit testbench
module fme_tb;
  import fme_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Register map and TAP codes
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_STATUS = 8'h02;
  localparam logic [7:0]  REG_AXI_ERRORS = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h4246_4D45;
  localparam logic [31:0] IDCODE_VALUE = 32'h0BF2_E001;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam int          BIST_STATUS_BITS = 41;
  localparam logic [23:0] BYPASS_PATTERN = 24'hA5_C3E1;
  localparam logic [7:0]  RESERVED_ADDRESSES [6] = '{8'h04, 8'h0F, 8'h15, 8'h47, 8'h48, 8'hFF};

  // Minimum reset lengths, each in cycles of its own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 4;

  // The TAP leaves reset up to three tck edges after trst_n rises
  localparam int TAP_RELEASE_CYCLES = 3;

  // Bench limits. STATUS is at most 36 ns (41 clk cycles) old when read, and
  // STATUS_LAG_CYCLES adds the intake pipeline to that.
  localparam int    MAX_CASES = 256;
  localparam int    END_PHASE = 'hFFFF;
  localparam real   MEMORY_LATENCY_NS = 100.0;
  localparam int    STATUS_LAG_CYCLES = 48;
  localparam int    WORKLOAD_SKIP = 32;
  localparam int    WORKLOAD_DRAIN = 8;
  localparam int    ENGINE_BLOCK_CYCLES = 556;
  localparam int    ENGINES = 4;
  localparam int    CROSSING_CYCLES = 24;
  localparam int    BUSY_RESETS = 8;
  localparam int    BUSY_IN_FLIGHT = 8;
  localparam int    BUSY_STEP_CYCLES = 3;
  localparam int    RACE_STEPS = 4;
  localparam int    RACE_SWEEP_STEPS = 8;
  localparam int    RACE_LOAD_CYCLES = 1600;
  localparam int    RACE_WRITE_CYCLES = 12;
  localparam int    PIN_RESETS = 8;
  localparam int    PIN_CANDIDATES = 6;
  localparam int    PIN_WAIT_MAX = 20;
  localparam real   PIN_SETTLE_NS = 0.01;

  // Release points of res_ready for the flush race, in clk cycles after the
  // start. At 0.888 ns a release after 50 cycles puts the adoption in the
  // cycle where the second request crosses, and every cycle less puts it one
  // cycle earlier.
  localparam int    RACE_EARLY_RELEASE_CYCLES = 53;
  localparam int    RACE_LATE_RELEASE_CYCLES = 51;

  // Fields of a candidate line in tests/cases
  localparam int FIELD_TAG = 0;
  localparam int FIELD_BLK_X = 1;
  localparam int FIELD_BLK_Y = 2;
  localparam int FIELD_MV_X = 3;
  localparam int FIELD_MV_Y = 4;
  localparam int FIELD_REF = 5;
  localparam int FIELD_FILTER_X = 6;
  localparam int FIELD_FILTER_Y = 7;
  localparam int FIELD_COST = 8;
  localparam int FIELD_MAIN_MV_X = 9;
  localparam int FIELD_MAIN_MV_Y = 10;
  localparam int FIELD_MAIN_COST = 11;
  localparam int FIELD_ALT_MV_X = 12;
  localparam int FIELD_ALT_MV_Y = 13;
  localparam int FIELD_ALT_COST = 14;
  localparam int FIELD_TILE_X_FIRST = 15;
  localparam int FIELD_TILE_X_LAST = 16;
  localparam int FIELD_TILE_Y_FIRST = 17;
  localparam int FIELD_TILE_Y_LAST = 18;
  localparam int FIELD_PHASE = 19;
  localparam int FIELD_FLAGS = 20;

  // Expectation of a result
  localparam int EXPECT_MAIN = 0;
  localparam int EXPECT_ALT = 1;
  localparam int EXPECT_EITHER = 2;

  // Clocks and resets
  real  period_ns = 0.888;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit   reg_clk_enable = 1'b1;
  bit   tck_enable = 1'b0;
  logic reg_port_clk;
  logic tap_port_clk;
  logic rst_n;
  logic reg_rst_n;
  logic trst_n;

  // Candidate and result ports
  logic                cand_valid;
  logic                cand_ready;
  logic [TAG_W-1:0]    cand_tag;
  logic [POS_W-1:0]    cand_blk_x;
  logic [POS_W-1:0]    cand_blk_y;
  logic [MV_W-1:0]     cand_mv_x;
  logic [MV_W-1:0]     cand_mv_y;
  logic [REF_W-1:0]    cand_ref;
  logic [FILTER_W-1:0] cand_filter_x;
  logic [FILTER_W-1:0] cand_filter_y;
  logic [COST_W-1:0]   cand_cost;
  logic [511:0]        cand_src;
  logic                res_valid;
  logic                res_ready;
  logic [TAG_W-1:0]    res_tag;
  logic [RES_MV_W-1:0] res_mv_x;
  logic [RES_MV_W-1:0] res_mv_y;
  logic [COST_W-1:0]   res_cost;

  // AXI read master
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // Register port, TAP and scan
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_mode;
  logic        scan_en;
  logic [UNIT_CHAINS-1:0] scan_in;
  logic [UNIT_CHAINS-1:0] scan_out;

  fme_top dut (.*);

  // Memory model controls
  int   latency_min;
  int   latency_max;
  int   arready_percent;
  int   rvalid_percent;
  int   error_percent;
  logic [3:0] allowed_configs;
  logic core_reset_checked;
  logic stray_request;
  logic stray_done;
  logic poison_valid;
  logic [2:0] poison_reference;
  logic [15:0] poison_tile_x;
  logic [15:0] poison_tile_y;
  int   error_beats;
  int   stray_beats;
  int   bursts_read;
  int   outstanding;
  int   memory_violations;

  fme_tb_axi_memory u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .araddr(m_axi_araddr),
      .arlen(m_axi_arlen),
      .arsize(m_axi_arsize),
      .arburst(m_axi_arburst),
      .arvalid(m_axi_arvalid),
      .arready(m_axi_arready),
      .rdata(m_axi_rdata),
      .rresp(m_axi_rresp),
      .rlast(m_axi_rlast),
      .rvalid(m_axi_rvalid),
      .rready(m_axi_rready),
      .latency_min(latency_min),
      .latency_max(latency_max),
      .arready_percent(arready_percent),
      .rvalid_percent(rvalid_percent),
      .error_percent(error_percent),
      .allowed_configs(allowed_configs),
      .reset_checked(core_reset_checked),
      .stray_request(stray_request),
      .stray_done(stray_done),
      .poison_valid(poison_valid),
      .poison_reference(poison_reference),
      .poison_tile_x(poison_tile_x),
      .poison_tile_y(poison_tile_y),
      .error_beats(error_beats),
      .stray_beats(stray_beats),
      .bursts_read(bursts_read),
      .outstanding(outstanding),
      .violations(memory_violations)
  );

  // Test inputs
  string         test_name;
  logic [1023:0] case_lines [0:MAX_CASES-1];
  logic [31:0]   config_words [0:255];
  int            case_count;

  // Scoreboard
  typedef struct {
    int     index;
    int     mode;
    longint accepted_cycle;
  } pending_t;

  pending_t pending [logic [15:0]];
  longint   clk_cycle;
  longint   result_cycles[$];
  longint   accept_cycles[$];
  int       accepted_count;
  int       results_checked;
  int       results_excused;
  int       offered_index;
  int       offered_mode;
  bit       expect_unconfigured;
  bit       poisoned [logic [34:0]];
  int       either_choice;
  int       errors;
  int       max_errors;
  int       core_low_cycles;
  int       reg_low_cycles;
  int       tap_low_cycles;
  logic     reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  logic     res_hold_valid;
  logic [TAG_W+2*RES_MV_W+COST_W-1:0] res_hold_fields;
  longint   busy_read_cycle;
  bit       driver_stop;
  int       open_cycles;
  logic     res_falling;

  // Start the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Stop reg_clk low when disabled
  initial begin
    #1.3;
    forever begin
      #2.0;
      if (reg_clk_enable || reg_clk) begin
        reg_clk = ~reg_clk;
      end
    end
  end

  initial begin
    forever begin
      wait (tck_enable);
      #20.0 tck = 1'b1;
      #20.0 tck = 1'b0;
    end
  end

  // Time the register port and the TAP from clk in scan mode, as the unit does
  assign reg_port_clk = scan_mode ? clk : reg_clk;
  assign tap_port_clk = scan_mode ? clk : tck;

  // Report a failure
  task automatic fail(string message);
    errors++;
    $display("[%0t] %s: ERROR %s", $time, test_name, message);
    if (errors >= max_errors) begin
      $display("[%0t] %s: too many errors, stopping", $time, test_name);
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (memory_violations != 0) begin
      errors += memory_violations;
      $display("%s: %0d AXI protocol errors", test_name, memory_violations);
    end
    $display("%s: %0d bursts read, %0d results checked, %0d excused after error responses, %0d errors",
             test_name, bursts_read, results_checked, results_excused, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Field of a test case
  function automatic logic [15:0] field(int index, int number);
    return case_lines[index][512 + 16 * number +: 16];
  endfunction

  function automatic int phase_of(int index);
    return int'(field(index, FIELD_PHASE));
  endfunction

  // Load the test inputs
  task automatic load_cases(string name);
    string path;
    for (int i = 0; i < MAX_CASES; i++) begin
      case_lines[i] = '0;
      case_lines[i][512 + 16 * FIELD_PHASE +: 16] = 16'(END_PHASE);
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_lines);
    case_count = 0;
    while (case_count < MAX_CASES && phase_of(case_count) != END_PHASE) begin
      case_count++;
    end
    if (case_count == 0) begin
      fail({"no candidates in ", path});
    end
    $display("[%0t] %s: %0d candidates from %s", $time, test_name, case_count, path);
  endtask

  // Count each reset's length in its own clock
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
  end

  always @(posedge reg_port_clk) begin
    reg_low_cycles <= reg_rst_n ? 0 : reg_low_cycles + 1;
  end

  always @(posedge tap_port_clk) begin
    tap_low_cycles <= trst_n ? 0 : tap_low_cycles + 1;
  end

  assign core_reset_checked = !rst_n && core_low_cycles >= CORE_RESET_CYCLES - 1;

  // Check the ports that rst_n closes, in every cycle it is low
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cand_ready) begin
        fail("cand_ready high while rst_n is low");
      end
      if (m_axi_arvalid) begin
        fail("m_axi_arvalid high while rst_n is low");
      end
      if (m_axi_rready) begin
        fail("m_axi_rready high while rst_n is low");
      end
      open_cycles <= open_cycles + int'(cand_ready || m_axi_arvalid || m_axi_rready);
    end
  end

  // Check the same ports just after the pin falls, before the next clk edge
  always @(negedge rst_n) begin
    #(PIN_SETTLE_NS);
    if (!rst_n && (cand_ready || m_axi_arvalid || m_axi_rready)) begin
      fail($sformatf("ports open after the rst_n edge: cand_ready %b, m_axi_arvalid %b, m_axi_rready %b",
                     cand_ready, m_axi_arvalid, m_axi_rready));
    end
  end

  // Report the clk edge at which a result held at the pin edge is withdrawn
  always @(posedge clk) begin
    if (!rst_n && core_low_cycles == 0) begin
      res_falling <= res_valid;
    end else if (!rst_n && res_falling && !res_valid) begin
      $display("[%0t] %s: res_valid fell at clk edge %0d after the rst_n edge (res_ready %b)",
               $time, test_name, core_low_cycles, res_ready);
      res_falling <= 1'b0;
    end else if (rst_n) begin
      res_falling <= 1'b0;
    end
  end

  // Check candidate intake
  always @(posedge clk) begin
    if (core_reset_checked && res_valid) begin
      fail("res_valid high while the core reset is applied");
    end
    if (rst_n && expect_unconfigured && cand_ready) begin
      fail("cand_ready high while the unit is unconfigured");
    end

    // Count every transfer, in reset as well
    if (cand_valid && cand_ready) begin
      if (pending.exists(cand_tag)) begin
        fail($sformatf("tag %h taken while a candidate with that tag is outstanding", cand_tag));
      end
      pending[cand_tag] = '{index: offered_index, mode: offered_mode, accepted_cycle: clk_cycle};
      accept_cycles.push_back(clk_cycle);
      accepted_count <= accepted_count + 1;
    end

    if (poison_valid) begin
      poisoned[{poison_reference, poison_tile_x, poison_tile_y}] = 1'b1;
    end

    if (rst_n && !scan_mode && scan_out !== '0) begin
      fail($sformatf("scan_out %h outside scan mode", scan_out));
    end
  end

  // Check that a result has its candidate and the expected vector and cost
  function automatic bit footprint_poisoned(int index);
    logic [2:0] reference;
    reference = 3'(field(index, FIELD_REF));
    for (int tile_y = int'(field(index, FIELD_TILE_Y_FIRST)); tile_y <= int'(field(index, FIELD_TILE_Y_LAST)); tile_y++) begin
      for (int tile_x = int'(field(index, FIELD_TILE_X_FIRST)); tile_x <= int'(field(index, FIELD_TILE_X_LAST)); tile_x++) begin
        if (poisoned.exists({reference, 16'(tile_x), 16'(tile_y)})) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic string vector_text(logic [15:0] mv_x, logic [15:0] mv_y, logic [15:0] cost);
    return $sformatf("(mv_x %0d, mv_y %0d, cost %0d)", $signed(mv_x), $signed(mv_y), cost);
  endfunction

  task automatic check_result();
    pending_t entry;
    logic [15:0] got_x;
    logic [15:0] got_y;
    bit main_match;
    bit alt_match;
    int index;
    if (!pending.exists(res_tag)) begin
      fail($sformatf("result with tag %h has no candidate outstanding", res_tag));
      return;
    end
    entry = pending[res_tag];
    pending.delete(res_tag);
    index = entry.index;
    result_cycles.push_back(clk_cycle);
    got_x = {{(16 - RES_MV_W){res_mv_x[RES_MV_W-1]}}, res_mv_x};
    got_y = {{(16 - RES_MV_W){res_mv_y[RES_MV_W-1]}}, res_mv_y};
    main_match = got_x == field(index, FIELD_MAIN_MV_X) && got_y == field(index, FIELD_MAIN_MV_Y) && res_cost == field(index, FIELD_MAIN_COST);
    alt_match = field(index, FIELD_FLAGS)[0] && got_x == field(index, FIELD_ALT_MV_X) && got_y == field(index, FIELD_ALT_MV_Y) && res_cost == field(index, FIELD_ALT_COST);

    if (footprint_poisoned(index)) begin
      results_excused++;
      return;
    end

    if (entry.mode == EXPECT_EITHER && main_match != alt_match) begin
      if (either_choice == EXPECT_EITHER) begin
        either_choice = main_match ? EXPECT_MAIN : EXPECT_ALT;
      end else if ((either_choice == EXPECT_MAIN) != main_match) begin
        fail($sformatf("tag %h matches the other configuration than earlier results of its group", res_tag));
      end
    end

    if ((entry.mode == EXPECT_MAIN && !main_match) || (entry.mode == EXPECT_ALT && !alt_match) ||
        (entry.mode == EXPECT_EITHER && !main_match && !alt_match)) begin
      fail($sformatf("tag %h block (%0d, %0d) ref %0d mv (%0d, %0d) accepted at cycle %0d: expected %s%s, got %s",
                     res_tag, field(index, FIELD_BLK_X), field(index, FIELD_BLK_Y), field(index, FIELD_REF), $signed(field(index, FIELD_MV_X)),
                     $signed(field(index, FIELD_MV_Y)), entry.accepted_cycle,
                     entry.mode == EXPECT_ALT ? "" : vector_text(field(index, FIELD_MAIN_MV_X), field(index, FIELD_MAIN_MV_Y), field(index, FIELD_MAIN_COST)),
                     entry.mode == EXPECT_MAIN ? "" : {" or ", vector_text(field(index, FIELD_ALT_MV_X), field(index, FIELD_ALT_MV_Y), field(index, FIELD_ALT_COST))},
                     vector_text(got_x, got_y, res_cost)));
    end
    results_checked++;
  endtask

  always @(posedge clk) begin
    if (rst_n && !core_reset_checked) begin
      if (res_hold_valid && (!res_valid || {res_tag, res_mv_x, res_mv_y, res_cost} != res_hold_fields)) begin
        fail("result withdrawn or changed before res_ready");
      end
      if (res_valid && res_ready) begin
        check_result();
      end
    end
    res_hold_valid <= rst_n && res_valid && !res_ready;
    res_hold_fields <= {res_tag, res_mv_x, res_mv_y, res_cost};
  end

  // Drop what the core reset removes
  always @(posedge clk) begin
    if (core_reset_checked) begin
      pending.delete();
      poisoned.delete();
    end
  end

  // Check the register port handshake
  always @(posedge reg_port_clk) begin
    reg_ack_seen <= reg_ack;
    reg_rdata_seen <= reg_rdata;
    if (!reg_rst_n && reg_low_cycles >= REG_RESET_CYCLES - 1 && reg_ack) begin
      fail("reg_ack high while the register port reset is applied");
    end else if (reg_rst_n && reg_ack && !reg_req) begin
      fail("reg_ack high with no request");
    end
  end

  // Register access, started at a falling edge of reg_clk
  task automatic reg_begin(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic reg_finish(output logic [31:0] read_data);
    int wait_cycles;
    wait_cycles = 0;
    do begin
      @(negedge reg_port_clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("no reg_ack within 200 cycles for address %h", reg_addr));
        break;
      end
    end while (!reg_ack_seen);
    read_data = reg_rdata_seen;
    reg_req = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_port_clk);
    reg_begin(write, address, data);
    reg_finish(read_data);
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
    end
  endtask

  // Read STATUS, and check that no candidate was taken while a flush or BIST ran
  task automatic read_status(output logic [31:0] status);
    reg_read_word(REG_STATUS, status);
    if (status[1] || status[2]) begin
      if (busy_read_cycle >= 0) begin
        foreach (accept_cycles[i]) begin
          if (accept_cycles[i] > busy_read_cycle && accept_cycles[i] < clk_cycle - STATUS_LAG_CYCLES) begin
            fail($sformatf("candidate taken at cycle %0d while STATUS showed a flush or BIST", accept_cycles[i]));
          end
        end
      end
      busy_read_cycle = clk_cycle;
    end else begin
      busy_read_cycle = -1;
    end
    accept_cycles.delete();
  endtask

  // Write one reference configuration into the registers
  task automatic write_config(int config_index);
    for (int k = 0; k < 7; k++) begin
      for (int f = 0; f < 5; f++) begin
        reg_write_word(8'(8'h10 + 8 * k + f), config_words[config_index * 64 + k * 8 + f]);
      end
    end
  endtask

  task automatic write_reference(int config_index, int k);
    for (int f = 0; f < 5; f++) begin
      reg_write_word(8'(8'h10 + 8 * k + f), config_words[config_index * 64 + k * 8 + f]);
    end
  endtask

  task automatic check_config_registers(int config_index, string what);
    for (int k = 0; k < 7; k++) begin
      for (int f = 0; f < 5; f++) begin
        reg_expect(8'(8'h10 + 8 * k + f), config_words[config_index * 64 + k * 8 + f], what);
      end
    end
  endtask

  // Flush and wait until the unit is configured
  task automatic flush();
    logic [31:0] status;
    int polls;
    reg_write_word(REG_CONTROL, 32'h1);
    expect_unconfigured = 1'b0;
    polls = 0;
    do begin
      repeat (30) @(negedge reg_clk);
      read_status(status);
      polls++;
      if (polls > 400) begin
        fail($sformatf("flush not finished, STATUS %h", status));
        break;
      end
    end while (!status[0] || status[1]);
    $display("[%0t] %s: flush done, STATUS %h", $time, test_name, status);
  endtask

  task automatic configure(int config_index);
    write_config(config_index);
    flush();
    allowed_configs = 4'b0001 << config_index;
  endtask

  // TAP steps, driven on the falling edge and sampled on the rising edge of tck
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tap_port_clk);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tap_port_clk);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(int count);
    bit unused;
    for (int i = 0; i < count; i++) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift a data register from Run-Test/Idle and return to it
  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  task automatic tap_load_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out_bit;
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  // Go from Exit1 through Pause to Exit2 with tdi high, and check that tdo stays low
  task automatic tap_pause(int cycles, string what);
    bit out_bit;
    for (int i = 0; i <= cycles; i++) begin
      tap_step(i == cycles, 1'b1, out_bit);
      if (out_bit !== 1'b0) begin
        fail($sformatf("tdo high in %s", what));
      end
    end
  endtask

  // Shift the instruction or a data register from Run-Test/Idle in two parts,
  // with a pause after bit split - 1 and another before the update
  task automatic tap_shift_paused(input bit instruction, input int length, input int split,
                                  input logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    tap_step(1'b1, 1'b0, out_bit);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out_bit);
    end
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == split - 1) begin
        tap_pause(3, instruction ? "Pause-IR" : "Pause-DR");
        tap_step(1'b0, 1'b0, out_bit);
      end
    end
    tap_pause(1, instruction ? "Pause-IR" : "Pause-DR");
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  // Pass from Capture through Exit1 to Update with no shift
  task automatic tap_skip_shift(bit instruction);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_load_ir(code, captured);
    if (captured !== 4'b0001) begin
      fail($sformatf("IR capture %b, expected 0001", captured));
    end
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] data;
    tap_shift_dr(32, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h, expected %h", what, data[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic bist_start();
    logic [63:0] unused;
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr(1, 64'h1, unused);
    $display("[%0t] %s: BIST requested", $time, test_name);
  endtask

  task automatic bist_status(output logic [BIST_STATUS_BITS-1:0] status);
    logic [63:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_shift_dr(BIST_STATUS_BITS, 64'h0, data);
    status = data[BIST_STATUS_BITS-1:0];
  endtask

  // Poll the TAP until the test is done
  task automatic bist_wait(output logic [BIST_STATUS_BITS-1:0] status);
    int polls;
    polls = 0;
    do begin
      tap_idle(polls == 0 ? 100 : 20);
      bist_status(status);
      if (!status[0] && status[BIST_STATUS_BITS-1:1] != '0) begin
        fail($sformatf("BIST fail bits %h while not done", status[BIST_STATUS_BITS-1:1]));
      end
      polls++;
      if (polls > 200) begin
        fail("BIST not done after 200 polls");
        break;
      end
    end while (!status[0]);
    $display("[%0t] %s: BIST done, fail bits %h", $time, test_name, status[BIST_STATUS_BITS-1:1]);
  endtask

  // Offer one candidate until the unit takes it or the driver is stopped
  task automatic present(int index, int mode);
    cand_tag = field(index, FIELD_TAG);
    cand_blk_x = POS_W'(field(index, FIELD_BLK_X));
    cand_blk_y = POS_W'(field(index, FIELD_BLK_Y));
    cand_mv_x = MV_W'(field(index, FIELD_MV_X));
    cand_mv_y = MV_W'(field(index, FIELD_MV_Y));
    cand_ref = REF_W'(field(index, FIELD_REF));
    cand_filter_x = FILTER_W'(field(index, FIELD_FILTER_X));
    cand_filter_y = FILTER_W'(field(index, FIELD_FILTER_Y));
    cand_cost = field(index, FIELD_COST);
    cand_src = case_lines[index][511:0];
    offered_index = index;
    offered_mode = mode;
    cand_valid = 1'b1;
  endtask

  task automatic issue(int index, int mode);
    int target;
    target = accepted_count + 1;
    present(index, mode);
    while (accepted_count < target && !driver_stop) begin
      @(negedge clk);
    end
  endtask

  // Send every candidate of a phase, with random gaps of up to gap_max cycles
  task automatic send_phase(int phase, int mode, int gap_max);
    @(negedge clk);
    for (int i = 0; i < case_count && !driver_stop; i++) begin
      if (phase_of(i) != phase) begin
        continue;
      end
      issue(i, mode);
      if (gap_max > 0) begin
        cand_valid = 1'b0;
        repeat ($urandom_range(gap_max)) @(negedge clk);
      end
    end
    cand_valid = 1'b0;
  endtask

  // Send a phase in the background
  bit sender_busy;

  task automatic start_sender(int phase, int mode, int gap_max);
    sender_busy = 1'b1;
    fork
      begin
        send_phase(phase, mode, gap_max);
        sender_busy = 1'b0;
      end
    join_none
  endtask

  task automatic wait_sender();
    wait (!sender_busy);
  endtask

  function automatic int phase_size(int phase);
    int count;
    count = 0;
    for (int i = 0; i < case_count; i++) begin
      count += phase_of(i) == phase ? 1 : 0;
    end
    return count;
  endfunction

  // Wait until every outstanding candidate has its result
  task automatic wait_results(int timeout_cycles);
    int waited;
    waited = 0;
    while (pending.size() != 0 && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (pending.size() != 0) begin
      foreach (pending[tag]) begin
        fail($sformatf("no result for tag %h accepted at cycle %0d", tag, pending[tag].accepted_cycle));
      end
      pending.delete();
    end
  endtask

  task automatic run_phase(int phase, int mode, int gap_max);
    $display("[%0t] %s: phase %0d, %0d candidates", $time, test_name, phase, phase_size(phase));
    send_phase(phase, mode, gap_max);
    wait_results(40000);
    $display("[%0t] %s: phase %0d done, %0d results checked", $time, test_name, phase, results_checked);
  endtask

  // Clocks in cycles per block between two result counts
  function automatic real block_rate(int first, int last);
    return real'(result_cycles[last] - result_cycles[first]) / real'(last - first);
  endfunction

  // Apply and release each reset, offering a candidate all along
  task automatic power_up(bit tck_running);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tck_enable = tck_running;
    expect_unconfigured = 1'b1;
    present(0, EXPECT_MAIN);
    repeat (CORE_RESET_CYCLES + 4) @(negedge clk);
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    if (tck_running) begin
      repeat (TAP_RESET_CYCLES) @(negedge tck);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (tck_running) begin
      @(negedge tck);
    end
    trst_n = 1'b1;
    repeat (200) @(negedge clk);
    cand_valid = 1'b0;
    $display("[%0t] %s: out of reset", $time, test_name);
  endtask

  // Core reset alone; the unit is unconfigured afterwards
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    expect_unconfigured = 1'b1;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Register reset alone, with a read of ID in the first cycle after it
  task automatic register_reset(int cycles, bit read_id);
    logic [31:0] data;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    if (read_id) begin
      reg_begin(1'b0, REG_ID, 32'h0);
      reg_finish(data);
      if (data !== ID_VALUE) begin
        fail($sformatf("ID %h in the first access after the register reset", data));
      end
    end
  endtask

  // TAP reset alone, with IDCODE shifted from the first cycle after it
  task automatic tap_reset(int cycles, bit read_idcode);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    repeat (TAP_RELEASE_CYCLES) @(negedge tck);
    if (read_idcode) begin
      tms = 1'b0;
      @(posedge tck);
      tap_expect_idcode("first access after the TAP reset");
    end
  endtask

  // Check that the unit stays unconfigured with a candidate offered
  task automatic expect_refused(int index, int cycles, string what);
    logic [31:0] status;
    int accepted_before;
    accepted_before = accepted_count;
    present(index, EXPECT_MAIN);
    repeat (cycles) @(negedge clk);
    cand_valid = 1'b0;
    if (accepted_count != accepted_before) begin
      fail({what, ": candidate taken while unconfigured"});
    end
    read_status(status);
    if (status[0]) begin
      fail($sformatf("%s: STATUS %h shows configured", what, status));
    end
  endtask

  // Memory model settings
  task automatic memory_fixed_latency();
    latency_min = int'($ceil(MEMORY_LATENCY_NS / period_ns));
    latency_max = latency_min;
    arready_percent = 100;
    rvalid_percent = 100;
    error_percent = 0;
  endtask

  task automatic memory_random(int percent);
    latency_min = 8;
    latency_max = 400;
    arready_percent = percent;
    rvalid_percent = percent;
    error_percent = 0;
  endtask

  // Random result back-pressure
  bit res_random;
  int res_ready_percent;

  always @(negedge clk) begin
    if (res_random) begin
      res_ready = $urandom_range(99) < res_ready_percent;
    end
  end

  // Tests
  task automatic test_workload();
    int first;
    int last;
    real rate;
    load_cases("workload");
    power_up(1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    configure(0);
    $display("[%0t] workload: AXI read latency fixed at %0d cycles (%0.1f ns), no back-pressure",
             $time, latency_min, MEMORY_LATENCY_NS);
    run_phase(0, EXPECT_MAIN, 0);
    first = WORKLOAD_SKIP;
    last = result_cycles.size() - 1 - WORKLOAD_DRAIN;
    if (last <= first) begin
      fail("too few results to measure the block rate");
      return;
    end
    rate = block_rate(first, last);
    $display("[%0t] workload: %0.2f cycles per block over results %0d to %0d", $time, rate, first, last);
    $display("FIGURE block_cycles %0.1f", rate);
  endtask

  task automatic test_scales();
    real rate;
    int first;
    load_cases("scales");
    power_up(1'b1);
    configure(0);
    run_phase(0, EXPECT_MAIN, 0);
    run_phase(1, EXPECT_MAIN, 0);

    // Sustained 1:16 at fraction 960, where each engine must stay within its block budget
    first = result_cycles.size();
    run_phase(2, EXPECT_MAIN, 0);
    rate = block_rate(first + 16, result_cycles.size() - 1 - 4);
    $display("[%0t] scales: 1:16 at fraction 960, %0.2f cycles per block", $time, rate);
    if (rate > real'(ENGINE_BLOCK_CYCLES) / ENGINES) begin
      fail($sformatf("1:16 rate %0.2f cycles per block exceeds %0d / %0d", rate, ENGINE_BLOCK_CYCLES, ENGINES));
    end

    run_phase(3, EXPECT_MAIN, 3);

    // Offer reference index 7, which must give the results of reference 6
    $display("[%0t] scales: reference index 7", $time);
    run_phase(4, EXPECT_MAIN, 0);
  endtask

  task automatic test_edges();
    load_cases("edges");
    power_up(1'b1);
    configure(0);
    run_phase(0, EXPECT_MAIN, 0);

    // Reach window column 32 at 2:1, then end each engine on a descent to +7 rows
    run_phase(1, EXPECT_MAIN, 0);
    run_phase(2, EXPECT_MAIN, 0);

    // Predict from a frame of black and white samples, so that every filter leaves the sample range
    $display("[%0t] edges: configuration C, reference 2 of 0 and 255 only", $time);
    configure(2);
    run_phase(3, EXPECT_MAIN, 0);
  endtask

  task automatic test_axi();
    logic [31:0] errors_word;
    load_cases("axi");
    power_up(1'b1);
    memory_random(60);
    configure(0);
    run_phase(0, EXPECT_MAIN, 2);
    reg_expect(REG_AXI_ERRORS, 32'h0, "AXI_ERRORS before any error");

    // Answer some bursts with SLVERR or DECERR and inverted data
    error_percent = 15;
    run_phase(1, EXPECT_MAIN, 2);
    error_percent = 0;
    repeat (400) @(negedge clk);
    $display("[%0t] axi: %0d error beats sent, %0d results excused", $time, error_beats, results_excused);
    if (error_beats == 0) begin
      fail("no error response was sent");
    end
    reg_expect(REG_AXI_ERRORS, 32'(error_beats), "AXI_ERRORS after error responses");

    // Send a beat that no read asked for
    @(negedge clk);
    stray_request = 1'b1;
    while (!stray_done) begin
      @(negedge clk);
    end
    stray_request = 1'b0;
    repeat (400) @(negedge clk);
    reg_read_word(REG_AXI_ERRORS, errors_word);
    if (errors_word !== {16'd1, 16'(error_beats)} || stray_beats != 1) begin
      fail($sformatf("AXI_ERRORS %h after one unexpected beat, expected %h", errors_word, {16'd1, 16'(error_beats)}));
    end

    // Flush away the bad tiles, then run clean under back-pressure
    flush();
    poisoned.delete();
    run_phase(2, EXPECT_MAIN, 2);
  endtask

  task automatic test_results();
    load_cases("results");
    power_up(1'b1);
    configure(0);
    res_ready_percent = 30;
    res_random = 1'b1;

    // Hold results back long enough to fill every engine and buffer
    start_sender(0, EXPECT_MAIN, 0);
    @(negedge clk);
    res_random = 1'b0;
    res_ready = 1'b0;
    repeat (6000) @(negedge clk);
    res_random = 1'b1;
    wait_sender();
    wait_results(40000);
    res_random = 1'b0;
    res_ready = 1'b1;
  endtask

  task automatic test_regs();
    logic [31:0] status;
    load_cases("regs");
    power_up(1'b1);

    // Check identity, status and reset values
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_STATUS, 32'h0, "STATUS after reset");
    reg_expect(REG_AXI_ERRORS, 32'h0, "AXI_ERRORS after reset");
    for (int k = 0; k < 7; k++) begin
      for (int f = 0; f < 5; f++) begin
        reg_expect(8'(8'h10 + 8 * k + f), 32'h0, "reference register after reset");
      end
    end

    // Check reserved addresses and the write-only CONTROL
    foreach (RESERVED_ADDRESSES[i]) begin
      reg_write_word(RESERVED_ADDRESSES[i], 32'hFFFF_FFFF);
      reg_expect(RESERVED_ADDRESSES[i], 32'h0, "reserved address");
    end
    reg_expect(REG_CONTROL, 32'h0, "CONTROL read");

    // Check the writable bits of each reference register
    for (int k = 0; k < 7; k++) begin
      reg_write_word(8'(8'h10 + 8 * k), 32'hFFFF_FFFF);
      reg_write_word(8'(8'h11 + 8 * k), 32'hFFFF_FFFF);
      reg_write_word(8'(8'h12 + 8 * k), 32'hFFFF_FFFF);
      reg_write_word(8'(8'h13 + 8 * k), 32'hFFFF_FFFF);
      reg_write_word(8'(8'h14 + 8 * k), 32'hFFFF_FFFF);
      reg_expect(8'(8'h10 + 8 * k), 32'hFFFF_FF00, "BASE_LO bits");
      reg_expect(8'(8'h11 + 8 * k), 32'h0000_00FF, "BASE_HI bits");
      reg_expect(8'(8'h12 + 8 * k), 32'hFFFF_FF00, "PITCH bits");
      reg_expect(8'(8'h13 + 8 * k), 32'h1FFF_1FFF, "SIZE bits");
      reg_expect(8'(8'h14 + 8 * k), 32'hFFFF_FFFF, "SCALE bits");
    end

    // Run configuration A
    configure(0);
    check_config_registers(0, "configuration A");
    run_phase(0, EXPECT_MAIN, 0);

    // Rewrite reference 2 under traffic; results must stay those of A
    $display("[%0t] regs: rewriting reference 2 under traffic", $time);
    start_sender(1, EXPECT_MAIN, 4);
    repeat (300) @(negedge clk);
    reg_write_word(8'h20, config_words[64 + 16]);
    reg_write_word(8'h21, config_words[64 + 17]);
    reg_write_word(8'h22, config_words[64 + 18]);

    // Write CONTROL with bit 0 clear; the rewrite must not be adopted
    if (!sender_busy) begin
      fail("traffic ended before the CONTROL write without a flush");
    end
    reg_write_word(REG_CONTROL, 32'hFFFF_FFFE);
    for (int i = 0; i < 4; i++) begin
      read_status(status);
      if (status[2:0] !== 3'b001) begin
        fail($sformatf("STATUS %h after a CONTROL write with bit 0 clear, expected configured only", status));
      end
    end
    wait_sender();
    wait_results(40000);
    check_config_registers(1, "configuration B before the flush");

    // Flush, then run configuration B
    allowed_configs = 4'b0011;
    flush();
    allowed_configs = 4'b0010;
    read_status(status);
    if (status[2:0] !== 3'b001) begin
      fail($sformatf("STATUS %h after the flush, expected configured only", status));
    end
    run_phase(2, EXPECT_MAIN, 0);

    // Land a second flush request at the adoption and just before it
    $display("[%0t] regs: second flush request at the end of a drain", $time);
    flush_race(RACE_EARLY_RELEASE_CYCLES, RACE_STEPS);
  endtask

  // Let a second flush request reach the core at a swept cycle around the end
  // of the first flush's drain. Result back-pressure holds the drain open, and
  // the adoption follows a fixed number of cycles after res_ready rises, so
  // each step moves the adoption one clk cycle earlier against the crossing of
  // the second request. The configuration in use alternates between A and B,
  // with C staged by the first request. Each probe's source is predicted from
  // the final configuration and its descent leaves the integer vector, which
  // no other configuration reproduces.
  task automatic flush_race(int release_cycles, int steps);
    logic [31:0] status;
    int polls;
    int probe [2];
    int final_config;
    foreach (probe[c]) begin
      probe[c] = 0;
      while (probe[c] < case_count && phase_of(probe[c]) != 4 + c) begin
        probe[c]++;
      end
      if (phase_size(4 + c) < (steps + 1) / 2) begin
        fail($sformatf("%0d probes of phase %0d needed, %0d found", (steps + 1) / 2, 4 + c, phase_size(4 + c)));
        return;
      end
    end
    for (int step = 0; step < steps; step++) begin
      final_config = step % 2;

      // Fill the engines with results held back
      res_ready = 1'b0;
      send_phase(3, EXPECT_MAIN, 0);
      repeat (RACE_LOAD_CYCLES) @(negedge clk);

      // Stage C, then write the final configuration and request again
      write_reference(2, 2);
      reg_write_word(REG_CONTROL, 32'h1);
      write_reference(final_config, 2);
      allowed_configs = 4'b0011;
      @(negedge reg_clk);
      fork
        begin
          repeat (release_cycles - step) @(negedge clk);
          res_ready = 1'b1;
        end
        begin
          repeat (RACE_WRITE_CYCLES) @(negedge reg_clk);
          reg_begin(1'b1, REG_CONTROL, 32'h1);
          reg_finish(status);
        end
      join
      wait_results(20000);

      // Wait for the flush to end, then probe the configuration in use
      polls = 0;
      do begin
        repeat (10) @(negedge reg_clk);
        read_status(status);
        polls++;
      end while (status[1] && polls < 40);
      if (status[2:0] !== 3'b001) begin
        fail($sformatf("STATUS %h after two flush requests, res_ready released %0d cycles after the start",
                       status, release_cycles - step));
        res_ready = 1'b1;
        return;
      end
      allowed_configs = 4'b0001 << final_config;
      @(negedge clk);
      issue(probe[final_config], EXPECT_MAIN);
      cand_valid = 1'b0;
      wait_results(20000);
      probe[final_config]++;
    end
    $display("[%0t] %s: %0d flush pairs, res_ready released %0d to %0d cycles after the start",
             $time, test_name, steps, release_cycles, release_cycles - steps + 1);
  endtask

  // Land the second request in every cycle from before the adoption to past the settle
  task automatic test_flush_race();
    load_cases("regs");
    power_up(1'b1);
    configure(1);
    flush_race(RACE_LATE_RELEASE_CYCLES, RACE_SWEEP_STEPS);
  endtask

  // Land a core reset with the engines loaded and traffic on the spine. Even
  // shots count from a candidate taken and odd shots from a result delivered,
  // so that headers and results are both caught in flight. Phase 0 is not
  // offered again until phase 1 has drained, and any result for it before
  // then fails the tag check.
  task automatic busy_core_reset(int shot);
    int count;
    int waited;
    int in_flight;
    int offset;
    string trigger;
    trigger = shot % 2 == 0 ? "candidate taken" : "result delivered";
    offset = (shot / 2) * BUSY_STEP_CYCLES;

    // Fill the engines with phase 0
    start_sender(0, EXPECT_MAIN, 0);
    waited = 0;
    while (pending.size() < BUSY_IN_FLIGHT && sender_busy && waited < 20000) begin
      @(negedge clk);
      waited++;
    end

    // Wait for the trigger event, then the offset
    count = shot % 2 == 0 ? accepted_count : results_checked;
    waited = 0;
    while ((shot % 2 == 0 ? accepted_count : results_checked) == count && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    repeat (offset) @(negedge clk);
    in_flight = pending.size();
    if (!sender_busy || in_flight < BUSY_IN_FLIGHT) begin
      fail($sformatf("no busy moment for core reset %0d: %0d candidates in flight, sender %s",
                     shot, in_flight, sender_busy ? "active" : "finished"));
    end
    $display("[%0t] reset_each: core reset %0d cycles after a %s, %0d candidates in flight, %0d reads outstanding",
             $time, offset, trigger, in_flight, outstanding);

    // Reset, then stay refused and silent until the flush
    driver_stop = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    wait_sender();
    driver_stop = 1'b0;
    count = results_checked;
    expect_refused(phase_size(0), 200, $sformatf("after core reset %0d", shot));
    flush();

    // Check new traffic bit-exact
    run_phase(1, EXPECT_MAIN, 0);
    if (results_checked - count != phase_size(1)) begin
      fail($sformatf("%0d results after core reset %0d, expected %0d", results_checked - count, shot, phase_size(1)));
    end
  endtask

  // Offer count candidates of one reference, in file order
  task automatic send_reference(int reference, int count);
    int sent;
    sent = 0;
    @(negedge clk);
    for (int i = 0; i < case_count && sent < count && !driver_stop; i++) begin
      if (field(i, FIELD_REF) == reference) begin
        issue(i, EXPECT_MAIN);
        sent++;
      end
    end
    cand_valid = 1'b0;
    sender_busy = 1'b0;
  endtask

  // Point in the clk cycle, after the rising edge, at which a shot drops rst_n
  function automatic real pin_fraction(int shot);
    return 0.2 + 0.2 * real'(shot % 4);
  endfunction

  // Hold rst_n low from now for the minimum length, released at a falling edge
  task automatic pin_reset_hold();
    rst_n = 1'b0;
    expect_unconfigured = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Drop rst_n between two clk edges while ARVALID waits on a held-low ARREADY
  task automatic reset_address_waiting(int shot);
    int waited;
    int pause;
    int open_before;
    int taken;

    // Offer six candidates of the 2:1 reference with ARREADY held low
    arready_percent = 0;
    sender_busy = 1'b1;
    fork
      send_reference(0, PIN_CANDIDATES);
    join_none
    waited = 0;
    while ((sender_busy || !m_axi_arvalid) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end

    // Let the address wait, then drop the pin inside the next cycle
    pause = shot * PIN_WAIT_MAX / (PIN_RESETS - 1);
    repeat (pause) @(negedge clk);
    taken = pending.size();
    if (!m_axi_arvalid || taken != PIN_CANDIDATES) begin
      fail($sformatf("pin reset %0d: m_axi_arvalid %b with %0d of %0d candidates taken, no address waiting",
                     shot, m_axi_arvalid, taken, PIN_CANDIDATES));
    end
    open_before = open_cycles;
    @(posedge clk);
    #(pin_fraction(shot) * period_ns);
    driver_stop = 1'b1;
    pin_reset_hold();
    wait_sender();
    driver_stop = 1'b0;
    $display("[%0t] reset_each: rst_n dropped %0d cycles into a waiting address, %0.1f cycle after an edge, %0d candidates in flight, %0d cycles with a port open",
             $time, pause, pin_fraction(shot), taken, open_cycles - open_before);

    // Configure again with ARREADY free
    arready_percent = 100;
    flush();
  endtask

  // Drop rst_n between two clk edges on an idle unit whose cand_ready pulses,
  // offering a candidate from the pin edge on. The second half of the shots
  // also holds a result at the port, which shows when res_valid falls.
  task automatic reset_intake_open(int shot);
    int waited;
    int highs;
    int accepted_before;
    int open_before;
    bit ready_wanted;

    // Hold one result at the port
    if (shot >= PIN_RESETS / 2) begin
      res_ready = 1'b0;
      @(negedge clk);
      issue(0, EXPECT_MAIN);
      cand_valid = 1'b0;
      waited = 0;
      while (!res_valid && waited < 4000) begin
        @(negedge clk);
        waited++;
      end
      if (!res_valid) begin
        fail($sformatf("pin reset %0d: no result to hold", shot));
      end
    end

    // Sample cand_ready where the pin will fall, until it has pulsed and shows
    // the level that this shot wants
    ready_wanted = shot % 2 == 0;
    highs = 0;
    waited = 0;
    do begin
      @(posedge clk);
      #(pin_fraction(shot) * period_ns);
      highs += int'(cand_ready);
      waited++;
    end while ((highs < 2 || cand_ready != ready_wanted) && waited < 400);
    if (highs < 2 || cand_ready != ready_wanted) begin
      fail($sformatf("pin reset %0d: intake not open, cand_ready high in %0d of %0d cycles", shot, highs, waited));
    end

    // Offer a candidate as the pin falls; none may be taken
    accepted_before = accepted_count;
    open_before = open_cycles;
    present(1, EXPECT_MAIN);
    pin_reset_hold();
    cand_valid = 1'b0;
    res_ready = 1'b1;
    if (accepted_count != accepted_before) begin
      fail($sformatf("pin reset %0d: %0d candidates taken after the rst_n edge", shot, accepted_count - accepted_before));
    end
    $display("[%0t] reset_each: rst_n dropped with the intake open, cand_ready %b, %0.1f cycle after an edge, result held %b, %0d cycles with a port open",
             $time, ready_wanted, pin_fraction(shot), shot >= PIN_RESETS / 2, open_cycles - open_before);
    flush();
  endtask

  task automatic test_reset_each();
    logic [31:0] data;
    logic [31:0] status;
    load_cases("reset_each");
    power_up(1'b1);
    configure(0);

    // Apply the core reset alone in mid-traffic
    $display("[%0t] reset_each: core reset in mid-traffic", $time);
    start_sender(0, EXPECT_MAIN, 0);
    wait (results_checked >= 8);
    repeat ($urandom_range(300)) @(negedge clk);
    for (int i = 0; i < 4000 && outstanding == 0; i++) begin
      @(negedge clk);
    end
    $display("[%0t] reset_each: %0d reads outstanding at the core reset", $time, outstanding);
    driver_stop = 1'b1;
    core_reset(CORE_RESET_CYCLES);
    wait_sender();
    driver_stop = 1'b0;

    // Offer a candidate from the first cycle after the reset
    expect_refused(0, 400, "after the core reset");
    check_config_registers(0, "registers after the core reset");
    flush();
    run_phase(1, EXPECT_MAIN, 0);

    // Apply the core reset under sustained traffic at several points
    for (int shot = 0; shot < BUSY_RESETS; shot++) begin
      busy_core_reset(shot);
    end

    // Drop the pin between clk edges with an address waiting, then with the intake open
    $display("[%0t] reset_each: rst_n between clk edges, %0d resets with ARVALID waiting", $time, PIN_RESETS);
    for (int shot = 0; shot < PIN_RESETS; shot++) begin
      reset_address_waiting(shot);
    end
    $display("[%0t] reset_each: rst_n between clk edges, %0d resets with cand_ready pulsing", $time, PIN_RESETS);
    for (int shot = 0; shot < PIN_RESETS; shot++) begin
      reset_intake_open(shot);
    end

    // Apply the register reset alone in mid-traffic, then access the port at once
    $display("[%0t] reset_each: register reset in mid-traffic", $time);
    start_sender(2, EXPECT_MAIN, 0);
    repeat (800) @(negedge clk);
    register_reset(REG_RESET_CYCLES, 1'b1);
    reg_expect(8'h10, 32'h0, "BASE_LO after the register reset");
    read_status(status);
    if (!status[0]) begin
      fail($sformatf("STATUS %h, the configuration in use was lost by the register reset", status));
    end
    wait_sender();
    wait_results(40000);

    // Flush B under traffic of A and reset the register port during the drain
    $display("[%0t] reset_each: register reset during a flush", $time);
    write_config(1);
    send_phase(3, EXPECT_MAIN, 0);
    reg_write_word(REG_CONTROL, 32'h1);
    reg_read_word(REG_STATUS, status);
    if (!status[1] || pending.size() == 0) begin
      fail($sformatf("no drain to reset into: STATUS %h, %0d candidates in flight", status, pending.size()));
    end
    $display("[%0t] reset_each: register reset with %0d candidates in flight", $time, pending.size());
    register_reset(REG_RESET_CYCLES, 1'b0);
    wait_results(40000);
    do begin
      read_status(status);
    end while (status[1]);
    if (!status[0]) begin
      fail($sformatf("STATUS %h, unconfigured after a register reset during a flush", status));
    end
    run_phase(4, EXPECT_MAIN, 0);
    reg_expect(8'h20, 32'h0, "BASE_LO of reference 2 after the register reset");

    // Apply the TAP reset alone in mid-traffic, then shift IDCODE at once
    $display("[%0t] reset_each: TAP reset in mid-traffic", $time);
    write_config(0);
    flush();
    start_sender(5, EXPECT_MAIN, 0);
    repeat (500) @(negedge clk);
    tap_reset(TAP_RESET_CYCLES, 1'b1);
    read_status(status);
    if (status[2]) begin
      fail("a TAP reset started a BIST run");
    end
    wait_sender();
    wait_results(40000);
    $display("[%0t] reset_each: %0d candidates taken", $time, accepted_count);
  endtask

  // Put every domain in some random state in the middle of work
  task automatic random_state();
    bit unused;
    start_sender(0, EXPECT_MAIN, 2);
    repeat ($urandom_range(2000, 400)) @(negedge clk);
    for (int i = 0; i < $urandom_range(12, 3); i++) begin
      tap_step(1'($urandom_range(1)), 1'($urandom_range(1)), unused);
    end
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 8'(8'h10 + 8 * $urandom_range(6));
    reg_wdata = $urandom;
  endtask

  // Write CONTROL and land a reset offset clk cycles after the request starts
  task automatic flush_with_reset(int offset, bit core_side);
    bit abort;
    abort = 1'b0;
    @(negedge reg_clk);
    reg_begin(1'b1, REG_CONTROL, 32'h1);
    fork
      begin
        do begin
          @(negedge reg_clk);
        end while (!reg_ack_seen && !abort);
        reg_req = 1'b0;
      end
      begin
        repeat (offset) @(negedge clk);
        if (core_side) begin
          core_reset(CORE_RESET_CYCLES);
          expect_unconfigured = 1'b0;
        end else begin
          abort = 1'b1;
          register_reset(REG_RESET_CYCLES, 1'b0);
        end
      end
    join
  endtask

  task automatic test_reset_all();
    logic [31:0] status;
    int offset;
    load_cases("reset_all");
    power_up(1'b1);
    configure(0);

    // Apply all three resets together at their minimum lengths
    random_state();
    $display("[%0t] reset_all: all resets from a random state", $time);
    driver_stop = 1'b1;
    fork
      core_reset(CORE_RESET_CYCLES);
      register_reset(REG_RESET_CYCLES, 1'b1);
      tap_reset(TAP_RESET_CYCLES, 1'b1);
    join
    reg_req = 1'b0;
    wait_sender();
    driver_stop = 1'b0;
    expect_refused(0, 300, "after all resets");
    reg_expect(8'h10, 32'h0, "BASE_LO after all resets");
    configure(0);
    run_phase(1, EXPECT_MAIN, 0);

    // Land a reset in each cycle of the flush crossing
    for (int step = 0; step < 2 * CROSSING_CYCLES; step++) begin
      int probe;
      bit core_side;
      core_side = step % 2 == 1;
      offset = step / 2;
      probe = phase_size(0) + phase_size(1) + step;
      write_reference(1, 2);
      allowed_configs = 4'b0011;
      flush_with_reset(2 * offset, core_side);

      // Probe the configuration in use: either one in full, never a mixture
      repeat (100) @(negedge clk);
      read_status(status);
      if (status[1]) begin
        fail($sformatf("STATUS %h, flush still in progress after a reset %0d cycles into it", status, 2 * offset));
      end
      if (core_side && !status[0]) begin
        expect_refused(probe, 100, $sformatf("core reset %0d cycles into a flush", 2 * offset));
        flush();
        $display("[%0t] reset_all: unconfigured after the core reset, flushed again", $time);
      end else if (!status[0]) begin
        fail($sformatf("STATUS %h, unconfigured after a register reset %0d cycles into a flush", status, 2 * offset));
      end
      either_choice = EXPECT_EITHER;
      @(negedge clk);
      issue(probe, core_side ? EXPECT_ALT : EXPECT_EITHER);
      cand_valid = 1'b0;
      wait_results(20000);
      $display("[%0t] reset_all: %s reset %0d cycles after the flush request, then configuration %s",
               $time, core_side ? "core" : "register", 2 * offset,
               core_side ? "B" : (either_choice == EXPECT_MAIN ? "A" : (either_choice == EXPECT_ALT ? "B" : "A or B")));

      // Return to configuration A
      if (core_side) begin
        write_reference(0, 2);
      end else begin
        write_config(0);
      end
      flush();
      allowed_configs = 4'b0001;
    end

    // Check that configuration A is back in full
    @(negedge clk);
    issue(phase_size(0) + phase_size(1) + 2 * CROSSING_CYCLES, EXPECT_MAIN);
    cand_valid = 1'b0;
    wait_results(20000);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [BIST_STATUS_BITS-1:0] bist;
    int busy_seen;
    load_cases("bist");

    // Power up with tck stopped and run traffic
    power_up(1'b0);
    configure(0);
    run_phase(0, EXPECT_MAIN, 0);

    // Start tck with the TAP reset applied; no test may start
    $display("[%0t] bist: tck starts with trst_n low", $time);
    start_sender(1, EXPECT_MAIN, 0);
    trst_n = 1'b0;
    tck_enable = 1'b1;
    repeat (TAP_RESET_CYCLES) @(negedge tck);
    trst_n = 1'b1;
    for (int i = 0; i < 10; i++) begin
      read_status(status);
      if (status[2]) begin
        fail("BIST started when tck started under the TAP reset");
      end
    end
    wait_sender();
    wait_results(40000);

    // Start BIST under traffic, and reset the TAP in the middle of the test
    start_sender(2, EXPECT_MAIN, 0);
    repeat (300) @(negedge clk);
    tap_logic_reset();
    bist_start();
    busy_seen = 0;
    for (int i = 0; i < 200 && busy_seen < 3; i++) begin
      read_status(status);
      busy_seen += status[2] ? 1 : 0;
    end
    if (busy_seen == 0) begin
      fail("STATUS never showed BIST in progress");
    end
    tap_reset(TAP_RESET_CYCLES, 1'b0);
    read_status(status);
    if (!status[2]) begin
      fail($sformatf("STATUS %h right after the TAP reset, BIST no longer in progress", status));
    end
    tap_idle(1);
    tap_expect_idcode("after the TAP reset during BIST");
    bist_wait(bist);
    if (bist[BIST_STATUS_BITS-1:1] != '0) begin
      fail($sformatf("BIST fail bits %h, expected every macro to pass", bist[BIST_STATUS_BITS-1:1]));
    end
    do begin
      read_status(status);
    end while (status[2]);
    wait_sender();
    wait_results(40000);

    // Resume traffic without a flush
    run_phase(3, EXPECT_MAIN, 0);
  endtask

  task automatic test_bist_fault();
    logic [BIST_STATUS_BITS-1:0] bist;
    logic [BIST_STATUS_BITS-1:0] expected;
    string macro;
    int fail_bit;
    if (!$value$plusargs("stuck_macro=%s", macro) || !$value$plusargs("expect_fail_bit=%d", fail_bit)) begin
      fail("bist_fault needs +stuck_macro=TEXT and +expect_fail_bit=N");
      return;
    end
    $display("[%0t] bist_fault: data bit 0 stuck at 1 in macro matching %s, fail bit %0d expected", $time, macro, fail_bit);
    power_up(1'b1);
    tap_logic_reset();
    bist_start();
    bist_wait(bist);
    expected = '0;
    expected[0] = 1'b1;
    expected[fail_bit] = 1'b1;
    if (bist !== expected) begin
      fail($sformatf("BIST status %h, expected %h", bist, expected));
    end
  endtask

  task automatic test_tap();
    logic [63:0] data;
    logic [63:0] pattern;
    logic [3:0] captured;
    logic [BIST_STATUS_BITS-1:0] status;
    power_up(1'b1);

    // Read IDCODE after the TAP reset, then after a TMS reset
    tap_idle(1);
    tap_expect_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_logic_reset();
    tap_expect_idcode("after five TMS ones");
    tap_instruction(IR_IDCODE);
    tap_expect_idcode("after loading IDCODE");
    bist_status(status);
    if (status !== '0) begin
      fail($sformatf("BIST_STATUS %h before any run, expected 0", status));
    end
    tap_instruction(IR_BIST_CONTROL);
    tap_shift_dr(1, 64'h0, data);
    if (data[0] !== 1'b0) begin
      fail("BIST_CONTROL captured 1, expected 0");
    end

    // Check the one-bit delay of BYPASS, also for an unused code
    foreach (pattern[i]) begin
      pattern[i] = 1'($urandom_range(1));
    end
    for (int pass = 0; pass < 2; pass++) begin
      tap_load_ir(pass == 0 ? IR_BYPASS : 4'b0110, captured);
      tap_shift_dr(40, pattern, data);
      if (data[0] !== 1'b0 || data[39:1] !== pattern[38:0]) begin
        fail($sformatf("BYPASS with IR %b shifted %h, expected %h", pass == 0 ? IR_BYPASS : 4'b0110,
                       data[39:0], {pattern[38:0], 1'b0}));
      end
    end
    $display("[%0t] tap: IDCODE and BYPASS checked", $time);
    tap_pause_check();
    scan_mode_check();
  endtask

  // Shift through the pause states, and update with no shift
  task automatic tap_pause_check();
    logic [63:0] data;
    logic [31:0] status;

    // Load IDCODE and shift it out, each with pauses
    tap_instruction(IR_BYPASS);
    tap_shift_paused(1'b1, 4, 2, 64'(IR_IDCODE), data);
    if (data[3:0] !== 4'b0001) begin
      fail($sformatf("IR capture %b through Pause-IR, expected 0001", data[3:0]));
    end
    tap_shift_paused(1'b0, 32, 16, 64'h0, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h through Pause-DR, expected %h", data[31:0], IDCODE_VALUE));
    end

    // Check that a paused BYPASS keeps its one-bit delay
    tap_shift_paused(1'b1, 4, 1, 64'(IR_BYPASS), data);
    tap_shift_paused(1'b0, 24, 7, 64'(BYPASS_PATTERN), data);
    if (data[23:0] !== {BYPASS_PATTERN[22:0], 1'b0}) begin
      fail($sformatf("BYPASS through Pause-DR shifted %h, expected %h", data[23:0], {BYPASS_PATTERN[22:0], 1'b0}));
    end

    // An IR update with no shift selects the captured 0001, IDCODE
    tap_instruction(IR_BYPASS);
    tap_skip_shift(1'b1);
    tap_expect_idcode("after an IR update with no shift");

    // A BIST_CONTROL update with no shift takes the captured 0, not the 1 left by BYPASS
    tap_instruction(IR_BYPASS);
    tap_shift_dr(1, 64'h1, data);
    tap_instruction(IR_BIST_CONTROL);
    tap_skip_shift(1'b0);
    tap_idle(2);
    for (int i = 0; i < 3; i++) begin
      read_status(status);
      if (status[2]) begin
        fail("BIST started by a BIST_CONTROL update with no shift");
      end
    end
    $display("[%0t] tap: pause states and updates with no shift checked", $time);
  endtask

  // Clock every domain from clk in scan mode, with the resets taken from the pins
  task automatic scan_mode_check();
    logic [BIST_STATUS_BITS-1:0] status;
    logic [BIST_STATUS_BITS-1:0] expected;

    // Stop reg_clk and tck low, then select scan mode between clk edges
    $display("[%0t] tap: reg_clk and tck stopped, scan mode", $time);
    reg_clk_enable = 1'b0;
    tck_enable = 1'b0;
    #50.0;
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b0;

    // Apply every reset at its pin for a few clk cycles
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    expect_unconfigured = 1'b1;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Access the register port on clk
    reg_expect(REG_ID, ID_VALUE, "ID in scan mode");
    reg_write_word(8'h10, 32'h0012_3400);
    reg_expect(8'h10, 32'h0012_3400, "BASE_LO in scan mode");

    // Shift IDCODE and run BIST through the TAP on clk
    tap_idle(1);
    tap_expect_idcode("in scan mode");
    tap_logic_reset();
    bist_start();
    bist_wait(status);
    expected = '0;
    expected[0] = 1'b1;
    if (status !== expected) begin
      fail($sformatf("BIST status %h in scan mode, expected %h", status, expected));
    end

    // Return to functional clocks with full resets
    @(negedge clk);
    scan_mode = 1'b0;
    reg_clk_enable = 1'b1;
    power_up(1'b1);
    reg_expect(REG_ID, ID_VALUE, "ID after scan mode");
    reg_expect(8'h10, 32'h0, "BASE_LO after scan mode");
    tap_idle(1);
    tap_expect_idcode("after scan mode");
    $display("[%0t] tap: scan mode checked", $time);
  endtask

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
    finish_bench();
  end

  // Main sequence
  initial begin
    int seed;
    errors = 0;
    max_errors = 25;
    void'($value$plusargs("max_errors=%d", max_errors));
    accepted_count = 0;
    results_checked = 0;
    results_excused = 0;
    clk_cycle = 0;
    core_low_cycles = 0;
    reg_low_cycles = 0;
    tap_low_cycles = 0;
    either_choice = EXPECT_EITHER;
    busy_read_cycle = -1;
    driver_stop = 1'b0;
    open_cycles = 0;
    res_falling = 1'b0;
    sender_busy = 1'b0;
    res_hold_valid = 1'b0;
    res_random = 1'b0;
    res_ready_percent = 100;
    cand_valid = 1'b0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stray_request = 1'b0;
    allowed_configs = 4'b0001;
    memory_fixed_latency();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/configs.hex", config_words);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
      finish_bench();
    end
    $display("[%0t] %s: start, clk period %0.3f ns, seed %0d", $time, test_name, period_ns, seed);

    case (test_name)
      "workload": test_workload();
      "scales": test_scales();
      "edges": test_edges();
      "axi": test_axi();
      "results": test_results();
      "regs": test_regs();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "tap": test_tap();
      "flush_race": test_flush_race();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (100) @(negedge clk);
    if (pending.size() != 0) begin
      fail($sformatf("%0d candidates without a result at the end", pending.size()));
    end
    finish_bench();
  end

endmodule
