// Beat sequences that a tile's lane sees from the slice's top, as assumptions on the lane's inputs.
module tone_environment #(
  parameter int SLOT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic apply,
  input  logic frequency_write,
  input  logic phase_write,
  input  logic stage_write,
  input  logic amplitude_write,
  input  logic busy,
  input  logic early_apply,
  output logic fresh              // no beat has reached the lane since its last reset
);
  logic advance_before = 1'b1;
  logic reset_before = 1'b1;
  logic reset_before_2 = 1'b1;
  logic beat;

  initial fresh = 1'b1;

  always_ff @(posedge clk) begin
    advance_before <= advance;
    reset_before <= rst_n;
    reset_before_2 <= reset_before;
    if (!rst_n) fresh <= 1'b1;
    else if (beat) fresh <= 1'b0;
  end

  assign beat = apply || frequency_write || phase_write || stage_write || amplitude_write;

  always_comb begin
    // HALF BIT
    // Never two A slots in a row. The top holds the half bit at B through its reset, and these B slots
    // reach a tile ahead of every beat that follows the reset.
    assume (advance || advance_before);
    assume (!(advance && advance_before) || !rst_n || fresh);

    // RESET
    // The lane reset lasts at least two cycles (the slice's reset lasts 32), and the beat register is
    // idle in it, since the tile reset clears the beat kind a cycle before the lanes see it.
    assume (!(rst_n && !reset_before) || !reset_before_2);
    assume (!beat || rst_n);

    // SEQUENCER AND REFRESH
    // APPLY is an A-slot beat, so it is in the beat register in the advance cycle. The refresh sends a
    // tone's AMP beat in the tone's own slot and never while the tone is busy, from its staging to 23
    // samples after its APPLY, and no new segment is staged then. An APPLY comes at least
    // LATE_LEAD - UPDATE_DELAY = 4 samples after the take, so after the tone's last AMP beat.
    assume (!apply || advance);
    assume (!amplitude_write || advance != 1'(SLOT));
    assume (!(amplitude_write || frequency_write || phase_write || stage_write) || !busy);
    assume (!early_apply);
  end
endmodule

// The RTL and a mutant side by side, from the same start, with the same beats.
module tone_survivor #(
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
  input  logic        amplitude_write
);
  logic [80:0] seen;
  logic [80:0] seen_mutant;
  logic        busy;
  logic        busy_mutant;
  logic        early_apply;
  logic        early_apply_mutant;
  logic        fresh;

  tone_seen #(.MUTANT(0), .SLOT(SLOT)) u_rtl (.*);
  tone_seen #(.MUTANT(MUTANT), .SLOT(SLOT)) u_mutant (.*, .seen(seen_mutant), .busy(busy_mutant),
                                                     .early_apply(early_apply_mutant));
  tone_environment #(.SLOT(SLOT)) u_environment (.*);

  always_comb assert (seen == seen_mutant);
endmodule

// Mutant 99 changes only the enable of the phase and frequency registers, which no other register reads,
// so its phase and frequency run beside the RTL's on one copy of the tone, an A tone.
module tone_survivor_99 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic [36:0] beat_data,
  input  logic        apply,
  input  logic        frequency_write,
  input  logic        phase_write,
  input  logic        stage_write,
  input  logic        amplitude_write
);
  logic [31:0] phase;
  logic [31:0] frequency;
  logic [15:0] amplitude;
  logic        active;
  logic        busy;
  logic        early_apply;
  logic [19:0] chirp_value;
  logic        load_value;
  logic [31:0] staged_phase_value;
  logic [31:0] staged_frequency_value;
  logic [31:0] phase_mutant = '0;
  logic [31:0] frequency_mutant = '0;
  logic [31:0] chirp_step;
  logic        advance_before = 1'b1;
  logic        fresh;

  tone_copy #(.MUTANT(0)) u_tone (.*);
  tone_environment #(.SLOT(0)) u_environment (.*);

  assign chirp_step = {{12{chirp_value[19]}}, chirp_value};

  always_ff @(posedge clk) begin
    advance_before <= advance;
    if (load_value) begin
      phase_mutant <= staged_phase_value;
      frequency_mutant <= staged_frequency_value;
    end else if (!(advance && active)) begin
      phase_mutant <= phase_mutant + frequency_mutant;
      frequency_mutant <= frequency_mutant + chirp_step;
    end
  end

  always_comb begin
    // The lane and a REPORT read an active A tone in A-slot cycles
    if (!advance && rst_n && active)
      assert (phase == phase_mutant && frequency == frequency_mutant);

    // Induction helpers: no tone is active before a beat reaches it after a reset, and an active tone of
    // the mutant is one step ahead after an A-slot cycle and level after a B-slot cycle
    assert (!fresh || !active);
    if (active && advance_before)
      assert (phase == phase_mutant && frequency == frequency_mutant);
    if (active && !advance_before)
      assert (phase_mutant == phase + frequency && frequency_mutant == frequency + chirp_step);
  end
endmodule
