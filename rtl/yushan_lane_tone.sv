// One tone of a lane: live state, staging register and the timing of its updates.
module yushan_lane_tone
  import yushan_pkg::*;
#(
  parameter int AMPLITUDE_WAIT        // samples from a state load to its amplitude load
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,           // B slot at the west register; the state steps at its end
  input  logic [36:0] beat_data,
  input  logic        apply,             // APPLY beat, seen by every tone
  input  logic        frequency_write,
  input  logic        phase_write,
  input  logic        stage_write,
  input  logic        amplitude_write,   // AMP beat for this tone
  output logic [31:0] phase,
  output logic [31:0] frequency,
  output logic [15:0] amplitude,
  output logic        active
);

  logic [31:0]         staged_frequency;
  logic [31:0]         staged_phase;
  logic [19:0]         staged_chirp;
  logic [15:0]         staged_amplitude;
  logic                staged_enable;
  logic [4:0]          staged_tag_low;    // group tag bits 4:0, from FREQ
  logic [4:0]          staged_tag_high;   // group tag bits 9:5, from PHASE
  logic                pending;

  logic                      apply_match;
  logic                      apply_seen;       // matching APPLY in the sample of the beat register
  logic                      amplitude_seen;
  logic                      load;
  logic [AMPLITUDE_WAIT-1:0] amplitude_wait;
  logic                      amplitude_load;
  logic [15:0]               amplitude_next;
  logic [19:0]               chirp;

  logic frequency_stage_clk;
  logic phase_stage_clk;
  logic stage_clk;
  logic state_clk;
  logic chirp_clk;
  logic amplitude_next_clk;
  logic amplitude_clk;

  // STAGING
  yushan_clock_gate u_frequency_stage_gate (
    .clk     (clk),
    .enable  (frequency_write),
    .scan_en (scan_en),
    .gclk    (frequency_stage_clk)
  );

  always_ff @(posedge frequency_stage_clk) begin
    staged_frequency <= beat_data[31:0];
    staged_tag_low <= beat_data[36:32];
  end

  yushan_clock_gate u_phase_stage_gate (
    .clk     (clk),
    .enable  (phase_write),
    .scan_en (scan_en),
    .gclk    (phase_stage_clk)
  );

  always_ff @(posedge phase_stage_clk) begin
    staged_phase <= beat_data[31:0];
    staged_tag_high <= beat_data[36:32];
  end

  yushan_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_write),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_enable <= beat_data[36];
    staged_chirp <= beat_data[35:16];
    staged_amplitude <= beat_data[15:0];
  end

  // A tone leaves the APPLY match once matched, so a repeated tag cannot load it twice
  assign apply_match = apply && pending && {staged_tag_high, staged_tag_low} == beat_data[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (stage_write) begin
      pending <= 1'b1;
    end else if (apply_match) begin
      pending <= 1'b0;
    end
  end

  // SAMPLE ALIGNMENT
  // The beat register holds the A beat of a sample in the advance cycle and
  // its B beat in the next one. Matches of both are gathered and acted on at
  // the following advance, whichever slot they came in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_seen <= 1'b0;
      amplitude_seen <= 1'b0;
    end else if (advance) begin
      apply_seen <= apply_match;
      amplitude_seen <= amplitude_write;
    end else begin
      apply_seen <= apply_seen || apply_match;
      amplitude_seen <= amplitude_seen || amplitude_write;
    end
  end

  assign load = advance && apply_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_wait <= '0;
    end else if (advance) begin
      amplitude_wait <= {amplitude_wait[AMPLITUDE_WAIT-2:0], apply_seen || amplitude_seen};
    end
  end

  assign amplitude_load = advance && amplitude_wait[AMPLITUDE_WAIT-1];

  // LIVE STATE
  yushan_clock_gate u_state_gate (
    .clk     (clk),
    .enable  (load || (advance && active)),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      phase <= staged_phase;
      frequency <= staged_frequency;
    end else begin
      phase <= phase + frequency;
      frequency <= frequency + {{12{chirp[19]}}, chirp};
    end
  end

  yushan_clock_gate u_chirp_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (chirp_clk)
  );

  always_ff @(posedge chirp_clk) begin
    chirp <= staged_chirp;
  end

  // Never gated: the lane zeroes the product of an inactive tone with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= staged_enable;
    end
  end

  // AMPLITUDE
  yushan_clock_gate u_amplitude_next_gate (
    .clk     (clk),
    .enable  (amplitude_write || load),
    .scan_en (scan_en),
    .gclk    (amplitude_next_clk)
  );

  always_ff @(posedge amplitude_next_clk) begin
    if (load) begin
      amplitude_next <= staged_amplitude;
    end else begin
      amplitude_next <= beat_data[15:0];
    end
  end

  yushan_clock_gate u_amplitude_gate (
    .clk     (clk),
    .enable  (amplitude_load),
    .scan_en (scan_en),
    .gclk    (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    amplitude <= amplitude_next;
  end

endmodule
