// SLVT share fault case: one tile instance where sixteen are expected
module mocoa_fie (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  fie_tile \g_tile[0].u_tile  (.a(n1), .y(y));
endmodule
