// Vertical 8-tap filter, two lanes
module engine_vfilt
  import fme_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    input  logic                          desc_valid,
    input  logic [9:0]                    desc_fraction_y,
    input  logic [STEP_W-1:0]             desc_step_y,
    input  logic [1:0]                    desc_filter_y,
    input  logic                          desc_source_set,
    input  logic [3:0]                    desc_id,
    input  logic [6:0]                    desc_first_row,

    input  logic [9:0]                    written_samples,
    output logic                          read_valid,
    output logic [6:0]                    read_row,
    output logic [1:0]                    read_pair,
    input  logic signed [1:0][7:0][13:0]  read_taps,
    output logic                          release_valid,
    output logic [6:0]                    release_row,

    output logic                          vertical_last,

    output logic                          out_valid,
    output logic [1:0][7:0]               out_pred,
    output logic [2:0]                    out_row,
    output logic [1:0]                    out_pair,
    output logic                          out_source_set,
    output logic [3:0]                    out_id,
    output logic                          out_first,
    output logic                          out_last
);

  // Candidate descriptor
  typedef struct packed {
    logic [9:0]          fraction_y;
    logic [STEP_W-1:0]   step_y;
    logic [1:0]          filter_y;
    logic                source_set;
    logic [3:0]          id;
    logic [6:0]          first_row;
  } descriptor_t;

  // Per-pair tags carried down the pipeline
  typedef struct packed {
    logic [2:0]  row;
    logic [1:0]  pair;
    logic        source_set;
    logic [3:0]  id;
    logic        first;
    logic        last;
  } tag_t;

  localparam int QUEUE = 4;

  descriptor_t         queue [QUEUE];
  logic [2:0]          queue_count;
  descriptor_t         incoming;
  logic [STEP_W-1:0]   current_step_y;
  logic [1:0]          current_filter_y;
  logic                current_source_set;
  logic [3:0]          current_id;
  logic [6:0]          current_first_row;
  logic                current_valid;
  logic [14:0]         position;
  logic [14:0]         position_next;
  logic [2:0]          output_row;
  logic [1:0]          pair;
  logic [4:0]          row_offset;
  logic [9:0]          needed_samples;
  logic signed [9:0]   written_margin;
  logic                ready;
  logic                issue;
  logic                row_done;
  logic                candidate_done;
  logic                load;
  logic                pop;
  // Half coefficient widths of the taps, as in the horizontal filter
  function automatic int half_width(input int tap);
    case (tap)
      0, 7: return 2;
      1, 6: return 4;
      2, 5: return 5;
      3: return 8;
      default: return 7;
    endcase
  endfunction

  logic signed [7:0][8:0] coef;
  logic [7:0][7:0]        half_1;
  tag_t                tag;
  tag_t                tag_1;
  tag_t                tag_2;
  tag_t                tag_3;
  logic                valid_1;
  logic                valid_2;
  logic                valid_3;
  logic                issue_clk;
  logic                product_clk;
  logic                partial_clk;
  logic                output_clk;
  logic signed [1:0][7:0][21:0] product;
  logic signed [1:0][23:0]      partial_low;
  logic signed [1:0][23:0]      partial_high;

  function automatic logic [6:0] global_row(input logic [6:0] first_row, input logic [4:0] offset);
    return first_row + 7'(offset);
  endfunction

  // Queue candidates in fetch order
  assign incoming.fraction_y = desc_fraction_y;
  assign incoming.step_y = desc_step_y;
  assign incoming.filter_y = desc_filter_y;
  assign incoming.source_set = desc_source_set;
  assign incoming.id = desc_id;
  assign incoming.first_row = desc_first_row;

  assign load = queue_count != 3'd0 && (!current_valid || candidate_done);
  assign pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(desc_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE; k++) begin
      if (desc_valid && queue_count - 3'(pop) == 3'(k)) begin
        queue[k] <= incoming;
      end else if (pop && k < QUEUE - 1) begin
        queue[k] <= queue[k + 1];
      end
    end
  end

  // Wait until the last row that this pair needs has been written
  assign row_offset = position[14:10];
  assign needed_samples = {global_row(current_first_row, row_offset) + 7'd7, pair, 1'b1} + 10'd1;
  assign written_margin = written_samples - needed_samples;
  assign ready = current_valid && written_margin >= 0;
  assign issue = ready;
  assign row_done = pair == 2'd3;
  assign candidate_done = issue && row_done && output_row == 3'd7;
  assign position_next = position + 15'(current_step_y);

  // Read the eight rows of the pair
  assign read_valid = issue;
  assign read_row = global_row(current_first_row, row_offset);
  assign read_pair = pair;

  // Release the rows that no later output row uses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= issue && row_done;
    end
  end

  always_ff @(posedge clk) begin
    if (output_row == 3'd7) begin
      release_row <= global_row(current_first_row, row_offset + 5'd8);
    end else begin
      release_row <= global_row(current_first_row, position_next[14:10]);
    end
  end

  // Step through the pairs of each output row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      output_row <= '0;
      pair <= '0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        output_row <= '0;
        pair <= '0;
      end else if (candidate_done) begin
        current_valid <= 1'b0;
      end else if (issue) begin
        pair <= pair + 2'd1;
        if (row_done) begin
          output_row <= output_row + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_step_y <= queue[0].step_y;
      current_filter_y <= queue[0].filter_y;
      current_source_set <= queue[0].source_set;
      current_id <= queue[0].id;
      current_first_row <= queue[0].first_row;
      position <= 15'(queue[0].fraction_y);
    end else if (issue && row_done) begin
      position <= position_next;
    end
  end

  // Coefficients of the output row
  engine_coef u_coef (
      .filter(current_filter_y),
      .phase(position[9:6]),
      .coef(coef)
  );

  assign tag.row = output_row;
  assign tag.pair = pair;
  assign tag.source_set = current_source_set;
  assign tag.id = current_id;
  assign tag.first = output_row == 3'd0 && pair == 2'd0;
  assign tag.last = output_row == 3'd7 && pair == 2'd3;

  // Clock each pipeline stage only when it takes a pair
  cell_clock_gate u_issue_gate (
      .clk(clk),
      .enable(issue),
      .test_enable(scan_en),
      .gated_clk(issue_clk)
  );

  cell_clock_gate u_product_gate (
      .clk(clk),
      .enable(valid_1),
      .test_enable(scan_en),
      .gated_clk(product_clk)
  );

  cell_clock_gate u_partial_gate (
      .clk(clk),
      .enable(valid_2),
      .test_enable(scan_en),
      .gated_clk(partial_clk)
  );

  cell_clock_gate u_output_gate (
      .clk(clk),
      .enable(valid_3),
      .test_enable(scan_en),
      .gated_clk(output_clk)
  );

  // Register the issue beside the row buffer read
  always_ff @(posedge issue_clk) begin
    for (int t = 0; t < 8; t++) begin
      half_1[t] <= coef[t][8:1];
    end
    tag_1 <= tag;
  end

  // Multiply
  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar t = 0; t < 8; t++) begin : g_tap
      logic signed [half_width(t)-1:0] half;

      assign half = half_1[t][half_width(t)-1:0];

      always_ff @(posedge product_clk) begin
        product[l][t] <= 22'($signed(read_taps[l][t])) * 22'(half);
      end
    end
  end

  always_ff @(posedge product_clk) begin
    tag_2 <= tag_1;
  end

  // Add the two halves, with the rounding of Round2(sum, 11) on half coefficients
  always_ff @(posedge partial_clk) begin
    for (int l = 0; l < 2; l++) begin
      partial_low[l] <= 24'($signed(product[l][0])) + 24'($signed(product[l][1])) + 24'($signed(product[l][2])) + 24'($signed(product[l][3])) + 24'sd512;
      partial_high[l] <= 24'($signed(product[l][4])) + 24'($signed(product[l][5])) + 24'($signed(product[l][6])) + 24'($signed(product[l][7]));
    end
    tag_3 <= tag_2;
  end

  // Final sum, rounding and clipping
  always_ff @(posedge output_clk) begin
    for (int l = 0; l < 2; l++) begin
      logic signed [23:0] total;
      logic signed [13:0] rounded;
      total = $signed(partial_low[l]) + $signed(partial_high[l]);
      rounded = 14'(total >>> 10);
      if (rounded < 0) begin
        out_pred[l] <= 8'd0;
      end else if (rounded > 14'sd255) begin
        out_pred[l] <= 8'd255;
      end else begin
        out_pred[l] <= rounded[7:0];
      end
    end
    out_row <= tag_3.row;
    out_pair <= tag_3.pair;
    out_source_set <= tag_3.source_set;
    out_id <= tag_3.id;
    out_first <= tag_3.first;
    out_last <= tag_3.last;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      out_valid <= 1'b0;
      vertical_last <= 1'b0;
    end else begin
      valid_1 <= issue;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      out_valid <= valid_3;
      vertical_last <= candidate_done;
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

  // Check the descriptor queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && desc_valid) begin
      queue_not_full: assert (queue_count != 3'(QUEUE) || pop);
    end
  end

endmodule
