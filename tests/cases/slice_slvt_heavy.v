// Slice fragment with three of eight cells in SLVT
module iecc_slice(clk, scan_en, noc_rd_valid, noc_rd_ready, mc_rd_valid);
  input clk;
  input scan_en;
  input noc_rd_valid;
  output noc_rd_ready;
  output mc_rd_valid;
  wire valid_q;
  wire valid_n;
  wire gated_clk;
  ICGx1_ASAP7_75t_R \u_read_path.u_gate.u_gate  (.CLK(clk), .ENA(noc_rd_valid), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_read_path.valid_q_reg  (.CLK(gated_clk), .D(noc_rd_valid), .SE(scan_en), .SI(1'b0), .QN(valid_n));
  INVx1_ASAP7_75t_R \u_read_path.u_inv  (.A(valid_n), .Y(valid_q));
  BUFx4_ASAP7_75t_SL output1 (.A(valid_q), .Y(mc_rd_valid));
  BUFx4_ASAP7_75t_SL output2 (.A(valid_n), .Y(noc_rd_ready));
  NAND2xp5_ASAP7_75t_SL \u_read_path.u_ready  (.A(valid_q), .B(noc_rd_valid), .Y());
  AND2x2_ASAP7_75t_L \u_read_path.u_issue  (.A(valid_q), .B(scan_en), .Y());
  OR2x2_ASAP7_75t_R \u_read_path.u_hold  (.A(valid_q), .B(scan_en), .Y());
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  fakeregfile_64x64 \u_write_path.u_buffer.u_rf_low.u_macro  (.clk(clk));
endmodule
