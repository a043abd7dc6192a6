// Source memory with one stuck-at-1 bit
module fakeram7_128x64 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [6:0]   addr_in,
    input  logic [63:0]  wd_in,
    output logic [63:0]  rd_out
);

  localparam logic [6:0] STUCK_ADDRESS = 7'd0;
  localparam int STUCK_BIT = 0;

  logic [63:0] mem [0:127];

  // Write with the stuck cell forced high, or read
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (addr_in == STUCK_ADDRESS) begin
          mem[addr_in][STUCK_BIT] <= 1'b1;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
