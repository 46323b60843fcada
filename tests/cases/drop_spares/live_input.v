// spare cells: 3
module live_input (a, y);
 input a;
 output y;

 wire n1;
 wire lo;

 INVx1_ASAP7_75t_R u_live (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R u_port (.A(n1),
    .Y(y));
 TIELOx1_ASAP7_75t_R u_tie (.L(lo));
 INVx4_ASAP7_75t_R u_spare_inv (.A(lo));
 NAND2x1_ASAP7_75t_R u_spare_nand (.A(lo),
    .B(n1));
endmodule
