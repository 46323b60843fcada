// spare cells: 3
module unloaded_tie (a, b, y, z);
 input a;
 input b;
 output y;
 output z;

 wire lo;
 wire hi;
 wire open_lo;
 wire chain_hi;
 wire chain_y;

 TIELOx1_ASAP7_75t_R u_open_tie (.L(open_lo));
 TIEHIx1_ASAP7_75t_R u_chain_tie (.H(chain_hi));
 INVx4_ASAP7_75t_R u_chain_inv (.A(chain_hi),
    .Y(chain_y));
 TIELOx1_ASAP7_75t_R u_loaded_lo (.L(lo));
 BUFx2_ASAP7_75t_R u_port (.A(lo),
    .Y(y));
 TIEHIx1_ASAP7_75t_R u_loaded_hi (.H(hi));
 NAND2x1_ASAP7_75t_R u_gate (.A(hi),
    .B(b),
    .Y(z));
endmodule
