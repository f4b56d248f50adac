module tiny_tile (core_clk,
    chain_in,
    chain_out);
 input core_clk;
 input [1:0] chain_in;
 output [1:0] chain_out;

 wire clock_root;
 wire in0;
 wire in1;
 wire west0;
 wire west1;
 wire east0;
 wire east1;
 wire spare;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk),
    .Y(clock_root));
 BUFx2_ASAP7_75t_R clock_spare (.A(core_clk),
    .Y(spare));
 BUFx2_ASAP7_75t_R input0 (.A(chain_in[0]),
    .Y(in0));
 BUFx2_ASAP7_75t_SL input1 (.A(chain_in[1]),
    .Y(in1));
 DFFHQNx1_ASAP7_75t_R west_0 (.CLK(clock_root),
    .D(in0),
    .QN(west0));
 DFFHQNx1_ASAP7_75t_R west_1 (.CLK(clock_root),
    .D(in1),
    .QN(west1));
 DFFHQNx1_ASAP7_75t_R east_0 (.CLK(clock_root),
    .D(west0),
    .QN(east0));
 DFFHQNx1_ASAP7_75t_R east_1 (.CLK(clock_root),
    .D(west1),
    .QN(east1));
 BUFx2_ASAP7_75t_R output0 (.A(east0),
    .Y(chain_out[0]));
 BUFx2_ASAP7_75t_R output1 (.A(east1),
    .Y(chain_out[1]));
 always @(posedge core_clk) begin end
 BUFx2_ASAP7_75t_R output2 (.A(east1),
    .Y(chain_out[1]));
endmodule
