module reset_sync_output_port (reg_clk,
    reg_rst_n,
    scan_en,
    test_mode,
    ack_d,
    reg_ack);
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input ack_d;
 output reg_ack;

 wire high;
 wire reg_rst_net;
 wire first_n;
 wire rst_sync_n;
 wire root_n;
 wire ack_n;
 wire port_state_n;
 wire ack;

 TIEHIx1_ASAP7_75t_R \u_reg_reset_sync.tie_high  (.H(high));
 BUFx2_ASAP7_75t_R input1 (.A(reg_rst_n),
    .Y(reg_rst_net));
 DFFASRHQNx1_ASAP7_75t_R \u_reg_reset_sync.u_first  (.CLK(reg_clk),
    .D(high),
    .QN(first_n),
    .RESETN(reg_rst_net),
    .SETN(high));
 DFFASRHQNx1_ASAP7_75t_R \u_reg_reset_sync.u_second  (.CLK(reg_clk),
    .D(first_n),
    .QN(rst_sync_n),
    .RESETN(high),
    .SETN(reg_rst_net));
 DFFHQNx1_ASAP7_75t_R \reg_port_rst_n$_DFF_P_  (.CLK(reg_clk),
    .D(rst_sync_n),
    .QN(root_n));
 DFFHQNx1_ASAP7_75t_R \u_reg_port.state$_DFF_P_  (.CLK(reg_clk),
    .D(root_n),
    .QN(port_state_n));
 DFFHQNx1_ASAP7_75t_R \u_reg_port.ack_pulse$_DFF_P_  (.CLK(reg_clk),
    .D(ack_d),
    .QN(ack_n));
 INVx1_ASAP7_75t_R _201_ (.A(ack_n),
    .Y(ack));
 AND2x2_ASAP7_75t_R _202_ (.A(ack),
    .B(rst_sync_n),
    .Y(reg_ack));
endmodule
