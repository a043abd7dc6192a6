// Window bank wrapper with the memory BIST port
module sram_1r1w_128x64 (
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

  logic       ren;
  logic       wen;
  logic [6:0] raddr;
  logic [6:0] waddr;
  logic [63:0] wdata;

  // Select the BIST controller's access
  assign ren = bist_active ? bist_read_enable : read_enable;
  assign wen = bist_active ? bist_write_enable : write_enable;
  assign raddr = bist_active ? bist_address : read_address;
  assign waddr = bist_active ? bist_address : write_address;
  assign wdata = bist_active ? bist_write_data : write_data;

  fakeregfile_128x64 u_macro (
      .rclk(clk),
      .wclk(clk),
      .ren_in(ren),
      .wen_in(wen),
      .raddr_in(raddr),
      .waddr_in(waddr),
      .wdata_in(wdata),
      .wmask_in({64{1'b1}}),
      .rdata_out(read_data)
  );

endmodule
