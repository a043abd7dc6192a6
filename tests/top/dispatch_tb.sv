// Dispatch and result testbench
module dispatch_tb;
  import fme_pkg::*;

  localparam int ENGINE_BLOCK_CYCLES = 556;
  localparam int MAX_TAGS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pin_rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;
  int bad_engine = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------
  // Design

  logic               cand_valid = 1'b0;
  logic               cand_ready;
  logic [15:0]        cand_tag = '0;
  logic [12:0]        cand_blk_x = '0;
  logic [12:0]        cand_blk_y = '0;
  logic signed [11:0] cand_mv_x = '0;
  logic signed [11:0] cand_mv_y = '0;
  logic [2:0]         cand_ref = '0;
  logic [1:0]         cand_filter_x = '0;
  logic [1:0]         cand_filter_y = '0;
  logic [15:0]        cand_cost = '0;
  logic [511:0]       cand_src = '0;

  logic               cfg_valid = 1'b0;
  logic [6:0][39:0]   cfg_base = '0;
  logic [6:0][31:0]   cfg_pitch = '0;
  logic [6:0][12:0]   cfg_width = '0;
  logic [6:0][12:0]   cfg_height = '0;
  logic [6:0][15:0]   cfg_x_scale = '0;
  logic [6:0][15:0]   cfg_y_scale = '0;

  logic               flush_request = 1'b0;
  logic               config_adopt;
  logic               bist_request = 1'b0;
  logic               bist_go;
  logic               bist_finished = 1'b0;
  logic               flush_busy;
  logic               bist_busy;
  logic               invalidate;

  logic [3:0]           core_cand_valid;
  engine_header_t [3:0] core_cand_hdr;
  logic [3:0]           core_src_valid;
  logic [1:0]           core_src_slot;
  logic [2:0]           core_src_row;
  logic [63:0]          core_src_data;
  logic [3:0]           core_res_ready;
  logic [3:0]           result_taken;

  logic [3:0]         fill_start;
  logic [2:0]         fill_ref;
  logic [12:0]        fill_blk_x;
  logic [12:0]        fill_blk_y;
  logic signed [11:0] fill_mv_x;
  logic signed [11:0] fill_mv_y;
  logic [15:0]        fill_x_scale;
  logic [15:0]        fill_y_scale;
  logic [1:0]         fill_slot;
  logic [12:0]        fill_width;
  logic [12:0]        fill_height;
  logic [31:0]        fill_base;
  logic [23:0]        fill_pitch;
  logic [3:0]         fill_idle;
  logic [3:0]         fill_done;
  logic [3:0][13:0]   fill_origin_x;
  logic [3:0][13:0]   fill_origin_y;
  logic [3:0]         slot_claim;
  logic [1:0]         claim_slot;
  logic [3:0][3:0]    slot_busy;

  logic               res_valid;
  logic               res_ready = 1'b0;
  logic [15:0]        res_tag;
  logic [14:0]        res_mv_x;
  logic [14:0]        res_mv_y;
  logic [15:0]        res_cost;

  // Spine port registers, as in fme_top
  logic [3:0]           pin_cand_valid;
  engine_header_t [3:0] pin_cand_hdr;
  logic [3:0]           pin_src_valid;
  logic [1:0]           pin_src_slot;
  logic [2:0]           pin_src_row;
  logic [63:0]          pin_src_data;
  logic [3:0]           pin_res_ready;
  logic [3:0]           returned_cand_ready;
  logic [3:0]           returned_src_ready;
  logic [3:0]           returned_res_valid;
  logic [3:0][15:0]     returned_res_tag;
  logic [3:0][14:0]     returned_res_mv_x;
  logic [3:0][14:0]     returned_res_mv_y;
  logic [3:0][15:0]     returned_res_cost;
  logic [3:0]           returned_slot_free_valid;
  logic [3:0][1:0]      returned_slot_free_id;

  // Engine model outputs
  logic [3:0]           engine_cand_ready;
  logic [3:0]           engine_src_ready;
  logic [3:0]           engine_res_valid;
  logic [3:0][15:0]     engine_res_tag;
  logic [3:0][14:0]     engine_res_mv_x;
  logic [3:0][14:0]     engine_res_mv_y;
  logic [3:0][15:0]     engine_res_cost;
  logic [3:0]           engine_slot_free_valid;
  logic [3:0][1:0]      engine_slot_free_id;

  top_dispatch u_dispatch (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .scan_en(1'b0),
      .cand_valid(cand_valid),
      .cand_ready(cand_ready),
      .cand_tag(cand_tag),
      .cand_blk_x(cand_blk_x),
      .cand_blk_y(cand_blk_y),
      .cand_mv_x(cand_mv_x),
      .cand_mv_y(cand_mv_y),
      .cand_ref(cand_ref),
      .cand_filter_x(cand_filter_x),
      .cand_filter_y(cand_filter_y),
      .cand_cost(cand_cost),
      .cand_src(cand_src),
      .cfg_valid(cfg_valid),
      .cfg_base(cfg_base),
      .cfg_pitch(cfg_pitch),
      .cfg_width(cfg_width),
      .cfg_height(cfg_height),
      .cfg_x_scale(cfg_x_scale),
      .cfg_y_scale(cfg_y_scale),
      .flush_request(flush_request),
      .config_adopt(config_adopt),
      .bist_request(bist_request),
      .bist_go(bist_go),
      .bist_finished(bist_finished),
      .flush_busy(flush_busy),
      .bist_busy(bist_busy),
      .invalidate(invalidate),
      .axi_idle(1'b1),
      .cache_idle(1'b1),
      .engine_cand_valid(core_cand_valid),
      .engine_cand_hdr(core_cand_hdr),
      .engine_cand_ready(returned_cand_ready),
      .engine_src_valid(core_src_valid),
      .engine_src_slot(core_src_slot),
      .engine_src_row(core_src_row),
      .engine_src_data(core_src_data),
      .engine_src_ready(returned_src_ready),
      .result_taken(result_taken),
      .fill_start(fill_start),
      .fill_ref(fill_ref),
      .fill_blk_x(fill_blk_x),
      .fill_blk_y(fill_blk_y),
      .fill_mv_x(fill_mv_x),
      .fill_mv_y(fill_mv_y),
      .fill_x_scale(fill_x_scale),
      .fill_y_scale(fill_y_scale),
      .fill_slot(fill_slot),
      .fill_width(fill_width),
      .fill_height(fill_height),
      .fill_base(fill_base),
      .fill_pitch(fill_pitch),
      .fill_idle(fill_idle),
      .fill_done(fill_done),
      .fill_origin_x(fill_origin_x),
      .fill_origin_y(fill_origin_y),
      .slot_claim(slot_claim),
      .claim_slot(claim_slot),
      .slot_busy(slot_busy)
  );

  top_result u_result (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(pin_rst_n),
      .engine_res_valid(returned_res_valid),
      .engine_res_ready(core_res_ready),
      .engine_res_tag(returned_res_tag),
      .engine_res_mv_x(returned_res_mv_x),
      .engine_res_mv_y(returned_res_mv_y),
      .engine_res_cost(returned_res_cost),
      .result_taken(result_taken),
      .res_valid(res_valid),
      .res_ready(res_ready),
      .res_tag(res_tag),
      .res_mv_x(res_mv_x),
      .res_mv_y(res_mv_y),
      .res_cost(res_cost)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      pin_cand_valid <= '0;
      pin_src_valid <= '0;
      pin_res_ready <= '0;
      returned_cand_ready <= '0;
      returned_src_ready <= '0;
      returned_res_valid <= '0;
      returned_slot_free_valid <= '0;
    end else begin
      pin_cand_valid <= core_cand_valid;
      pin_src_valid <= core_src_valid;
      pin_res_ready <= core_res_ready;
      returned_cand_ready <= engine_cand_ready;
      returned_src_ready <= engine_src_ready;
      returned_res_valid <= engine_res_valid;
      returned_slot_free_valid <= engine_slot_free_valid;
    end
    pin_cand_hdr <= core_cand_hdr;
    pin_src_slot <= core_src_slot;
    pin_src_row <= core_src_row;
    pin_src_data <= core_src_data;
    returned_res_tag <= engine_res_tag;
    returned_res_mv_x <= engine_res_mv_x;
    returned_res_mv_y <= engine_res_mv_y;
    returned_res_cost <= engine_res_cost;
    returned_slot_free_id <= engine_slot_free_id;
  end

  // ------------------------------------------------------------------
  // Candidates sent and the configuration each one was accepted under

  typedef struct {
    bit                 sent;
    bit                 returned;
    logic [12:0]        blk_x;
    logic [12:0]        blk_y;
    logic signed [11:0] mv_x;
    logic signed [11:0] mv_y;
    logic [2:0]         ref_index;
    logic [1:0]         filter_x;
    logic [1:0]         filter_y;
    logic [15:0]        cost;
    logic [511:0]       source;
    logic [15:0]        x_scale;
    logic [15:0]        y_scale;
  } candidate_t;

  candidate_t candidates [MAX_TAGS];
  int         accepted = 0;
  int         returned = 0;
  int         headers_of_engine [4];
  longint     last_result_cycle = 0;
  longint     first_steady_cycle = 0;
  int         steady_results = 0;
  bit         measuring = 1'b0;

  // Count every transfer, and check that the reset pin closes the intake at once
  always @(posedge clk) begin
    if (!pin_rst_n && cand_ready) begin
      $display("ERROR: cand_ready high while the reset pin is low");
      errors++;
    end
    if (cand_valid && cand_ready) begin
      if (!pin_rst_n) begin
        $display("ERROR: candidate %0d taken while the reset pin is low", cand_tag);
        errors++;
      end
      if (flush_busy || bist_busy) begin
        $display("ERROR: candidate %0d taken during a drain", cand_tag);
        errors++;
      end
      if (!cfg_valid) begin
        $display("ERROR: candidate taken while unconfigured");
        errors++;
      end
      candidates[cand_tag].sent = 1'b1;
      candidates[cand_tag].x_scale = cfg_x_scale[(cand_ref == 3'd7) ? 3'd6 : cand_ref];
      candidates[cand_tag].y_scale = cfg_y_scale[(cand_ref == 3'd7) ? 3'd6 : cand_ref];
      accepted++;
    end
  end

  // Results at the unit port, each tag exactly once
  always @(posedge clk) begin
    if (rst_n) begin
      res_ready <= $urandom_range(99) < (measuring ? 100 : 60);
      if (res_valid && res_ready) begin
        if (!candidates[res_tag].sent || candidates[res_tag].returned) begin
          $display("ERROR: result tag %0d was not sent or came back twice", res_tag);
          errors++;
        end else if ((res_mv_x != 15'(8 * candidates[res_tag].mv_x + 3)) || (res_mv_y != 15'(8 * candidates[res_tag].mv_y - 2)) || (res_cost != candidates[res_tag].cost - 16'd1)) begin
          $display("ERROR: result of tag %0d has wrong fields", res_tag);
          errors++;
        end
        candidates[res_tag].returned = 1'b1;
        returned++;
        if (measuring) begin
          if (steady_results == 0) begin
            first_steady_cycle = cycle;
          end
          steady_results++;
          last_result_cycle = cycle;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Fill contexts: slot accounting as in top_window_fill, fill time random

  logic [12:0]        filled_blk_x [4][4];
  logic [12:0]        filled_blk_y [4][4];
  logic signed [11:0] filled_mv_x [4][4];
  bit                 filled [4][4];
  int                 fill_left [4];
  logic [1:0]         fill_active_slot [4];
  int                 fill_max = 300;

  function automatic logic [13:0] origin_of(input logic [12:0] position, input logic signed [11:0] mv);
    return 14'(2 * int'(position) + 2 * int'(mv) - 5);
  endfunction

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      fill_done[engine] <= 1'b0;
      if (!rst_n || invalidate) begin
        slot_busy[engine] <= '0;
        fill_idle[engine] <= 1'b1;
        fill_left[engine] = 0;
      end else begin
        if (slot_claim[engine]) begin
          if (slot_busy[engine][claim_slot]) begin
            $display("ERROR: engine %0d slot %0d claimed while busy", engine, claim_slot);
            errors++;
          end
          slot_busy[engine][claim_slot] <= 1'b1;
          filled[engine][claim_slot] = 1'b0;
        end
        if (returned_slot_free_valid[engine]) begin
          slot_busy[engine][returned_slot_free_id[engine]] <= 1'b0;
        end
        if (fill_start[engine]) begin
          if (!fill_idle[engine]) begin
            $display("ERROR: fill %0d started while busy", engine);
            errors++;
          end
          if (!slot_busy[engine][fill_slot] || (fill_x_scale != cfg_x_scale[fill_ref]) || (fill_width != cfg_width[fill_ref]) || (fill_base != cfg_base[fill_ref][39:8]) || (fill_pitch != cfg_pitch[fill_ref][31:8])) begin
            $display("ERROR: fill %0d started with a free slot or wrong configuration", engine);
            errors++;
          end
          fill_idle[engine] <= 1'b0;
          fill_left[engine] = $urandom_range(fill_max, 20);
          fill_active_slot[engine] = fill_slot;
          filled_blk_x[engine][fill_slot] = fill_blk_x;
          filled_blk_y[engine][fill_slot] = fill_blk_y;
          filled_mv_x[engine][fill_slot] = fill_mv_x;
          fill_origin_x[engine] <= origin_of(fill_blk_x, fill_mv_x);
          fill_origin_y[engine] <= origin_of(fill_blk_y, fill_mv_y);
        end else if (fill_left[engine] > 0) begin
          fill_left[engine]--;
          if (fill_left[engine] == 0) begin
            fill_done[engine] <= 1'b1;
            fill_idle[engine] <= 1'b1;
            filled[engine][fill_active_slot[engine]] = 1'b1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Engines: inputs and outputs registered, so a transfer at the pins
  // changes the outputs two cycles later

  engine_header_t hold_header [4];
  bit             hold_valid [4];
  engine_header_t work_header [4];
  bit             work_valid [4];
  int             work_left [4];
  logic [15:0]    result_queue [4][$];
  logic [63:0]    source_rows [4][4][8];
  bit [7:0]       source_written [4][4];
  int             pushed_results [4];
  bit             took_header [4];
  engine_header_t took_header_value [4];
  bit             took_result [4];
  bit             took_source [4];
  logic [1:0]     took_source_slot [4];
  logic [2:0]     took_source_row [4];
  logic [63:0]    took_source_data [4];

  task automatic check_header(input int engine, input engine_header_t header);
    candidate_t candidate;
    candidate = candidates[header.tag];
    headers_of_engine[engine]++;
    if (!candidate.sent || !filled[engine][header.slot] || source_written[engine][header.slot] != 8'hff) begin
      $display("ERROR: engine %0d header for tag %0d before its window or source was complete", engine, header.tag);
      errors++;
    end
    if ((header.blk_x != candidate.blk_x) || (header.blk_y != candidate.blk_y) || (header.mv_x != candidate.mv_x) || (header.mv_y != candidate.mv_y) || (header.cost != candidate.cost)
        || (header.filter_x != ((candidate.filter_x == 2'd3) ? 2'd0 : candidate.filter_x)) || (header.filter_y != ((candidate.filter_y == 2'd3) ? 2'd0 : candidate.filter_y))
        || (header.x_scale != candidate.x_scale) || (header.y_scale != candidate.y_scale)) begin
      $display("ERROR: engine %0d header fields of tag %0d differ from the candidate", engine, header.tag);
      errors++;
    end
    if ((filled_blk_x[engine][header.slot] != candidate.blk_x) || (filled_mv_x[engine][header.slot] != candidate.mv_x) || (header.origin_x != origin_of(candidate.blk_x, candidate.mv_x)) || (header.origin_y != origin_of(candidate.blk_y, candidate.mv_y))) begin
      $display("ERROR: engine %0d slot %0d window or origin belongs to another block than tag %0d", engine, header.slot, header.tag);
      errors++;
    end
    for (int row = 0; row < 8; row++) begin
      if (source_rows[engine][header.slot][row] != candidate.source[64*row +: 64]) begin
        $display("ERROR: engine %0d source row %0d of tag %0d wrong", engine, row, header.tag);
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (!rst_n) begin
        engine_cand_ready[engine] <= 1'b0;
        engine_src_ready[engine] <= 1'b0;
        engine_res_valid[engine] <= 1'b0;
        engine_slot_free_valid[engine] <= 1'b0;
        hold_valid[engine] = 1'b0;
        work_valid[engine] = 1'b0;
        result_queue[engine].delete();
        took_header[engine] = 1'b0;
        took_result[engine] = 1'b0;
        took_source[engine] = 1'b0;
        headers_of_engine[engine] = 0;
        pushed_results[engine] = 0;
      end else begin
        // Apply last cycle's transfers, as the input registers would
        if (took_header[engine]) begin
          if (hold_valid[engine]) begin
            $display("ERROR: engine %0d took a header with its holding register full", engine);
            errors++;
          end
          check_header(engine, took_header_value[engine]);
          hold_header[engine] = took_header_value[engine];
          hold_valid[engine] = 1'b1;
        end
        if (took_source[engine]) begin
          if ((work_valid[engine] && work_header[engine].slot == took_source_slot[engine]) || (hold_valid[engine] && hold_header[engine].slot == took_source_slot[engine])) begin
            $display("ERROR: engine %0d source write into slot %0d in use", engine, took_source_slot[engine]);
            errors++;
          end
          source_rows[engine][took_source_slot[engine]][took_source_row[engine]] = took_source_data[engine];
          source_written[engine][took_source_slot[engine]][took_source_row[engine]] = 1'b1;
        end
        if (took_result[engine]) begin
          void'(result_queue[engine].pop_front());
        end

        // Record this cycle's transfers at the pins
        took_header[engine] = pin_cand_valid[engine] && engine_cand_ready[engine];
        took_header_value[engine] = pin_cand_hdr[engine];
        took_source[engine] = pin_src_valid[engine] && engine_src_ready[engine];
        took_source_slot[engine] = pin_src_slot;
        took_source_row[engine] = pin_src_row;
        took_source_data[engine] = pin_src_data;
        took_result[engine] = engine_res_valid[engine] && pin_res_ready[engine];

        // Work on one block, take the held header without a gap
        engine_slot_free_valid[engine] <= 1'b0;
        if (work_valid[engine]) begin
          work_left[engine]--;
          if (work_left[engine] == 0) begin
            work_valid[engine] = 1'b0;
            engine_slot_free_valid[engine] <= 1'b1;
            engine_slot_free_id[engine] <= work_header[engine].slot;
            source_written[engine][work_header[engine].slot] = 8'h00;
            pushed_results[engine]++;
            result_queue[engine].push_back(work_header[engine].tag ^ ((bad_engine != 0 && engine == 1 && pushed_results[engine] == 3) ? 16'd1 : 16'd0));
          end
        end
        if (!work_valid[engine] && hold_valid[engine]) begin
          work_header[engine] = hold_header[engine];
          work_valid[engine] = 1'b1;
          hold_valid[engine] = 1'b0;
          work_left[engine] = ENGINE_BLOCK_CYCLES;
        end

        engine_cand_ready[engine] <= !hold_valid[engine];
        engine_src_ready[engine] <= $urandom_range(99) < 85;
        if (result_queue[engine].size() != 0) begin
          engine_res_valid[engine] <= 1'b1;
          engine_res_tag[engine] <= result_queue[engine][0];
          engine_res_mv_x[engine] <= 15'(8 * candidates[result_queue[engine][0]].mv_x + 3);
          engine_res_mv_y[engine] <= 15'(8 * candidates[result_queue[engine][0]].mv_y - 2);
          engine_res_cost[engine] <= candidates[result_queue[engine][0]].cost - 16'd1;
        end else begin
          engine_res_valid[engine] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus

  int next_tag = 0;

  task automatic send_candidates(input int count, input int gap_max);
    for (int index = 0; index < count; index++) begin
      candidates[next_tag].sent = 1'b0;
      candidates[next_tag].returned = 1'b0;
      candidates[next_tag].blk_x = 13'(8 * $urandom_range(200));
      candidates[next_tag].blk_y = 13'(8 * $urandom_range(100));
      candidates[next_tag].mv_x = 12'($signed($urandom_range(200)) - 100);
      candidates[next_tag].mv_y = 12'($signed($urandom_range(200)) - 100);
      candidates[next_tag].ref_index = 3'($urandom_range(7));
      candidates[next_tag].filter_x = 2'($urandom_range(3));
      candidates[next_tag].filter_y = 2'($urandom_range(3));
      candidates[next_tag].cost = 16'($urandom_range(60000, 1));
      for (int word = 0; word < 16; word++) begin
        candidates[next_tag].source[32*word +: 32] = $urandom;
      end
      @(negedge clk);
      cand_valid = 1'b1;
      cand_tag = 16'(next_tag);
      cand_blk_x = candidates[next_tag].blk_x;
      cand_blk_y = candidates[next_tag].blk_y;
      cand_mv_x = candidates[next_tag].mv_x;
      cand_mv_y = candidates[next_tag].mv_y;
      cand_ref = candidates[next_tag].ref_index;
      cand_filter_x = candidates[next_tag].filter_x;
      cand_filter_y = candidates[next_tag].filter_y;
      cand_cost = candidates[next_tag].cost;
      cand_src = candidates[next_tag].source;
      next_tag++;
      while (!cand_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      cand_valid = 1'b0;
      repeat ($urandom_range(gap_max)) @(negedge clk);
    end
    cand_valid = 1'b0;
  endtask

  // The configuration changes only at config_adopt, as top_cdc does it
  int generation = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (config_adopt) begin
      generation++;
      cfg_valid <= 1'b1;
      for (int k = 0; k < 7; k++) begin
        cfg_base[k] <= 40'(((generation * 7 + k) << 20));
        cfg_pitch[k] <= 32'((10 + k + generation) << 8);
        cfg_width[k] <= 13'(1000 + 10 * k + generation);
        cfg_height[k] <= 13'(600 + 10 * k + generation);
        cfg_x_scale[k] <= 16'(1024 + 4096 * k + generation);
        cfg_y_scale[k] <= 16'(32768 - 4096 * k - generation);
      end
    end
  end

  // A drain must start its action only with every block finished
  always @(posedge clk) begin
    if (rst_n && (config_adopt || bist_go)) begin
      for (int engine = 0; engine < 4; engine++) begin
        if (work_valid[engine] || hold_valid[engine] || (result_queue[engine].size() != 0) || !fill_idle[engine] || (slot_busy[engine] != 4'd0)) begin
          $display("ERROR: drain action with engine %0d still busy", engine);
          errors++;
        end
      end
    end
  end

  int invalidates = 0;

  always @(posedge clk) begin
    if (rst_n && invalidate) begin
      invalidates++;
    end
  end

  task automatic wait_results;
    int waited;
    waited = 0;
    while (returned != accepted && waited < 200000) begin
      @(posedge clk);
      waited++;
    end
    if (returned != accepted) begin
      $display("ERROR: %0d of %0d results returned", returned, accepted);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("bad_engine=%d", bad_engine));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    pin_rst_n <= 1'b1;

    $display("dispatch_tb: unconfigured after reset, cand_ready must stay low");
    @(negedge clk);
    cand_valid = 1'b1;
    repeat (50) @(negedge clk);
    if (accepted != 0) begin
      $display("ERROR: candidate taken before the first flush");
      errors++;
    end
    cand_valid = 1'b0;
    @(negedge clk);
    flush_request = 1'b1;
    @(negedge clk);
    flush_request = 1'b0;
    @(posedge clk);
    wait (!flush_busy);
    if (!cfg_valid || invalidates != 1) begin
      $display("ERROR: first flush did not adopt and invalidate");
      errors++;
    end

    $display("dispatch_tb: random traffic with back-pressure");
    send_candidates(120, 200);
    wait_results();

    $display("dispatch_tb: flush in mid traffic");
    fork
      send_candidates(60, 60);
      begin
        repeat (3000) @(posedge clk);
        @(negedge clk);
        flush_request = 1'b1;
        @(negedge clk);
        flush_request = 1'b0;
      end
    join
    wait_results();
    if (generation != 2) begin
      $display("ERROR: %0d flushes adopted, expected 2", generation);
      errors++;
    end

    $display("dispatch_tb: BIST in mid traffic");
    fork
      send_candidates(60, 60);
      begin
        repeat (2000) @(posedge clk);
        @(negedge clk);
        bist_request = 1'b1;
        @(negedge clk);
        bist_request = 1'b0;
        wait (bist_go);
        repeat (300) @(posedge clk);
        @(negedge clk);
        bist_finished = 1'b1;
        @(negedge clk);
        bist_finished = 1'b0;
      end
    join
    wait_results();
    if (invalidates != 3 || bist_busy) begin
      $display("ERROR: BIST did not end with an invalidate, %0d invalidates", invalidates);
      errors++;
    end

    $display("dispatch_tb: sustained workload, engines %0d cycles a block", ENGINE_BLOCK_CYCLES);
    fill_max = 400;
    fork
      send_candidates(400, 0);
      begin
        repeat (6000) @(posedge clk);
        measuring = 1'b1;
        repeat (40000) @(posedge clk);
        measuring = 1'b0;
      end
    join
    wait_results();
    if (steady_results > 1) begin
      $display("dispatch_tb: %0d cycles a block in the steady state (%0d results)", (last_result_cycle - first_steady_cycle) / (steady_results - 1), steady_results);
      if ((last_result_cycle - first_steady_cycle) / (steady_results - 1) > 144) begin
        $display("ERROR: slower than 144 cycles a block");
        errors++;
      end
    end else begin
      $display("ERROR: no results in the steady state");
      errors++;
    end
    for (int engine = 0; engine < 4; engine++) begin
      $display("dispatch_tb: engine %0d took %0d headers", engine, headers_of_engine[engine]);
      if (headers_of_engine[engine] * 8 < next_tag) begin
        $display("ERROR: engine %0d got fewer than an eighth of the blocks", engine);
        errors++;
      end
    end

    $display("dispatch_tb: reset pin falls between clk edges with cand_ready pulsing");
    for (int shot = 0; shot < 8; shot++) begin
      int accepted_before;
      int open_cycles;
      int highs;

      // Configure and wait for the intake to open
      @(negedge clk);
      flush_request = 1'b1;
      @(negedge clk);
      flush_request = 1'b0;
      @(posedge clk);
      wait (!flush_busy);
      highs = 0;
      do begin
        @(negedge clk);
        highs += int'(cand_ready);
      end while (highs < 2 || cand_ready != (shot % 2 == 0));

      // Drop the pin at a falling edge with a candidate offered from there on.
      // The core reset follows two rising edges later, as out of the synchronizer.
      accepted_before = accepted;
      candidates[next_tag].sent = 1'b0;
      candidates[next_tag].returned = 1'b0;
      cand_tag = 16'(next_tag);
      next_tag++;
      pin_rst_n = 1'b0;
      cand_valid = 1'b1;
      open_cycles = 0;
      for (int edge_count = 1; edge_count <= 6; edge_count++) begin
        @(posedge clk);
        open_cycles += int'(cand_ready);
        if (edge_count == 2) begin
          rst_n <= 1'b0;
        end
      end
      @(negedge clk);
      cand_valid = 1'b0;
      rst_n = 1'b1;
      pin_rst_n = 1'b1;
      $display("dispatch_tb: pin reset %0d with cand_ready %0d at the edge, cand_ready high in %0d of 6 cycles, %0d taken",
               shot, shot % 2 == 0, open_cycles, accepted - accepted_before);
      if (accepted != accepted_before) begin
        $display("ERROR: %0d candidates taken after the reset pin fell", accepted - accepted_before);
        errors++;
      end
    end

    if (errors != 0) begin
      $display("dispatch_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("dispatch_tb: PASS");
    $finish;
  end

  initial begin
    #4000000;
    $display("ERROR: dispatch_tb timed out");
    $fatal(1);
  end

endmodule
