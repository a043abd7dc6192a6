// Source block memory and register sets
module engine_source
  import fme_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 src_valid,
    output logic                 src_ready,
    input  logic [SLOT_W-1:0]    src_slot,
    input  logic [2:0]           src_row,
    input  logic [63:0]          src_data,

    input  logic                 load_request,
    input  logic [SLOT_W-1:0]    load_slot,
    input  logic                 load_set,
    output logic                 load_done,

    output logic [511:0]         source_set0,
    output logic [511:0]         source_set1,

    input  logic                 bist_active,
    input  logic                 bist_read_enable,
    input  logic                 bist_write_enable,
    input  logic [6:0]           bist_address,
    input  logic [63:0]          bist_write_data,
    output logic [63:0]          bist_read_data
);

  logic take;
  logic write_valid;
  logic write_valid_d;
  logic [6:0] write_address;
  logic [63:0] write_data;
  logic write_now;

  logic load_pending;
  logic [SLOT_W-1:0] pending_slot;
  logic pending_set;
  logic reading;
  logic [2:0] read_row;
  logic read_start;
  logic capture;
  logic [2:0] capture_row;
  logic capture_set;
  logic capture_last;

  logic memory_enable;
  logic [6:0] memory_address;
  logic [63:0] read_data;

  // Accept a source row into the one-entry write buffer
  assign take = src_valid && src_ready;
  assign write_valid_d = take || (write_valid && !write_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      src_ready <= !write_valid_d && !bist_active;
      write_valid <= write_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= {2'b00, src_slot, src_row};
      write_data <= src_data;
    end
  end

  // Start a load only with the write buffer empty, so a row taken with its header is written before it is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (load_request) begin
      load_pending <= 1'b1;
    end else if (read_start) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      pending_slot <= load_slot;
      pending_set <= load_set;
    end
  end

  assign read_start = load_pending && !reading && !write_valid && !bist_active;

  // Read eight rows ahead of any write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_row <= '0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_row <= '0;
    end else if (reading) begin
      read_row <= read_row + 3'd1;
      if (read_row == 3'd7) begin
        reading <= 1'b0;
      end
    end
  end

  assign write_now = write_valid && !reading && !bist_active;
  assign memory_enable = reading || write_now;
  assign memory_address = reading ? {2'b00, pending_slot, read_row} : write_address;

  sram_sp_128x64 u_memory (
      .clk(clk),
      .enable(memory_enable),
      .write(!reading),
      .address(memory_address),
      .write_data(write_data),
      .read_data(read_data),
      .bist_active(bist_active),
      .bist_enable(bist_read_enable || bist_write_enable),
      .bist_write(bist_write_enable),
      .bist_address(bist_address),
      .bist_write_data(bist_write_data)
  );

  assign bist_read_data = read_data;

  // Store each returned row in the block's register set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      load_done <= 1'b0;
    end else begin
      capture <= reading;
      load_done <= capture && capture_last;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= read_row;
    capture_set <= pending_set;
    capture_last <= read_row == 3'd7;
  end

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic row0_clk;
    logic row1_clk;
    logic [63:0] row0_value;
    logic [63:0] row1_value;

    cell_clock_gate u_gate0 (
        .clk(clk),
        .enable(capture && !capture_set && capture_row == 3'(row)),
        .test_enable(scan_en),
        .gated_clk(row0_clk)
    );

    cell_clock_gate u_gate1 (
        .clk(clk),
        .enable(capture && capture_set && capture_row == 3'(row)),
        .test_enable(scan_en),
        .gated_clk(row1_clk)
    );

    always_ff @(posedge row0_clk) begin
      row0_value <= read_data;
    end

    always_ff @(posedge row1_clk) begin
      row1_value <= read_data;
    end

    assign source_set0[64 * row +: 64] = row0_value;
    assign source_set1[64 * row +: 64] = row1_value;
  end

endmodule
