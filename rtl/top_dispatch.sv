// Candidate dispatch and drain sequencer
module top_dispatch
  import fme_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     pin_rst_n,
    input  logic                     scan_en,

    input  logic                     cand_valid,
    output logic                     cand_ready,
    input  logic [15:0]              cand_tag,
    input  logic [12:0]              cand_blk_x,
    input  logic [12:0]              cand_blk_y,
    input  logic signed [11:0]       cand_mv_x,
    input  logic signed [11:0]       cand_mv_y,
    input  logic [2:0]               cand_ref,
    input  logic [1:0]               cand_filter_x,
    input  logic [1:0]               cand_filter_y,
    input  logic [15:0]              cand_cost,
    input  logic [511:0]             cand_src,

    input  logic                     cfg_valid,
    input  logic [6:0][39:0]         cfg_base,
    input  logic [6:0][31:0]         cfg_pitch,
    input  logic [6:0][12:0]         cfg_width,
    input  logic [6:0][12:0]         cfg_height,
    input  logic [6:0][15:0]         cfg_x_scale,
    input  logic [6:0][15:0]         cfg_y_scale,

    input  logic                     flush_request,
    output logic                     config_adopt,
    input  logic                     bist_request,
    output logic                     bist_go,
    input  logic                     bist_finished,
    output logic                     flush_busy,
    output logic                     bist_busy,
    output logic                     invalidate,
    input  logic                     axi_idle,
    input  logic                     cache_idle,

    output logic [3:0]               engine_cand_valid,
    output engine_header_t [3:0]     engine_cand_hdr,
    input  logic [3:0]               engine_cand_ready,
    output logic [3:0]               engine_src_valid,
    output logic [1:0]               engine_src_slot,
    output logic [2:0]               engine_src_row,
    output logic [63:0]              engine_src_data,
    input  logic [3:0]               engine_src_ready,
    input  logic [3:0]               result_taken,

    output logic [3:0]               fill_start,
    output logic [2:0]               fill_ref,
    output logic [12:0]              fill_blk_x,
    output logic [12:0]              fill_blk_y,
    output logic signed [11:0]       fill_mv_x,
    output logic signed [11:0]       fill_mv_y,
    output logic [15:0]              fill_x_scale,
    output logic [15:0]              fill_y_scale,
    output logic [1:0]               fill_slot,
    output logic [12:0]              fill_width,
    output logic [12:0]              fill_height,
    output logic [31:0]              fill_base,
    output logic [23:0]              fill_pitch,
    input  logic [3:0]               fill_idle,
    input  logic [3:0]               fill_done,
    input  logic [3:0][13:0]         fill_origin_x,
    input  logic [3:0][13:0]         fill_origin_y,
    output logic [3:0]               slot_claim,
    output logic [1:0]               claim_slot,
    input  logic [3:0][3:0]          slot_busy
);

  typedef struct packed {
    logic [15:0]        tag;
    logic [12:0]        blk_x;
    logic [12:0]        blk_y;
    logic signed [11:0] mv_x;
    logic signed [11:0] mv_y;
    logic [1:0]         filter_x;
    logic [1:0]         filter_y;
    logic [15:0]        cost;
    logic [2:0]         ref_index;
    logic [1:0]         slot;
  } block_t;

  typedef enum logic [2:0] {
    DRAIN_RUN,
    DRAIN_WAIT,
    DRAIN_ADOPT,
    DRAIN_BIST_START,
    DRAIN_BIST_WAIT,
    DRAIN_CLEAR,
    DRAIN_SETTLE
  } drain_state_t;

  typedef enum logic [1:0] {
    ASSIGN_IDLE,
    ASSIGN_SOURCE,
    ASSIGN_SETTLE
  } assign_state_t;

  // Cycles after config_adopt before the new configuration is used
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // Intake
  logic         intake_open;
  logic         ready_q;
  logic         cand_accept;
  logic         hold_valid;
  logic         hold_release;
  block_t       hold_block;
  logic [511:0] hold_source;
  logic         assign_start;
  block_t       pushed_block;

  // Engine choice
  logic [3:0]   engine_eligible;
  logic [3:0]   engine_hungry;
  logic [1:0]   choice_pointer;
  logic         choice_valid;
  logic [1:0]   choice_engine;
  logic [1:0]   choice_slot;
  logic [1:0]   free_slot [4];
  logic [3:0]   outstanding [4];

  // Assignment and source rows
  assign_state_t assign_state;
  logic [1:0]    assign_engine;
  logic [3:0]    assign_select;
  logic          source_last;
  logic [2:0]    source_row;
  logic [1:0]    source_phase;
  logic          source_done;

  // Engine queues, oldest entry at the head
  block_t       queue_block [4][2];
  logic [13:0]  queue_origin_x [4][2];
  logic [13:0]  queue_origin_y [4][2];
  logic [1:0]   queue_started [4];
  logic [1:0]   queue_filled [4];
  logic         queue_head [4];
  logic [1:0]   queue_count [4];
  logic [3:0]   queue_push;
  logic [3:0]   queue_pop;
  logic [1:0]   header_phase [4];
  logic         fill_next [4];
  logic [3:0]   fill_waiting;
  logic [3:0]   fill_ready;
  logic         fill_any;
  logic [1:0]   fill_engine;
  logic         done_entry [4];
  logic         fill_entry;
  logic [2:0]   fill_reference;
  logic         pick_valid;
  logic [1:0]   pick_engine;
  logic         pick_entry;
  logic [2:0]   pick_reference;
  logic [3:0]   pick_mask;
  block_t       pick_block;
  block_t       head_block [4];
  logic [2:0]   head_reference [4];

  // Drain
  drain_state_t drain_state;
  logic         flush_pending;
  logic         bist_pending;
  logic         drain_bist;
  logic         request_again;
  logic [2:0]   settle_count;
  logic         all_idle;
  logic         drain_idle;

  // ------------------------------------------------------------------
  // Candidate intake

  // Accept one candidate at most every other cycle, so the hold register
  // is always empty when a transfer that the registered ready allowed lands.
  assign intake_open = cfg_valid && (drain_state == DRAIN_RUN) && !flush_pending && !bist_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      ready_q <= intake_open && !ready_q && (!hold_valid || hold_release);
      if (cand_accept) begin
        hold_valid <= 1'b1;
      end else if (hold_release) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // Gate the ready port with the reset pin
  // The core reset arrives through the synchronizer two clock edges late,
  // and the port must refuse candidates from the pin's falling edge on. The
  // pin reaches the port alone: the intake registers take the ungated ready,
  // so the asynchronous pin reaches no register but its synchronizer. A
  // candidate taken inside in the cycles before the core reset arrives was
  // never handed over at the port, and the core reset clears it.
  assign cand_ready = ready_q && pin_rst_n;
  assign cand_accept = cand_valid && ready_q;

  // Sample the port with an enable rather than a clock gate. In simulation a
  // gated clock here races a testbench that drives the port on the clock edge.
  always_ff @(posedge clk) begin
    if (cand_accept) begin
      hold_block.tag <= cand_tag;
      hold_block.blk_x <= cand_blk_x;
      hold_block.blk_y <= cand_blk_y;
      hold_block.mv_x <= cand_mv_x;
      hold_block.mv_y <= cand_mv_y;
      hold_block.filter_x <= (cand_filter_x == 2'd3) ? 2'd0 : cand_filter_x;
      hold_block.filter_y <= (cand_filter_y == 2'd3) ? 2'd0 : cand_filter_y;
      hold_block.cost <= cand_cost;
      hold_block.ref_index <= (cand_ref == 3'd7) ? 3'd6 : cand_ref;
      hold_block.slot <= '0;
      hold_source <= cand_src;
    end
  end

  assign assign_start = (assign_state == ASSIGN_IDLE) && hold_valid && choice_valid;

  // ------------------------------------------------------------------
  // Engine choice

  // Prefer an engine with an empty queue and at most one block inside
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      engine_eligible[engine] = (slot_busy[engine] != 4'hf) && (queue_count[engine] != 2'd2);
      engine_hungry[engine] = engine_eligible[engine] && (queue_count[engine] == 2'd0) && (outstanding[engine] < 4'd2);
      free_slot[engine] = 2'd3;
      for (int slot = 3; slot >= 0; slot--) begin
        if (!slot_busy[engine][slot]) begin
          free_slot[engine] = 2'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_engine <= '0;
      choice_slot <= '0;
    end else begin
      choice_valid <= 1'b0;
      for (int step = 3; step >= 0; step--) begin
        if (engine_eligible[2'(choice_pointer + 2'(step))]) begin
          choice_valid <= 1'b1;
          choice_engine <= 2'(choice_pointer + 2'(step));
          choice_slot <= free_slot[2'(choice_pointer + 2'(step))];
        end
      end
      for (int step = 3; step >= 0; step--) begin
        if (engine_hungry[2'(choice_pointer + 2'(step))]) begin
          choice_valid <= 1'b1;
          choice_engine <= 2'(choice_pointer + 2'(step));
          choice_slot <= free_slot[2'(choice_pointer + 2'(step))];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Assignment: claim a slot, then write the eight source rows

  // Flag the check of the last row a cycle ahead, so the push is one gate
  // from the returned ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_last <= 1'b0;
    end else begin
      source_last <= (assign_state == ASSIGN_SOURCE) && (source_phase == 2'd2) && (source_row == 3'd7);
    end
  end

  assign source_done = queue_push != 4'd0;
  assign hold_release = source_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_state <= ASSIGN_IDLE;
      choice_pointer <= '0;
      slot_claim <= '0;
      engine_src_valid <= '0;
      source_phase <= '0;
    end else begin
      slot_claim <= '0;
      engine_src_valid <= '0;
      case (assign_state)
        ASSIGN_IDLE: begin
          if (hold_valid && choice_valid) begin
            assign_state <= ASSIGN_SOURCE;
            choice_pointer <= choice_engine + 2'd1;
            slot_claim[choice_engine] <= 1'b1;
            source_phase <= '0;
          end
        end
        ASSIGN_SOURCE: begin
          // Send a row only when ready was high, and check the outcome three cycles later
          case (source_phase)
            2'd0: begin
              if (engine_src_ready[assign_engine]) begin
                engine_src_valid[assign_engine] <= 1'b1;
                source_phase <= 2'd1;
              end
            end
            2'd3: begin
              source_phase <= 2'd0;
              if (source_done) begin
                assign_state <= ASSIGN_SETTLE;
              end
            end
            default: begin
              source_phase <= source_phase + 2'd1;
            end
          endcase
        end
        default: begin
          assign_state <= ASSIGN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (assign_start) begin
      assign_engine <= choice_engine;
      assign_select <= 4'b0001 << choice_engine;
      claim_slot <= choice_slot;
      source_row <= '0;
    end else if ((assign_state == ASSIGN_SOURCE) && (source_phase == 2'd3) && engine_src_ready[assign_engine]) begin
      source_row <= source_row + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    engine_src_slot <= claim_slot;
    engine_src_row <= source_row;
    engine_src_data <= hold_source[64*source_row +: 64];
  end

  // ------------------------------------------------------------------
  // Engine queues

  assign queue_push = {4{source_last}} & assign_select & engine_src_ready;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      queue_pop[engine] = (header_phase[engine] == 2'd3) && engine_cand_ready[engine];
    end
  end

  // Pick the entry that starts its fill next, and the one that finishes next
  always_comb begin
    fill_any = 1'b0;
    fill_engine = '0;
    for (int engine = 0; engine < 4; engine++) begin
      fill_next[engine] = queue_head[engine];
      fill_waiting[engine] = (queue_count[engine] != 2'd0) && !queue_started[engine][queue_head[engine]];
      if (queue_started[engine][queue_head[engine]]) begin
        fill_next[engine] = !queue_head[engine];
        fill_waiting[engine] = (queue_count[engine] == 2'd2) && !queue_started[engine][!queue_head[engine]];
      end
      done_entry[engine] = queue_head[engine];
      if (queue_filled[engine][queue_head[engine]]) begin
        done_entry[engine] = !queue_head[engine];
      end
      fill_ready[engine] = fill_idle[engine] && !pick_mask[engine] && !fill_start[engine] && fill_waiting[engine];
    end
    for (int engine = 3; engine >= 0; engine--) begin
      if (fill_ready[engine]) begin
        fill_any = 1'b1;
        fill_engine = 2'(engine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        queue_head[engine] <= 1'b0;
        queue_count[engine] <= '0;
        queue_started[engine] <= '0;
        queue_filled[engine] <= '0;
        outstanding[engine] <= '0;
      end
      pick_valid <= 1'b0;
      pick_mask <= '0;
      fill_start <= '0;
    end else begin
      pick_valid <= fill_any;
      pick_mask <= '0;
      fill_start <= '0;
      if (fill_any) begin
        pick_mask[fill_engine] <= 1'b1;
        queue_started[fill_engine][fill_next[fill_engine]] <= 1'b1;
      end
      if (pick_valid) begin
        fill_start[pick_engine] <= 1'b1;
      end
      for (int engine = 0; engine < 4; engine++) begin
        if (fill_done[engine]) begin
          queue_filled[engine][done_entry[engine]] <= 1'b1;
        end
        if (queue_pop[engine]) begin
          queue_head[engine] <= !queue_head[engine];
          queue_started[engine][queue_head[engine]] <= 1'b0;
          queue_filled[engine][queue_head[engine]] <= 1'b0;
        end
        queue_count[engine] <= queue_count[engine] + 2'(queue_push[engine]) - 2'(queue_pop[engine]);
        outstanding[engine] <= outstanding[engine] + 4'(queue_push[engine]) - 4'(result_taken[engine]);
      end
    end
  end

  always_comb begin
    pushed_block = hold_block;
    pushed_block.slot = claim_slot;
  end

  // Clock each queue entry only when a block is pushed into it
  for (genvar engine = 0; engine < 4; engine++) begin : g_queue
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic   entry_clk;
      block_t entry_block;

      cell_clock_gate u_entry_gate (
          .clk(clk),
          .enable(queue_push[engine] && ((queue_head[engine] ^ queue_count[engine][0]) == 1'(entry))),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_block <= pushed_block;
      end

      assign queue_block[engine][entry] = entry_block;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (fill_done[engine]) begin
        queue_origin_x[engine][done_entry[engine]] <= fill_origin_x[engine];
        queue_origin_y[engine][done_entry[engine]] <= fill_origin_y[engine];
      end
    end
  end

  // Register the choice, then present the chosen block to every fill context
  // a cycle later together with its start pulse. The wide selects of the
  // block and the configuration then start from flops. The configuration can
  // be read at any time, because it changes only after a drain.
  assign fill_entry = fill_next[fill_engine];
  assign fill_reference = queue_block[fill_engine][fill_entry].ref_index;

  always_ff @(posedge clk) begin
    if (fill_any) begin
      pick_engine <= fill_engine;
      pick_entry <= fill_entry;
      pick_reference <= fill_reference;
    end
  end

  assign pick_block = queue_block[pick_engine][pick_entry];

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      fill_ref <= pick_reference;
      fill_blk_x <= pick_block.blk_x;
      fill_blk_y <= pick_block.blk_y;
      fill_mv_x <= pick_block.mv_x;
      fill_mv_y <= pick_block.mv_y;
      fill_x_scale <= cfg_x_scale[pick_reference];
      fill_y_scale <= cfg_y_scale[pick_reference];
      fill_slot <= pick_block.slot;
      fill_width <= cfg_width[pick_reference];
      fill_height <= cfg_height[pick_reference];
      fill_base <= cfg_base[pick_reference][39:8];
      fill_pitch <= cfg_pitch[pick_reference][31:8];
    end
  end

  // ------------------------------------------------------------------
  // Header hand-off, one pulse at a time with the outcome read three cycles later

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_cand_valid <= '0;
      for (int engine = 0; engine < 4; engine++) begin
        header_phase[engine] <= '0;
      end
    end else begin
      for (int engine = 0; engine < 4; engine++) begin
        engine_cand_valid[engine] <= 1'b0;
        case (header_phase[engine])
          2'd0: begin
            if ((queue_count[engine] != 2'd0) && queue_filled[engine][queue_head[engine]] && engine_cand_ready[engine]) begin
              engine_cand_valid[engine] <= 1'b1;
              header_phase[engine] <= 2'd1;
            end
          end
          default: begin
            header_phase[engine] <= header_phase[engine] + 2'd1;
          end
        endcase
      end
    end
  end

  // Look up the scales with the head's reference from a register. The head
  // changes at a pop or a push, and its header leaves at least two cycles
  // later, so the registered reference is always current by then.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      head_reference[engine] <= queue_block[engine][queue_head[engine]].ref_index;
    end
  end

  // The head entry stays put until its header is confirmed, so the header is
  // taken straight from it and the spine register samples it with the pulse.
  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      head_block[engine] = queue_block[engine][queue_head[engine]];
      engine_cand_hdr[engine].tag = head_block[engine].tag;
      engine_cand_hdr[engine].blk_x = head_block[engine].blk_x;
      engine_cand_hdr[engine].blk_y = head_block[engine].blk_y;
      engine_cand_hdr[engine].mv_x = head_block[engine].mv_x;
      engine_cand_hdr[engine].mv_y = head_block[engine].mv_y;
      engine_cand_hdr[engine].filter_x = head_block[engine].filter_x;
      engine_cand_hdr[engine].filter_y = head_block[engine].filter_y;
      engine_cand_hdr[engine].cost = head_block[engine].cost;
      engine_cand_hdr[engine].x_scale = cfg_x_scale[head_reference[engine]];
      engine_cand_hdr[engine].y_scale = cfg_y_scale[head_reference[engine]];
      engine_cand_hdr[engine].slot = head_block[engine].slot;
      engine_cand_hdr[engine].origin_x = queue_origin_x[engine][queue_head[engine]];
      engine_cand_hdr[engine].origin_y = queue_origin_y[engine][queue_head[engine]];
    end
  end

  // ------------------------------------------------------------------
  // Drain for a flush or a BIST run

  always_comb begin
    all_idle = !hold_valid && (assign_state == ASSIGN_IDLE) && !pick_valid && (fill_start == 4'd0) && axi_idle && cache_idle;
    for (int engine = 0; engine < 4; engine++) begin
      if ((queue_count[engine] != 2'd0) || (outstanding[engine] != 4'd0) || !fill_idle[engine] || (slot_busy[engine] != 4'd0) || (header_phase[engine] != 2'd0)) begin
        all_idle = 1'b0;
      end
    end
  end

  // Register the idle check. Intake is closed once the drain waits, so
  // nothing can turn busy again after a cycle with everything idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_idle <= 1'b0;
    end else begin
      drain_idle <= all_idle && !ready_q && (drain_state == DRAIN_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_RUN;
      flush_pending <= 1'b0;
      bist_pending <= 1'b0;
      drain_bist <= 1'b0;
      request_again <= 1'b0;
      settle_count <= '0;
      config_adopt <= 1'b0;
      bist_go <= 1'b0;
      invalidate <= 1'b0;
    end else begin
      config_adopt <= 1'b0;
      bist_go <= 1'b0;
      invalidate <= 1'b0;
      if (flush_request) begin
        flush_pending <= 1'b1;
      end
      if (bist_request) begin
        bist_pending <= 1'b1;
      end

      // Remember a request of the kind being served that arrives after the
      // drain was served, because the end of the settle clears the pending
      // flag of that kind
      if ((drain_state != DRAIN_RUN) && (drain_state != DRAIN_WAIT)) begin
        if (drain_bist ? bist_request : flush_request) begin
          request_again <= 1'b1;
        end
      end

      case (drain_state)
        DRAIN_RUN: begin
          if (flush_pending || bist_pending) begin
            drain_state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (drain_idle) begin
            drain_bist <= !flush_pending;
            drain_state <= flush_pending ? DRAIN_ADOPT : DRAIN_BIST_START;
          end
        end
        DRAIN_ADOPT: begin
          config_adopt <= 1'b1;
          drain_state <= DRAIN_CLEAR;
        end
        DRAIN_BIST_START: begin
          bist_go <= 1'b1;
          drain_state <= DRAIN_BIST_WAIT;
        end
        DRAIN_BIST_WAIT: begin
          if (bist_finished) begin
            drain_state <= DRAIN_CLEAR;
          end
        end
        DRAIN_CLEAR: begin
          invalidate <= 1'b1;
          settle_count <= '0;
          drain_state <= DRAIN_SETTLE;
        end
        default: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == SETTLE_CYCLES) begin
            drain_state <= DRAIN_RUN;
            request_again <= 1'b0;
            if (drain_bist) begin
              bist_pending <= bist_request || request_again;
            end else begin
              flush_pending <= flush_request || request_again;
            end
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_pending;
  assign bist_busy = bist_pending;

endmodule
