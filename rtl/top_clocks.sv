// Scan clock muxes
module top_clocks (
    input  logic clk,
    input  logic reg_clk,
    input  logic tck,
    input  logic scan_mode,
    output logic reg_clk_tree,
    output logic tck_tree
);

  cell_clock_mux u_reg_clk_mux (
      .functional_clk(reg_clk),
      .scan_clk(clk),
      .scan_mode(scan_mode),
      .clk_out(reg_clk_tree)
  );

  cell_clock_mux u_tck_mux (
      .functional_clk(tck),
      .scan_clk(clk),
      .scan_mode(scan_mode),
      .clk_out(tck_tree)
  );

endmodule
