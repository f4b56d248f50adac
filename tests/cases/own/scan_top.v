module scan_top (core_clk,
    core_rst_n,
    reg_clk,
    reg_rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    d_in,
    q_out);
 input core_clk;
 input core_rst_n;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input d_in;
 output q_out;
 wire h0_qn;
 wire r0_qn;
 wire r1_qn;
 wire [1:0] first_out;
 wire [1:0] second_out;
 wire first_q;
 wire second_inv;
 SDFHx1_ASAP7_75t_R h0 (.CLK(core_clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(h0_qn));
 scan_block u_block_0 (.core_clk(core_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in({scan_in[1], h0_qn}), .scan_out(first_out), .d_in(d_in), .q_out(first_q));
 scan_block u_block_1 (.core_clk(core_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(first_out), .scan_out(second_out), .d_in(first_q), .q_out(q_out));
 assign scan_out[0] = second_out[0];
 INVx1_ASAP7_75t_R out_inv (.A(second_out[1]), .Y(second_inv));
 BUFx2_ASAP7_75t_R out_buf (.A(second_inv), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R r0 (.CLK(reg_clk), .D(reg_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(r0_qn));
 SDFHx1_ASAP7_75t_R r1 (.CLK(reg_clk), .D(r0_qn), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
 DLLx1_ASAP7_75t_R lockup_2 (.CLK(reg_clk), .D(r1_qn), .Q(scan_out[2]));
endmodule
