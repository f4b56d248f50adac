module reset_pipeline_good (reg_clk,
    reg_rst_n,
    scan_en,
    test_mode,
    enable,
    scan_in,
    state,
    scan_out);
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input enable;
 input scan_in;
 output [2:0] state;
 output scan_out;

 wire high;
 wire reg_rst_net;
 wire test_mode_n;
 wire first_n;
 wire second_n;
 wire rst_sync_n;
 wire root;
 wire root_buffered;
 wire root_n;
 wire gated_clk;
 wire [2:0] state_n;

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
    .QN(second_n),
    .RESETN(high),
    .SETN(reg_rst_net));
 INVx1_ASAP7_75t_R _301_ (.A(test_mode),
    .Y(test_mode_n));
 AO22x1_ASAP7_75t_R _302_ (.A1(test_mode),
    .A2(reg_rst_net),
    .B1(test_mode_n),
    .B2(second_n),
    .Y(rst_sync_n));
 DFFHQNx1_ASAP7_75t_R \reg_port_rst_n$_DFF_P_  (.CLK(reg_clk),
    .D(rst_sync_n),
    .QN(root));
 BUFx4_ASAP7_75t_R max_length1 (.A(root),
    .Y(root_buffered));
 INVx1_ASAP7_75t_R _303_ (.A(root),
    .Y(root_n));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(reg_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_port.state[0]$_DFF_P_  (.CLK(gated_clk),
    .D(root_buffered),
    .QN(state_n[0]),
    .SE(scan_en),
    .SI(scan_in));
 DFFHQNx1_ASAP7_75t_R \u_port.state[1]$_DFF_P_  (.CLK(gated_clk),
    .D(root_buffered),
    .QN(state_n[1]));
 DFFHQNx1_ASAP7_75t_R \u_port.state[2]$_DFF_P_  (.CLK(reg_clk),
    .D(root_n),
    .QN(state_n[2]));
 INVx1_ASAP7_75t_R output1 (.A(state_n[0]),
    .Y(state[0]));
 INVx1_ASAP7_75t_R output2 (.A(state_n[1]),
    .Y(state[1]));
 INVx1_ASAP7_75t_R output3 (.A(state_n[2]),
    .Y(state[2]));
 BUFx2_ASAP7_75t_R output4 (.A(state_n[0]),
    .Y(scan_out));
endmodule
