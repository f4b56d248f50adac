// Yushan-DDS slice: twelve tiles in a chain, the sequencer, the register port and the output stage.
module yushan_dds
  import yushan_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  input  logic                        sync_in,
  output logic [15:0]                 dac_sample,
  output logic                        dac_valid,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // RESETS
  logic                 core_reset_sync_n;
  logic                 core_reset_root_n;
  logic [TILES-1:0]     tile_rst_n;         // one copy per tile
  logic                 scheduler_rst_n;
  logic                 reg_file_rst_n;
  logic                 output_rst_n;
  logic                 reg_reset_sync_n;
  logic                 reg_reset_root_n;
  logic                 reg_port_rst_n;

  // CHAIN
  logic [SUM_BITS-1:0]  chain_sum [TILES+1];
  logic [BUS_BITS-1:0]  chain_bus [TILES+1];
  logic [TILE_SCAN_CHAINS-1:0] tile_scan [TILES+1];
  logic [SUM_BITS-1:0]  return_sum;
  logic [BUS_BITS-1:0]  return_bus;

  // SEQUENCER
  logic                 sync_sample;
  logic                 sync_last;
  logic                 sync_pulse;
  logic                 inject_half;
  logic                 inject_run;
  logic [BUS_BITS-1:0]  inject_bus;
  logic                 push_valid;
  logic [127:0]         push_segment;
  logic                 push_ready;
  logic                 gain_req;
  logic                 gain_we;
  logic [7:0]           gain_index;
  logic [63:0]          gain_wdata;
  logic                 gain_done;
  logic [63:0]          gain_rdata;
  logic [9:0]           queue_level;
  logic                 queue_full;
  logic                 staging_busy;
  logic [COUNT_BITS-1:0] sample_count;
  logic                 late_event;
  logic                 drop_event;
  logic [NUM_TONES-1:0] active;

  // REGISTER CROSSING
  logic                 cross_req;
  logic                 cross_we;
  logic [15:0]          cross_addr;
  logic [31:0]          cross_wdata;
  logic                 cross_ack;
  logic [31:0]          cross_rdata;
  logic                 reg_alive;
  logic                 core_alive;

  // RESET SYNCHRONIZERS
  yushan_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_sync_n)
  );

  yushan_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_reset_sync_n)
  );

  // CORE RESET TREE
  // Two register stages after the synchronizer. Every unit and every tile
  // gets its own copy at the same depth, so all leave reset in one cycle.
  always_ff @(posedge core_clk) begin
    core_reset_root_n <= core_reset_sync_n;
    tile_rst_n <= {TILES{core_reset_root_n}};
    scheduler_rst_n <= core_reset_root_n;
    reg_file_rst_n <= core_reset_root_n;
    output_rst_n <= core_reset_root_n;
  end

  // REGISTER RESET TREE
  // Two register stages after the synchronizer, as in the core, so that the
  // port's registers take the assertion on a reg_clk edge from a settled
  // register.
  always_ff @(posedge reg_clk) begin
    reg_reset_root_n <= reg_reset_sync_n;
    reg_port_rst_n <= reg_reset_root_n;
  end

  // SYNC INPUT
  // sync_in is timed to core_clk at the pin, so it is registered without a synchronizer
  always_ff @(posedge core_clk) begin
    sync_sample <= sync_in;
    sync_last <= sync_sample;
  end

  assign sync_pulse = sync_sample && !sync_last;

  // CHAIN ENDS
  // The sequencer's output register drives the first beat, and the first
  // partial sum is a constant, which needs no register.
  assign chain_sum[0] = '0;
  assign chain_bus[0] = inject_bus;

  always_ff @(posedge core_clk) begin
    return_sum <= chain_sum[TILES];
    return_bus <= chain_bus[TILES];
  end

  // SCAN
  // The tiles' chains run in series. The top's own flip-flops and the
  // reg_clk chain on the last input are stitched after placement.
  assign tile_scan[0] = scan_in[TILE_SCAN_CHAINS-1:0];
  assign scan_out = {1'b0, tile_scan[TILES]};

  // TILES
  // u_tile_0 to u_tile_5 run east along the lower row, u_tile_6 to u_tile_11 back west along the upper row.
  yushan_tile u_tile_0 (
    .chain_sum_in  (chain_sum[0]),
    .chain_bus_in  (chain_bus[0]),
    .chain_sum_out (chain_sum[1]),
    .chain_bus_out (chain_bus[1]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[0]),
    .scan_out      (tile_scan[1]),
    .tile_index    (4'd0)
  );

  yushan_tile u_tile_1 (
    .chain_sum_in  (chain_sum[1]),
    .chain_bus_in  (chain_bus[1]),
    .chain_sum_out (chain_sum[2]),
    .chain_bus_out (chain_bus[2]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[1]),
    .scan_out      (tile_scan[2]),
    .tile_index    (4'd1)
  );

  yushan_tile u_tile_2 (
    .chain_sum_in  (chain_sum[2]),
    .chain_bus_in  (chain_bus[2]),
    .chain_sum_out (chain_sum[3]),
    .chain_bus_out (chain_bus[3]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[2]),
    .scan_out      (tile_scan[3]),
    .tile_index    (4'd2)
  );

  yushan_tile u_tile_3 (
    .chain_sum_in  (chain_sum[3]),
    .chain_bus_in  (chain_bus[3]),
    .chain_sum_out (chain_sum[4]),
    .chain_bus_out (chain_bus[4]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[3]),
    .scan_out      (tile_scan[4]),
    .tile_index    (4'd3)
  );

  yushan_tile u_tile_4 (
    .chain_sum_in  (chain_sum[4]),
    .chain_bus_in  (chain_bus[4]),
    .chain_sum_out (chain_sum[5]),
    .chain_bus_out (chain_bus[5]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[4]),
    .scan_out      (tile_scan[5]),
    .tile_index    (4'd4)
  );

  yushan_tile u_tile_5 (
    .chain_sum_in  (chain_sum[5]),
    .chain_bus_in  (chain_bus[5]),
    .chain_sum_out (chain_sum[6]),
    .chain_bus_out (chain_bus[6]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[5]),
    .scan_out      (tile_scan[6]),
    .tile_index    (4'd5)
  );

  yushan_tile u_tile_6 (
    .chain_sum_in  (chain_sum[6]),
    .chain_bus_in  (chain_bus[6]),
    .chain_sum_out (chain_sum[7]),
    .chain_bus_out (chain_bus[7]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[6]),
    .scan_out      (tile_scan[7]),
    .tile_index    (4'd6)
  );

  yushan_tile u_tile_7 (
    .chain_sum_in  (chain_sum[7]),
    .chain_bus_in  (chain_bus[7]),
    .chain_sum_out (chain_sum[8]),
    .chain_bus_out (chain_bus[8]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[7]),
    .scan_out      (tile_scan[8]),
    .tile_index    (4'd7)
  );

  yushan_tile u_tile_8 (
    .chain_sum_in  (chain_sum[8]),
    .chain_bus_in  (chain_bus[8]),
    .chain_sum_out (chain_sum[9]),
    .chain_bus_out (chain_bus[9]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[8]),
    .scan_out      (tile_scan[9]),
    .tile_index    (4'd8)
  );

  yushan_tile u_tile_9 (
    .chain_sum_in  (chain_sum[9]),
    .chain_bus_in  (chain_bus[9]),
    .chain_sum_out (chain_sum[10]),
    .chain_bus_out (chain_bus[10]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[9]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[9]),
    .scan_out      (tile_scan[10]),
    .tile_index    (4'd9)
  );

  yushan_tile u_tile_10 (
    .chain_sum_in  (chain_sum[10]),
    .chain_bus_in  (chain_bus[10]),
    .chain_sum_out (chain_sum[11]),
    .chain_bus_out (chain_bus[11]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[10]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[10]),
    .scan_out      (tile_scan[11]),
    .tile_index    (4'd10)
  );

  yushan_tile u_tile_11 (
    .chain_sum_in  (chain_sum[11]),
    .chain_bus_in  (chain_bus[11]),
    .chain_sum_out (chain_sum[12]),
    .chain_bus_out (chain_bus[12]),
    .core_clk      (core_clk),
    .core_rst_n    (tile_rst_n[11]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (tile_scan[11]),
    .scan_out      (tile_scan[12]),
    .tile_index    (4'd11)
  );

  // SEQUENCER
  yushan_scheduler u_scheduler (
    .clk          (core_clk),
    .rst_n        (scheduler_rst_n),
    .scan_en      (scan_en),
    .sync_pulse   (sync_pulse),
    .inject_half  (inject_half),
    .inject_run   (inject_run),
    .inject_bus   (inject_bus),
    .return_bus   (return_bus),
    .push_valid   (push_valid),
    .push_segment (push_segment),
    .push_ready   (push_ready),
    .gain_req     (gain_req),
    .gain_we      (gain_we),
    .gain_index   (gain_index),
    .gain_wdata   (gain_wdata),
    .gain_done    (gain_done),
    .gain_rdata   (gain_rdata),
    .queue_level  (queue_level),
    .queue_full   (queue_full),
    .staging_busy (staging_busy),
    .sample_count (sample_count),
    .late_event   (late_event),
    .drop_event   (drop_event),
    .active       (active)
  );

  // REGISTER PORT
  yushan_reg_port u_reg_port (
    .clk            (reg_clk),
    .rst_n          (reg_port_rst_n),
    .core_rst_raw_n (core_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .cross_req      (cross_req),
    .cross_we       (cross_we),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .reg_alive      (reg_alive),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .core_alive     (core_alive)
  );

  yushan_reg_file u_reg_file (
    .clk           (core_clk),
    .rst_n         (reg_file_rst_n),
    .scan_en       (scan_en),
    .reg_rst_raw_n (reg_rst_n),
    .cross_req     (cross_req),
    .cross_we      (cross_we),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .reg_alive     (reg_alive),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .core_alive    (core_alive),
    .push_valid    (push_valid),
    .push_segment  (push_segment),
    .push_ready    (push_ready),
    .gain_req      (gain_req),
    .gain_we       (gain_we),
    .gain_index    (gain_index),
    .gain_wdata    (gain_wdata),
    .gain_done     (gain_done),
    .gain_rdata    (gain_rdata),
    .queue_level   (queue_level),
    .queue_full    (queue_full),
    .staging_busy  (staging_busy),
    .sample_count  (sample_count),
    .late_event    (late_event),
    .drop_event    (drop_event),
    .active        (active)
  );

  // OUTPUT STAGE
  yushan_output_stage u_output_stage (
    .clk         (core_clk),
    .rst_n       (output_rst_n),
    .sync_pulse  (sync_pulse),
    .inject_half (inject_half),
    .inject_run  (inject_run),
    .return_sum  (return_sum),
    .return_half (return_bus[BUS_BITS-1]),
    .dac_sample  (dac_sample),
    .dac_valid   (dac_valid)
  );

endmodule
