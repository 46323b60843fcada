// spare cells: 2
module unparsed (a, y);
 input a;
 output y;

 wire lo;

 INVx1_ASAP7_75t_R u_live (a, y);
 TIELOx1_ASAP7_75t_R u_tie (.L(lo));
 INVx4_ASAP7_75t_R u_spare (.A(lo));
endmodule
