// Copy of yushan_lane_tone for proofs, with clock gates as enables and every register starting at 0.
module tone_copy #(
  parameter int MUTANT = 0           // number of a mutant of the tile's draw, or 0 for the RTL
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [36:0] beat_data,
  input  logic        apply,
  input  logic        frequency_write,
  input  logic        phase_write,
  input  logic        stage_write,
  input  logic        amplitude_write,
  output logic [31:0] phase,
  output logic [31:0] frequency,
  output logic [15:0] amplitude,
  output logic        active,
  output logic        busy,           // staged and not applied, or applied less than 23 samples ago
  output logic        early_apply,    // an APPLY match less than four samples after an AMP beat
  output logic [19:0] chirp_value,
  output logic        load_value,
  output logic [31:0] staged_phase_value,
  output logic [31:0] staged_frequency_value
);
  localparam int AMPLITUDE_WAIT = 3;
  localparam int TAG_BITS = 10;

  logic [31:0] staged_frequency = '0;
  logic [31:0] staged_phase = '0;
  logic [19:0] staged_chirp = '0;
  logic [15:0] staged_amplitude = '0;
  logic        staged_enable = 1'b0;
  logic [4:0]  staged_tag_low = '0;
  logic [4:0]  staged_tag_high = '0;
  logic        pending = 1'b0;
  logic        apply_match;
  logic        apply_seen = 1'b0;
  logic        amplitude_seen = 1'b0;
  logic        load;
  logic [AMPLITUDE_WAIT-1:0] amplitude_wait = '0;
  logic        amplitude_load;
  logic [15:0] amplitude_next = '0;
  logic [19:0] chirp = '0;
  logic        state_enable;

  initial begin
    phase = '0;
    frequency = '0;
    amplitude = '0;
    active = 1'b0;
  end

  always_ff @(posedge clk) if (frequency_write) begin
    staged_frequency <= beat_data[31:0];
    staged_tag_low <= beat_data[36:32];
  end

  always_ff @(posedge clk) if (phase_write) begin
    staged_phase <= MUTANT == 29 ? beat_data[31:0] & ~32'h80 : beat_data[31:0];
    staged_tag_high <= beat_data[36:32];
  end

  always_ff @(posedge clk) if (stage_write) begin
    staged_enable <= beat_data[36];
    staged_chirp <= beat_data[35:16];
    staged_amplitude <= beat_data[15:0];
  end

  assign apply_match = apply && pending && {staged_tag_high, staged_tag_low} == beat_data[TAG_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) pending <= 1'b0;
    else if (stage_write) pending <= 1'b1;
    else if (apply_match) pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && MUTANT != 103) apply_seen <= 1'b0;
    else if (advance) apply_seen <= apply_match;
    else apply_seen <= apply_seen || apply_match;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) amplitude_seen <= 1'b0;
    else if (MUTANT == 7) amplitude_seen <= 1'b0;
    else if (advance) amplitude_seen <= amplitude_write;
    else amplitude_seen <= amplitude_seen || amplitude_write;
  end

  assign load = MUTANT == 11 ? apply_seen : advance && apply_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) amplitude_wait <= '0;
    else if (advance) amplitude_wait <= {amplitude_wait[AMPLITUDE_WAIT-2:0], apply_seen || amplitude_seen};
  end

  assign amplitude_load = MUTANT == 92 ? amplitude_wait[AMPLITUDE_WAIT-1] : advance && amplitude_wait[AMPLITUDE_WAIT-1];

  assign state_enable = MUTANT == 99 ? load || !(advance && active) : load || (advance && active);

  always_ff @(posedge clk) if (state_enable) begin
    if (load) begin
      phase <= staged_phase;
      frequency <= staged_frequency;
    end else begin
      phase <= phase + frequency;
      frequency <= frequency + {{12{chirp[19]}}, chirp};
    end
  end

  always_ff @(posedge clk) if (load) chirp <= staged_chirp;

  assign chirp_value = chirp;
  assign load_value = load;
  assign staged_phase_value = staged_phase;
  assign staged_frequency_value = staged_frequency;

  always_ff @(posedge clk) begin
    if (!rst_n) active <= 1'b0;
    else if (load) active <= staged_enable;
  end

  always_ff @(posedge clk) if (amplitude_write || load) begin
    if (load) amplitude_next <= staged_amplitude;
    else amplitude_next <= beat_data[15:0];
  end

  always_ff @(posedge clk) if (amplitude_load) amplitude <= amplitude_next;

  // TIMING OF THE TONE'S BEATS, FOR THE ENVIRONMENT
  logic [5:0]  since_match = 6'd63;
  logic [3:0]  since_amplitude = 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) since_match <= 6'd63;
    else if (apply_match) since_match <= '0;
    else if (since_match != 6'd63) since_match <= since_match + 1'b1;
  end

  assign busy = pending || since_match < 6'd46;

  always_ff @(posedge clk) begin
    if (amplitude_write) since_amplitude <= '0;
    else if (since_amplitude != 4'd15) since_amplitude <= since_amplitude + 1'b1;
  end

  assign early_apply = apply_match && since_amplitude < 4'd7;
endmodule

// What the lane and the tile read of a tone in slot SLOT. Stage 0 takes its phase and active bit in its
// own slot, and products of inactive samples are zeroed. Stage 6 reads its amplitude in its own slot six
// cycles later, for the sample that stage 0 took then. A sample of the other tone meets it only after a
// run of B slots, in or just after a reset, when no tone is active. The lane reset clears the carried
// active bits. A REPORT carries the frequency only for an active tone, in the tone's own slot.
module tone_seen #(
  parameter int MUTANT = 0,
  parameter int SLOT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [36:0] beat_data,
  input  logic        apply,
  input  logic        frequency_write,
  input  logic        phase_write,
  input  logic        stage_write,
  input  logic        amplitude_write,
  output logic [80:0] seen,
  output logic        busy,
  output logic        early_apply
);
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [15:0] amplitude;
  logic        active;
  logic [19:0] chirp_value;
  logic        load_value;
  logic [31:0] staged_phase_value;
  logic [31:0] staged_frequency_value;
  logic        own;
  logic [5:0]  carried = '0;

  tone_copy #(.MUTANT(MUTANT)) u_tone (.*);

  assign own = advance == 1'(SLOT);

  always_ff @(posedge clk) begin
    if (!rst_n) carried <= '0;
    else carried <= {carried[4:0], own && active};
  end

  assign seen = {own && rst_n ? active : 1'b0, own && carried[5] ? amplitude : 16'd0,
                 own && rst_n && active ? phase : 32'd0, own && rst_n && active ? frequency : 32'd0};
endmodule
