// Block intake, descent and result
module engine_ctrl
  import fme_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       cand_valid,
    output logic                       cand_ready,
    input  logic [HEADER_W-1:0]        cand_hdr,

    output logic                       res_valid,
    input  logic                       res_ready,
    output logic [TAG_W-1:0]           res_tag,
    output logic signed [RES_MV_W-1:0] res_mv_x,
    output logic signed [RES_MV_W-1:0] res_mv_y,
    output logic [COST_W-1:0]          res_cost,

    output logic                       slot_free_valid,
    output logic [SLOT_W-1:0]          slot_free_id,

    output logic                       iss_valid,
    input  logic                       iss_ready,
    output logic signed [START_W-1:0]  iss_start_x,
    output logic signed [START_W-1:0]  iss_start_y,
    output logic [STEP_W-1:0]          iss_step_x,
    output logic [STEP_W-1:0]          iss_step_y,
    output logic [FILTER_W-1:0]        iss_filter_x,
    output logic [FILTER_W-1:0]        iss_filter_y,
    output logic [SLOT_W-1:0]          iss_slot,
    output logic                       iss_source_set,
    output logic [3:0]                 iss_id,

    input  logic                       cost_valid,
    input  logic [COST_W-1:0]          cost_value,
    input  logic [3:0]                 cost_id,
    input  logic                       fetch_first,
    input  logic                       fetch_last,
    input  logic [3:0]                 fetch_id,

    output logic                       load_request,
    output logic [SLOT_W-1:0]          load_slot,
    output logic                       load_set,
    input  logic                       load_done,

    input  logic                       bist_active
);

  localparam logic [3:0] LAST_ID = 4'd11;

  engine_header_t header_in;
  engine_header_t next_header;
  logic take;
  logic next_valid;
  logic next_valid_d;
  logic next_parity;
  logic intake_parity;
  logic prepare;
  logic next_positions_ready;
  logic next_load_requested;
  logic next_loaded;
  logic advance;
  logic [1:0] set_busy;

  logic issue_active;
  logic [3:0] issue_index;
  logic issue_parity;
  logic [SLOT_W-1:0] issue_slot;
  logic [FILTER_W-1:0] issue_filter_x;
  logic [FILTER_W-1:0] issue_filter_y;
  logic [TAG_W-1:0] issue_tag;
  logic signed [MV_W-1:0] issue_mv_x;
  logic signed [MV_W-1:0] issue_mv_y;
  logic [COST_W-1:0] issue_cost;
  logic signed [3:0] issue_centre_x;
  logic signed [3:0] issue_centre_y;
  logic centre_ready;
  logic signed [3:0] issue_distance;
  logic signed [3:0] issue_offset_x;
  logic signed [3:0] issue_offset_y;
  logic candidate_ready;
  logic issue_load;

  logic x_busy;
  logic y_busy;
  logic x_done;
  logic y_done;
  logic signed [START_W-1:0] table_start_x;
  logic signed [START_W-1:0] table_start_y;
  logic [STEP_W-1:0] table_step_x;
  logic [STEP_W-1:0] table_step_y;

  logic signed [3:0] cost_distance;
  logic signed [3:0] cost_centre_x;
  logic signed [3:0] cost_centre_y;
  logic signed [3:0] point_x;
  logic signed [3:0] point_y;
  logic first_cost;
  logic [COST_W-1:0] reference_cost;
  logic signed [3:0] reference_x;
  logic signed [3:0] reference_y;
  logic better;
  logic signed [3:0] winner_x;
  logic signed [3:0] winner_y;
  logic [COST_W-1:0] winner_cost;

  logic signed [3:0] best_x;
  logic signed [3:0] best_y;
  logic [COST_W-1:0] best_cost;
  logic signed [3:0] descent_centre_x;
  logic signed [3:0] descent_centre_y;
  logic [TAG_W-1:0] descent_tag;
  logic signed [MV_W-1:0] descent_mv_x;
  logic signed [MV_W-1:0] descent_mv_y;
  logic [SLOT_W-1:0] descent_slot;
  logic descent_parity;

  logic finish;
  logic signed [RES_MV_W-1:0] finish_mv_x;
  logic signed [RES_MV_W-1:0] finish_mv_y;
  logic output_free;
  logic pending_valid;
  logic [TAG_W-1:0] pending_tag;
  logic signed [RES_MV_W-1:0] pending_mv_x;
  logic signed [RES_MV_W-1:0] pending_mv_y;
  logic [COST_W-1:0] pending_cost;

  logic [3:0] expected_cost_id;
  logic [3:0] expected_fetch_id;

  // Take a header into the next-header register. These flops are the partition's port registers, so the
  // handshake is lost if another register stage is placed in front of them.
  assign header_in = engine_header_t'(cand_hdr);
  assign take = cand_valid && cand_ready;
  assign next_valid_d = take || (next_valid && !advance);

  always_ff @(posedge clk) begin
    if (take) begin
      next_header <= header_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
      next_valid <= 1'b0;
      next_parity <= 1'b0;
      intake_parity <= 1'b0;
      prepare <= 1'b0;
    end else begin
      cand_ready <= !next_valid_d && !bist_active;
      next_valid <= next_valid_d;
      prepare <= take;
      if (take) begin
        next_parity <= intake_parity;
        intake_parity <= ~intake_parity;
      end
    end
  end

  // Compute the next block's positions into its own table half
  engine_pos u_pos_x (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .prepare(prepare),
      .prepare_buffer(next_parity),
      .position(next_header.blk_x),
      .mv(next_header.mv_x),
      .scale(next_header.x_scale),
      .origin(next_header.origin_x),
      .busy(x_busy),
      .done(x_done),
      .read_buffer(issue_parity),
      .read_index(4'(issue_offset_x + 4'sd7)),
      .read_start(table_start_x),
      .read_step(table_step_x)
  );

  engine_pos u_pos_y (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .prepare(prepare),
      .prepare_buffer(next_parity),
      .position(next_header.blk_y),
      .mv(next_header.mv_y),
      .scale(next_header.y_scale),
      .origin(next_header.origin_y),
      .busy(y_busy),
      .done(y_done),
      .read_buffer(issue_parity),
      .read_index(4'(issue_offset_y + 4'sd7)),
      .read_start(table_start_y),
      .read_step(table_step_y)
  );

  // Load the next block's source rows once its set is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_positions_ready <= 1'b0;
      next_load_requested <= 1'b0;
      next_loaded <= 1'b0;
      load_request <= 1'b0;
      set_busy <= '0;
    end else begin
      load_request <= 1'b0;
      if (advance) begin
        next_positions_ready <= 1'b0;
        next_load_requested <= 1'b0;
        next_loaded <= 1'b0;
      end else begin
        if (x_done) begin
          next_positions_ready <= 1'b1;
        end
        if (load_done) begin
          next_loaded <= 1'b1;
        end
        if (next_valid && !next_load_requested && !set_busy[next_parity]) begin
          load_request <= 1'b1;
          next_load_requested <= 1'b1;
          set_busy[next_parity] <= 1'b1;
        end
      end
      if (finish) begin
        set_busy[descent_parity] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid && !next_load_requested) begin
      load_slot <= next_header.slot;
      load_set <= next_parity;
    end
  end

  // Start the next block when the current one has issued its last candidate
  assign advance = next_valid && next_positions_ready && next_loaded && !issue_active && !bist_active;

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_parity <= next_parity;
      issue_slot <= next_header.slot;
      issue_filter_x <= next_header.filter_x;
      issue_filter_y <= next_header.filter_y;
      issue_tag <= next_header.tag;
      issue_mv_x <= next_header.mv_x;
      issue_mv_y <= next_header.mv_y;
      issue_cost <= next_header.cost;
    end
  end

  // Place the candidate around the step's centre
  always_comb begin
    case (issue_index[3:2])
      2'd0: issue_distance = 4'sd4;
      2'd1: issue_distance = 4'sd2;
      default: issue_distance = 4'sd1;
    endcase
    issue_offset_x = issue_centre_x;
    issue_offset_y = issue_centre_y;
    case (issue_index[1:0])
      2'd0: issue_offset_x = issue_centre_x - issue_distance;
      2'd1: issue_offset_x = issue_centre_x + issue_distance;
      2'd2: issue_offset_y = issue_centre_y - issue_distance;
      default: issue_offset_y = issue_centre_y + issue_distance;
    endcase
  end

  // Stall issue while a result waits
  assign candidate_ready = issue_active && (issue_index[1:0] != 2'd0 || issue_index[3:2] == 2'd0 || centre_ready) &&
                           !pending_valid;
  assign issue_load = candidate_ready && (!iss_valid || iss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      issue_active <= 1'b0;
      issue_index <= '0;
      centre_ready <= 1'b0;
    end else begin
      if (issue_load) begin
        iss_valid <= 1'b1;
        issue_index <= issue_index + 4'd1;
        if (issue_index == LAST_ID) begin
          issue_active <= 1'b0;
        end
        if (issue_index[1:0] == 2'd0 && issue_index[3:2] != 2'd0) begin
          centre_ready <= 1'b0;
        end
      end else if (iss_ready) begin
        iss_valid <= 1'b0;
      end
      if (advance) begin
        issue_active <= 1'b1;
        issue_index <= '0;
        centre_ready <= 1'b0;
      end
      if (cost_valid && cost_id[1:0] == 2'd3 && cost_id[3:2] != 2'd2) begin
        centre_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      iss_start_x <= table_start_x;
      iss_start_y <= table_start_y;
      iss_step_x <= table_step_x;
      iss_step_y <= table_step_y;
      iss_filter_x <= issue_filter_x;
      iss_filter_y <= issue_filter_y;
      iss_slot <= issue_slot;
      iss_source_set <= issue_parity;
      iss_id <= issue_index;
    end
  end

  // Compare each returning cost with the best so far
  always_comb begin
    case (cost_id[3:2])
      2'd0: cost_distance = 4'sd4;
      2'd1: cost_distance = 4'sd2;
      default: cost_distance = 4'sd1;
    endcase
    cost_centre_x = cost_id[3:2] == 2'd0 ? 4'sd0 : descent_centre_x;
    cost_centre_y = cost_id[3:2] == 2'd0 ? 4'sd0 : descent_centre_y;
    point_x = cost_centre_x;
    point_y = cost_centre_y;
    case (cost_id[1:0])
      2'd0: point_x = cost_centre_x - cost_distance;
      2'd1: point_x = cost_centre_x + cost_distance;
      2'd2: point_y = cost_centre_y - cost_distance;
      default: point_y = cost_centre_y + cost_distance;
    endcase
  end

  assign first_cost = cost_id == 4'd0;
  assign reference_cost = first_cost ? issue_cost : best_cost;
  assign reference_x = first_cost ? 4'sd0 : best_x;
  assign reference_y = first_cost ? 4'sd0 : best_y;
  assign better = cost_value < reference_cost;
  assign winner_x = better ? point_x : reference_x;
  assign winner_y = better ? point_y : reference_y;
  assign winner_cost = better ? cost_value : reference_cost;

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      best_x <= winner_x;
      best_y <= winner_y;
      best_cost <= winner_cost;
      if (cost_id[1:0] == 2'd3) begin
        descent_centre_x <= winner_x;
        descent_centre_y <= winner_y;
      end
      if (cost_id[1:0] == 2'd3 && cost_id[3:2] != 2'd2) begin
        issue_centre_x <= winner_x;
        issue_centre_y <= winner_y;
      end
      if (first_cost) begin
        descent_tag <= issue_tag;
        descent_mv_x <= issue_mv_x;
        descent_mv_y <= issue_mv_y;
        descent_slot <= issue_slot;
        descent_parity <= issue_parity;
      end
    end
    if (advance) begin
      issue_centre_x <= 4'sd0;
      issue_centre_y <= 4'sd0;
    end
  end

  // Form the result one cycle after the last cost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= cost_valid && cost_id == LAST_ID;
    end
  end

  assign finish_mv_x = {descent_mv_x, 3'b000} + RES_MV_W'(best_x);
  assign finish_mv_y = {descent_mv_y, 3'b000} + RES_MV_W'(best_y);
  assign output_free = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (finish && !output_free) begin
        pending_valid <= 1'b1;
      end else if (pending_valid && output_free) begin
        pending_valid <= 1'b0;
      end
      if (finish || pending_valid) begin
        res_valid <= res_valid || output_free;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish && !output_free) begin
      pending_tag <= descent_tag;
      pending_mv_x <= finish_mv_x;
      pending_mv_y <= finish_mv_y;
      pending_cost <= best_cost;
    end
    if (finish && output_free) begin
      res_tag <= descent_tag;
      res_mv_x <= finish_mv_x;
      res_mv_y <= finish_mv_y;
      res_cost <= best_cost;
    end else if (pending_valid && output_free) begin
      res_tag <= pending_tag;
      res_mv_x <= pending_mv_x;
      res_mv_y <= pending_mv_y;
      res_cost <= pending_cost;
    end
  end

  // Release the slot after the last fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_valid <= 1'b0;
    end else begin
      slot_free_valid <= fetch_last && fetch_id == LAST_ID;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_last && fetch_id == LAST_ID) begin
      slot_free_id <= descent_slot;
    end
  end

  // Track the order of fetches and costs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_cost_id <= '0;
      expected_fetch_id <= '0;
    end else begin
      if (cost_valid) begin
        expected_cost_id <= cost_id == LAST_ID ? 4'd0 : cost_id + 4'd1;
      end
      if (fetch_first) begin
        expected_fetch_id <= fetch_id == LAST_ID ? 4'd0 : fetch_id + 4'd1;
      end
    end
  end

  // Hold the checks off until the first reset edge
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check order of fetches and costs
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (cost_valid) begin
        assert (cost_id == expected_cost_id);
        assert (!(finish && pending_valid));
      end
      if (fetch_first) begin
        assert (fetch_id == expected_fetch_id);
      end
      if (cost_valid && cost_id[1:0] == 2'd3 && cost_id[3:2] != 2'd2) begin
        assert (issue_active && issue_index == cost_id + 4'd1);
      end
      if (prepare) begin
        assert (!x_busy && !y_busy);
      end
      if (x_done) begin
        assert (y_done);
      end
    end
  end

endmodule
