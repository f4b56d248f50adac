// Update scheduler: segment queue, sequencer, tone marks, mirror refresh, efficiency table and the chain's input beat.
module yushan_scheduler
  import yushan_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sync_pulse,
  output logic                    inject_half,
  output logic                    inject_run,
  output logic [BUS_BITS-1:0]     inject_bus,
  input  logic [BUS_BITS-1:0]     return_bus,
  input  logic                    push_valid,
  input  logic [SEGMENT_WIDTH-1:0] push_segment,
  output logic                    push_ready,
  input  logic                    gain_req,
  input  logic                    gain_we,
  input  logic [7:0]              gain_index,
  input  logic [63:0]             gain_wdata,
  output logic                    gain_done,
  output logic [63:0]             gain_rdata,
  output logic [9:0]              queue_level,
  output logic                    queue_full,
  output logic                    staging_busy,
  output logic [COUNT_BITS-1:0]   sample_count,
  output logic                    late_event,
  output logic                    drop_event,
  output logic [NUM_TONES-1:0]    active
);

  logic                    push_dropped;
  logic                    take;
  logic                    head_valid;
  logic                    head_slot;
  logic [1:0][SEGMENT_WIDTH-1:0] slot_segment;
  logic [NUM_TONES-1:0]    busy;
  logic                    set_valid;
  logic [TONE_BITS-1:0]    set_tone;
  logic [TAG_BITS-1:0]     set_tag;
  logic                    set_enable;
  logic                    release_valid;
  logic [TAG_BITS-1:0]     release_tag;
  logic [9:0]              stage_gain_index;
  logic [15:0]             stage_amplitude;
  logic [BUS_BITS-1:0]     lead_beat;
  logic                    lead_stage;
  logic [COUNT_BITS-1:0]   lead_count;
  logic                    segment_dropped;
  logic                    refresh_request;
  logic [9:0]              refresh_index;
  logic [15:0]             refresh_amplitude;
  logic [TONE_BITS-1:0]    refresh_tone;
  logic [15:0]             sequencer_scaled;
  logic                    amp_valid;
  logic [TONE_BITS-1:0]    amp_tone;
  logic [15:0]             amp_scaled;
  logic                    amp_busy;
  logic [1:0]              drops_waiting;
  logic [2:0]              drops_total;

  // QUEUE
  yushan_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (push_valid),
    .push_segment (push_segment),
    .push_ready   (push_ready),
    .push_dropped (push_dropped),
    .take         (take),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .slot_segment (slot_segment),
    .level        (queue_level),
    .full         (queue_full)
  );

  // SEQUENCER
  yushan_sched_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sync_pulse       (sync_pulse),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .slot_segment     (slot_segment),
    .take             (take),
    .busy             (busy),
    .set_valid        (set_valid),
    .set_tone         (set_tone),
    .set_tag          (set_tag),
    .set_enable       (set_enable),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .stage_gain_index (stage_gain_index),
    .stage_amplitude  (stage_amplitude),
    .lead_beat        (lead_beat),
    .lead_stage       (lead_stage),
    .lead_count       (lead_count),
    .staging_busy     (staging_busy),
    .late_event       (late_event),
    .drop_event       (segment_dropped)
  );

  // TONE MARKS
  yushan_sched_marks u_marks (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .set_valid     (set_valid),
    .set_tone      (set_tone),
    .set_tag       (set_tag),
    .set_enable    (set_enable),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .busy          (busy),
    .active        (active)
  );

  // MIRROR AND REFRESH
  yushan_refresh u_refresh (
    .clk               (clk),
    .rst_n             (rst_n),
    .return_bus        (return_bus),
    .busy              (busy),
    .active            (active),
    .refresh_request   (refresh_request),
    .refresh_index     (refresh_index),
    .refresh_amplitude (refresh_amplitude),
    .refresh_tone      (refresh_tone)
  );

  // EFFICIENCY TABLE
  yushan_sched_table u_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .sequencer_request   (set_valid),
    .sequencer_index     (stage_gain_index),
    .sequencer_amplitude (stage_amplitude),
    .gain_req            (gain_req),
    .gain_we             (gain_we),
    .gain_index          (gain_index),
    .gain_wdata          (gain_wdata),
    .gain_done           (gain_done),
    .gain_rdata          (gain_rdata),
    .refresh_request     (refresh_request),
    .refresh_index       (refresh_index),
    .refresh_amplitude   (refresh_amplitude),
    .refresh_tone        (refresh_tone),
    .busy                (busy),
    .set_valid           (set_valid),
    .set_tone            (set_tone),
    .sequencer_scaled    (sequencer_scaled),
    .amp_valid           (amp_valid),
    .amp_tone            (amp_tone),
    .amp_scaled          (amp_scaled),
    .amp_busy            (amp_busy)
  );

  // INJECT
  yushan_sched_inject u_inject (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_pulse       (sync_pulse),
    .lead_beat        (lead_beat),
    .lead_stage       (lead_stage),
    .lead_count       (lead_count),
    .sequencer_scaled (sequencer_scaled),
    .amp_valid        (amp_valid),
    .amp_tone         (amp_tone),
    .amp_scaled       (amp_scaled),
    .amp_busy         (amp_busy),
    .inject_bus       (inject_bus),
    .inject_half      (inject_half),
    .inject_run       (inject_run),
    .sample_count     (sample_count)
  );

  // DROP EVENTS
  // A full-queue push and a dropped segment can meet in one cycle, so the second waits for a free cycle.
  assign drops_total = 3'(drops_waiting) + 3'(push_dropped) + 3'(segment_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_waiting <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= drops_total != 3'd0;
      drops_waiting <= (drops_total != 3'd0) ? 2'(drops_total - 3'd1) : 2'd0;
    end
  end

endmodule
