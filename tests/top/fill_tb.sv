// Window fill path testbench
module fill_tb;
  import fme_pkg::*;

  localparam int BLOCKS_PER_ENGINE = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Test controls
  int bad_burst = -1;
  int latency_max = 120;
  int phase = 0;

  // Reference configuration, one set per phase
  logic [12:0] ref_width [7];
  logic [12:0] ref_height [7];
  logic [15:0] ref_x_scale [7];
  logic [15:0] ref_y_scale [7];
  logic [31:0] ref_base [7];
  logic [23:0] ref_pitch [7];

  // Sample of reference k at (x, y); the phase salt catches stale tiles after an invalidate
  function automatic logic [7:0] sample(input int k, input int x, input int y);
    return 8'((x * 7) + (y * 13) + (k * 29) + ((x * y) >> 3) + (phase * 101));
  endfunction

  // ------------------------------------------------------------------
  // Design

  logic              invalidate = 1'b0;
  logic [3:0]        start = '0;
  logic [3:0]        idle;
  logic [2:0]        start_ref [4];
  logic [12:0]       start_blk_x [4];
  logic [12:0]       start_blk_y [4];
  logic signed [11:0] start_mv_x [4];
  logic signed [11:0] start_mv_y [4];
  logic [1:0]        start_slot [4];
  logic [3:0]        done;
  logic [3:0][13:0]  done_origin_x;
  logic [3:0][13:0]  done_origin_y;
  logic [3:0][3:0]   slot_busy;

  logic [3:0]        lookup_valid;
  logic [3:0]        lookup_pin;
  logic [3:0][2:0]   lookup_ref;
  logic [3:0][7:0]   lookup_tile_x;
  logic [3:0][9:0]   lookup_tile_y;
  logic [3:0][31:0]  lookup_address;
  logic [3:0]        lookup_done;
  logic [5:0]        lookup_index;
  logic [3:0]        release_pins;
  logic [63:0]       tile_valid;
  logic [3:0]        read_valid;
  logic [3:0][1:0]   read_bank;
  logic [3:0][7:0]   read_address;
  logic [3:0]        read_grant;
  logic [3:0][127:0] read_data;
  logic              refill_valid;
  logic              refill_ready;
  logic [5:0]        refill_index;
  logic [31:0]       refill_address;
  logic              write_valid;
  logic [5:0]        write_index;
  logic [2:0]        write_row;
  logic [255:0]      write_data;
  logic              write_last;
  logic              cache_idle;
  logic              axi_idle;
  logic [15:0]       axi_error_count;
  logic [15:0]       axi_unexpected_count;

  logic [3:0]        win_valid;
  logic [3:0][1:0]   win_slot;
  logic [3:0][4:0]   win_row;
  logic [3:0][2:0]   win_word;
  logic [3:0][63:0]  win_data;

  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready = 1'b0;
  logic [255:0] rdata = '0;
  logic [1:0]   rresp = '0;
  logic         rlast = 1'b0;
  logic         rvalid = 1'b0;
  logic         rready;

  for (genvar engine = 0; engine < 4; engine++) begin : g_fill
    top_window_fill u_fill (
        .clk(clk),
        .rst_n(rst_n),
        .pin_rst_n(rst_n),
        .invalidate(invalidate),
        .start(start[engine]),
        .idle(idle[engine]),
        .start_ref(start_ref[engine]),
        .start_blk_x(start_blk_x[engine]),
        .start_blk_y(start_blk_y[engine]),
        .start_mv_x(start_mv_x[engine]),
        .start_mv_y(start_mv_y[engine]),
        .start_x_scale(ref_x_scale[start_ref[engine]]),
        .start_y_scale(ref_y_scale[start_ref[engine]]),
        .start_slot(start_slot[engine]),
        .start_width(ref_width[start_ref[engine]]),
        .start_height(ref_height[start_ref[engine]]),
        .start_base(ref_base[start_ref[engine]]),
        .start_pitch(ref_pitch[start_ref[engine]]),
        .done(done[engine]),
        .done_origin_x(done_origin_x[engine]),
        .done_origin_y(done_origin_y[engine]),
        .claim(1'b0),
        .claim_slot(2'd0),
        .slot_free_valid(1'b0),
        .slot_free_id(2'd0),
        .slot_busy(slot_busy[engine]),
        .lookup_valid(lookup_valid[engine]),
        .lookup_pin(lookup_pin[engine]),
        .lookup_ref(lookup_ref[engine]),
        .lookup_tile_x(lookup_tile_x[engine]),
        .lookup_tile_y(lookup_tile_y[engine]),
        .lookup_address(lookup_address[engine]),
        .lookup_done(lookup_done[engine]),
        .lookup_index(lookup_index),
        .release_pins(release_pins[engine]),
        .tile_valid(tile_valid),
        .read_valid(read_valid[engine]),
        .read_bank(read_bank[engine]),
        .read_address(read_address[engine]),
        .read_grant(read_grant[engine]),
        .read_data(read_data),
        .win_valid(win_valid[engine]),
        .win_slot(win_slot[engine]),
        .win_row(win_row[engine]),
        .win_word(win_word[engine]),
        .win_data(win_data[engine])
    );
  end

  top_tile_cache u_cache (
      .clk(clk),
      .rst_n(rst_n),
      .invalidate(invalidate),
      .lookup_valid(lookup_valid),
      .lookup_pin(lookup_pin),
      .lookup_ref(lookup_ref),
      .lookup_tile_x(lookup_tile_x),
      .lookup_tile_y(lookup_tile_y),
      .lookup_address(lookup_address),
      .lookup_done(lookup_done),
      .lookup_index(lookup_index),
      .release_pins(release_pins),
      .tile_valid(tile_valid),
      .read_valid(read_valid),
      .read_bank(read_bank),
      .read_address(read_address),
      .read_grant(read_grant),
      .read_data(read_data),
      .refill_valid(refill_valid),
      .refill_ready(refill_ready),
      .refill_index(refill_index),
      .refill_address(refill_address),
      .write_valid(write_valid),
      .write_index(write_index),
      .write_row(write_row),
      .write_data(write_data),
      .write_last(write_last),
      .idle(cache_idle),
      .bist_active(1'b0),
      .bist_enable(1'b0),
      .bist_write(1'b0),
      .bist_address(8'd0),
      .bist_write_data(128'd0),
      .bist_read_data()
  );

  top_axi_read u_axi (
      .clk(clk),
      .rst_n(rst_n),
      .pin_rst_n(rst_n),
      .scan_en(1'b0),
      .refill_valid(refill_valid),
      .refill_ready(refill_ready),
      .refill_index(refill_index),
      .refill_address(refill_address),
      .write_valid(write_valid),
      .write_index(write_index),
      .write_row(write_row),
      .write_data(write_data),
      .write_last(write_last),
      .idle(axi_idle),
      .axi_error_count(axi_error_count),
      .axi_unexpected_count(axi_unexpected_count),
      .m_axi_araddr(araddr),
      .m_axi_arlen(arlen),
      .m_axi_arsize(arsize),
      .m_axi_arburst(arburst),
      .m_axi_arvalid(arvalid),
      .m_axi_arready(arready),
      .m_axi_rdata(rdata),
      .m_axi_rresp(rresp),
      .m_axi_rlast(rlast),
      .m_axi_rvalid(rvalid),
      .m_axi_rready(rready)
  );

  // ------------------------------------------------------------------
  // Memory model: tiles decoded from the configured base and pitch

  logic [31:0] burst_unit [$];
  longint      burst_due [$];
  int          burst_beat = 0;
  int          bursts_accepted = 0;
  int          bursts_outstanding = 0;
  int          max_outstanding = 0;

  function automatic logic [255:0] tile_beat(input logic [31:0] unit, input int row, input int burst_number);
    logic [255:0] beat;
    int k;
    int offset;
    int tile_x;
    int tile_y;
    beat = '0;
    k = -1;
    for (int index = 0; index < 7; index++) begin
      if ((unit >= ref_base[index]) && (unit < ref_base[index] + 32'h0010_0000)) begin
        k = index;
      end
    end
    if (k < 0) begin
      $display("ERROR: burst at tile unit %h belongs to no reference", unit);
      errors++;
      return beat;
    end
    offset = int'(unit - ref_base[k]);
    tile_y = offset / int'(ref_pitch[k]);
    tile_x = offset % int'(ref_pitch[k]);
    if ((tile_x * 32 >= int'(ref_width[k]) + 31) || (tile_y * 8 >= int'(ref_height[k]) + 7)) begin
      $display("ERROR: burst for tile (%0d, %0d) of reference %0d lies outside the frame", tile_x, tile_y, k);
      errors++;
    end
    for (int sample_index = 0; sample_index < 32; sample_index++) begin
      beat[8*sample_index +: 8] = sample(k, tile_x * 32 + sample_index, tile_y * 8 + row);
    end
    // Corrupt every sample of the chosen burst, so that any window reading it sees the fault
    if (burst_number == bad_burst) begin
      beat = ~beat;
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      arready <= ($urandom_range(99) < 70);
      if (arvalid && arready) begin
        if (arlen != 8'd7 || arsize != 3'd5 || arburst != 2'd1 || araddr[7:0] != 8'd0) begin
          $display("ERROR: burst %h with arlen %0d arsize %0d arburst %0d", araddr, arlen, arsize, arburst);
          errors++;
        end
        burst_unit.push_back(araddr[39:8]);
        burst_due.push_back(cycle + longint'($urandom_range(latency_max, latency_max / 4)));
        bursts_outstanding++;
        if (bursts_outstanding > max_outstanding) begin
          max_outstanding = bursts_outstanding;
        end
      end
      if (rvalid && rready) begin
        rvalid <= 1'b0;
        if (rlast) begin
          burst_unit.pop_front();
          burst_due.pop_front();
          burst_beat = 0;
          bursts_accepted++;
          bursts_outstanding--;
        end else begin
          burst_beat++;
        end
      end
      if ((!rvalid || rready) && (burst_unit.size() > 0) && ($urandom_range(99) < 80)) begin
        if (burst_due[0] <= cycle) begin
          rvalid <= 1'b1;
          rdata <= tile_beat(burst_unit[0], burst_beat, bursts_accepted);
          rlast <= burst_beat == 7;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Expected footprint, from the package functions

  typedef struct {
    int origin_x;
    int origin_y;
    int words;
    int rows;
  } footprint_t;

  function automatic footprint_t footprint(input int k, input int block_x, input int block_y, input int mv_x, input int mv_y);
    footprint_t result;
    int left;
    int right;
    int top;
    int bottom;
    int step_x;
    int step_y;
    step_x = int'(scaled_step(ref_x_scale[k]));
    step_y = int'(scaled_step(ref_y_scale[k]));
    left = (int'(scaled_start(13'(block_x), 15'(8 * mv_x - 7), ref_x_scale[k])) >>> 10) - 3;
    right = ((int'(scaled_start(13'(block_x), 15'(8 * mv_x + 7), ref_x_scale[k])) + 7 * step_x) >>> 10) + 4;
    top = (int'(scaled_start(13'(block_y), 15'(8 * mv_y - 7), ref_y_scale[k])) >>> 10) - 3;
    bottom = ((int'(scaled_start(13'(block_y), 15'(8 * mv_y + 7), ref_y_scale[k])) + 7 * step_y) >>> 10) + 4;
    result.origin_x = left & ~7;
    result.origin_y = top;
    result.words = ((right - result.origin_x) >> 3) + 1;
    result.rows = bottom - top + 1;
    return result;
  endfunction

  function automatic int clamp(input int value, input int limit);
    if (value < 0) begin
      return 0;
    end
    if (value > limit) begin
      return limit;
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Window model of each engine

  logic [63:0] window [4][4][32][8];
  bit          written [4][4][32][8];
  int          blocks_done [4];
  int          active_ref [4];
  longint      started_cycle [4];
  longint      fill_cycles_total = 0;
  int          fill_count_full_scale = 0;
  footprint_t  expected [4];

  always @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (rst_n && win_valid[engine]) begin
        if (written[engine][win_slot[engine]][win_row[engine]][win_word[engine]]) begin
          $display("ERROR: engine %0d slot %0d row %0d word %0d written twice", engine, win_slot[engine], win_row[engine], win_word[engine]);
          errors++;
        end
        window[engine][win_slot[engine]][win_row[engine]][win_word[engine]] = win_data[engine];
        written[engine][win_slot[engine]][win_row[engine]][win_word[engine]] = 1'b1;
      end
    end
  end

  task automatic check_window(input int engine);
    int k;
    int slot;
    int mismatches;
    logic [7:0] want;
    k = active_ref[engine];
    slot = int'(start_slot[engine]);
    mismatches = 0;
    if (int'($signed(done_origin_x[engine])) != expected[engine].origin_x || int'($signed(done_origin_y[engine])) != expected[engine].origin_y) begin
      $display("ERROR: engine %0d origin (%0d, %0d), expected (%0d, %0d)", engine, $signed(done_origin_x[engine]), $signed(done_origin_y[engine]), expected[engine].origin_x, expected[engine].origin_y);
      errors++;
    end
    for (int row = 0; row < 32; row++) begin
      for (int word = 0; word < 8; word++) begin
        if ((row < expected[engine].rows) && (word < expected[engine].words)) begin
          if (!written[engine][slot][row][word]) begin
            mismatches++;
          end else begin
            for (int column = 0; column < 8; column++) begin
              want = sample(k, clamp(expected[engine].origin_x + 8 * word + column, int'(ref_width[k]) - 1), clamp(expected[engine].origin_y + row, int'(ref_height[k]) - 1));
              if (window[engine][slot][row][word][8*column +: 8] != want) begin
                mismatches++;
              end
            end
          end
        end else if (written[engine][slot][row][word]) begin
          mismatches++;
        end
        written[engine][slot][row][word] = 1'b0;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR: engine %0d block %0d: %0d window samples or words wrong (rows %0d, words %0d)", engine, blocks_done[engine], mismatches, expected[engine].rows, expected[engine].words);
      errors++;
    end
  endtask

  // Pick a block that keeps the origin inside the header's 14-bit fields
  task automatic launch(input int engine);
    int k;
    int frame_width;
    int frame_height;
    k = $urandom_range(6);
    frame_width = (int'(ref_width[k]) * 16384) / int'(ref_x_scale[k]);
    frame_height = (int'(ref_height[k]) * 16384) / int'(ref_y_scale[k]);
    start_ref[engine] = 3'(k);
    start_blk_x[engine] = 13'(8 * $urandom_range((frame_width - 1) / 8));
    start_blk_y[engine] = 13'(8 * $urandom_range((frame_height - 1) / 8));
    start_mv_x[engine] = 12'($signed($urandom_range(80)) - 40);
    start_mv_y[engine] = 12'($signed($urandom_range(80)) - 40);
    start_slot[engine] = 2'($urandom_range(3));
    active_ref[engine] = k;
    expected[engine] = footprint(k, int'(start_blk_x[engine]), int'(start_blk_y[engine]), int'(start_mv_x[engine]), int'(start_mv_y[engine]));
    started_cycle[engine] = cycle;
    start[engine] = 1'b1;
  endtask

  task automatic configure(input int phase_number);
    logic [15:0] scales [7];
    phase = phase_number;
    scales = '{16'd32768, 16'd16384, 16'd21845, 16'd1024, 16'd24576, 16'd32768, 16'd12000};
    for (int k = 0; k < 7; k++) begin
      ref_x_scale[k] = scales[k];
      ref_y_scale[k] = scales[(k + phase_number) % 7];
      ref_width[k] = 13'(64 + 37 * k + 11 * phase_number);
      ref_height[k] = 13'(40 + 21 * k + 5 * phase_number);
      ref_pitch[k] = 24'(((int'(ref_width[k]) + 31) / 32) + 3 + k);
      ref_base[k] = 32'(((k + 1) << 20) + (phase_number << 12));
    end
  endtask

  initial begin
    void'($value$plusargs("bad_burst=%d", bad_burst));
    void'($value$plusargs("latency_max=%d", latency_max));
    for (int engine = 0; engine < 4; engine++) begin
      start_ref[engine] = '0;
      start_blk_x[engine] = '0;
      start_blk_y[engine] = '0;
      start_mv_x[engine] = '0;
      start_mv_y[engine] = '0;
      start_slot[engine] = '0;
      blocks_done[engine] = 0;
    end
    configure(0);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int test_phase = 0; test_phase < 2; test_phase++) begin
      $display("fill_tb: phase %0d, %0d blocks on each of four contexts", test_phase, BLOCKS_PER_ENGINE);
      if (test_phase != 0) begin
        @(posedge clk);
        invalidate = 1'b1;
        configure(test_phase);
        @(posedge clk);
        invalidate = 1'b0;
      end
      for (int engine = 0; engine < 4; engine++) begin
        blocks_done[engine] = 0;
      end
      fork
        begin : phase_timeout
          repeat (400000) @(posedge clk);
          $display("ERROR: phase %0d timed out, blocks done %0d %0d %0d %0d", test_phase, blocks_done[0], blocks_done[1], blocks_done[2], blocks_done[3]);
          errors++;
        end
        begin : phase_run
          for (int engine = 0; engine < 4; engine++) begin
            if (idle[engine]) begin
              launch(engine);
            end
          end
          while ((blocks_done[0] < BLOCKS_PER_ENGINE) || (blocks_done[1] < BLOCKS_PER_ENGINE) || (blocks_done[2] < BLOCKS_PER_ENGINE) || (blocks_done[3] < BLOCKS_PER_ENGINE)) begin
            @(posedge clk);
            start = '0;
            for (int engine = 0; engine < 4; engine++) begin
              if (done[engine]) begin
                check_window(engine);
                if (ref_x_scale[active_ref[engine]] == 16'd32768 && ref_y_scale[active_ref[engine]] == 16'd32768) begin
                  fill_cycles_total += cycle - started_cycle[engine];
                  fill_count_full_scale++;
                end
                blocks_done[engine]++;
                if (blocks_done[engine] < BLOCKS_PER_ENGINE) begin
                  launch(engine);
                end
              end
            end
          end
        end
      join_any
      disable fork;
      wait (axi_idle && cache_idle);
      if (blocks_done[0] + blocks_done[1] + blocks_done[2] + blocks_done[3] != 4 * BLOCKS_PER_ENGINE) begin
        errors++;
      end
      $display("fill_tb: phase %0d done, %0d bursts so far, at most %0d outstanding", test_phase, bursts_accepted, max_outstanding);
    end

    if (axi_error_count != 0 || axi_unexpected_count != 0) begin
      $display("ERROR: AXI counts %0d errors and %0d unexpected beats", axi_error_count, axi_unexpected_count);
      errors++;
    end
    if (fill_count_full_scale != 0) begin
      $display("fill_tb: mean fill time at 2:1 is %0d cycles over %0d blocks (memory latency up to %0d cycles)", fill_cycles_total / fill_count_full_scale, fill_count_full_scale, latency_max);
    end
    if (errors != 0) begin
      $display("fill_tb: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $display("fill_tb: PASS");
    $finish;
  end

  // Never more pinned tiles than four contexts of three tiles each
  always @(posedge clk) begin
    if (rst_n && ($countones(u_cache.pinned) > 12)) begin
      $display("ERROR: %0d tiles pinned", $countones(u_cache.pinned));
      errors++;
    end
  end

endmodule
