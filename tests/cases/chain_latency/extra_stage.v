// Routed tile with one more register on both east chain outputs, three cycles from west to east.
`define CHAIN_TILE chain_tile_extra_stage

module chain_tile_extra_stage (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out, tile_index,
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

  wire [24:0] tile_sum;
  wire [47:0] tile_bus;
  wire [72:0] stage_n;

  yushan_tile u_tile (.core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out), .tile_index(tile_index), .chain_sum_in(chain_sum_in),
    .chain_bus_in(chain_bus_in), .chain_sum_out(tile_sum), .chain_bus_out(tile_bus));

  // EXTRA STAGE
  DFFHQNx1_ASAP7_75t_R u_flop [72:0] (.QN(stage_n), .D({tile_bus, tile_sum}), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_inv [72:0] (.A(stage_n), .Y({chain_bus_out, chain_sum_out}));
endmodule
