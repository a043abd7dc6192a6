// Horizontal 8-tap filter lanes
module engine_hfilt #(
    parameter int LANES = 4
) (
    input  logic                              clk,
    input  logic                              rst_n,
    input  logic                              scan_en,

    input  logic [LANES-1:0]                  tap_valid,
    input  logic [LANES-1:0][7:0][7:0]        tap_sample,
    input  logic signed [LANES-1:0][7:0][8:0] tap_coef,
    input  logic [LANES-1:0][2:0]             tap_column,
    input  logic [LANES-1:0][6:0]             tap_row,

    output logic [LANES-1:0]                  out_valid,
    output logic signed [LANES-1:0][13:0]     out_value,
    output logic [LANES-1:0][2:0]             out_column,
    output logic [LANES-1:0][6:0]             out_row
);

  // Every coefficient is even, so the products use half of it and the
  // rounding Round2(sum, 3) becomes (half_sum + 2) >> 2. Half coefficients
  // of the eight taps span -2..0, -1..6, -12..14, 4..64, 0..63, -12..14,
  // -1..6 and -2..0 over the three filters, which sets each tap's width.
  function automatic int half_width(input int tap);
    case (tap)
      0, 7: return 2;
      1, 6: return 4;
      2, 5: return 5;
      3: return 8;
      default: return 7;
    endcase
  endfunction

  logic signed [LANES-1:0][7:0][15:0] product;
  logic [LANES-1:0][7:0]              coefficient_wide;
  logic signed [LANES-1:0][17:0]      partial_low;
  logic signed [LANES-1:0][17:0]      partial_high;
  logic [LANES-1:0]                   valid_1;
  logic [LANES-1:0][2:0]              column_1;
  logic [LANES-1:0][6:0]              row_1;

  // Multiply, and add the two halves of the taps, each stage of a lane
  // clocked only when the lane holds a sample
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic               product_clk;
    logic               partial_clk;
    logic signed [17:0] low_q;
    logic signed [17:0] high_q;
    logic [2:0]         column_tag;
    logic [6:0]         row_tag;
    logic [2:0]         column_q;
    logic [6:0]         row_q;

    cell_clock_gate u_product_gate (
        .clk(clk),
        .enable(tap_valid[j]),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    cell_clock_gate u_partial_gate (
        .clk(clk),
        .enable(valid_1[j]),
        .test_enable(scan_en),
        .gated_clk(partial_clk)
    );

    for (genvar t = 0; t < 8; t++) begin : g_tap
      logic signed [half_width(t)-1:0] half;
      logic signed [15:0]              product_q;

      assign half = tap_coef[j][t][half_width(t):1];
      assign coefficient_wide[j][t] = tap_coef[j][t][8:1] != 8'(half);

      always_ff @(posedge product_clk) begin
        product_q <= 16'($signed({1'b0, tap_sample[j][t]})) * 16'(half);
      end

      assign product[j][t] = product_q;
    end

    always_ff @(posedge product_clk) begin
      column_tag <= tap_column[j];
      row_tag <= tap_row[j];
    end

    assign column_1[j] = column_tag;
    assign row_1[j] = row_tag;

    always_ff @(posedge partial_clk) begin
      low_q <= 18'($signed(product[j][0])) + 18'($signed(product[j][1])) + 18'($signed(product[j][2])) + 18'($signed(product[j][3])) + 18'sd2;
      high_q <= 18'($signed(product[j][4])) + 18'($signed(product[j][5])) + 18'($signed(product[j][6])) + 18'($signed(product[j][7]));
      column_q <= column_1[j];
      row_q <= row_1[j];
    end

    assign partial_low[j] = low_q;
    assign partial_high[j] = high_q;
    assign out_column[j] = column_q;
    assign out_row[j] = row_q;
  end

  // Final sum and rounding, written straight into the row buffer
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic signed [17:0] total;
      total = $signed(partial_low[j]) + $signed(partial_high[j]);
      out_value[j] = 14'(total >>> 2);
    end
  end

  // Lane tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= '0;
      out_valid <= '0;
    end else begin
      valid_1 <= tap_valid;
      out_valid <= valid_1;
    end
  end

  // Check the coefficient parity and width
  logic odd_coefficient;
  logic wide_coefficient;

  always_comb begin
    odd_coefficient = 1'b0;
    wide_coefficient = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < 8; t++) begin
        odd_coefficient = odd_coefficient | (tap_valid[j] & tap_coef[j][t][0]);
        wide_coefficient = wide_coefficient | (tap_valid[j] & coefficient_wide[j][t]);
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
    if (rst_n && reset_seen) begin
      coefficients_even: assert (!odd_coefficient);
      coefficients_in_range: assert (!wide_coefficient);
    end
  end

endmodule
