// Only the status_take check binds this probe: the sign-off bench must not reach inside the design, and
// without the probe the bench reports the reach that the request and reg_ack give.
module yushan_execute_probe;
  initial yushan_tb.execute_probe_on = 1'b1;

  // The state is registered, so at a falling edge it holds for the cycle that the next rising edge closes.
  always @(negedge yushan_tb.core_clk)
    if (yushan_tb.dut.u_reg_file.executing === 1'b1)
      yushan_tb.note_execute(yushan_tb.core_edges + 1);
endmodule

bind yushan_tb yushan_execute_probe execute_probe ();
