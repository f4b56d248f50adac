module small (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire q;
  wire d;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(n1));
  BUFx2_ASAP7_75t_R out1 (.A(n1), .Y(y));
endmodule
