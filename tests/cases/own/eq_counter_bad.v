module eq_counter (core_clk,
    core_rst_n,
    enable,
    scan_en,
    scan_in,
    scan_out,
    count);
 input core_clk;
 input core_rst_n;
 input enable;
 input scan_en;
 input scan_in;
 output scan_out;
 output [1:0] count;
 wire low_qn;
 wire high_qn;
 wire low_next;
 wire high_next;
 wire low_toggle;
 wire high_toggle;
 wire carry;
 SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(core_clk), .D(low_next), .SE(scan_en), .SI(scan_in), .QN(low_qn));
 SDFHx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(core_clk), .D(high_next), .SE(scan_en), .SI(low_qn), .QN(high_qn));
 INVx1_ASAP7_75t_R low_out (.A(low_qn), .Y(count[0]));
 INVx1_ASAP7_75t_R high_out (.A(high_qn), .Y(count[1]));
 BUFx2_ASAP7_75t_R scan_buf (.A(high_qn), .Y(scan_out));
 XOR2xp5_ASAP7_75t_R low_xor (.A(count[0]), .B(enable), .Y(low_toggle));
 AND2x2_ASAP7_75t_R low_reset (.A(core_rst_n), .B(low_toggle), .Y(low_next));
 OR2x2_ASAP7_75t_R carry_and (.A(count[0]), .B(enable), .Y(carry));
 XOR2xp5_ASAP7_75t_R high_xor (.A(count[1]), .B(carry), .Y(high_toggle));
 AND2x2_ASAP7_75t_R high_reset (.A(core_rst_n), .B(high_toggle), .Y(high_next));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
