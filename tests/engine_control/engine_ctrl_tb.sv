// Intake, descent and source memory test
module engine_ctrl_tb;
  import fme_pkg::*;

  localparam int MAX_BLOCKS = 2048;
  localparam int COST_LATENCY = 10;
  localparam int LOOP_LIMIT = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic cand_valid = 1'b0;
  logic cand_ready;
  logic [HEADER_W-1:0] cand_hdr = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [TAG_W-1:0] res_tag;
  logic signed [RES_MV_W-1:0] res_mv_x;
  logic signed [RES_MV_W-1:0] res_mv_y;
  logic [COST_W-1:0] res_cost;
  logic slot_free_valid;
  logic [SLOT_W-1:0] slot_free_id;
  logic iss_valid;
  logic iss_ready = 1'b0;
  logic signed [START_W-1:0] iss_start_x;
  logic signed [START_W-1:0] iss_start_y;
  logic [STEP_W-1:0] iss_step_x;
  logic [STEP_W-1:0] iss_step_y;
  logic [FILTER_W-1:0] iss_filter_x;
  logic [FILTER_W-1:0] iss_filter_y;
  logic [SLOT_W-1:0] iss_slot;
  logic iss_source_set;
  logic [3:0] iss_id;
  logic cost_valid = 1'b0;
  logic [COST_W-1:0] cost_value = '0;
  logic [3:0] cost_id = '0;
  logic fetch_first = 1'b0;
  logic fetch_last = 1'b0;
  logic [3:0] fetch_id = '0;
  logic load_request;
  logic [SLOT_W-1:0] load_slot;
  logic load_set;
  logic load_done;
  logic bist_active = 1'b0;

  logic src_valid = 1'b0;
  logic src_ready;
  logic [SLOT_W-1:0] src_slot = '0;
  logic [2:0] src_row = '0;
  logic [63:0] src_data = '0;
  logic [511:0] source_set0;
  logic [511:0] source_set1;
  logic [63:0] bist_read_data;

  engine_ctrl dut (.*);

  engine_source u_source (
      .clk(clk),
      .rst_n(rst_n),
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
      .bist_read_enable(1'b0),
      .bist_write_enable(1'b0),
      .bist_address(7'd0),
      .bist_write_data(64'd0),
      .bist_read_data(bist_read_data)
  );

  always #5 clk = ~clk;

  // Run options
  int blocks = 200;
  int fetch_cycles = 44;
  bit fetch_random = 1'b0;
  int ready_percent = 100;
  int stall_cycles = 0;
  int cost_span = 0;
  bit tie_to_last = 1'b0;
  bit cost_order = 1'b0;
  bit timing_checks = 1'b1;

  // Blocks as the feeder sends them
  engine_header_t headers [MAX_BLOCKS];
  logic [511:0] sources [MAX_BLOCKS];
  longint accept_cycle [MAX_BLOCKS];
  longint first_fetch_cycle [MAX_BLOCKS];
  longint last_fetch_cycle [MAX_BLOCKS];
  bit slot_busy [4];
  bit feeder_done = 1'b0;

  // Reference descent, one state for each block
  int centre_x [MAX_BLOCKS];
  int centre_y [MAX_BLOCKS];
  int best_x [MAX_BLOCKS];
  int best_y [MAX_BLOCKS];
  int best_cost [MAX_BLOCKS];
  int costs_returned [MAX_BLOCKS];

  // Stand-in datapath
  typedef struct packed {
    int block;
    int id;
    int offset_x;
    int offset_y;
    bit set;
    longint due;
  } candidate_t;

  candidate_t held;
  bit held_valid = 1'b0;
  candidate_t fetching;
  int fetch_remaining = 0;
  candidate_t cost_queue [64];
  int cost_head = 0;
  int cost_tail = 0;
  int issue_block = -1;
  int fetch_block = -1;

  longint cycle = 0;
  int errors = 0;
  int results = 0;
  int frees = 0;
  int loop_worst = 0;
  int zero_gaps = 0;
  int gap_checks = 0;
  int loop_checks = 0;
  int pending_cycles = 0;
  longint first_issue_cycle = -1;
  int blocked_write_cycles = 0;
  longint loop_deadline = -1;
  int loop_target_id = 0;
  longint step_last_fetch = -1;
  bit result_held = 1'b0;
  logic [TAG_W-1:0] held_tag;
  logic signed [RES_MV_W-1:0] held_mv_x;
  logic signed [RES_MV_W-1:0] held_mv_y;
  logic [COST_W-1:0] held_cost;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic signed [START_W-1:0] expected_start(input logic [POS_W-1:0] position,
                                                               input logic signed [MV_W-1:0] mv,
                                                               input logic [SCALE_W-1:0] scale,
                                                               input logic signed [ORIGIN_W-1:0] origin,
                                                               input int offset);
    return scaled_start(position, RES_MV_W'(8 * int'(mv) + offset), scale) - (START_W'(origin) <<< 10);
  endfunction

  // Cost table, with a narrow span to make ties common
  function automatic int cost_of(input int block, input int offset_x, input int offset_y);
    int unsigned mix;
    int value;
    engine_header_t header;
    mix = 32'(block) * 32'd2654435761 ^ 32'((offset_x + 8) * 977 + (offset_y + 8) * 131) * 32'd40503;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'd1274126177;
    mix = mix ^ (mix >> 16);
    if (cost_span == 0) return int'(mix & 32'hffff);
    header = headers[block];
    value = int'(header.cost) + int'(mix % (2 * cost_span + 1)) - cost_span;
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return value;
  endfunction

  task automatic point_of(input int block, input int id, output int offset_x, output int offset_y);
    int distance;
    distance = 4 >> (id / 4);
    offset_x = centre_x[block];
    offset_y = centre_y[block];
    case (id % 4)
      0: offset_x -= distance;
      1: offset_x += distance;
      2: offset_y -= distance;
      default: offset_y += distance;
    endcase
  endtask

  function automatic logic [511:0] chosen_set(input bit set);
    return set ? source_set1 : source_set0;
  endfunction

  function automatic engine_header_t random_header(input int block);
    engine_header_t header;
    header.tag = TAG_W'(block * 37 + 5);
    header.blk_x = POS_W'(8 * $urandom_range(0, 1023));
    header.blk_y = POS_W'(8 * $urandom_range(0, 1023));
    header.mv_x = MV_W'($urandom_range(0, 4094)) - 12'sd2047;
    header.mv_y = MV_W'($urandom_range(0, 4094)) - 12'sd2047;
    header.filter_x = FILTER_W'($urandom);
    header.filter_y = FILTER_W'($urandom);
    header.cost = cost_span == 0 ? COST_W'($urandom) : COST_W'($urandom_range(8, 600));
    case ($urandom_range(0, 4))
      0: header.x_scale = 16'd32768;
      1: header.x_scale = 16'd16384;
      2: header.x_scale = 16'd21845;
      3: header.x_scale = 16'd1024;
      default: header.x_scale = SCALE_W'($urandom_range(1024, 32768));
    endcase
    header.y_scale = $urandom_range(0, 3) == 0 ? SCALE_W'($urandom_range(1024, 32768)) : header.x_scale;
    header.slot = '0;
    header.origin_x = ORIGIN_W'(8 * $signed($urandom_range(0, 2047)) - 8192);
    header.origin_y = ORIGIN_W'($urandom);
    return header;
  endfunction

  // Feed source rows and headers as the top does
  task automatic send_row(input int slot, input int row, input logic [63:0] data);
    @(negedge clk);
    src_valid = 1'b1;
    src_slot = SLOT_W'(slot);
    src_row = 3'(row);
    src_data = data;
    while (!src_ready) @(negedge clk);
    @(negedge clk);
    src_valid = 1'b0;
    src_data = 'x;
  endtask

  task automatic send_header(input int block);
    @(negedge clk);
    cand_valid = 1'b1;
    cand_hdr = headers[block];
    while (!cand_ready) @(negedge clk);
    accept_cycle[block] = cycle;
    @(negedge clk);
    cand_valid = 1'b0;
    cand_hdr = 'x;
  endtask

  initial begin : feeder
    int slot;
    engine_header_t header;
    wait (rst_n);
    for (int block = 0; block < blocks; block++) begin
      slot = -1;
      while (slot < 0) begin
        for (int candidate = 0; candidate < 4; candidate++) begin
          if (slot < 0 && !slot_busy[candidate]) slot = candidate;
        end
        if (slot < 0) @(negedge clk);
      end
      slot_busy[slot] = 1'b1;
      header = headers[block];
      header.slot = SLOT_W'(slot);
      headers[block] = header;
      for (int row = 0; row < 8; row++) begin
        if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 20)) @(negedge clk);
        send_row(slot, row, sources[block][64 * row +: 64]);
      end
      send_header(block);
    end
    feeder_done = 1'b1;
  end

  // Offer results at the chosen rate, with one long stall if asked
  initial begin : receiver
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (stall_cycles > 0 && cycle > 3000 && cycle < 3000 + stall_cycles) begin
        res_ready = 1'b0;
      end else begin
        res_ready = $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // Stand-in datapath and monitors
  always @(posedge clk) begin
    candidate_t accepted;
    bit accept;
    bit found_x;
    bit found_y;
    int expected_x;
    int expected_y;
    int expected_mv_x;
    int expected_mv_y;
    int this_fetch;
    candidate_t due;
    engine_header_t issue_header;
    engine_header_t header;

    if (!rst_n) begin
      if (cand_ready || src_ready || iss_valid || res_valid || slot_free_valid || load_request) begin
        fail("handshake or valid output high in reset");
      end
    end else begin
      if ((^{cand_ready, src_ready, iss_valid, res_valid, slot_free_valid, load_request, load_done}) === 1'bx) begin
        fail("control output unknown after reset");
      end
      if (dut.pending_valid) pending_cycles++;
      if (u_source.reading && u_source.write_valid) blocked_write_cycles++;

      // Loop deadline for the first point of the next step
      if (loop_deadline >= 0) begin
        if (iss_valid && int'(iss_id) == loop_target_id) begin
          loop_deadline = -1;
          loop_checks++;
        end else if (cycle >= loop_deadline) begin
          if (timing_checks) fail($sformatf("iss_valid for point %0d not high two cycles after the last cost", loop_target_id));
          loop_deadline = -1;
        end
      end

      // Accept a candidate
      accept = iss_valid && iss_ready;
      if (accept) begin
        if (iss_id == 4'd0) issue_block++;
        if (issue_block == 0 && iss_id == 4'd0) first_issue_cycle = cycle;
        accepted.block = issue_block;
        issue_header = headers[issue_block];
        accepted.id = int'(iss_id);
        accepted.set = iss_source_set;
        point_of(issue_block, accepted.id, expected_x, expected_y);
        if (costs_returned[issue_block] < 4 * (accepted.id / 4)) begin
          fail($sformatf("block %0d point %0d issued before its step's centre is known", issue_block, accepted.id));
        end
        found_x = 1'b0;
        found_y = 1'b0;
        for (int offset = -7; offset <= 7; offset++) begin
          if (!found_x && iss_start_x == expected_start(issue_header.blk_x, issue_header.mv_x,
              issue_header.x_scale, issue_header.origin_x, offset)) begin
            accepted.offset_x = offset;
            found_x = 1'b1;
          end
          if (!found_y && iss_start_y == expected_start(issue_header.blk_y, issue_header.mv_y,
              issue_header.y_scale, issue_header.origin_y, offset)) begin
            accepted.offset_y = offset;
            found_y = 1'b1;
          end
        end
        if (!found_x || !found_y) begin
          fail($sformatf("block %0d point %0d: start (%0d, %0d) matches no offset", issue_block, accepted.id,
                         iss_start_x, iss_start_y));
          accepted.offset_x = 99;
          accepted.offset_y = 99;
        end else if (accepted.offset_x != expected_x || accepted.offset_y != expected_y) begin
          fail($sformatf("block %0d point %0d at (%0d, %0d), expected (%0d, %0d)", issue_block, accepted.id,
                         accepted.offset_x, accepted.offset_y, expected_x, expected_y));
        end
        if (iss_step_x != scaled_step(issue_header.x_scale) ||
            iss_step_y != scaled_step(issue_header.y_scale)) begin
          fail($sformatf("block %0d step (%0d, %0d) wrong", issue_block, iss_step_x, iss_step_y));
        end
        if (iss_filter_x != issue_header.filter_x || iss_filter_y != issue_header.filter_y ||
            iss_slot != issue_header.slot) begin
          fail($sformatf("block %0d filter or slot wrong", issue_block));
        end
      end

      // Schedule the cost of a finished fetch
      if (fetch_last) begin
        due = fetching;
        due.due = cycle + COST_LATENCY;
        cost_queue[cost_tail % 64] = due;
        cost_tail++;
        if (fetching.id % 4 == 3) step_last_fetch = cycle;
        if (fetching.id == 11) last_fetch_cycle[fetching.block] = cycle;
      end

      // Fetch the held candidate right behind the current one
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      if (fetch_remaining > 1) begin
        fetch_remaining--;
        fetch_last <= fetch_remaining == 1;
        if (accept) begin
          held = accepted;
          held_valid = 1'b1;
        end
      end else if (held_valid || accept) begin
        if (held_valid) begin
          fetching = held;
          held_valid = 1'b0;
          if (accept) begin
            held = accepted;
            held_valid = 1'b1;
          end
        end else begin
          fetching = accepted;
        end
        this_fetch = fetch_random ? $urandom_range(32, 48) : fetch_cycles;
        fetch_remaining = this_fetch;
        fetch_first <= 1'b1;
        fetch_last <= this_fetch == 1;
        fetch_id <= 4'(fetching.id);
        if (chosen_set(fetching.set) !== sources[fetching.block]) begin
          fail($sformatf("block %0d source set %0d wrong at the first fetch", fetching.block, fetching.set));
        end
        // The first fetch of a step is in the next cycle
        if (fetching.id == 0) begin
          first_fetch_cycle[fetching.block] = cycle + 1;
          if (fetching.block > 0) begin
            if (last_fetch_cycle[fetching.block - 1] == cycle) begin
              zero_gaps++;
            end else if (timing_checks && accept_cycle[fetching.block] + 100 < last_fetch_cycle[fetching.block - 1]) begin
              fail($sformatf("block %0d starts %0d cycles after the last fetch of the block before", fetching.block,
                             cycle - last_fetch_cycle[fetching.block - 1]));
            end
            gap_checks++;
          end
        end
        if (fetching.id % 4 == 0 && fetching.id > 0 && step_last_fetch >= 0) begin
          if (int'(cycle + 1 - step_last_fetch) > loop_worst) loop_worst = int'(cycle + 1 - step_last_fetch);
          if (timing_checks && cycle + 1 - step_last_fetch > LOOP_LIMIT) begin
            fail($sformatf("descent loop of %0d cycles", cycle + 1 - step_last_fetch));
          end
        end
      end else if (accept) begin
        held = accepted;
        held_valid = 1'b1;
      end
      iss_ready <= !held_valid;

      // Return costs in issue order and run the reference descent
      cost_valid <= 1'b0;
      if (cost_tail > cost_head) due = cost_queue[cost_head % 64];
      if (cost_tail > cost_head && due.due == cycle + 1) begin
        int block;
        int value;
        cost_head++;
        block = due.block;
        value = due.offset_x == 99 ? 0 : cost_of(block, due.offset_x, due.offset_y);
        cost_valid <= 1'b1;
        cost_value <= COST_W'(value);
        cost_id <= 4'(due.id);
        if (cost_order && block == 3 && due.id == 1) cost_id <= 4'd2;
        if (chosen_set(due.set) !== sources[block]) begin
          fail($sformatf("block %0d source set %0d changed before cost %0d", block, due.set, due.id));
        end
        if (due.id == 0) begin
          best_x[block] = 0;
          best_y[block] = 0;
          header = headers[block];
          best_cost[block] = int'(header.cost);
        end
        if (value < best_cost[block] || (tie_to_last && value == best_cost[block])) begin
          best_cost[block] = value;
          best_x[block] = due.offset_x;
          best_y[block] = due.offset_y;
        end
        costs_returned[block]++;
        if (due.id % 4 == 3) begin
          centre_x[block] = best_x[block];
          centre_y[block] = best_y[block];
          if (due.id != 11) begin
            loop_deadline = cycle + 3;
            loop_target_id = due.id + 1;
          end
        end
      end

      // Check results in block order and their hold under back-pressure
      if (result_held) begin
        if (!res_valid || res_tag != held_tag || res_mv_x != held_mv_x || res_mv_y != held_mv_y ||
            res_cost != held_cost) begin
          fail("result changed or dropped before its transfer");
        end
      end
      result_held = res_valid && !res_ready;
      held_tag = res_tag;
      held_mv_x = res_mv_x;
      held_mv_y = res_mv_y;
      held_cost = res_cost;
      if (res_valid && res_ready) begin
        if (results >= blocks || costs_returned[results] != 12) begin
          fail("result without a finished block");
        end else begin
          header = headers[results];
          expected_mv_x = 8 * int'(header.mv_x) + best_x[results];
          expected_mv_y = 8 * int'(header.mv_y) + best_y[results];
          if (res_tag != header.tag || int'(res_mv_x) != expected_mv_x || int'(res_mv_y) != expected_mv_y ||
              int'(res_cost) != best_cost[results]) begin
            fail($sformatf("block %0d result tag %0d mv (%0d, %0d) cost %0d, expected tag %0d mv (%0d, %0d) cost %0d",
                           results, res_tag, res_mv_x, res_mv_y, res_cost, header.tag, expected_mv_x,
                           expected_mv_y, best_cost[results]));
          end
        end
        results++;
      end

      // Release slots in block order, after the last fetch
      if (slot_free_valid) begin
        if (frees < blocks) header = headers[frees];
        if (frees >= blocks || last_fetch_cycle[frees] < 0 || last_fetch_cycle[frees] >= cycle) begin
          fail("slot released before the block's last fetch");
        end else if (slot_free_id != header.slot) begin
          fail($sformatf("slot %0d released, expected %0d", slot_free_id, header.slot));
        end
        if (frees < blocks) slot_busy[header.slot] = 1'b0;
        frees++;
      end
    end
    cycle++;
  end

  initial begin : main
    longint limit;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 200;
    if (blocks > MAX_BLOCKS) blocks = MAX_BLOCKS;
    void'($value$plusargs("fetch=%d", fetch_cycles));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("stall=%d", stall_cycles));
    void'($value$plusargs("span=%d", cost_span));
    if ($test$plusargs("fetch_random")) fetch_random = 1'b1;
    if ($test$plusargs("tie_to_last")) tie_to_last = 1'b1;
    if ($test$plusargs("cost_order")) cost_order = 1'b1;
    timing_checks = ready_percent == 100 && stall_cycles == 0;
    $display("engine_ctrl: %0d blocks, fetch %0s%0d, res_ready %0d%%, stall %0d, cost span %0d", blocks,
             fetch_random ? "random, " : "", fetch_cycles, ready_percent, stall_cycles, cost_span);

    for (int block = 0; block < blocks; block++) begin
      headers[block] = random_header(block);
      for (int word = 0; word < 16; word++) sources[block][32 * word +: 32] = $urandom;
      accept_cycle[block] = -1;
      first_fetch_cycle[block] = -1;
      last_fetch_cycle[block] = -1;
      costs_returned[block] = 0;
      centre_x[block] = 0;
      centre_y[block] = 0;
    end
    foreach (slot_busy[slot]) slot_busy[slot] = 1'b0;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    limit = 2000 + longint'(blocks) * (12 * 60 + 100) + stall_cycles;
    while ((results < blocks || frees < blocks) && cycle < limit) begin
      @(negedge clk);
      if (cycle % 20000 == 0) $display("engine_ctrl: cycle %0d, %0d results, %0d errors", cycle, results, errors);
    end
    if (results != blocks) fail($sformatf("%0d results of %0d blocks", results, blocks));
    if (frees != blocks) fail($sformatf("%0d slot releases of %0d blocks", frees, blocks));

    // Hold intake off while the memory test runs
    repeat (20) @(negedge clk);
    if (!cand_ready || !src_ready) fail("idle engine not ready");
    bist_active = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (cand_ready || src_ready) fail("ready high during the memory test");
    bist_active = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (!cand_ready || !src_ready) fail("not ready after the memory test");

    $display("engine_ctrl: first candidate of an idle engine accepted %0d cycles after its header",
             first_issue_cycle - accept_cycle[0]);
    if (blocks > 1) begin
      $display("engine_ctrl: %0.1f cycles per block, worst loop %0d cycles, %0d of %0d block starts with zero gap",
               real'(first_fetch_cycle[blocks - 1] - first_fetch_cycle[0]) / real'(blocks - 1), loop_worst, zero_gaps,
               gap_checks);
    end
    $display("engine_ctrl: %0d cycles with a result waiting behind a full result register, %0d cycles of writes held by a load",
             pending_cycles, blocked_write_cycles);
    $display("engine_ctrl: %0d results, %0d slot releases, %0d loop checks, %0d errors", results, frees, loop_checks,
             errors);
    if (errors == 0) begin
      $display("PASS engine_ctrl");
      $finish;
    end else begin
      $fatal(1, "FAIL engine_ctrl, %0d errors", errors);
    end
  end

endmodule
