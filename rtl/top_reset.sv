// Reset synchronizers
module top_reset (
    input  logic clk,
    input  logic reg_clk_tree,
    input  logic tck_tree,
    input  logic scan_mode,
    input  logic rst_n,
    input  logic reg_rst_n,
    input  logic trst_n,
    output logic core_rst_n,
    output logic reg_rst_n_sync,
    output logic tap_rst_n,
    output logic reg_rst_n_core,
    output logic trst_n_core
);

  logic core_reset_level;
  logic reg_reset_level;
  logic tap_reset_level;
  logic reg_reset_core_level;
  logic tap_reset_core_level;

  // Synchronize each reset in its own domain
  cell_sync u_core_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(rst_n),
      .data_out(core_reset_level)
  );

  cell_sync u_reg_sync (
      .clk(reg_clk_tree),
      .rst_n(1'b1),
      .data_in(reg_rst_n),
      .data_out(reg_reset_level)
  );

  cell_sync u_tap_sync (
      .clk(tck_tree),
      .rst_n(1'b1),
      .data_in(trst_n),
      .data_out(tap_reset_level)
  );

  // Core views of the slow resets
  // These are taken from the pins, not from the slow domains' synchronizers.
  // The core then sees a slow reset at least one slow cycle before any flop
  // of that domain changes, and releases it before that domain leaves reset.
  cell_sync u_reg_core_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(reg_rst_n),
      .data_out(reg_reset_core_level)
  );

  cell_sync u_tap_core_sync (
      .clk(clk),
      .rst_n(1'b1),
      .data_in(trst_n),
      .data_out(tap_reset_core_level)
  );

  // Hand the resets to the tester in scan mode
  assign core_rst_n = scan_mode ? rst_n : core_reset_level;
  assign reg_rst_n_sync = scan_mode ? reg_rst_n : reg_reset_level;
  assign tap_rst_n = scan_mode ? trst_n : tap_reset_level;
  assign reg_rst_n_core = scan_mode ? reg_rst_n : reg_reset_core_level;
  assign trst_n_core = scan_mode ? trst_n : tap_reset_core_level;

endmodule
