module open_gate (clk, en, q);
 input clk;
 input en;
 output q;
 wire g;
 ICGx3_ASAP7_75t_L u_gate (.CLK(clk),
    .ENA(en),
    .GCLK(g));
 DFFHQNx1_ASAP7_75t_L u_q (.CLK(g),
    .D(en),
    .QN(q));
endmodule
