// Two-flop synchronizer for one level signal, with an asynchronous clear to 0.
module yushan_sync (
  input  logic clk,
  input  logic clear_n,         // asynchronous clear, tie high when unused
  input  logic d,
  output logic q
);

  logic first_n;

  // The first stage holds the inverted value, so the second stage is set
  // rather than cleared and its inverted output is the synchronized value.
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
    .SETN   (clear_n),
    .QN     (q)
  );

endmodule
