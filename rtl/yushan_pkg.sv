// Sizes, bus format and timing constants shared by the slice, its bench and its model.
package yushan_pkg;

  // SIZE
  localparam int LANES = 5;                      // evaluator lanes per tile, 2 to 5; 5 comes nearest the planned tile size
  localparam int TILES = 12;
  localparam int TILE_TONES = 2 * LANES;
  localparam int NUM_TONES = TILES * TILE_TONES;

  // WIDTHS
  localparam int SUM_BITS = 25;
  localparam int BUS_BITS = 48;
  localparam int PRODUCT_BITS = 18;
  localparam int COUNT_BITS = 21;
  localparam int TAG_BITS = 10;

  // BEAT KINDS
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_MIRROR_AMP = 3'd1;
  localparam logic [2:0] KIND_FREQ = 3'd2;
  localparam logic [2:0] KIND_PHASE = 3'd3;
  localparam logic [2:0] KIND_STAGE = 3'd4;
  localparam logic [2:0] KIND_APPLY = 3'd5;
  localparam logic [2:0] KIND_AMP = 3'd6;
  localparam logic [2:0] KIND_REPORT = 3'd7;

  // PIPELINE TIMING
  localparam int CHAIN_LATENCY = 2;              // cycles per tile
  localparam int UPDATE_DELAY = 7;               // samples from an APPLY or AMP slot to its effect
  localparam int BUSY_SAMPLES = UPDATE_DELAY + TILES * CHAIN_LATENCY / 2 + 4;   // samples from an APPLY slot to the end of busy
  localparam int SYNC_LATENCY = TILES * CHAIN_LATENCY + 8;   // cycles from a sync to dac_valid of sample 0
  localparam int FIRST_SAMPLE_LATENCY = TILES * CHAIN_LATENCY + 12;   // cycles from the core reset release to dac_valid of sample 0

  // TILE
  localparam int REPORT_OFFSET = UPDATE_DELAY - 2;  // a REPORT in sample s carries the frequency of sample s + this

  // SEQUENCER
  localparam int LATE_LEAD = UPDATE_DELAY + 4;
  localparam int LEAD_WINDOW = 512;
  localparam int QUEUE_DEPTH = 256;

  // SCHEDULER
  localparam int TONE_BITS = 7;
  localparam int SEGMENT_WIDTH = 128;
  localparam int QUEUE_ADDRESS_BITS = 8;
  localparam int MARK_BITS = 9;                  // log2 of LEAD_WINDOW

  // REGISTER PORT AND RESETS
  localparam int REG_ACK_BOUND = 16;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 4;

  // SCAN
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = TILE_SCAN_CHAINS + 1;

endpackage
