// expect: chain 1 mixes clocks
// The middle flop of chain 1 runs on fabric_clk. Both clocks are in phase in
// shift mode, so the flush passes and only the trace can find it.
module scan_case (core_clk, core_rst_n, fabric_clk, fabric_rst_n, scan_en, scan_in, scan_out);
  input        core_clk;
  input        core_rst_n;
  input        fabric_clk;
  input        fabric_rst_n;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire one, zero, sync_qn;
  wire a0, a1, b0, b1, b2;

  TIEHIx1_ASAP7_75t_L tie_one (.H(one));
  TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(core_clk), .D(one), .QN(sync_qn), .RESETN(core_rst_n), .SETN(one));

  SDFHx1_ASAP7_75t_L flop_a0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L flop_a1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L out_0 (.A(a1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop_b0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L flop_b1 (.CLK(fabric_clk), .D(zero), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_L flop_b2 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_L out_1 (.A(b2), .Y(scan_out[1]));
endmodule
