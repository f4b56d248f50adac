module unknown_cell (reg_clk,
    reg_rst_n,
    scan_en,
    test_mode,
    d,
    q);
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input d;
 output q;

 wire q_n;

 DFFRNQx1_ASAP7_75t_R \u_state.q_reg  (.CLK(reg_clk),
    .D(d),
    .RESETN(reg_rst_n),
    .QN(q_n));
 INVx1_ASAP7_75t_R output1 (.A(q_n),
    .Y(q));
endmodule
