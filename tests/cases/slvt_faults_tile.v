// SLVT share fault case: two of three cells in the SLVT flavour
module fie_tile (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(y));
endmodule
