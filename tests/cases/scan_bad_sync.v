// expect: chain 0 ends on the synchronizer first stage
// The first stage of a two-stage synchronizer is a scan flop at the end of
// chain 0, so its output reaches scan_out.
module scan_case (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input        core_clk;
  input        core_rst_n;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire one, zero, sync_qn;
  wire a0, a1, b0, b1;

  TIEHIx1_ASAP7_75t_L tie_one (.H(one));
  TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(core_clk), .D(one), .QN(sync_qn), .RESETN(core_rst_n), .SETN(one));

  SDFHx1_ASAP7_75t_L flop_a0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L \u_level_sync.first_stage$_SDFF_PN0_  (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L out_0 (.A(a1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop_b0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L flop_b1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_L out_1 (.A(b1), .Y(scan_out[1]));
endmodule
