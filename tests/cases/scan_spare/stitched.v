module pse (core_clk,
    scan_en,
    d_in,
    d_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input [1:0] d_in;
 output d_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clknet_0;
 wire net1;
 wire net2;
 wire q_0;
 wire q_1;
 wire q_2;
 wire q_3;
 wire q_4;
 wire spare_g00_lo;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(core_clk),
    .Y(clknet_0));
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(net1));
 NAND2x1_ASAP7_75t_R _1_ (.A(q_1),
    .B(q_3),
    .Y(net2));
 INVx1_ASAP7_75t_R _2_ (.A(net2),
    .Y(d_out));
 SDFHx1_ASAP7_75t_L \u_core.r[0]$_DFF_P_  (.CLK(clknet_0),
    .QN(q_0),
    .D(d_in[0]),
    .SE(net1),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_core.r[1]$_DFF_P_  (.CLK(clknet_0),
    .QN(q_1),
    .D(q_0),
    .SE(net1),
    .SI(q_0));
 SDFHx1_ASAP7_75t_L \u_core.r[2]$_DFF_P_  (.CLK(clknet_0),
    .QN(q_2),
    .D(d_in[1]),
    .SE(net1),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_core.r[3]$_DFF_P_  (.CLK(clknet_0),
    .QN(q_3),
    .D(q_2),
    .SE(net1),
    .SI(q_4));
 SDFHx1_ASAP7_75t_L spare_g00_sdf_0 (.CLK(clknet_0),
    .QN(q_4),
    .D(q_3),
    .SE(net1),
    .SI(q_2));
 INVx4_ASAP7_75t_R spare_g00_inv_0 (.A(spare_g00_lo),
    .Y());
 TIEHIx1_ASAP7_75t_R spare_g00_tiehi_0 (.H());
 TIELOx1_ASAP7_75t_R spare_g00_tielo_0 (.L(spare_g00_lo));
 assign scan_out[0] = q_1;
 assign scan_out[1] = q_3;
endmodule
