module clock_from_register (reg_clk,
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

 wire half_n;
 wire q_n;

 DFFHQNx1_ASAP7_75t_R \u_divider.half_reg  (.CLK(reg_clk),
    .D(half_n),
    .QN(half_n));
 DFFHQNx1_ASAP7_75t_R \u_state.q_reg  (.CLK(half_n),
    .D(d),
    .QN(q_n));
 INVx1_ASAP7_75t_R output1 (.A(q_n),
    .Y(q));
endmodule
