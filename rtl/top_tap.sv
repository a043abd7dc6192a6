// IEEE 1149.1 TAP controller
module top_tap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        bist_request_toggle,
    input  logic [40:0] bist_status
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0BF2_E001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [40:0] data_shift;
  logic [40:0] data_shifted;
  logic [40:0] data_capture;
  logic [5:0]  data_msb;
  logic        status_done;

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // Qualify the BIST status with the synchronized done bit
  // The fail bits are held in the core from before done rises until after
  // it falls, so they are stable whenever status_done reads 1.
  cell_sync u_done_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(bist_status[0]),
      .data_out(status_done)
  );

  // Select the data register
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        data_msb = 6'd31;
        data_capture = {9'd0, IDCODE_VALUE};
      end
      IR_BIST_STATUS: begin
        data_msb = 6'd40;
        data_capture = status_done ? {bist_status[40:1], 1'b1} : 41'd0;
      end
      IR_BIST_CONTROL, IR_BYPASS: begin
        data_msb = 6'd0;
        data_capture = 41'd0;
      end
      default: begin
        data_msb = 6'd0;
        data_capture = 41'd0;
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 41; i++) begin
      if (i == int'(data_msb)) begin
        data_shifted[i] = tdi;
      end else if (i < 40) begin
        data_shifted[i] = data_shift[i+1];
      end else begin
        data_shifted[i] = 1'b0;
      end
    end
  end

  // Data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_shift <= 41'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // Flip the request toggle on an update with 1
  // Only trst_n clears the toggle. Test-Logic-Reset reached through tms
  // leaves it alone, because the core would otherwise see an edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_request_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CONTROL && data_shift[0]) begin
      bist_request_toggle <= !bist_request_toggle;
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
