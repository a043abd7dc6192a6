// Register file
module top_regs (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              reg_req,
    input  logic              reg_write,
    input  logic [7:0]        reg_addr,
    input  logic [31:0]       reg_wdata,
    output logic              reg_ack,
    output logic [31:0]       reg_rdata,
    output logic              flush_command,
    input  logic              flush_pending,
    input  logic              status_configured,
    input  logic              status_flushing,
    input  logic              status_bist_busy,
    input  logic [15:0]       status_axi_errors,
    input  logic [15:0]       status_axi_unexpected,
    output logic [6:0][39:0]  config_base,
    output logic [6:0][31:0]  config_pitch,
    output logic [6:0][12:0]  config_width,
    output logic [6:0][12:0]  config_height,
    output logic [6:0][15:0]  config_x_scale,
    output logic [6:0][15:0]  config_y_scale
);

  localparam logic [31:0] ID_VALUE = 32'h4246_4D45;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_AXI_ERRORS = 8'h03;
  localparam int REFERENCES = 7;

  logic [6:0][23:0] base_low;
  logic [6:0][7:0]  base_high;
  logic [6:0][23:0] pitch;
  logic [6:0][12:0] width;
  logic [6:0][12:0] height;
  logic [6:0][15:0] x_scale;
  logic [6:0][15:0] y_scale;

  logic        ack_pending;
  logic [31:0] read_data;
  logic        reference_hit;
  logic [2:0]  reference;
  logic [2:0]  field;
  logic        accept;
  logic        write_held;
  logic        access_done;
  logic [31:0] read_value;
  logic [31:0] reference_value;

  // Decode the reference block
  // Reference k occupies word addresses 0x10 + 8k to 0x14 + 8k.
  assign reference = 3'(reg_addr[7:3] - 5'd2);
  assign field = reg_addr[2:0];
  assign reference_hit = reg_addr[7:3] >= 5'd2 && reg_addr[7:3] <= 5'd8 && field <= 3'd4;

  // Accept a request once per acknowledge
  assign accept = reg_req && !ack_pending;

  // Hold reference writes while a flush copy is in flight
  // The core samples these registers as a held bundle until the copy is
  // acknowledged, so a write is acknowledged only after that.
  assign write_held = reg_write && reference_hit && flush_pending;
  assign access_done = accept && !write_held;

  assign flush_command = access_done && reg_write && reg_addr == ADDR_CONTROL && reg_wdata[0];

  // Read multiplexer
  always_comb begin
    case (field)
      3'd0: reference_value = {base_low[reference], 8'd0};
      3'd1: reference_value = {24'd0, base_high[reference]};
      3'd2: reference_value = {pitch[reference], 8'd0};
      3'd3: reference_value = {3'd0, height[reference], 3'd0, width[reference]};
      3'd4: reference_value = {y_scale[reference], x_scale[reference]};
      default: reference_value = 32'd0;
    endcase
  end

  always_comb begin
    if (reference_hit) begin
      read_value = reference_value;
    end else begin
      case (reg_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = {29'd0, status_bist_busy, status_flushing, status_configured};
        ADDR_AXI_ERRORS: read_value = {status_axi_unexpected, status_axi_errors};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ack_pending <= access_done;
      if (access_done) begin
        read_data <= reg_write ? 32'd0 : read_value;
      end
    end
  end

  // Mask the acknowledge in the first reset cycle
  // The acknowledge flop can be set by the edge that also asserts the reset,
  // so the output is gated to keep reg_ack low for the whole reset.
  assign reg_ack = ack_pending && rst_n;
  assign reg_rdata = read_data;

  // Reference registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_low <= '0;
      base_high <= '0;
      pitch <= '0;
      width <= '0;
      height <= '0;
      x_scale <= '0;
      y_scale <= '0;
    end else if (access_done && reg_write && reference_hit) begin
      case (field)
        3'd0: base_low[reference] <= reg_wdata[31:8];
        3'd1: base_high[reference] <= reg_wdata[7:0];
        3'd2: pitch[reference] <= reg_wdata[31:8];
        3'd3: begin
          width[reference] <= reg_wdata[12:0];
          height[reference] <= reg_wdata[28:16];
        end
        3'd4: begin
          x_scale[reference] <= reg_wdata[15:0];
          y_scale[reference] <= reg_wdata[31:16];
        end
        default: ;
      endcase
    end
  end

  // Configuration bundle for the core
  always_comb begin
    for (int k = 0; k < REFERENCES; k++) begin
      config_base[k] = {base_high[k], base_low[k], 8'd0};
      config_pitch[k] = {pitch[k], 8'd0};
      config_width[k] = width[k];
      config_height[k] = height[k];
      config_x_scale[k] = x_scale[k];
      config_y_scale[k] = y_scale[k];
    end
  end

endmodule
