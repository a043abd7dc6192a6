// March C- controller for the engine macros
module engine_mbist (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             bist_start,
    output logic             bist_done,
    output logic [8:0]       bist_fail,

    output logic             bist_active,
    output logic             bist_read_enable,
    output logic             bist_write_enable,
    output logic [6:0]       bist_address,
    output logic [63:0]      bist_write_data,

    input  logic [7:0][63:0] bist_window_data,
    input  logic [63:0]      bist_source_data
);

  localparam int MACROS = 9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [63:0] CHECKERBOARD = 64'h5555_5555_5555_5555;

  logic running;
  logic pass;
  logic [2:0] element;
  logic [6:0] address;
  logic phase;
  logic descending;
  logic two_operations;
  logic operation_read;
  logic operation_value;
  logic last_address;
  logic last_operation;
  logic [2:0] flush;
  logic [63:0] background;

  logic compare_valid;
  logic [63:0] compare_expected;
  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0][7:0] byte_mismatch;
  logic check_valid;
  logic [MACROS-1:0] macro_fail;

  // Decode the March element
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    two_operations = element != 3'd0 && element != LAST_ELEMENT;
    operation_read = element != 3'd0 && !phase;
    case (element)
      3'd0: operation_value = 1'b0;
      3'd1: operation_value = phase;
      3'd2: operation_value = !phase;
      3'd3: operation_value = phase;
      3'd4: operation_value = !phase;
      default: operation_value = 1'b0;
    endcase
    last_address = descending ? address == 7'd0 : address == 7'd127;
    last_operation = !two_operations || phase;
  end

  // Use solid data in the first pass and a checkerboard in the second
  assign background = pass ? CHECKERBOARD ^ {64{address[0]}} : 64'd0;

  // Step through both passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      flush <= '0;
      bist_active <= 1'b0;
      bist_done <= 1'b0;
    end else if (bist_start && !bist_active) begin
      running <= 1'b1;
      pass <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      flush <= '0;
      bist_active <= 1'b1;
      bist_done <= 1'b0;
    end else if (running) begin
      phase <= two_operations && !phase;
      if (last_operation) begin
        if (!last_address) begin
          address <= descending ? address - 7'd1 : address + 7'd1;
        end else if (element != LAST_ELEMENT) begin
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 7'd127 : 7'd0;
        end else if (!pass) begin
          pass <= 1'b1;
          element <= '0;
          address <= '0;
        end else begin
          running <= 1'b0;
        end
      end
    end else if (bist_active) begin
      flush <= flush + 3'd1;
      if (flush == 3'd3) begin
        bist_active <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // Drive the shared bus from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_enable <= 1'b0;
      bist_write_enable <= 1'b0;
    end else begin
      bist_read_enable <= running && operation_read;
      bist_write_enable <= running && !operation_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_write_data <= background ^ {64{operation_value}};
  end

  // Compare each read one cycle after the macros take it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      compare_valid <= bist_read_enable;
      check_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_expected <= bist_write_data;
  end

  assign read_data = {bist_source_data, bist_window_data};

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [63:0] difference;

    assign difference = read_data[macro] ^ compare_expected;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        byte_mismatch[macro][lane] <= |difference[8 * lane +: 8];
      end
    end

    assign macro_fail[macro] = |byte_mismatch[macro];
  end

  // Keep a failing macro flagged until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (bist_start && !bist_active) begin
      bist_fail <= '0;
    end else if (check_valid) begin
      bist_fail <= bist_fail | macro_fail;
    end
  end

endmodule
