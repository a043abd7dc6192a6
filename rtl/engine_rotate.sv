// Bank rotation into the lane tap registers
module engine_rotate #(
    parameter int LANES = 4
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    input  logic [7:0][63:0]                bank_data,

    input  logic [LANES-1:0]                lane_valid,
    input  logic [LANES-1:0][7:0]           lane_low_select,
    input  logic [LANES-1:0][7:0]           lane_high_select,
    input  logic [LANES-1:0][7:0]           lane_shift_select,
    input  logic [LANES-1:0][2:0]           lane_column,
    input  logic [LANES-1:0][6:0]           lane_row,
    input  logic [LANES-1:0][3:0]           lane_phase,
    input  logic [1:0]                      lane_filter,

    output logic [LANES-1:0]                tap_valid,
    output logic [LANES-1:0][7:0][7:0]      tap_sample,
    output logic signed [LANES-1:0][7:0][8:0] tap_coef,
    output logic [LANES-1:0][2:0]           tap_column,
    output logic [LANES-1:0][6:0]           tap_row
);

  logic [LANES-1:0][127:0]   word_pair;
  logic [LANES-1:0][7:0][7:0] samples;
  logic signed [LANES-1:0][7:0][8:0] coef;

  // Pick the two words of each lane with one-hot bank selects
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      word_pair[j] = '0;
      for (int b = 0; b < 8; b++) begin
        word_pair[j][63:0] = word_pair[j][63:0] | (bank_data[b] & {64{lane_low_select[j][b]}});
        word_pair[j][127:64] = word_pair[j][127:64] | (bank_data[b] & {64{lane_high_select[j][b]}});
      end
    end
  end

  // Shift the pair by the sample offset within the low word
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int t = 0; t < 8; t++) begin
        samples[j][t] = '0;
        for (int s = 0; s < 8; s++) begin
          samples[j][t] = samples[j][t] | (word_pair[j][8 * (s + t) +: 8] & {8{lane_shift_select[j][s]}});
        end
      end
    end
  end

  // Look up each lane's coefficients beside the rotation
  for (genvar j = 0; j < LANES; j++) begin : g_coef
    engine_coef u_coef (
        .filter(lane_filter),
        .phase(lane_phase[j]),
        .coef(coef[j])
    );
  end

  // Tap registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= lane_valid;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_tap
    logic                   gated_clk;
    logic [7:0][7:0]        sample_q;
    logic signed [7:0][8:0] coef_q;
    logic [2:0]             column_q;
    logic [6:0]             row_q;

    cell_clock_gate u_gate (
        .clk(clk),
        .enable(lane_valid[j]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sample_q <= samples[j];
      coef_q <= coef[j];
      column_q <= lane_column[j];
      row_q <= lane_row[j];
    end

    assign tap_sample[j] = sample_q;
    assign tap_coef[j] = coef_q;
    assign tap_column[j] = column_q;
    assign tap_row[j] = row_q;
  end

endmodule
