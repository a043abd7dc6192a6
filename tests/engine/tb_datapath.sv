// Engine datapath testbench
module tb_datapath;
  import fme_pkg::*;

  parameter int LANES = 4;
  localparam int ROWS = (LANES <= 4) ? 16 : 32;
  localparam int MAX_CANDIDATES = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Test inputs from gen_datapath.py
  logic [63:0]  window_words [SLOTS * SLOT_ROWS * ROW_WORDS];
  logic [511:0] source_words [2];
  logic [127:0] candidates [MAX_CANDIDATES];
  int           candidate_count;
  string        case_dir;

  // Window write port
  logic        win_valid;
  logic [1:0]  win_slot;
  logic [4:0]  win_row;
  logic [2:0]  win_word;
  logic [63:0] win_data;

  // Issue port
  logic                       iss_valid;
  logic                       iss_ready;
  logic signed [START_W-1:0]  iss_start_x;
  logic signed [START_W-1:0]  iss_start_y;
  logic [STEP_W-1:0]          iss_step_x;
  logic [STEP_W-1:0]          iss_step_y;
  logic [1:0]                 iss_filter_x;
  logic [1:0]                 iss_filter_y;
  logic [1:0]                 iss_slot;
  logic                       iss_source_set;
  logic [3:0]                 iss_id;

  logic                       cost_valid;
  logic [15:0]                cost_value;
  logic [3:0]                 cost_id;
  logic                       fetch_first;
  logic                       fetch_last;
  logic [3:0]                 fetch_id;
  logic                       vertical_last;

  // Datapath under test
  logic [7:0]                        bank_read_enable;
  logic [7:0][6:0]                   bank_read_address;
  logic [7:0][63:0]                  bank_data;
  logic [7:0][63:0]                  bist_read_data;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][7:0]             lane_low_select;
  logic [LANES-1:0][7:0]             lane_high_select;
  logic [LANES-1:0][7:0]             lane_shift_select;
  logic [LANES-1:0][2:0]             lane_column;
  logic [LANES-1:0][6:0]             lane_row;
  logic [LANES-1:0][3:0]             lane_phase;
  logic [1:0]                        lane_filter;
  logic [LANES-1:0]                  tap_valid;
  logic [LANES-1:0][7:0][7:0]        tap_sample;
  logic signed [LANES-1:0][7:0][8:0] tap_coef;
  logic [LANES-1:0][2:0]             tap_column;
  logic [LANES-1:0][6:0]             tap_row;
  logic [LANES-1:0]                  hfilt_valid;
  logic signed [LANES-1:0][13:0]     hfilt_value;
  logic [LANES-1:0][2:0]             hfilt_column;
  logic [LANES-1:0][6:0]             hfilt_row;
  logic [6:0]                        released_rows;
  logic                              desc_valid;
  logic [9:0]                        desc_fraction_y;
  logic [STEP_W-1:0]                 desc_step_y;
  logic [1:0]                        desc_filter_y;
  logic                              desc_source_set;
  logic [3:0]                        desc_id;
  logic [6:0]                        desc_first_row;
  logic [9:0]                        written_samples;
  logic                              read_valid;
  logic [6:0]                        read_row;
  logic [1:0]                        read_pair;
  logic signed [1:0][7:0][13:0]      read_taps;
  logic                              release_valid;
  logic [6:0]                        release_row;
  logic                              pred_valid;
  logic [1:0][7:0]                   pred_value;
  logic [2:0]                        pred_row;
  logic [1:0]                        pred_pair;
  logic                              pred_source_set;
  logic [3:0]                        pred_id;
  logic                              pred_first;
  logic                              pred_last;

  engine_window u_window (
      .clk(clk),
      .rst_n(rst_n),
      .win_valid(win_valid),
      .win_slot(win_slot),
      .win_row(win_row),
      .win_word(win_word),
      .win_data(win_data),
      .read_enable(bank_read_enable),
      .read_address(bank_read_address),
      .read_data(bank_data),
      .bist_active(1'b0),
      .bist_read_enable(1'b0),
      .bist_write_enable(1'b0),
      .bist_address(7'd0),
      .bist_write_data(64'd0),
      .bist_read_data(bist_read_data)
  );

  engine_fetch #(.LANES(LANES), .ROWS(ROWS)) u_fetch (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .iss_valid(iss_valid),
      .iss_ready(iss_ready),
      .iss_start_x(iss_start_x),
      .iss_start_y(iss_start_y),
      .iss_step_x(iss_step_x),
      .iss_step_y(iss_step_y),
      .iss_filter_x(iss_filter_x),
      .iss_filter_y(iss_filter_y),
      .iss_slot(iss_slot),
      .iss_source_set(iss_source_set),
      .iss_id(iss_id),
      .bank_read_enable(bank_read_enable),
      .bank_read_address(bank_read_address),
      .lane_valid(lane_valid),
      .lane_low_select(lane_low_select),
      .lane_high_select(lane_high_select),
      .lane_shift_select(lane_shift_select),
      .lane_column(lane_column),
      .lane_row(lane_row),
      .lane_phase(lane_phase),
      .lane_filter(lane_filter),
      .released_rows(released_rows),
      .desc_valid(desc_valid),
      .desc_fraction_y(desc_fraction_y),
      .desc_step_y(desc_step_y),
      .desc_filter_y(desc_filter_y),
      .desc_source_set(desc_source_set),
      .desc_id(desc_id),
      .desc_first_row(desc_first_row),
      .fetch_first(fetch_first),
      .fetch_last(fetch_last),
      .fetch_id(fetch_id)
  );

  engine_rotate #(.LANES(LANES)) u_rotate (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .bank_data(bank_data),
      .lane_valid(lane_valid),
      .lane_low_select(lane_low_select),
      .lane_high_select(lane_high_select),
      .lane_shift_select(lane_shift_select),
      .lane_column(lane_column),
      .lane_row(lane_row),
      .lane_phase(lane_phase),
      .lane_filter(lane_filter),
      .tap_valid(tap_valid),
      .tap_sample(tap_sample),
      .tap_coef(tap_coef),
      .tap_column(tap_column),
      .tap_row(tap_row)
  );

  engine_hfilt #(.LANES(LANES)) u_hfilt (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .tap_valid(tap_valid),
      .tap_sample(tap_sample),
      .tap_coef(tap_coef),
      .tap_column(tap_column),
      .tap_row(tap_row),
      .out_valid(hfilt_valid),
      .out_value(hfilt_value),
      .out_column(hfilt_column),
      .out_row(hfilt_row)
  );

  engine_rowbuf #(.LANES(LANES), .ROWS(ROWS)) u_rowbuf (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .in_valid(hfilt_valid),
      .in_value(hfilt_value),
      .in_column(hfilt_column),
      .in_row(hfilt_row),
      .written_samples(written_samples),
      .read_valid(read_valid),
      .read_row(read_row),
      .read_pair(read_pair),
      .read_taps(read_taps),
      .release_valid(release_valid),
      .release_row(release_row),
      .released_rows(released_rows)
  );

  engine_vfilt u_vfilt (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .desc_valid(desc_valid),
      .desc_fraction_y(desc_fraction_y),
      .desc_step_y(desc_step_y),
      .desc_filter_y(desc_filter_y),
      .desc_source_set(desc_source_set),
      .desc_id(desc_id),
      .desc_first_row(desc_first_row),
      .written_samples(written_samples),
      .read_valid(read_valid),
      .read_row(read_row),
      .read_pair(read_pair),
      .read_taps(read_taps),
      .release_valid(release_valid),
      .release_row(release_row),
      .vertical_last(vertical_last),
      .out_valid(pred_valid),
      .out_pred(pred_value),
      .out_row(pred_row),
      .out_pair(pred_pair),
      .out_source_set(pred_source_set),
      .out_id(pred_id),
      .out_first(pred_first),
      .out_last(pred_last)
  );

  engine_satd u_satd (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .in_valid(pred_valid),
      .in_pred(pred_value),
      .in_row(pred_row),
      .in_pair(pred_pair),
      .in_source_set(pred_source_set),
      .in_id(pred_id),
      .in_first(pred_first),
      .in_last(pred_last),
      .source_set0(source_words[0]),
      .source_set1(source_words[1]),
      .cost_valid(cost_valid),
      .cost_value(cost_value),
      .cost_id(cost_id)
  );

  // Candidate fields
  function automatic logic [103:0] fields(input int index);
    return candidates[index][103:0];
  endfunction

  function automatic logic [STEP_W-1:0] step_x_of(input int index);
    return fields(index)[51:40];
  endfunction

  function automatic logic [STEP_W-1:0] step_y_of(input int index);
    return fields(index)[39:28];
  endfunction

  // Full scale with a full-scale candidate before it, so no slower candidate
  // still holds the row buffer
  function automatic logic steady_full_scale(input int index);
    return index > 0 && step_x_of(index) == 12'd2048 && step_y_of(index) == 12'd2048
           && step_x_of(index - 1) == 12'd2048 && step_y_of(index - 1) == 12'd2048;
  endfunction

  function automatic logic wait_of(input int index);
    return fields(index)[16];
  endfunction

  function automatic logic [15:0] cost_of(input int index);
    return fields(index)[15:0];
  endfunction

  function automatic logic [3:0] id_of(input int index);
    return fields(index)[20:17];
  endfunction

  // Scoreboard
  longint cycle = 0;
  int     issued = 0;
  int     returned = 0;
  int     fetched_first = 0;
  int     fetched_last = 0;
  int     errors = 0;
  longint first_cycle [MAX_CANDIDATES];
  longint last_cycle [MAX_CANDIDATES];
  longint issue_cycle [MAX_CANDIDATES];
  longint cost_cycle [MAX_CANDIDATES];
  int     expected_fetch_cycles;
  int     worst_cost_latency = 0;
  int     worst_issue_latency = 0;
  int     worst_loop = 0;
  int     worst_vertical_latency = 0;
  longint vertical_last_cycle = 0;
  logic   window_loading = 1'b1;
  int     window_index = 0;
  int     next_candidate = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && iss_valid && iss_ready) begin
      issue_cycle[issued] <= cycle;
    end
    if (rst_n && fetch_first) begin
      first_cycle[fetched_first] <= cycle;
      fetched_first <= fetched_first + 1;
      if (fetch_id != id_of(fetched_first)) begin
        $display("tb_datapath: ERROR fetch_first id %0d, expected %0d", fetch_id, id_of(fetched_first));
        errors <= errors + 1;
      end
    end
    if (rst_n && vertical_last) begin
      vertical_last_cycle <= cycle;
    end
    if (rst_n && fetch_last) begin
      last_cycle[fetched_last] <= cycle;
      fetched_last <= fetched_last + 1;
      if (steady_full_scale(fetched_last)) begin
        if (cycle - first_cycle[fetched_last] + 1 != longint'(expected_fetch_cycles)) begin
          $display("tb_datapath: ERROR candidate %0d at 2:1 fetched in %0d cycles, expected %0d",
                   fetched_last, cycle - first_cycle[fetched_last] + 1, expected_fetch_cycles);
          errors <= errors + 1;
        end
      end
    end
    if (rst_n && cost_valid) begin
      cost_cycle[returned] <= cycle;
      returned <= returned + 1;
      if (cost_value != cost_of(returned) || cost_id != id_of(returned)) begin
        $display("tb_datapath: ERROR candidate %0d cost %0d id %0d, expected cost %0d id %0d",
                 returned, cost_value, cost_id, cost_of(returned), id_of(returned));
        errors <= errors + 1;
      end
      if (steady_full_scale(returned)) begin
        if (int'(cycle - last_cycle[returned]) > worst_cost_latency) begin
          worst_cost_latency <= int'(cycle - last_cycle[returned]);
        end
      end else if (int'(cycle - vertical_last_cycle) > worst_vertical_latency) begin
        worst_vertical_latency <= int'(cycle - vertical_last_cycle);
      end
    end
  end

  // Drive the issue port from registers, as the control unit does
  always_ff @(posedge clk) begin
    if (!rst_n || window_loading) begin
      iss_valid <= 1'b0;
    end else begin
      logic [103:0] word;
      int           index;
      index = next_candidate;
      if (iss_valid && iss_ready) begin
        index = index + 1;
      end
      next_candidate <= index;
      word = fields(index);
      iss_valid <= index < candidate_count && (!wait_of(index) || returned + (cost_valid ? 1 : 0) == index);
      iss_start_x <= word[103:78];
      iss_start_y <= word[77:52];
      iss_step_x <= word[51:40];
      iss_step_y <= word[39:28];
      iss_filter_x <= word[27:26];
      iss_filter_y <= word[25:24];
      iss_slot <= word[23:22];
      iss_source_set <= word[21];
      iss_id <= word[20:17];
    end
  end

  always_ff @(posedge clk) begin
    if (iss_valid && iss_ready) begin
      issued <= issued + 1;
    end
  end

  // Window writes, one word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      window_index <= 0;
      window_loading <= 1'b1;
    end else if (window_index < SLOTS * SLOT_ROWS * ROW_WORDS) begin
      win_valid <= 1'b1;
      win_slot <= 2'(window_index / (SLOT_ROWS * ROW_WORDS));
      win_row <= 5'(window_index / ROW_WORDS);
      win_word <= 3'(window_index);
      win_data <= window_words[window_index];
      window_index <= window_index + 1;
    end else begin
      win_valid <= 1'b0;
      window_loading <= 1'b0;
    end
  end

  // Loop figures for candidates that waited for the previous cost
  always_ff @(posedge clk) begin
    if (rst_n && fetch_first && fetched_first > 0 && wait_of(fetched_first)) begin
      int previous;
      previous = fetched_first - 1;
      if (int'(cycle - issue_cycle[fetched_first]) > worst_issue_latency) begin
        worst_issue_latency <= int'(cycle - issue_cycle[fetched_first]);
      end
      if (steady_full_scale(previous)) begin
        if (int'(cycle - last_cycle[previous]) > worst_loop) begin
          worst_loop <= int'(cycle - last_cycle[previous]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "build/engine_datapath/cases";
    end
    if (!$value$plusargs("count=%d", candidate_count)) begin
      candidate_count = 96;
    end
    expected_fetch_cycles = (176 + LANES - 1) / LANES;
    $readmemh({case_dir, "/window.hex"}, window_words);
    $readmemh({case_dir, "/source.hex"}, source_words);
    $readmemh({case_dir, "/candidates.hex"}, candidates);
    $display("tb_datapath: LANES=%0d, %0d candidates from %s", LANES, candidate_count, case_dir);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    $display("tb_datapath: loading the window");
    wait (!window_loading);
    $display("tb_datapath: issuing candidates");
    fork
      wait (returned == candidate_count);
      begin
        repeat (200 * candidate_count + 5000) @(posedge clk);
        $display("tb_datapath: ERROR watchdog, %0d of %0d costs returned", returned, candidate_count);
        $fatal(1);
      end
    join_any
    repeat (20) @(posedge clk);
    if (cost_valid || returned != candidate_count) begin
      $display("tb_datapath: ERROR extra cost");
      errors = errors + 1;
    end
    $display("tb_datapath: worst fetch_last to cost_valid at 2:1: %0d cycles", worst_cost_latency);
    $display("tb_datapath: worst last vertical issue to cost_valid below 2:1: %0d cycles", worst_vertical_latency);
    $display("tb_datapath: worst issue to fetch_first: %0d cycles", worst_issue_latency);
    $display("tb_datapath: worst fetch_last to next fetch_first after a cost at 2:1: %0d cycles", worst_loop);
    if (errors != 0) begin
      $display("tb_datapath: FAIL, %0d errors", errors);
      $fatal(1);
    end
    $display("tb_datapath: PASS, %0d costs", returned);
    $finish;
  end

endmodule
