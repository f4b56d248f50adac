// Sequencer: takes segments from the queue head, marks their groups and builds each slot's beat three cycles ahead of the chain.
module yushan_sched_sequencer
  import yushan_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    sync_pulse,
  input  logic                    head_valid,
  input  logic                    head_slot,
  input  logic [1:0][SEGMENT_WIDTH-1:0] slot_segment,
  output logic                    take,             // the head leaves the queue at the end of this cycle
  input  logic [NUM_TONES-1:0]    busy,
  output logic                    set_valid,        // the staged tone turns busy at the end of this cycle
  output logic [TONE_BITS-1:0]    set_tone,
  output logic [TAG_BITS-1:0]     set_tag,
  output logic                    set_enable,
  output logic                    release_valid,    // the tones of this tag turn free at the end of this cycle
  output logic [TAG_BITS-1:0]     release_tag,
  output logic [9:0]              stage_gain_index,
  output logic [15:0]             stage_amplitude,
  output logic [BUS_BITS-1:0]     lead_beat,
  output logic                    lead_stage,       // lead_beat is a STAGE beat without its scaled amplitude
  output logic [COUNT_BITS-1:0]   lead_count,
  output logic                    staging_busy,
  output logic                    late_event,
  output logic                    drop_event
);

  localparam logic HALF_A = 1'b0;
  localparam logic HALF_B = 1'b1;
  localparam int RELEASE_STAGES = BUSY_SAMPLES - 1;
  localparam int COUNT_TOP = COUNT_BITS - 1;
  localparam int MARK_BANK_BITS = 5;
  localparam int MARK_BANK = 1 << MARK_BANK_BITS;
  localparam int MARK_BANKS = LEAD_WINDOW / MARK_BANK;
  localparam int START_LSB = SEGMENT_WIDTH - COUNT_BITS;
  localparam int TONE_LSB = START_LSB - TONE_BITS;
  localparam int FREQUENCY_LSB = 68;
  localparam int CHIRP_LSB = 48;
  localparam int PHASE_LSB = 16;

  // HEAD FIELDS
  logic [SEGMENT_WIDTH-1:0]       head_segment;
  logic [TAG_BITS-1:0]           head_tag;
  logic [TONE_BITS-1:0]          head_tone;
  logic [31:0]                   head_frequency;
  logic [19:0]                   head_chirp;
  logic [31:0]                   head_phase;
  logic [15:0]                   head_amplitude;

  // LEAD SLOT
  logic                          lead_half;
  logic [COUNT_BITS-1:0]         count;
  logic                          is_a;

  // GROUP MARKS
  logic [LEAD_WINDOW-1:0]        mark;
  logic [MARK_BANKS-1:0]         mark_clock;
  logic [TAG_BITS-1:0]           apply_tag;
  logic                          mark_set;
  logic [MARK_BITS-1:0]          set_index;
  logic [MARK_BITS-1:0]          clear_index;
  logic [MARK_BITS-MARK_BANK_BITS-1:0] set_bank;
  logic [MARK_BITS-MARK_BANK_BITS-1:0] clear_bank;

  // LOOKAHEAD
  logic [COUNT_BITS-1:0]         next_count;
  logic [TAG_BITS-1:0]           late_start;
  logic [1:0]                    slot_late;
  logic [1:0]                    slot_drop;
  logic [1:0]                    slot_ready;        // taken if at the head and the A slot has no beat left
  logic                          head_late;
  logic                          head_drop;
  logic                          candidate;
  logic [127:0]                  busy_padded;
  logic                          candidate_q;
  logic                          drop_q;
  logic                          late_q;
  logic                          due_q;
  logic [TAG_BITS-1:0]           late_start_q;

  // DECISION
  logic                          apply_now;
  logic                          stage_free;
  logic                          take_stage;
  logic                          emitted;
  logic [2:0]                    beats_left;

  // STAGING SEGMENT
  logic                          stage_clock;
  logic [TONE_BITS-1:0]          stage_tone;
  logic [31:0]                   stage_frequency;
  logic [19:0]                   stage_chirp;
  logic [31:0]                   stage_phase;
  logic [TAG_BITS-1:0]           stage_tag;        // low bits of the effective start

  // RELEASE LINE
  logic                          release_clock;
  logic [RELEASE_STAGES-1:0]     release_line_valid;
  logic [TAG_BITS-1:0]           release_line_tag [RELEASE_STAGES];

  assign head_segment = slot_segment[head_slot];
  assign head_tag = head_segment[START_LSB +: TAG_BITS];
  assign head_tone = head_segment[TONE_LSB +: TONE_BITS];
  assign head_frequency = head_segment[FREQUENCY_LSB +: 32];
  assign head_chirp = head_segment[CHIRP_LSB +: 20];
  assign head_phase = head_segment[PHASE_LSB +: 32];
  assign head_amplitude = head_segment[15:0];

  // LEAD SLOT
  // The count here belongs to the slot that reaches the chain three cycles later. A sync sets it to the
  // count of the slot four cycles after the sync cycle, which is 1 whichever half the sync fell in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_half <= HALF_A;
      count <= '0;
    end else begin
      lead_half <= !lead_half;
      if (sync_pulse) begin
        count <= COUNT_BITS'(1);
      end else if (lead_half == HALF_B) begin
        count <= count + 1'b1;
      end
    end
  end

  assign lead_count = count;
  assign is_a = lead_half == HALF_A;

  // LOOKAHEAD
  // Computed in every cycle; only the values registered at the end of a B slot are used, by the next A slot.
  // Both prefetch slots are judged, and the head's result is chosen last, to keep the wide head select off
  // this path.
  assign next_count = count + 1'b1;
  assign late_start = TAG_BITS'(next_count + COUNT_BITS'(LATE_LEAD));
  assign busy_padded = 128'(busy);

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic [COUNT_BITS-1:0] start;
    logic [TONE_BITS-1:0]  tone;
    logic [COUNT_BITS-1:0] distance;
    logic                  waits;

    assign start = slot_segment[i][START_LSB +: COUNT_BITS];
    assign tone = slot_segment[i][TONE_LSB +: TONE_BITS];
    assign distance = start - next_count;
    assign waits = distance > COUNT_BITS'(LEAD_WINDOW);
    assign slot_late[i] = distance[COUNT_TOP] || (distance < COUNT_BITS'(LATE_LEAD));
    assign slot_drop[i] = tone >= TONE_BITS'(NUM_TONES);
    assign slot_ready[i] = slot_drop[i] || (!busy_padded[tone] && (slot_late[i] || !waits));
  end

  assign head_late = slot_late[head_slot];
  assign head_drop = slot_drop[head_slot];
  assign candidate = head_valid && slot_ready[head_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_q <= 1'b0;
      due_q <= 1'b0;
    end else begin
      candidate_q <= candidate;
      due_q <= mark[apply_tag[MARK_BITS-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    drop_q <= head_drop;
    late_q <= head_late;
    late_start_q <= late_start;
  end

  // DECISION
  assign apply_now = is_a && due_q;
  assign stage_free = (beats_left == 3'd0) || ((beats_left == 3'd1) && !apply_now);
  assign take = is_a && candidate_q && stage_free;
  assign take_stage = take && !drop_q;
  assign emitted = (beats_left != 3'd0) && !apply_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
      set_valid <= 1'b0;
      late_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (take_stage) begin
        beats_left <= 3'd4;
      end else if (emitted) begin
        beats_left <= beats_left - 1'b1;
      end
      set_valid <= take_stage;
      late_event <= take_stage && late_q;
      drop_event <= take && drop_q;
    end
  end

  // STAGING SEGMENT
  yushan_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (take_stage),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_tone <= head_tone;
    stage_frequency <= head_frequency;
    stage_chirp <= head_chirp;
    stage_phase <= head_phase;
    stage_amplitude <= head_amplitude;
    stage_tag <= late_q ? late_start_q : head_tag;
  end

  assign set_tone = stage_tone;
  assign stage_gain_index = stage_frequency[31:22];
  assign set_tag = stage_tag;
  assign set_enable = stage_amplitude != 16'd0;

  // GROUP MARKS
  // A marked start lies between the count plus UPDATE_DELAY and the count plus LEAD_WINDOW, so its low
  // bits name it uniquely. The APPLY tag is the count of the coming A slot plus UPDATE_DELAY, held from
  // the end of the A slot before until the A slot that sends it. Marks are set at the end of the B slot
  // after a take and cleared at the end of the A slot of their APPLY, never in one cycle.
  always_ff @(posedge clk) begin
    if (is_a) begin
      apply_tag <= TAG_BITS'(next_count + COUNT_BITS'(UPDATE_DELAY));
    end
  end

  assign mark_set = set_valid;
  assign set_index = stage_tag[MARK_BITS-1:0];
  assign clear_index = apply_tag[MARK_BITS-1:0];
  assign set_bank = set_index[MARK_BITS-1:MARK_BANK_BITS];
  assign clear_bank = clear_index[MARK_BITS-1:MARK_BANK_BITS];

  for (genvar k = 0; k < MARK_BANKS; k++) begin : g_mark_bank
    logic [MARK_BANK-1:0] bank;
    logic                 bank_enable;

    assign bank_enable = (mark_set && (set_bank == k)) || (apply_now && (clear_bank == k));

    yushan_clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || bank_enable),
      .scan_en (scan_en),
      .gclk    (mark_clock[k])
    );

    always_ff @(posedge mark_clock[k]) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        for (int i = 0; i < MARK_BANK; i++) begin
          if (mark_set && (set_index == MARK_BITS'(k * MARK_BANK + i))) begin
            bank[i] <= 1'b1;
          end else if (apply_now && (clear_index == MARK_BITS'(k * MARK_BANK + i))) begin
            bank[i] <= 1'b0;
          end
        end
      end
    end

    assign mark[k * MARK_BANK +: MARK_BANK] = bank;
  end

  // STAGING BUSY
  // The take and set_valid cover the two cycles between the queue level's fall and the mark, so that
  // STATUS shows a taken segment in every cycle until its APPLY.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_busy <= 1'b0;
    end else begin
      staging_busy <= (mark != '0) || set_valid || take_stage;
    end
  end

  // RELEASE LINE
  // Each APPLY enters at the end of its A slot and leaves BUSY_SAMPLES - 1 samples later, at the end of the
  // A slot before the sample in which its tones may be taken again.
  yushan_clock_gate u_release_gate (
    .clk     (clk),
    .enable  (is_a || !rst_n),
    .scan_en (scan_en),
    .gclk    (release_clock)
  );

  always_ff @(posedge release_clock) begin
    if (!rst_n) begin
      release_line_valid <= '0;
    end else begin
      release_line_valid <= {release_line_valid[RELEASE_STAGES-2:0], apply_now};
    end
  end

  always_ff @(posedge release_clock) begin
    release_line_tag[0] <= apply_tag;
    for (int i = 1; i < RELEASE_STAGES; i++) begin
      release_line_tag[i] <= release_line_tag[i-1];
    end
  end

  assign release_valid = is_a && release_line_valid[RELEASE_STAGES-1];
  assign release_tag = release_line_tag[RELEASE_STAGES-1];

  // LEAD BEAT
  always_comb begin
    lead_beat = '0;
    lead_beat[47] = lead_half;
    lead_stage = 1'b0;
    if (apply_now) begin
      lead_beat[46:44] = KIND_APPLY;
      lead_beat[TAG_BITS-1:0] = apply_tag;
    end else begin
      case (beats_left)
        3'd4: begin
          lead_beat[46:44] = KIND_MIRROR_AMP;
          lead_beat[43:37] = stage_tone;
          lead_beat[15:0] = stage_amplitude;
        end
        3'd3: begin
          lead_beat[46:44] = KIND_FREQ;
          lead_beat[43:37] = stage_tone;
          lead_beat[36:32] = stage_tag[4:0];
          lead_beat[31:0] = stage_frequency;
        end
        3'd2: begin
          lead_beat[46:44] = KIND_PHASE;
          lead_beat[43:37] = stage_tone;
          lead_beat[36:32] = stage_tag[9:5];
          lead_beat[31:0] = stage_phase;
        end
        3'd1: begin
          lead_beat[46:44] = KIND_STAGE;
          lead_beat[43:37] = stage_tone;
          lead_beat[36] = set_enable;
          lead_beat[35:16] = stage_chirp;
          lead_stage = 1'b1;
        end
        default: begin
          lead_beat[46:44] = KIND_IDLE;
        end
      endcase
    end
  end

endmodule
