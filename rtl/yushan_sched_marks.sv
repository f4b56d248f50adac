// Tone marks: busy and active bits, with each staged tone's group tag and enable.
module yushan_sched_marks
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  set_valid,
  input  logic [TONE_BITS-1:0]  set_tone,
  input  logic [TAG_BITS-1:0]   set_tag,
  input  logic                  set_enable,
  input  logic                  release_valid,
  input  logic [TAG_BITS-1:0]   release_tag,
  output logic [NUM_TONES-1:0]  busy,
  output logic [NUM_TONES-1:0]  active
);

  logic [NUM_TONES-1:0]  set_hit;
  logic [NUM_TONES-1:0]  release_hit;
  logic [NUM_TONES-1:0]  staged_enable;
  logic [TAG_BITS-1:0]   staged_tag [NUM_TONES];
  logic [TILES-1:0]      tile_clock;

  // BUSY AND ACTIVE
  // A release matches only busy tones, so a stale tag of a free tone never matters. Tags of tones still
  // waiting for their APPLY differ from a released one, since all lie within 1,024 samples.
  for (genvar t = 0; t < NUM_TONES; t++) begin : g_tone
    assign set_hit[t] = set_valid && (set_tone == TONE_BITS'(t));
    assign release_hit[t] = release_valid && busy[t] && (staged_tag[t] == release_tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      active <= '0;
    end else begin
      busy <= set_hit | (busy & ~release_hit);
      active <= (release_hit & staged_enable) | (active & ~release_hit);
    end
  end

  // STAGED TAG AND ENABLE
  // One clock gate for the tones of each tile, since a set writes a single tone.
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    yushan_clock_gate u_gate (
      .clk     (clk),
      .enable  (set_valid && (set_tone / TONE_BITS'(TILE_TONES) == TONE_BITS'(k))),
      .scan_en (scan_en),
      .gclk    (tile_clock[k])
    );

    for (genvar i = 0; i < TILE_TONES; i++) begin : g_tone
      logic [TAG_BITS-1:0]   tag;
      logic                  enable;

      always_ff @(posedge tile_clock[k]) begin
        if (set_hit[k * TILE_TONES + i]) begin
          tag <= set_tag;
          enable <= set_enable;
        end
      end

      assign staged_tag[k * TILE_TONES + i] = tag;
      assign staged_enable[k * TILE_TONES + i] = enable;
    end
  end

endmodule
