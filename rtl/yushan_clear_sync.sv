// Three-flop synchronizer for one level signal whose first stage alone is cleared by another domain's reset.
module yushan_clear_sync (
  input  logic clk,
  input  logic clear_n,         // the other domain's raw reset, asynchronous
  input  logic d,
  output logic q
);

  logic first_n;
  logic second;
  logic third_n;

  // Only the first stage takes the clear. Its fall comes at any time in
  // this clock's cycle, so two clean stages resynchronize it before any
  // logic sees it. The first stage holds the inverted value.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (d),
    .RESETN (clear_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (second)
  );

  DFFASRHQNx1_ASAP7_75t_R u_third (
    .CLK    (clk),
    .D      (second),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (third_n)
  );

  assign q = !third_n;

endmodule
