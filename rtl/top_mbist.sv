// Memory BIST controller
module top_mbist (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                trst_n_core,
    input  logic                bist_request_toggle,
    output logic                bist_request,
    input  logic                bist_go,
    output logic                bist_finished,
    output logic                bist_busy,
    output logic [40:0]         bist_status,
    output logic                cache_bist_active,
    output logic                cache_bist_enable,
    output logic                cache_bist_write,
    output logic [7:0]          cache_bist_address,
    output logic [127:0]        cache_bist_write_data,
    input  logic [3:0][127:0]   cache_bist_read_data,
    output logic [3:0]          engine_bist_start,
    input  logic [3:0]          engine_bist_done,
    input  logic [3:0][8:0]     engine_bist_fail
);

  localparam logic [1:0] TAP_SETTLE_CYCLES = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] COMPARE_DRAIN_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    TEST
  } bist_state_t;

  bist_state_t      state;
  logic             request_sync;
  logic             request_history;
  logic [1:0]       tap_settle;
  logic             request_event;

  logic             march_running;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             write_phase;
  logic             last_operation;
  logic             last_address;
  logic [2:0]       next_element;
  logic [1:0]       compare_drain;
  logic             cache_complete;

  logic             read_check;
  logic             read_expect;
  logic [63:0]      group_mismatch;
  logic [63:0]      group_mismatch_next;
  logic [3:0]       bank_mismatch;
  logic [35:0]      engine_result;
  logic             group_check;
  logic [3:0]       cache_fail;

  logic [3:0]       engine_waiting;
  logic [3:0]       engine_low_seen;
  logic [3:0]       engine_timed_out;
  logic [15:0]      test_cycles;
  logic             test_timeout;

  logic [39:0]      status_fail;
  logic             status_done;

  // March C- elements
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  function automatic logic element_reads(input logic [2:0] index);
    return index != 3'd0;
  endfunction

  function automatic logic element_writes(input logic [2:0] index);
    return index != LAST_ELEMENT;
  endfunction

  function automatic logic element_read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  function automatic logic element_write_value(input logic [2:0] index);
    return index == 3'd1 || index == 3'd3;
  endfunction

  function automatic logic element_descends(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  // Detect a TAP request
  // The history is reloaded from the synchronized toggle during the core
  // reset, while trst_n is seen low and for TAP_SETTLE_CYCLES after, so the
  // TAP reset clearing the toggle never starts a test.
  cell_sync u_request_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(bist_request_toggle),
      .data_out(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !trst_n_core) begin
      tap_settle <= TAP_SETTLE_CYCLES;
    end else if (tap_settle != 2'd0) begin
      tap_settle <= tap_settle - 2'd1;
    end
  end

  assign request_event = tap_settle == 2'd0 && request_sync != request_history;

  always_ff @(posedge clk) begin
    if (tap_settle != 2'd0) begin
      request_history <= request_sync;
    end else if (request_event) begin
      request_history <= request_sync;
    end
  end

  // Sequence the test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_request <= 1'b0;
      bist_finished <= 1'b0;
      status_done <= 1'b0;
    end else begin
      bist_request <= 1'b0;
      bist_finished <= 1'b0;
      case (state)
        IDLE: begin
          if (request_event) begin
            state <= DRAIN;
            bist_request <= 1'b1;
            status_done <= 1'b0;
          end
        end
        DRAIN: begin
          if (bist_go) begin
            state <= TEST;
          end
        end
        TEST: begin
          if (cache_complete && engine_waiting == 4'd0) begin
            state <= IDLE;
            bist_finished <= 1'b1;
            status_done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign bist_busy = state != IDLE;

  // Step through the March elements
  assign last_operation = write_phase || !element_writes(element);
  assign last_address = address == (element_descends(element) ? 8'd0 : 8'd255);
  assign next_element = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b0;
    end else if (state == DRAIN && bist_go) begin
      march_running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      write_phase <= 1'b1;
    end else if (march_running) begin
      if (!last_operation) begin
        write_phase <= 1'b1;
      end else if (!last_address) begin
        address <= element_descends(element) ? address - 8'd1 : address + 8'd1;
        write_phase <= !element_reads(element);
      end else if (element == LAST_ELEMENT) begin
        march_running <= 1'b0;
      end else begin
        element <= next_element;
        address <= element_descends(next_element) ? 8'd255 : 8'd0;
        write_phase <= !element_reads(next_element);
      end
    end
  end

  assign cache_bist_enable = march_running;
  assign cache_bist_write = march_running && write_phase;
  assign cache_bist_address = address;
  assign cache_bist_write_data = {128{element_write_value(element)}};

  // Own the cache banks until the last compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_bist_active <= 1'b0;
      compare_drain <= 2'd0;
      cache_complete <= 1'b0;
    end else if (state == DRAIN && bist_go) begin
      cache_bist_active <= 1'b1;
      compare_drain <= COMPARE_DRAIN_CYCLES;
      cache_complete <= 1'b0;
    end else if (cache_bist_active && !march_running) begin
      if (compare_drain == 2'd0) begin
        cache_bist_active <= 1'b0;
        cache_complete <= 1'b1;
      end else begin
        compare_drain <= compare_drain - 2'd1;
      end
    end
  end

  // Compare read data
  // The macro output is valid only in the cycle after the read, because a
  // following write makes it unknown, so it is reduced to byte groups there.
  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    for (genvar group = 0; group < 16; group++) begin : g_group
      assign group_mismatch_next[16*bank+group] = read_check &&
          cache_bist_read_data[bank][8*group +: 8] != {8{read_expect}};
    end

    assign bank_mismatch[bank] = group_mismatch[16*bank +: 16] != 16'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_check <= 1'b0;
      read_expect <= 1'b0;
      group_check <= 1'b0;
      group_mismatch <= 64'd0;
    end else begin
      read_check <= march_running && !write_phase;
      read_expect <= element_read_value(element);
      group_check <= read_check;
      group_mismatch <= group_mismatch_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_fail <= 4'd0;
    end else if (state == DRAIN && bist_go) begin
      cache_fail <= 4'd0;
    end else if (group_check) begin
      cache_fail <= cache_fail | bank_mismatch;
    end
  end

  // Start the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_bist_start <= 4'd0;
    end else begin
      engine_bist_start <= {4{state == DRAIN && bist_go}};
    end
  end

  // Collect the engine results
  // An engine counts as finished once its done has been seen low after the
  // start and then high. An engine that does not finish within 65535 cycles
  // is reported with every fail bit set, so the test always completes.
  assign test_timeout = test_cycles == 16'hFFFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_cycles <= 16'd0;
    end else if (state == DRAIN && bist_go) begin
      test_cycles <= 16'd0;
    end else if (state == TEST && !test_timeout) begin
      test_cycles <= test_cycles + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_waiting <= 4'd0;
      engine_low_seen <= 4'd0;
      engine_timed_out <= 4'd0;
    end else if (state == DRAIN && bist_go) begin
      engine_waiting <= 4'hF;
      engine_low_seen <= 4'd0;
      engine_timed_out <= 4'd0;
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        if (engine_waiting[engine]) begin
          if (!engine_bist_done[engine]) begin
            engine_low_seen[engine] <= 1'b1;
          end
          if (engine_low_seen[engine] && engine_bist_done[engine]) begin
            engine_waiting[engine] <= 1'b0;
          end else if (test_timeout) begin
            engine_waiting[engine] <= 1'b0;
            engine_timed_out[engine] <= 1'b1;
          end
        end
      end
    end
  end

  // Latch the status
  // The fail bits have no reset, because a core reset must not change them
  // while the TAP may still see the old done bit.
  for (genvar engine = 0; engine < 4; engine++) begin : g_result
    assign engine_result[9*engine +: 9] = engine_timed_out[engine] ? 9'h1FF : engine_bist_fail[engine];
  end

  always_ff @(posedge clk) begin
    if (state == TEST && cache_complete && engine_waiting == 4'd0) begin
      status_fail <= {cache_fail, engine_result};
    end
  end

  assign bist_status = {status_fail, status_done};

endmodule
