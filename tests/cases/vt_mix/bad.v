module bad (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, n5;

  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_L u_third (.A(n2), .B(1'b1), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(n4));
  \BUFx2_ASAP7_75t_R  \u_fifth[0] (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_XL u_sixth (.A(n5), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
  DECAPx2_ASAP7_75t_L u_decap ();
  fakeram7_256x256 u_ram ();
endmodule
