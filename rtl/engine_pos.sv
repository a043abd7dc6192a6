// Scaled start position table
module engine_pos
  import fme_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    input  logic                       prepare,
    input  logic                       prepare_buffer,
    input  logic [POS_W-1:0]           position,
    input  logic signed [MV_W-1:0]     mv,
    input  logic [SCALE_W-1:0]         scale,
    input  logic signed [ORIGIN_W-1:0] origin,
    output logic                       busy,
    output logic                       done,

    input  logic                       read_buffer,
    input  logic [3:0]                 read_index,
    output logic signed [START_W-1:0]  read_start,
    output logic [STEP_W-1:0]          read_step
);

  localparam int ENTRIES = 15;
  localparam int WIDE_W = 36;
  localparam int HALF_W = 18;
  localparam int HIGH_W = START_W + 8 - HALF_W;

  // Fold the rounding bias, the +32 and the -2^17 of the scaling process into one constant. Its low
  // half is 139391 and its high half is ~origin, so it needs no adder.
  localparam logic [HALF_W-1:0] OFFSET_LOW = 18'd139391;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    POST_LOW,
    POST_HIGH,
    GENERATE,
    DRAIN
  } state_t;

  state_t state;
  logic [3:0] count;
  logic buffer;

  logic signed [14:0] displaced;
  logic signed [18:0] multiplicand;
  logic signed [19:0] product_high;
  logic [15:0] product_low;
  logic signed [20:0] partial_sum;
  logic [SCALE_W-1:0] scale_held;
  logic signed [ORIGIN_W-1:0] origin_held;

  logic [WIDE_W-1:0] product;
  logic [HALF_W:0] offset_low_sum;
  logic [HALF_W-1:0] base_low;
  logic [HALF_W-1:0] shifted_low;
  logic shifted_carry;
  logic base_borrow;
  logic [HALF_W-1:0] base_high;
  logic [HIGH_W-1:0] shifted_high;

  logic signed [19:0] term;
  logic [3:0] generate_index;

  logic stage1_valid;
  logic [3:0] stage1_index;
  logic [HALF_W:0] stage1_sign_low;
  logic [HALF_W:0] stage1_value_low;
  logic [HALF_W-1:0] stage1_term_high;

  logic stage2_valid;
  logic [3:0] stage2_index;
  logic stage2_nonnegative;
  logic [START_W+7:0] stage2_value;

  logic [HALF_W-1:0] sign_high_sum;
  logic [HIGH_W-1:0] value_high_sum;
  logic round_up;
  logic [START_W-1:0] rounded;

  logic signed [START_W-1:0] start_table [2][ENTRIES];
  logic [STEP_W-1:0] step_table [2];

  // Sequence one block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (prepare) begin
            state <= MULTIPLY;
            count <= '0;
          end
        end
        MULTIPLY: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= POST_LOW;
          end
        end
        POST_LOW: begin
          state <= POST_HIGH;
        end
        POST_HIGH: begin
          state <= GENERATE;
          count <= '0;
        end
        GENERATE: begin
          count <= count + 4'd1;
          if (count == 4'(ENTRIES - 1)) begin
            state <= DRAIN;
            count <= '0;
          end
        end
        DRAIN: begin
          count <= count + 4'd1;
          if (count == 4'd2) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Latch the block and form 16 * (position + mv) + 8
  assign displaced = $signed({2'b00, position}) + 15'(mv);

  always_ff @(posedge clk) begin
    if (state == IDLE && prepare) begin
      buffer <= prepare_buffer;
      scale_held <= scale;
      origin_held <= origin;
      multiplicand <= {displaced, 4'b1000};
      step_table[prepare_buffer] <= STEP_W'((17'(scale) + 17'd8) >> (REF_SCALE_SHIFT - SCALE_SUBPEL_BITS));
    end
  end

  // Multiply by the scale one bit per cycle, least significant bit first
  assign partial_sum = 21'(product_high) + (product_low[0] ? 21'(multiplicand) : 21'sd0);

  always_ff @(posedge clk) begin
    if (state == IDLE && prepare) begin
      product_high <= '0;
      product_low <= scale;
    end else if (state == MULTIPLY) begin
      product_high <= 20'(partial_sum >>> 1);
      product_low <= {partial_sum[0], product_low[15:1]};
    end
  end

  assign product = {product_high, product_low};

  // Form both bases in two halves
  assign offset_low_sum = {1'b0, product[HALF_W-1:0]} + {1'b0, OFFSET_LOW};

  always_ff @(posedge clk) begin
    if (state == POST_LOW) begin
      base_low <= {~product[17], product[16:0]};
      base_borrow <= ~product[17];
      shifted_low <= offset_low_sum[HALF_W-1:0];
      shifted_carry <= offset_low_sum[HALF_W];
    end
    if (state == POST_HIGH) begin
      base_high <= product[WIDE_W-1:HALF_W] - HALF_W'(base_borrow);
      shifted_high <= product[START_W+7:HALF_W] + {{(HIGH_W - ORIGIN_W){~origin_held[ORIGIN_W-1]}}, ~origin_held} + HIGH_W'(shifted_carry);
    end
  end

  // Step the term 2 * k * scale
  always_ff @(posedge clk) begin
    if (state == POST_HIGH) begin
      term <= 20'(($signed({4'b0000, scale_held}) <<< 1) - ($signed({4'b0000, scale_held}) <<< 4));
      generate_index <= '0;
    end else if (state == GENERATE) begin
      term <= term + $signed({3'b000, scale_held, 1'b0});
      generate_index <= generate_index + 4'd1;
    end
  end

  // Add the term, low half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= state == GENERATE;
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= generate_index;
    stage1_sign_low <= {1'b0, base_low} + {1'b0, term[HALF_W-1:0]};
    stage1_value_low <= {1'b0, shifted_low} + {1'b0, term[HALF_W-1:0]};
    stage1_term_high <= {{(HALF_W - 2){term[19]}}, term[19:HALF_W]};
  end

  // Add the term, high half
  assign sign_high_sum = base_high + stage1_term_high + HALF_W'(stage1_sign_low[HALF_W]);
  assign value_high_sum = shifted_high + stage1_term_high[HIGH_W-1:0] + HIGH_W'(stage1_value_low[HALF_W]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_index <= stage1_index;
    stage2_nonnegative <= ~sign_high_sum[HALF_W-1];
    stage2_value <= {value_high_sum, stage1_value_low[HALF_W-1:0]};
  end

  // Round half away from zero and store
  assign round_up = stage2_nonnegative && stage2_value[7:0] == 8'hff;
  assign rounded = stage2_value[START_W+7:8] + START_W'(round_up);

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      logic entry_clk;
      logic signed [START_W-1:0] entry_value;

      cell_clock_gate u_gate (
          .clk(clk),
          .enable(stage2_valid && buffer == half[0] && stage2_index == 4'(entry)),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= rounded;
      end

      assign start_table[half][entry] = entry_value;
    end
  end

  // Read the issue block's entry
  assign read_start = start_table[read_buffer][read_index];
  assign read_step = step_table[read_buffer];

endmodule
