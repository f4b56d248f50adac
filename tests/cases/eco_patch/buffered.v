module small (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_in;
  wire hold_a;
  wire q;
  wire d;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(a_in));
  BUFx2_ASAP7_75t_R hold1 (.A(a_in), .Y(hold_a));
  AND2x2_ASAP7_75t_R g1 (.A(hold_a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
endmodule
