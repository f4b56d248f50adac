module scan_block (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out,
    d_in,
    q_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d_in;
 output q_out;
 wire f0_qn;
 wire f0_inv;
 wire f1_qn;
 wire f1_buf;
 wire f2_qn;
 wire g0_qn;
 wire g1_qn;
 wire gate_enable;
 wire gated_clk;
 wire gate_se;
 wire mix;
 TIEHIx1_ASAP7_75t_R tie_enable (.H(gate_enable));
 TIELOx1_ASAP7_75t_R tie_gate_se (.L(gate_se));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(gate_enable), .SE(gate_se), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(f0_qn));
 INVx1_ASAP7_75t_R chain_inv (.A(f0_qn), .Y(f0_inv));
 SDFHx1_ASAP7_75t_R f1 (.CLK(core_clk), .D(f0_qn), .SE(scan_en), .SI(f0_inv), .QN(f1_qn));
 BUFx2_ASAP7_75t_R chain_buf (.A(f1_qn), .Y(f1_buf));
 SDFHx1_ASAP7_75t_R f2 (.CLK(core_clk), .D(mix), .SE(scan_en), .SI(f1_buf), .QN(f2_qn));
 DLLx1_ASAP7_75t_R lockup_0 (.CLK(core_clk), .D(f2_qn), .Q(scan_out[0]));
 SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk), .D(f2_qn), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
 SDFHx1_ASAP7_75t_R g1 (.CLK(gated_clk), .D(g0_qn), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
 DLLx1_ASAP7_75t_R lockup_1 (.CLK(core_clk), .D(g1_qn), .Q(scan_out[1]));
 NAND2xp5_ASAP7_75t_R logic_mix (.A(f1_qn), .B(test_mode), .Y(mix));
 INVx1_ASAP7_75t_R out_inv (.A(g1_qn), .Y(q_out));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
