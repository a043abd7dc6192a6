// Hadamard cost against the source block
module engine_satd (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              in_valid,
    input  logic [1:0][7:0]   in_pred,
    input  logic [2:0]        in_row,
    input  logic [1:0]        in_pair,
    input  logic              in_source_set,
    input  logic [3:0]        in_id,
    input  logic              in_first,
    input  logic              in_last,

    input  logic [511:0]      source_set0,
    input  logic [511:0]      source_set1,

    output logic              cost_valid,
    output logic [15:0]       cost_value,
    output logic [3:0]        cost_id
);

  logic [511:0]             source;
  logic [1:0][7:0]          source_sample;
  logic signed [9:0]        pair_sum;
  logic signed [9:0]        pair_difference;
  logic [2:0]               difference_row;
  logic [1:0]               difference_pair;
  logic                     difference_valid;
  logic                     difference_first;
  logic                     difference_last;
  logic [3:0]               difference_id;
  logic signed [14:0]       coefficient [8][8];
  logic                     block_done;
  logic [3:0]               block_id;
  logic [15:0][15:0]        group_sum;
  logic                     group_valid;
  logic [3:0]               group_id;
  logic [3:0][17:0]         quarter_sum;
  logic                     quarter_valid;
  logic [3:0]               quarter_id;
  logic                     coefficient_clk;
  logic                     group_clk;
  logic                     quarter_clk;
  logic                     cost_clk;

  // Clock the coefficient and sum registers only when they load
  cell_clock_gate u_coefficient_gate (
      .clk(clk),
      .enable(difference_valid),
      .test_enable(scan_en),
      .gated_clk(coefficient_clk)
  );

  cell_clock_gate u_group_gate (
      .clk(clk),
      .enable(block_done),
      .test_enable(scan_en),
      .gated_clk(group_clk)
  );

  cell_clock_gate u_quarter_gate (
      .clk(clk),
      .enable(group_valid),
      .test_enable(scan_en),
      .gated_clk(quarter_clk)
  );

  cell_clock_gate u_cost_gate (
      .clk(clk),
      .enable(quarter_valid),
      .test_enable(scan_en),
      .gated_clk(cost_clk)
  );

  function automatic logic parity3(input logic [2:0] value);
    return ^value;
  endfunction

  // Subtract the prediction and combine the pair
  assign source = in_source_set ? source_set1 : source_set0;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      source_sample[l] = source[{in_row, in_pair, 1'(l), 3'b000} +: 8];
    end
  end

  always_ff @(posedge clk) begin
    logic signed [8:0] left;
    logic signed [8:0] right;
    left = $signed({1'b0, source_sample[0]}) - $signed({1'b0, in_pred[0]});
    right = $signed({1'b0, source_sample[1]}) - $signed({1'b0, in_pred[1]});
    pair_sum <= 10'(left) + 10'(right);
    pair_difference <= 10'(left) - 10'(right);
    difference_row <= in_row;
    difference_pair <= in_pair;
    difference_first <= in_first;
    difference_last <= in_last;
    difference_id <= in_id;
  end

  // Accumulate the 2-D transform one sample pair at a time. Coefficient
  // (u, v) gains H(u, row) * H(v, column) * difference, with H the natural
  // order Hadamard matrix, H(a, b) = (-1)^popcount(a & b). The two columns
  // of a pair differ only in bit 0, so even v take the pair sum and odd v
  // the pair difference, both with the sign of the even column.
  always_ff @(posedge coefficient_clk) begin
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        logic               negate;
        logic signed [14:0] base;
        logic signed [14:0] term;
        negate = parity3(3'(u) & difference_row) ^ parity3(3'(v) & {difference_pair, 1'b0});
        base = difference_first ? 15'sd0 : coefficient[u][v];
        term = (v % 2 == 0) ? 15'(pair_sum) : 15'(pair_difference);
        coefficient[u][v] <= negate ? base - term : base + term;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      block_done <= 1'b0;
      group_valid <= 1'b0;
      quarter_valid <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      block_done <= difference_valid && difference_last;
      group_valid <= block_done;
      quarter_valid <= group_valid;
      cost_valid <= quarter_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_id <= difference_id;
    group_id <= block_id;
    quarter_id <= group_id;
    cost_id <= quarter_id;
  end

  // Sum the magnitudes in groups of four
  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] sum;
      sum = '0;
      for (int k = 0; k < 4; k++) begin
        logic signed [14:0] value;
        value = coefficient[g / 2][4 * (g % 2) + k];
        sum = sum + 16'(value < 0 ? -value : value);
      end
      group_sum[g] <= sum;
    end
  end

  always_ff @(posedge quarter_clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] <= 18'(group_sum[4 * q]) + 18'(group_sum[4 * q + 1]) + 18'(group_sum[4 * q + 2]) + 18'(group_sum[4 * q + 3]);
    end
  end

  // Normalize the total
  always_ff @(posedge cost_clk) begin
    logic [19:0] total;
    total = 20'(quarter_sum[0]) + 20'(quarter_sum[1]) + 20'(quarter_sum[2]) + 20'(quarter_sum[3]) + 20'd2;
    cost_value <= 16'(total >> 2);
  end

  // Hold the checks off until the first reset edge
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that the cost fits its field
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && quarter_valid) begin
      cost_in_range: assert (20'(quarter_sum[0]) + 20'(quarter_sum[1]) + 20'(quarter_sum[2]) + 20'(quarter_sum[3]) < 20'd262142);
    end
  end

endmodule
