module other_enable (clk, en, other, se, d, q0, q1, q2, q3, q4);
 input clk;
 input en;
 input other;
 input se;
 input d;
 output q0;
 output q1;
 output q2;
 output q3;
 output q4;

 wire leaf;
 wire branch;
 wire g_first;
 wire g_clone;
 wire g_branch;
 wire g_other;

 BUFx4_ASAP7_75t_R u_leaf (.A(clk),
    .Y(leaf));
 BUFx4_ASAP7_75t_R clkfix_branch (.A(clk),
    .Y(branch));
 ICGx3_ASAP7_75t_L u_gate (.CLK(leaf),
    .ENA(en),
    .SE(se),
    .GCLK(g_first));
 ICGx3_ASAP7_75t_L clkfix_copy (.CLK(leaf),
    .ENA(en),
    .SE(se),
    .GCLK(g_clone));
 ICGx3_ASAP7_75t_L clkfix_copy_branch (.CLK(branch),
    .ENA(en),
    .SE(other),
    .GCLK(g_branch));
 ICGx3_ASAP7_75t_L u_lookalike (.CLK(leaf),
    .ENA(other),
    .SE(se),
    .GCLK(g_other));
 DFFHQNx1_ASAP7_75t_L u_q0 (.CLK(g_first),
    .D(d),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L u_q1 (.CLK(g_clone),
    .D(d),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_L u_q2 (.CLK(g_branch),
    .D(d),
    .QN(q2));
 DFFHQNx1_ASAP7_75t_L u_q3 (.CLK(g_other),
    .D(d),
    .QN(q3));
 DFFHQNx1_ASAP7_75t_L u_q4 (.CLK(g_clone),
    .D(d),
    .QN(q4));
endmodule
