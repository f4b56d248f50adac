// Hard tile: evaluator lanes for 2*LANES tones and one stage of the sum and update chain.
module yushan_tile
  import yushan_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,        // synchronous to core_clk
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic [3:0]                  tile_index,        // strapped
  input  logic [SUM_BITS-1:0]         chain_sum_in,
  input  logic [BUS_BITS-1:0]         chain_bus_in,
  output logic [SUM_BITS-1:0]         chain_sum_out,
  output logic [BUS_BITS-1:0]         chain_bus_out
);

  localparam int LOCAL_BITS = $clog2(TILE_TONES);
  localparam int LOCAL_SUM_BITS = PRODUCT_BITS + $clog2(LANES);

  // West register
  logic [SUM_BITS-1:0] west_sum;
  logic                west_half;
  logic [2:0]          west_kind;
  logic [6:0]          west_tone;
  logic [36:0]         west_data;

  // East register
  logic [SUM_BITS-1:0] east_sum;
  logic                east_half;
  logic [2:0]          east_kind;
  logic [6:0]          east_tone;
  logic [36:0]         east_data;

  // Beat register, the west beat one cycle later, for the lanes
  logic [2:0]            beat_kind;
  logic                  beat_owned;
  logic [LOCAL_BITS-1:0] beat_local;
  logic [36:0]           beat_data;

  logic                  lane_rst_n;
  logic [3:0]            tile_number;
  logic [6:0]            tone_offset;
  logic                  west_owned;
  logic [LOCAL_BITS-1:0] west_local;
  logic                  report;
  logic [31:0]           report_frequency;

  logic [TILE_TONES-1:0] frequency_write;
  logic [TILE_TONES-1:0] phase_write;
  logic [TILE_TONES-1:0] stage_write;
  logic [TILE_TONES-1:0] amplitude_write;
  logic                  apply;

  logic [TILE_TONES-1:0][31:0]               frequency;
  logic [LANES-1:0][PRODUCT_BITS-1:0]        product;
  logic [LANES-1:0]                          product_active;
  logic signed [LOCAL_SUM_BITS-1:0]          local_sum_next;
  logic signed [LOCAL_SUM_BITS-1:0]          local_sum;

  // SCAN
  // Chains are stitched after placement, which rewires these ports.
  assign scan_out = '0;

  // LANE RESET
  // The lanes take the reset one cycle late, so that its large fan-out has a
  // whole cycle. A beat reaches them through the beat register one cycle after
  // the west register, so none is lost when the reset ends.
  always_ff @(posedge core_clk) begin
    lane_rst_n <= core_rst_n;
  end

  // TONE NUMBERS
  // The strap is registered so that no path starts at the tile_index pins.
  always_ff @(posedge core_clk) begin
    tile_number <= tile_index;
  end

  // WEST REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_kind <= KIND_IDLE;
    end else begin
      west_kind <= chain_bus_in[46:44];
    end
  end

  always_ff @(posedge core_clk) begin
    west_sum <= chain_sum_in;
    west_half <= chain_bus_in[47];
    west_tone <= chain_bus_in[43:37];
    west_data <= chain_bus_in[36:0];
  end

  // OWNER DECODE
  assign tone_offset = west_tone - 7'(tile_number * TILE_TONES);
  assign west_owned = tone_offset < 7'(TILE_TONES);
  assign west_local = tone_offset[LOCAL_BITS-1:0];
  assign report = west_kind == KIND_AMP && west_owned;

  always_comb begin
    report_frequency = '0;
    for (int i = 0; i < TILE_TONES; i++) begin
      if (west_local == LOCAL_BITS'(i)) begin
        report_frequency = frequency[i];
      end
    end
  end

  // EAST REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      east_kind <= KIND_IDLE;
    end else if (report) begin
      east_kind <= KIND_REPORT;
    end else begin
      east_kind <= west_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    east_sum <= west_sum + SUM_BITS'(local_sum);
    east_half <= west_half;
    east_tone <= west_tone;
    if (report) begin
      east_data <= {5'd0, report_frequency};
    end else begin
      east_data <= west_data;
    end
  end

  assign chain_sum_out = east_sum;
  assign chain_bus_out = {east_half, east_kind, east_tone, east_data};

  // BEAT REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_kind <= KIND_IDLE;
    end else begin
      beat_kind <= west_kind;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_owned <= west_owned;
    beat_local <= west_local;
    beat_data <= west_data;
  end

  always_comb begin
    for (int i = 0; i < TILE_TONES; i++) begin
      frequency_write[i] = beat_kind == KIND_FREQ && beat_owned && beat_local == LOCAL_BITS'(i);
      phase_write[i] = beat_kind == KIND_PHASE && beat_owned && beat_local == LOCAL_BITS'(i);
      stage_write[i] = beat_kind == KIND_STAGE && beat_owned && beat_local == LOCAL_BITS'(i);
      amplitude_write[i] = beat_kind == KIND_AMP && beat_owned && beat_local == LOCAL_BITS'(i);
    end
  end

  assign apply = beat_kind == KIND_APPLY;

  // LANES
  // Local tone i runs on lane i/2, in the A slot when i is even.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    yushan_lane u_lane (
      .clk             (core_clk),
      .rst_n           (lane_rst_n),
      .scan_en         (scan_en),
      .slot_b          (west_half),
      .beat_data       (beat_data),
      .apply           (apply),
      .frequency_write (frequency_write[2*l+1:2*l]),
      .phase_write     (phase_write[2*l+1:2*l]),
      .stage_write     (stage_write[2*l+1:2*l]),
      .amplitude_write (amplitude_write[2*l+1:2*l]),
      .frequency       (frequency[2*l+1:2*l]),
      .product         (product[l]),
      .product_active  (product_active[l])
    );
  end

  // LOCAL SUM
  // Products are zeroed by their own delayed active bits, because a gated or
  // unreset lane register may hold anything.
  always_comb begin
    local_sum_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (product_active[l]) begin
        local_sum_next = local_sum_next + LOCAL_SUM_BITS'($signed(product[l]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    local_sum <= local_sum_next;
  end

endmodule
