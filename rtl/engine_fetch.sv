// Window fetch and bank addressing
module engine_fetch
  import fme_pkg::*;
#(
    parameter int LANES = 4,
    parameter int ROWS = 16
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,

    input  logic                         iss_valid,
    output logic                         iss_ready,
    input  logic signed [START_W-1:0]    iss_start_x,
    input  logic signed [START_W-1:0]    iss_start_y,
    input  logic [STEP_W-1:0]            iss_step_x,
    input  logic [STEP_W-1:0]            iss_step_y,
    input  logic [1:0]                   iss_filter_x,
    input  logic [1:0]                   iss_filter_y,
    input  logic [1:0]                   iss_slot,
    input  logic                         iss_source_set,
    input  logic [3:0]                   iss_id,

    output logic [7:0]                   bank_read_enable,
    output logic [7:0][6:0]              bank_read_address,

    output logic [LANES-1:0]             lane_valid,
    output logic [LANES-1:0][7:0]        lane_low_select,
    output logic [LANES-1:0][7:0]        lane_high_select,
    output logic [LANES-1:0][7:0]        lane_shift_select,
    output logic [LANES-1:0][2:0]        lane_column,
    output logic [LANES-1:0][6:0]        lane_row,
    output logic [LANES-1:0][3:0]        lane_phase,
    output logic [1:0]                   lane_filter,

    input  logic [6:0]                   released_rows,

    output logic                         desc_valid,
    output logic [9:0]                   desc_fraction_y,
    output logic [STEP_W-1:0]            desc_step_y,
    output logic [1:0]                   desc_filter_y,
    output logic                         desc_source_set,
    output logic [3:0]                   desc_id,
    output logic [6:0]                   desc_first_row,

    output logic                         fetch_first,
    output logic                         fetch_last,
    output logic [3:0]                   fetch_id
);

  // Candidate context, one held and one being fetched
  typedef struct packed {
    logic [7:0][5:0]     base;
    logic [7:0][3:0]     phase;
    logic [4:0]          rows;
    logic [1:0]          slot;
    logic [1:0]          filter_x;
    logic [9:0]          fraction_y;
    logic [STEP_W-1:0]   step_y;
    logic [1:0]          filter_y;
    logic                source_set;
    logic [3:0]          id;
  } context_t;

  context_t    issued;
  context_t    held;
  context_t    current;
  logic        held_valid;
  logic        current_valid;
  logic [4:0]  issued_slot_row;
  logic [4:0]  held_slot_row;

  logic [4:0]  row;
  logic [2:0]  column;
  logic [4:0]  slot_row;
  logic [6:0]  row_global;
  logic [6:0]  started_rows;

  logic        issue_accept;
  logic        current_free;
  logic        load_held;
  logic        load_issued;
  logic        held_clk;
  logic        current_clk;

  logic        start_row_a;
  logic        use_row_b;
  logic        row_b_exists;
  logic [1:0]  rows_needed;
  logic [6:0]  rows_in_flight;
  logic        credit_ok;
  logic        go;
  logic        wrap;
  logic        last_cycle;
  logic        first_cycle;

  logic [LANES-1:0]       in_row_b;
  logic [LANES-1:0]       valid;
  logic [LANES-1:0][2:0]  lane_col;
  logic [LANES-1:0][7:0]  low_select;
  logic [LANES-1:0][7:0]  high_select;
  logic [LANES-1:0][7:0]  shift_select;
  logic [7:0]             banks_row_a;
  logic [7:0]             banks_row_b;
  logic [15:0]            position [8];
  logic [4:0]             span_rows;

  // Prepare a context from the issue. Three samples are taken off so that
  // each base is the column of tap 0, and 16 bits hold the position because
  // the top keeps every read inside the slot.
  for (genvar c = 0; c < 8; c++) begin : g_position
    logic [15:0] start;
    logic [15:0] step_1;
    logic [15:0] step_2;
    logic [15:0] step_4;

    assign start = 16'(iss_start_x) - 16'd3072;
    assign step_1 = c[0] ? 16'(iss_step_x) : 16'd0;
    assign step_2 = c[1] ? 16'(iss_step_x) << 1 : 16'd0;
    assign step_4 = c[2] ? 16'(iss_step_x) << 2 : 16'd0;
    assign position[c] = start + step_1 + step_2 + step_4;
    assign issued.base[c] = position[c][15:10];
    assign issued.phase[c] = position[c][9:6];
  end

  assign span_rows = 5'((15'(iss_start_y[9:0]) + (15'(iss_step_y) << 3) - 15'(iss_step_y)) >> 10);
  assign issued_slot_row = iss_start_y[14:10] - 5'd3;

  assign issued.rows = span_rows + 5'd8;
  assign issued.slot = iss_slot;
  assign issued.filter_x = iss_filter_x;
  assign issued.fraction_y = iss_start_y[9:0];
  assign issued.step_y = iss_step_y;
  assign issued.filter_y = iss_filter_y;
  assign issued.source_set = iss_source_set;
  assign issued.id = iss_id;

  // Accept an issue while the held context is free
  assign iss_ready = !held_valid;
  assign issue_accept = iss_valid && iss_ready;
  assign current_free = !current_valid || (go && last_cycle);
  assign load_held = current_free && held_valid;
  assign load_issued = current_free && !held_valid && issue_accept;

  // Lane positions in the output stream
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] stream_column;
      stream_column = 4'(column) + 4'(j);
      in_row_b[j] = stream_column[3];
      lane_col[j] = stream_column[2:0];
    end
  end

  assign row_b_exists = row != current.rows - 5'd1;
  assign wrap = (4'(column) + 4'(LANES)) >= 4'd8;
  assign last_cycle = wrap && !row_b_exists;
  assign first_cycle = row == 5'd0 && column == 3'd0;

  // Take a row credit for every row that this cycle starts
  assign start_row_a = column == 3'd0;
  assign use_row_b = (|in_row_b) && row_b_exists;
  assign rows_needed = 2'(start_row_a) + 2'(use_row_b);
  assign rows_in_flight = started_rows + 7'(rows_needed) - released_rows;
  assign credit_ok = rows_in_flight <= 7'(ROWS);
  assign go = current_valid && credit_ok;

  // Bank and rotation selects for each lane
  always_comb begin
    banks_row_a = '0;
    banks_row_b = '0;
    for (int j = 0; j < LANES; j++) begin
      logic [5:0] base;
      logic       parity;
      logic [2:0] word_low;
      logic [2:0] word_high;
      logic [2:0] bank_low;
      logic [2:0] bank_high;

      valid[j] = go && (!in_row_b[j] || row_b_exists);
      base = current.base[lane_col[j]];
      parity = slot_row[0] ^ in_row_b[j];
      word_low = base[5:3];
      word_high = word_low + 3'd1;
      bank_low = {word_low[2] ^ parity, word_low[1:0]};
      bank_high = {word_high[2] ^ parity, word_high[1:0]};

      low_select[j] = '0;
      high_select[j] = '0;
      shift_select[j] = '0;
      low_select[j][bank_low] = valid[j];
      high_select[j][bank_high] = valid[j] && (base[2:0] != 3'd0);
      shift_select[j][base[2:0]] = 1'b1;

      if (in_row_b[j]) begin
        banks_row_b = banks_row_b | low_select[j] | high_select[j];
      end else begin
        banks_row_a = banks_row_a | low_select[j] | high_select[j];
      end
    end
  end

  // Drive the bank reads straight into the macros
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_read_enable[b] = banks_row_a[b] || banks_row_b[b];
      if (banks_row_b[b]) begin
        bank_read_address[b] = {current.slot, slot_row + 5'd1};
      end else begin
        bank_read_address[b] = {current.slot, slot_row};
      end
    end
  end

  // Contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (load_held) begin
        held_valid <= issue_accept;
      end else if (issue_accept && !load_issued) begin
        held_valid <= 1'b1;
      end
      if (current_free) begin
        current_valid <= held_valid || issue_accept;
      end
    end
  end

  cell_clock_gate u_held_gate (
      .clk(clk),
      .enable(issue_accept && !load_issued),
      .test_enable(scan_en),
      .gated_clk(held_clk)
  );

  cell_clock_gate u_current_gate (
      .clk(clk),
      .enable(load_held || load_issued),
      .test_enable(scan_en),
      .gated_clk(current_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= issued;
    held_slot_row <= issued_slot_row;
  end

  always_ff @(posedge current_clk) begin
    if (load_held) begin
      current <= held;
    end else begin
      current <= issued;
    end
  end

  // Stream position and row counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
      column <= '0;
      slot_row <= '0;
      row_global <= '0;
      started_rows <= '0;
    end else begin
      if (go) begin
        started_rows <= started_rows + 7'(rows_needed);
      end
      if (current_free) begin
        row <= '0;
        column <= '0;
        row_global <= started_rows + (go ? 7'(rows_needed) : 7'd0);
        if (load_held) begin
          slot_row <= held_slot_row;
        end else begin
          slot_row <= issued_slot_row;
        end
      end else if (go) begin
        column <= column + 3'(LANES);
        if (wrap) begin
          row <= row + 5'd1;
          slot_row <= slot_row + 5'd1;
          row_global <= row_global + 7'd1;
        end
      end
    end
  end

  // Lane selects and tags for the rotation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_low_select <= low_select;
    lane_high_select <= high_select;
    lane_shift_select <= shift_select;
    lane_filter <= current.filter_x;
    for (int j = 0; j < LANES; j++) begin
      lane_column[j] <= lane_col[j];
      lane_row[j] <= row_global + 7'(in_row_b[j]);
      lane_phase[j] <= current.phase[lane_col[j]];
    end
  end

  // Candidate events and the descriptor for the vertical filter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      fetch_first <= go && first_cycle;
      fetch_last <= go && last_cycle;
      desc_valid <= go && first_cycle;
    end
  end

  always_ff @(posedge clk) begin
    fetch_id <= current.id;
    desc_fraction_y <= current.fraction_y;
    desc_step_y <= current.step_y;
    desc_filter_y <= current.filter_y;
    desc_source_set <= current.source_set;
    desc_id <= current.id;
    desc_first_row <= row_global;
  end

`ifndef SYNTHESIS
  // Simulation checks; synthesis leaves them out, so that a change to a
  // check cannot change the netlist

  // Hold the checks off until the first reset edge
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the window bounds on the low 16 bits of each start, which hold
  // every position bit that the fetch uses. The header origins are sent
  // modulo 16384 samples, so the upper bits can carry a multiple of 2^24.
  logic [15:0] window_x;
  logic [15:0] window_y;

  assign window_x = 16'(iss_start_x);
  assign window_y = 16'(iss_start_y);

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && issue_accept) begin
      start_x_in_window: assert (window_x >= 16'd3072 && 32'(window_x) + 32'd7 * 32'(iss_step_x) < 32'd61440);
      start_y_in_window: assert (window_y >= 16'd3072 && 32'(window_y[15:10]) + 32'(issued.rows) <= 32'(SLOT_ROWS + 3));
    end

    // Check the bank skew
    if (rst_n && reset_seen && go) begin
      banks_conflict_free: assert ((banks_row_a & banks_row_b) == 8'd0);
    end
  end
`endif

endmodule
