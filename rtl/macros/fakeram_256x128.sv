// Cache memory model, 256 x 128 single port
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0]  wd_in,
    output logic [127:0]  rd_out
);

  logic [127:0] mem [0:255];

  // Test hook: +stuck_macro=TEXT sticks data bit 0 at 1 in every macro whose path contains TEXT
  string stuck_text;
  logic stuck_bit0;

  function automatic logic path_contains(input string path, input string text);
    if (text.len() == 0 || text.len() > path.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_bit0 = 1'b0;
    if ($value$plusargs("stuck_macro=%s", stuck_text)) begin
      stuck_bit0 = path_contains($sformatf("%m"), stuck_text);
    end
  end

  // Write, or read; a write leaves the output unknown
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | {{($bits(wd_in) - 1){1'b0}}, stuck_bit0};
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
