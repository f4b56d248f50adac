module tiny_top (clk,
    din,
    dout);
 input clk;
 input [1:0] din;
 output [1:0] dout;

 wire clock_top;
 wire clock_leaf;
 wire [1:0] head;
 wire [1:0] link;
 wire [1:0] tail;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_top));
 BUFx2_ASAP7_75t_R leaf_buffer (.A(clock_top),
    .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_R head_0 (.CLK(clock_leaf),
    .D(din[0]),
    .QN(head[0]));
 DFFHQNx1_ASAP7_75t_SL head_1 (.CLK(clock_leaf),
    .D(din[1]),
    .QN(head[1]));
 tiny_tile u_tile_0 (.core_clk(clock_top),
    .chain_in(head),
    .chain_out(link));
 tiny_tile u_tile_1 (.core_clk(clock_top),
    .chain_in(link),
    .chain_out(tail));
 DFFHQNx1_ASAP7_75t_R tail_0 (.CLK(clock_leaf),
    .D(tail[0]),
    .QN(dout[0]));
 DFFHQNx1_ASAP7_75t_R tail_1 (.CLK(clock_leaf),
    .D(tail[1]),
    .QN(dout[1]));
endmodule
