// spare cells: 3
module live_output (a, y, z);
 input a;
 output y;
 output z;

 wire lo;
 wire n2;

 BUFx2_ASAP7_75t_R u_port_y (.A(a),
    .Y(y));
 TIELOx1_ASAP7_75t_R u_tie (.L(lo));
 NAND2x1_ASAP7_75t_R u_spare_nand (.A(lo),
    .B(lo));
 INVx4_ASAP7_75t_R u_spare_inv (.A(lo),
    .Y(n2));
 BUFx2_ASAP7_75t_R u_port_z (.A(n2),
    .Y(z));
endmodule
