module ready_sync_good (core_clk,
    core_rst_n,
    reg_clk,
    reg_rst_n,
    scan_en,
    scan_in,
    test_mode,
    ready_d,
    ready_seen,
    scan_out);
 input core_clk;
 input core_rst_n;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input scan_in;
 input test_mode;
 input ready_d;
 output ready_seen;
 output scan_out;

 wire ready_n;
 wire core_rst_net;
 wire reg_clk_leaf;
 wire high;
 wire first_n;
 wire second;
 wire third_n;
 wire ready;
 wire seen_n;

 DFFHQNx1_ASAP7_75t_R \u_core.ready_reg  (.CLK(core_clk),
    .D(ready_d),
    .QN(ready_n));
 BUFx2_ASAP7_75t_R input1 (.A(core_rst_n),
    .Y(core_rst_net));
 BUFx4_ASAP7_75t_R clkbuf_0_reg_clk (.A(reg_clk),
    .Y(reg_clk_leaf));
 TIEHIx1_ASAP7_75t_R \u_ready_sync.tie_high  (.H(high));
 DFFASRHQNx1_ASAP7_75t_R \u_ready_sync.u_first  (.CLK(reg_clk_leaf),
    .D(ready_n),
    .QN(first_n),
    .RESETN(core_rst_net),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_ready_sync.u_second  (.CLK(reg_clk_leaf),
    .D(first_n),
    .QN(second),
    .RESETN(high),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_ready_sync.u_third  (.CLK(reg_clk_leaf),
    .D(second),
    .QN(third_n),
    .RESETN(high),
    .SETN(high));
 INVx1_ASAP7_75t_R \u_ready_sync.q_inv  (.A(third_n),
    .Y(ready));
 SDFHx1_ASAP7_75t_R \u_port.seen_reg  (.CLK(reg_clk_leaf),
    .D(ready),
    .QN(seen_n),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R output1 (.A(seen_n),
    .Y(ready_seen));
 BUFx2_ASAP7_75t_R output2 (.A(seen_n),
    .Y(scan_out));
endmodule
