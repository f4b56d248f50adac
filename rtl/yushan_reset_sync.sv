// Reset synchronizer: asynchronous assertion, release after two clock edges.
module yushan_reset_sync (
  input  logic clk,
  input  logic rst_n,           // raw reset, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_n;
  logic second_n;

  // The kit's only flip-flop with an asynchronous clear is instantiated
  // here, because synthesis maps no other register to it. The first stage
  // is cleared and the second set, so the second stage's inverted output
  // is the released reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_n)
  );

  // Scan test drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : second_n;

endmodule
