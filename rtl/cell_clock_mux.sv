// Scan clock mux wrapper
module cell_clock_mux (
    input  logic functional_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk_out
);

  // Drive the tree from the core clock in scan mode
  assign clk_out = scan_mode ? scan_clk : functional_clk;

endmodule
