// Threshold mix over the 32% SLVT limit: five SLVT cells of eight
module vt_share_slvt (input a, input b, output y);
  wire n1, n2, n3, n4, n5, n6, n7;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NAND2x1_ASAP7_75t_SL u3 (.A(n2), .B(b), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_SL u5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_L u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u8 (.A(n7), .Y(y));
endmodule
