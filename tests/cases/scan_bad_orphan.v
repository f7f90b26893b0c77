// expect: scan flops are on no chain
// One scan flop still takes its own D on SI, as it does before stitching.
module scan_case (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input        core_clk;
  input        core_rst_n;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire one, zero, sync_qn, both;
  wire a0, a1, b0, b1, c0;

  TIEHIx1_ASAP7_75t_L tie_one (.H(one));
  TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.first_stage$_DFF_PN0_  (.CLK(core_clk), .D(one), .QN(sync_qn), .RESETN(core_rst_n), .SETN(one));

  SDFHx1_ASAP7_75t_L flop_a0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L flop_a1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L out_0 (.A(a1), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop_b0 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L flop_b1 (.CLK(core_clk), .D(zero), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_L out_1 (.A(b1), .Y(scan_out[1]));

  AND2x2_ASAP7_75t_R logic_c (.A(a1), .B(b1), .Y(both));
  SDFHx1_ASAP7_75t_L flop_c0 (.CLK(core_clk), .D(both), .SE(scan_en), .SI(both), .QN(c0));
endmodule
