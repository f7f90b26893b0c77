// expect: chain 1: the flush returns no single delayed copy
// A clock gate whose test enable is tied low stops one flop of chain 1 in
// shift mode. The chain traces correctly, so only the flush can find it.
module scan_case (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input        core_clk;
  input        core_rst_n;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire one, zero, sync_qn, gated_clk;
  wire a0, a1, a2, b0, b1, b2;

  TIEHIx1_ASAP7_75t_L tie_one (.H(one));
  TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(core_clk), .D(one), .QN(sync_qn), .RESETN(core_rst_n), .SETN(one));

  SDFHx1_ASAP7_75t_L flop_a0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L flop_a1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L flop_a2 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L out_0 (.A(a2), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(zero), .SE(zero), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L flop_b0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L flop_b1 (.CLK(gated_clk), .D(zero), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_L flop_b2 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_L out_1 (.A(b2), .Y(scan_out[1]));
endmodule
