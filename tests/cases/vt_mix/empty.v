module empty (a, y);
  input a;
  output y;

  assign y = a;
endmodule
