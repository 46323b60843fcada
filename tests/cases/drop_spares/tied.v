// spare cells: 6
module tied (a, clk, y, q);
 input a;
 input clk;
 output y;
 output q;

 wire n1;
 wire n2;
 wire lo;
 wire tie_a;
 wire open_y;

 INVx1_ASAP7_75t_R u_live_inv (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R spare_g00_buf_0 (.A(n1),
    .Y(y));
 TIELOx1_ASAP7_75t_R u_live_tie (.L(lo));
 SDFHx1_ASAP7_75t_L u_live_flop (.CLK(clk),
    .D(n1),
    .SE(lo),
    .SI(lo),
    .QN(n2));
 INVx1_ASAP7_75t_R u_live_out (.A(n2),
    .Y(q));
 TIELOx1_ASAP7_75t_R u_a (.L(tie_a));
 INVx4_ASAP7_75t_R u_b (.A(tie_a));
 NAND2x1_ASAP7_75t_R u_c (.A(tie_a),
    .B(1'b1));
 SDFHx1_ASAP7_75t_L u_d (.CLK(tie_a),
    .D(tie_a),
    .SE(tie_a),
    .SI(tie_a));
 BUFx4_ASAP7_75t_R u_e (.A(tie_a),
    .Y(open_y));
 TIEHIx1_ASAP7_75t_R u_f ();
endmodule
