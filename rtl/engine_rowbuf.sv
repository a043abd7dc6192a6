// Intermediate row buffer
module engine_rowbuf #(
    parameter int LANES = 4,
    parameter int ROWS = 16
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,

    input  logic [LANES-1:0]                 in_valid,
    input  logic signed [LANES-1:0][13:0]    in_value,
    input  logic [LANES-1:0][2:0]            in_column,
    input  logic [LANES-1:0][6:0]            in_row,

    output logic [9:0]                       written_samples,

    input  logic                             read_valid,
    input  logic [6:0]                       read_row,
    input  logic [1:0]                       read_pair,
    output logic signed [1:0][7:0][13:0]     read_taps,

    input  logic                             release_valid,
    input  logic [6:0]                       release_row,
    output logic [6:0]                       released_rows
);

  // Entry g mod ROWS holds global row g, so ROWS must be a power of two
  localparam int ENTRY_W = (ROWS <= 8) ? 3 : (ROWS <= 16) ? 4 : 5;

  logic signed [13:0] storage [ROWS][8];
  logic [ROWS-1:0][7:0] entry_write;

  logic [7:0]               column_write;
  logic signed [7:0][13:0]  column_value;
  logic [7:0][6:0]          column_row;
  logic [9:0]               written_next;
  logic signed [13:0]       pair_value [ROWS][2];
  logic [ENTRY_W-1:0]       read_entry;
  logic signed [9:0]        written_margin;

  // Steer each lane to its column
  always_comb begin
    column_write = '0;
    column_value = '0;
    column_row = '0;
    for (int c = 0; c < 8; c++) begin
      for (int j = 0; j < LANES; j++) begin
        if (in_valid[j] && in_column[j] == 3'(c)) begin
          column_write[c] = 1'b1;
          column_value[c] = column_value[c] | in_value[j];
          column_row[c] = column_row[c] | in_row[j];
        end
      end
    end
  end

  // Write the rows, each column of an entry behind its own clock gate
  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      for (int c = 0; c < 8; c++) begin
        entry_write[e][c] = column_write[c] && column_row[c][ENTRY_W-1:0] == ENTRY_W'(e);
      end
    end
  end

  for (genvar e = 0; e < ROWS; e++) begin : g_entry
    for (genvar c = 0; c < 8; c++) begin : g_column
      logic               gated_clk;
      logic signed [13:0] value;

      cell_clock_gate u_gate (
          .clk(clk),
          .enable(entry_write[e][c]),
          .test_enable(scan_en),
          .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= column_value[c];
      end

      assign storage[e][c] = value;
    end
  end

  // Advance the count of written samples to the last lane written
  always_comb begin
    written_next = written_samples;
    for (int j = 0; j < LANES; j++) begin
      if (in_valid[j]) begin
        written_next = {in_row[j], in_column[j]} + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_samples <= '0;
      released_rows <= '0;
    end else begin
      written_samples <= written_next;
      if (release_valid) begin
        released_rows <= release_row;
      end
    end
  end

  // Read eight rows of one column pair for the vertical filter
  assign read_entry = read_row[ENTRY_W-1:0];

  always_comb begin
    for (int e = 0; e < ROWS; e++) begin
      for (int l = 0; l < 2; l++) begin
        pair_value[e][l] = storage[e][{read_pair, 1'(l)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int l = 0; l < 2; l++) begin
        for (int t = 0; t < 8; t++) begin
          read_taps[l][t] <= pair_value[ENTRY_W'(read_entry + ENTRY_W'(t))][l];
        end
      end
    end
  end

  // Check that no row is overwritten or read outside its credit
  logic write_outside_credit;

  assign written_margin = written_samples - {read_row + 7'd7, read_pair, 1'b1} - 10'd1;

  always_comb begin
    write_outside_credit = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (column_write[c] && 7'(column_row[c] - released_rows) >= 7'(ROWS)) begin
        write_outside_credit = 1'b1;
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

  always_ff @(posedge clk) begin
    rows_power_of_two: assert (ROWS == (1 << ENTRY_W));
    if (rst_n && reset_seen) begin
      write_within_credit: assert (!write_outside_credit);
      if (read_valid) begin
        read_not_released: assert (7'(read_row - released_rows) < 7'(ROWS));
        read_rows_written: assert (written_margin >= 0);
      end
    end
  end

endmodule
