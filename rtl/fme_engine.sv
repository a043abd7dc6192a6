// Engine partition
module fme_engine
  import fme_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,

    input  logic                        cand_valid,
    output logic                        cand_ready,
    input  logic [HEADER_W-1:0]         cand_hdr,

    output logic                        res_valid,
    input  logic                        res_ready,
    output logic [TAG_W-1:0]            res_tag,
    output logic signed [RES_MV_W-1:0]  res_mv_x,
    output logic signed [RES_MV_W-1:0]  res_mv_y,
    output logic [COST_W-1:0]           res_cost,

    input  logic                        win_valid,
    input  logic [SLOT_W-1:0]           win_slot,
    input  logic [ROW_W-1:0]            win_row,
    input  logic [WORD_W-1:0]           win_word,
    input  logic [63:0]                 win_data,

    input  logic                        src_valid,
    output logic                        src_ready,
    input  logic [SLOT_W-1:0]           src_slot,
    input  logic [2:0]                  src_row,
    input  logic [63:0]                 src_data,

    output logic                        slot_free_valid,
    output logic [SLOT_W-1:0]           slot_free_id,

    input  logic                        bist_start,
    output logic                        bist_done,
    output logic [8:0]                  bist_fail,

    // Scan chains are stitched by the flow, which connects these ports
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                        scan_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ENGINE_CHAINS-1:0]    scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [ENGINE_CHAINS-1:0]    scan_out
);

  // Row buffer depth: 16 rows keep four lanes busy at 2:1, five and six
  // lanes outrun the vertical filter within a candidate and need 32.
  localparam int ROWS = (LANES <= 4) ? 16 : 32;

  // Register the reset at the spine edge, so the top's reset flop drives one load
  logic engine_rst_n;

  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  // Window write port register
  logic                  win_valid_q;
  logic [SLOT_W-1:0]     win_slot_q;
  logic [ROW_W-1:0]      win_row_q;
  logic [WORD_W-1:0]     win_word_q;
  logic [63:0]           win_data_q;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      win_valid_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_slot_q <= win_slot;
    win_row_q <= win_row;
    win_word_q <= win_word;
    win_data_q <= win_data;
  end

  assign scan_out = '0;

  // Issue and cost
  logic                        iss_valid;
  logic                        iss_ready;
  logic signed [START_W-1:0]   iss_start_x;
  logic signed [START_W-1:0]   iss_start_y;
  logic [STEP_W-1:0]           iss_step_x;
  logic [STEP_W-1:0]           iss_step_y;
  logic [FILTER_W-1:0]         iss_filter_x;
  logic [FILTER_W-1:0]         iss_filter_y;
  logic [SLOT_W-1:0]           iss_slot;
  logic                        iss_source_set;
  logic [3:0]                  iss_id;
  logic                        cost_valid;
  logic [COST_W-1:0]           cost_value;
  logic [3:0]                  cost_id;
  logic                        fetch_first;
  logic                        fetch_last;
  logic [3:0]                  fetch_id;

  // Source registers
  logic                        load_request;
  logic [SLOT_W-1:0]           load_slot;
  logic                        load_set;
  logic                        load_done;
  logic [511:0]                source_set0;
  logic [511:0]                source_set1;

  // Memory BIST
  logic                        bist_active;
  logic                        bist_read_enable;
  logic                        bist_write_enable;
  logic [6:0]                  bist_address;
  logic [63:0]                 bist_write_data;
  logic [7:0][63:0]            bist_window_data;
  logic [63:0]                 bist_source_data;

  // Prediction datapath
  logic [7:0]                        bank_read_enable;
  logic [7:0][6:0]                   bank_read_address;
  logic [7:0][63:0]                  bank_data;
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
  logic                              vertical_last;
  logic                              pred_valid;
  logic [1:0][7:0]                   pred_value;
  logic [2:0]                        pred_row;
  logic [1:0]                        pred_pair;
  logic                              pred_source_set;
  logic [3:0]                        pred_id;
  logic                              pred_first;
  logic                              pred_last;

  // Control, intake and descent
  engine_ctrl u_ctrl (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_hdr(cand_hdr),
      .res_valid(res_valid),
      .res_ready(res_ready),
      .res_tag(res_tag),
      .res_mv_x(res_mv_x),
      .res_mv_y(res_mv_y),
      .res_cost(res_cost),
      .slot_free_valid(slot_free_valid),
      .slot_free_id(slot_free_id),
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
      .cost_valid(cost_valid),
      .cost_value(cost_value),
      .cost_id(cost_id),
      .fetch_first(fetch_first),
      .fetch_last(fetch_last),
      .fetch_id(fetch_id),
      .load_request(load_request),
      .load_slot(load_slot),
      .load_set(load_set),
      .load_done(load_done),
      .bist_active(bist_active)
  );

  // Source memory and register sets
  engine_source u_source (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
      .src_valid(src_valid),
      .src_ready(src_ready),
      .src_slot(src_slot),
      .src_row(src_row),
      .src_data(src_data),
      .load_request(load_request),
      .load_slot(load_slot),
      .load_set(load_set),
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

  // March C- over the nine macros
  engine_mbist u_mbist (
      .clk(clk),
      .rst_n(engine_rst_n),
      .bist_start(bist_start),
      .bist_done(bist_done),
      .bist_fail(bist_fail),
      .bist_active(bist_active),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .bist_window_data(bist_window_data),
      .bist_source_data(bist_source_data)
  );

  // Window banks
  engine_window u_window (
      .clk(clk),
      .rst_n(engine_rst_n),
      .win_valid(win_valid_q),
      .win_slot(win_slot_q),
      .win_row(win_row_q),
      .win_word(win_word_q),
      .win_data(win_data_q),
      .read_enable(bank_read_enable),
      .read_address(bank_read_address),
      .read_data(bank_data),
      .bist_active(bist_active),
      .bist_read_enable(bist_read_enable),
      .bist_write_enable(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data),
      .bist_read_data(bist_window_data)
  );

  // Fetch, rotation and horizontal filter
  engine_fetch #(
      .LANES(LANES),
      .ROWS(ROWS)
  ) u_fetch (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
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

  engine_rotate #(
      .LANES(LANES)
  ) u_rotate (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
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

  engine_hfilt #(
      .LANES(LANES)
  ) u_hfilt (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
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

  // Row buffer and vertical filter
  engine_rowbuf #(
      .LANES(LANES),
      .ROWS(ROWS)
  ) u_rowbuf (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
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
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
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

  // Hadamard cost
  engine_satd u_satd (
      .clk(clk),
      .rst_n(engine_rst_n),
      .scan_en(scan_en),
      .in_valid(pred_valid),
      .in_pred(pred_value),
      .in_row(pred_row),
      .in_pair(pred_pair),
      .in_source_set(pred_source_set),
      .in_id(pred_id),
      .in_first(pred_first),
      .in_last(pred_last),
      .source_set0(source_set0),
      .source_set1(source_set1),
      .cost_valid(cost_valid),
      .cost_value(cost_value),
      .cost_id(cost_id)
  );

`ifndef SYNTHESIS
  // Simulation checks; synthesis leaves them out, so that a change to a
  // check cannot change the netlist

  // Timing bounds at 0.888 ns. A candidate's timing depends on its vertical
  // step and start alone, so a 2:1 candidate is one with a vertical step of
  // 2048 at any x scale. For a steady 2:1 candidate the cost leaves
  // COST_LATENCY cycles after the last fetch, elsewhere it leaves
  // VERTICAL_LATENCY cycles after the last vertical issue, and control and
  // issue add CONTROL_CYCLES before the next step's first fetch. With six
  // lanes the vertical filter paces a steady 2:1 block at 433 cycles.
  localparam int FETCH_CYCLES = (176 + LANES - 1) / LANES;
  localparam int COST_LATENCY = (LANES == 3) ? 14 : (LANES == 4) ? 15 : 20;
  localparam int VERTICAL_LATENCY = 8;
  localparam int CONTROL_CYCLES = 4;
  localparam int LOOP_LIMIT = COST_LATENCY + CONTROL_CYCLES;
  localparam int VERTICAL_LOOP_LIMIT = VERTICAL_LATENCY + CONTROL_CYCLES;
  localparam bit FETCH_PACED = FETCH_CYCLES > 32;
  localparam int BLOCK_LIMIT = FETCH_PACED ? 12 * FETCH_CYCLES + 2 * LOOP_LIMIT : 434;
  localparam int HEADER_LEAD = 64;

  logic [31:0]  cycle;
  logic [2:0]   issue_pointer;
  logic [2:0]   fetch_pointer;
  logic [2:0]   vertical_pointer;
  logic [2:0]   cost_pointer;
  logic [7:0]   record_full_scale;
  logic [7:0]   record_steady;
  logic [31:0]  record_fetch_last [8];
  logic [31:0]  record_vertical_last [8];
  logic [31:0]  fetch_start;
  logic [31:0]  block_start;
  logic [31:0]  header_taken [2];
  logic [1:0]   headers_waiting;
  logic         header_held;
  logic         block_start_due;
  logic [2:0]   previous_pointer;
  logic [2:0]   in_flight;
  logic         unsteady_in_flight;
  logic         fetch_steady;
  logic         issue_full_scale;
  logic         block_steady;
  logic         block_waited;
  logic         step_waited;
  logic         draining;
  logic [2:0]   drain_pointer;
  logic [31:0]  drain_cycles;
  logic [6:0]   result_wait;

  assign issue_full_scale = iss_step_y == STEP_W'(2048);
  assign previous_pointer = fetch_pointer - 3'd1;
  assign header_held = headers_waiting != 2'd0 && cycle - header_taken[0] >= 32'(HEADER_LEAD);

  // A 2:1 candidate is steady when every candidate still ahead of it in the
  // datapath is steady. A slower candidate can leave the row buffer full and
  // the vertical filter behind, and the delay carries on through the 2:1
  // candidates that follow it until a step boundary drains the datapath.
  assign in_flight = fetch_pointer - cost_pointer;

  always_comb begin
    unsteady_in_flight = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (3'(k) < in_flight && !record_steady[3'(cost_pointer + 3'(k))]) begin
        unsteady_in_flight = 1'b1;
      end
    end
  end

  assign fetch_steady = record_full_scale[fetch_pointer] && !unsteady_in_flight;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      cycle <= '0;
      issue_pointer <= '0;
      fetch_pointer <= '0;
      vertical_pointer <= '0;
      cost_pointer <= '0;
      record_full_scale <= '0;
      record_steady <= '0;
      headers_waiting <= '0;
      block_start_due <= 1'b0;
      block_steady <= 1'b0;
      block_waited <= 1'b1;
      step_waited <= 1'b1;
      draining <= 1'b0;
      result_wait <= '0;
    end else begin
      cycle <= cycle + 32'd1;
      block_start_due <= 1'b0;
      if (iss_valid && iss_ready) begin
        record_full_scale[issue_pointer] <= issue_full_scale;
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (fetch_first) begin
        fetch_start <= cycle;
        record_steady[fetch_pointer] <= fetch_steady;
        if (fetch_id == 4'd0) begin
          block_start <= cycle;
        end
      end

      // Track what may lengthen a block or a step besides the datapath
      if (fetch_first && fetch_id == 4'd0) begin
        block_steady <= fetch_steady;
        block_waited <= 1'b0;
      end else begin
        if (fetch_first && !fetch_steady) begin
          block_steady <= 1'b0;
        end
        if (result_wait[6]) begin
          block_waited <= 1'b1;
        end
      end
      if (fetch_first && (fetch_id == 4'd0 || fetch_id == 4'd4 || fetch_id == 4'd8)) begin
        step_waited <= 1'b0;
      end else if (result_wait[6]) begin
        step_waited <= 1'b1;
      end

      // Count the cycles until the candidates ahead of a block have their cost
      if (fetch_first && fetch_id == 4'd0) begin
        draining <= cost_pointer + 3'(cost_valid) != fetch_pointer;
        drain_pointer <= fetch_pointer;
        drain_cycles <= '0;
      end else if (draining) begin
        drain_cycles <= drain_cycles + 32'd1;
        if (cost_valid && cost_pointer + 3'd1 == drain_pointer) begin
          draining <= 1'b0;
        end
      end

      // Count how long a result has waited; only a long wait can stall issue
      if (!res_valid || res_ready) begin
        result_wait <= '0;
      end else if (!result_wait[6]) begin
        result_wait <= result_wait + 7'd1;
      end
      if (fetch_last) begin
        record_fetch_last[fetch_pointer] <= cycle;
        fetch_pointer <= fetch_pointer + 3'd1;
      end
      if (vertical_last) begin
        record_vertical_last[vertical_pointer] <= cycle;
        vertical_pointer <= vertical_pointer + 3'd1;
      end
      if (cost_valid) begin
        cost_pointer <= cost_pointer + 3'd1;
      end
      if (fetch_first && fetch_id == 4'd0) begin
        header_taken[0] <= header_taken[1];
      end
      if (cand_valid && cand_ready) begin
        header_taken[1'(headers_waiting - 2'(fetch_first && fetch_id == 4'd0))] <= cycle;
      end
      headers_waiting <= headers_waiting + 2'(cand_valid && cand_ready) - 2'(fetch_first && fetch_id == 4'd0);
      if (fetch_last && fetch_id == 4'd11 && header_held && record_full_scale[fetch_pointer] && FETCH_PACED) begin
        block_start_due <= 1'b1;
      end
    end
  end

  // Hold the checks off until engine_rst_n has been low at an edge. In the
  // gate-level top the reset copies ahead of this port start at random, and
  // only a low edge has set the state that the checks read. A random low
  // start counts, because it resets every flop of the engine at that edge.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_rst_n && reset_seen) begin
      if (fetch_last && record_steady[fetch_pointer] && FETCH_PACED) begin
        fetch_cycles_at_full_scale: assert (cycle - fetch_start + 32'd1 == 32'(FETCH_CYCLES));
      end

      // A block that waited on the result port is not held to a bound. One
      // that follows slower candidates is held to it once they have drained.
      if (fetch_last && fetch_id == 4'd11 && !block_waited) begin
        if (block_steady) begin
          block_within_limit: assert (cycle - block_start < 32'(BLOCK_LIMIT));
        end else begin
          scaled_block_within_limit: assert (cycle - block_start - drain_cycles < 32'(BLOCK_LIMIT));
        end
      end
      if (cost_valid) begin
        cost_after_vertical: assert (cycle - record_vertical_last[cost_pointer] == 32'(VERTICAL_LATENCY));
        if (record_steady[cost_pointer] && FETCH_PACED) begin
          cost_after_fetch: assert (cycle - record_fetch_last[cost_pointer] <= 32'(COST_LATENCY));
        end
      end
      if (fetch_first && (fetch_id == 4'd4 || fetch_id == 4'd8) && !step_waited) begin
        if (record_steady[previous_pointer] && FETCH_PACED) begin
          loop_at_full_scale: assert (cycle - record_fetch_last[previous_pointer] <= 32'(LOOP_LIMIT));
        end else begin
          loop_after_vertical: assert (cycle - record_vertical_last[previous_pointer] <= 32'(VERTICAL_LOOP_LIMIT));
        end
      end
      if (fetch_last && fetch_id == 4'd11 && header_held) begin
        next_block_issued: assert (issue_pointer != fetch_pointer + 3'd1);
      end
      if (block_start_due) begin
        zero_gap_between_blocks: assert (fetch_first && fetch_id == 4'd0);
      end
    end
  end
`endif

endmodule
