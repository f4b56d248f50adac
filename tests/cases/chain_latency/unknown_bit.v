// Routed tile whose east bus bit 0 comes from a flip-flop that is never clocked, so it stays unknown.
`define CHAIN_TILE chain_tile_unknown_bit

module chain_tile_unknown_bit (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out, tile_index,
  chain_sum_in, chain_bus_in, chain_sum_out, chain_bus_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [3:0] tile_index;
  input [24:0] chain_sum_in;
  input [47:0] chain_bus_in;
  output [24:0] chain_sum_out;
  output [47:0] chain_bus_out;

  wire [47:0] tile_bus;
  wire stuck_n;

  yushan_tile u_tile (.core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out), .tile_index(tile_index), .chain_sum_in(chain_sum_in),
    .chain_bus_in(chain_bus_in), .chain_sum_out(chain_sum_out), .chain_bus_out(tile_bus));

  // STUCK BIT
  DFFHQNx1_ASAP7_75t_R u_flop (.QN(stuck_n), .D(tile_bus[0]), .CLK(1'b0));
  INVx1_ASAP7_75t_R u_inv (.A(stuck_n), .Y(chain_bus_out[0]));
  assign chain_bus_out[47:1] = tile_bus[47:1];
endmodule
