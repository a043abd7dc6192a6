// Window bank with one stuck bit
module faulty_bank_128x64 #(
    parameter int STUCK_ADDRESS = 0,
    parameter int STUCK_BIT = 0,
    parameter logic STUCK_VALUE = 1'b0
) (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        bist_active,
    input  logic        bist_read_enable,
    input  logic        bist_write_enable,
    input  logic [6:0]  bist_address,
    input  logic [63:0] bist_write_data
);

  logic [63:0] memory [0:127];
  logic ren;
  logic wen;
  logic [6:0] raddr;
  logic [6:0] waddr;
  logic [63:0] wdata;

  assign ren = bist_active ? bist_read_enable : read_enable;
  assign wen = bist_active ? bist_write_enable : write_enable;
  assign raddr = bist_active ? bist_address : read_address;
  assign waddr = bist_active ? bist_address : write_address;
  assign wdata = bist_active ? bist_write_data : write_data;

  // Write, then force the stuck cell
  always_ff @(posedge clk) begin
    if (wen) begin
      memory[waddr] <= wdata;
      if (int'(waddr) == STUCK_ADDRESS) begin
        memory[waddr][STUCK_BIT] <= STUCK_VALUE;
      end
    end
  end

  // Read, unknown when the same word is written on this edge
  always_ff @(posedge clk) begin
    if (ren) begin
      if (wen && waddr == raddr) begin
        read_data <= 'x;
      end else begin
        read_data <= memory[raddr];
      end
    end
  end

endmodule
