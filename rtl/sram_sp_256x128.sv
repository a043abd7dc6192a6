// Cache memory wrapper with the memory BIST port
module sram_sp_256x128 (
    input  logic         clk,
    input  logic         enable,
    input  logic         write,
    input  logic [7:0]   address,
    input  logic [127:0]  write_data,
    output logic [127:0]  read_data,
    input  logic         bist_active,
    input  logic         bist_enable,
    input  logic         bist_write,
    input  logic [7:0]   bist_address,
    input  logic [127:0]  bist_write_data
);

  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0]  wd;

  // Select the BIST controller's access
  assign ce = bist_active ? bist_enable : enable;
  assign we = bist_active ? bist_write : write;
  assign addr = bist_active ? bist_address : address;
  assign wd = bist_active ? bist_write_data : write_data;

  fakeram_256x128 u_macro (
      .clk(clk),
      .ce_in(ce),
      .we_in(we),
      .addr_in(addr),
      .wd_in(wd),
      .rd_out(read_data)
  );

endmodule
