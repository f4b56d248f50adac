// Clock gate: the kit's integrated clock-gating cell, with the test enable on scan_en.
module yushan_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,          // holds the gate open while scan chains shift
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
