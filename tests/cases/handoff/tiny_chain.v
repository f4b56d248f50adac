module tiny_chain (clk,
    chain_in,
    chain_out);
 input clk;
 input [1:0] chain_in;
 output [1:0] chain_out;

 BUFx2_ASAP7_75t_R u_buffer_0 (.A(chain_in[0]),
    .Y(chain_out[0]));
 BUFx2_ASAP7_75t_R u_buffer_1 (.A(chain_in[1]),
    .Y(chain_out[1]));
endmodule
