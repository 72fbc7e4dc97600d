// Three chains with the scan input of the third flop of chain 2 left open
// Expect: chain 2: fail: output unknown after the fill
module scan_case (core_clk, reg_clk, rx_fclk0, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input reg_clk;
 input rx_fclk0;
 input scan_en;
 input scan_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire tie;
 wire core_leaf;
 wire core_gated;
 wire head0;
 wire r0_q, r1_q, r2_q;
 wire g0_q, g1_q;
 wire c0_q, c1_q, c1_n, c1_p, c2_q, c3_q;
 wire tail0, tail1, tail2;

 TIELOx1_ASAP7_75t_L tie_low (.L(tie));
 BUFx4_ASAP7_75t_L core_buffer (.A(core_clk), .Y(core_leaf));
 ICGx1_ASAP7_75t_L core_gate (.CLK(core_leaf), .ENA(tie), .SE(scan_en), .GCLK(core_gated));

 BUFx2_ASAP7_75t_L head_buffer0 (.A(scan_in[0]), .Y(head0));
 SDFHx1_ASAP7_75t_L r0 (.CLK(rx_fclk0), .D(tie), .SE(scan_en), .SI(head0), .QN(r0_q));
 SDFHx1_ASAP7_75t_L r1 (.CLK(rx_fclk0), .D(tie), .SE(scan_en), .SI(r0_q), .QN(r1_q));
 SDFHx1_ASAP7_75t_L r2 (.CLK(rx_fclk0), .D(tie), .SE(scan_en), .SI(r1_q), .QN(r2_q));

 SDFHx1_ASAP7_75t_SL g0 (.CLK(reg_clk), .D(tie), .SE(scan_en), .SI(scan_in[1]), .QN(g0_q));
 SDFHx1_ASAP7_75t_SL g1 (.CLK(reg_clk), .D(tie), .SE(scan_en), .SI(g0_q), .QN(g1_q));

 SDFHx1_ASAP7_75t_L c0 (.CLK(core_gated), .D(tie), .SE(scan_en), .SI(scan_in[2]), .QN(c0_q));
 SDFHx1_ASAP7_75t_L c1 (.CLK(core_gated), .D(tie), .SE(scan_en), .SI(c0_q), .QN(c1_q));
 INVx2_ASAP7_75t_L c1_inverter0 (.A(c1_q), .Y(c1_n));
 INVx2_ASAP7_75t_L c1_inverter1 (.A(c1_n), .Y(c1_p));
 SDFHx1_ASAP7_75t_L c2 (.CLK(core_gated), .D(tie), .SE(scan_en), .SI(), .QN(c2_q));
 SDFHx1_ASAP7_75t_L c3 (.CLK(core_gated), .D(tie), .SE(scan_en), .SI(c2_q), .QN(c3_q));

 AND2x2_ASAP7_75t_L scan_out_gate_0 (.A(scan_mode), .B(r2_q), .Y(tail0));
 AND2x2_ASAP7_75t_L scan_out_gate_1 (.A(scan_mode), .B(g1_q), .Y(tail1));
 AND2x2_ASAP7_75t_L scan_out_gate_2 (.A(scan_mode), .B(c3_q), .Y(tail2));
 assign scan_out[0] = tail0;
 assign scan_out[1] = tail1;
 assign scan_out[2] = tail2;
endmodule
