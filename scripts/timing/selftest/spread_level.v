// Model spread test level
module spread_level (clk, reg_clk, reg_rst_n, scan_mode, scan_en, scan_in, d_in, reg_in, tdi, d_out, reg_ack, scan_out);
  input clk;
  input reg_clk;
  input reg_rst_n;
  input scan_mode;
  input scan_en;
  input scan_in;
  input d_in;
  input reg_in;
  input tdi;
  output d_out;
  output reg_ack;
  output scan_out;

  wire clk_leaf;
  wire scan_mode_n;
  wire scan_clk;
  wire reg_clk_tree;
  wire in_n;
  wire late_n;
  wire late_1;
  wire late_2;
  wire late_3;
  wire early_n;
  wire out_d;
  wire reg_q_n;
  wire sync_n;
  wire sync_q;
  wire reg_reset_n;
  wire ack;
  wire tdi_n;

  // Core clock, and the scan clock mux of the register clock
  BUFx4_ASAP7_75t_R u_clk_leaf (.A(clk), .Y(clk_leaf));
  INVx1_ASAP7_75t_R u_mode_n (.A(scan_mode), .Y(scan_mode_n));
  AND2x2_ASAP7_75t_R u_scan_clk (.A(scan_mode), .B(clk), .Y(scan_clk));
  AO21x1_ASAP7_75t_R u_reg_clk_mux (.A1(scan_mode_n), .A2(reg_clk), .B(scan_clk), .Y(reg_clk_tree));

  // Core registers, one output from a late and an early register
  SDFHx1_ASAP7_75t_R r_in (.CLK(clk_leaf), .D(d_in), .SE(scan_en), .SI(scan_in), .QN(in_n));
  DFFHQNx1_ASAP7_75t_R r_late (.CLK(clk_leaf), .D(in_n), .QN(late_n));
  BUFx2_ASAP7_75t_R u_late0 (.A(late_n), .Y(late_1));
  BUFx2_ASAP7_75t_R u_late1 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R u_late2 (.A(late_2), .Y(late_3));
  DFFHQNx1_ASAP7_75t_R r_early (.CLK(clk_leaf), .D(in_n), .QN(early_n));
  AND2x2_ASAP7_75t_R u_out (.A(late_3), .B(early_n), .Y(out_d));
  BUFx2_ASAP7_75t_R u_out_buf (.A(out_d), .Y(d_out));

  // Scan output, gated by the scan mode
  AND2x2_ASAP7_75t_R u_scan_out (.A(late_n), .B(scan_mode), .Y(scan_out));

  // Register port, with its reset synchronizer and the scan reset mux
  SDFHx1_ASAP7_75t_R r_reg (.CLK(reg_clk_tree), .D(reg_in), .SE(scan_en), .SI(late_n), .QN(reg_q_n));
  DFFHQNx1_ASAP7_75t_R r_reg_sync (.CLK(reg_clk_tree), .D(reg_rst_n), .QN(sync_n));
  INVx1_ASAP7_75t_R u_sync (.A(sync_n), .Y(sync_q));
  AO22x1_ASAP7_75t_R u_reset_mux (.A1(scan_mode_n), .A2(sync_q), .B1(scan_mode), .B2(reg_rst_n), .Y(reg_reset_n));
  AND2x2_ASAP7_75t_R u_ack (.A(reg_q_n), .B(reg_reset_n), .Y(ack));
  BUFx2_ASAP7_75t_R u_ack_buf (.A(ack), .Y(reg_ack));

  // A last input into a register alone. Without it, the model writer
  // drops the clocked arcs of the outputs that scan_mode reaches.
  DFFHQNx1_ASAP7_75t_R r_tdi (.CLK(clk_leaf), .D(tdi), .QN(tdi_n));
endmodule
