module small (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire na;
  wire nb;
  wire q;
  wire d;
  INVx1_ASAP7_75t_R g0 (.A(a), .Y(na));
  INVx1_ASAP7_75t_R g3 (.A(b), .Y(nb));
  NOR2x1_ASAP7_75t_R g1 (.A(na), .B(nb), .Y(d));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
endmodule
