// Evaluator lane: two tones and the pipeline from phase to rounded product.
module yushan_lane
  import yushan_pkg::PRODUCT_BITS;
  import yushan_coef_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           slot_b,           // half bit of the west register
  input  logic [36:0]                    beat_data,
  input  logic                           apply,
  input  logic [1:0]                     frequency_write,  // index 0 is tone A, 1 is tone B
  input  logic [1:0]                     phase_write,
  input  logic [1:0]                     stage_write,
  input  logic [1:0]                     amplitude_write,
  output logic [1:0][31:0]               frequency,
  output logic signed [PRODUCT_BITS-1:0] product,
  output logic                           product_active
);

  // From the phase read to the tile's local sum register there are ten
  // registers, an even number, so the tone that enters the pipeline has the
  // half that is in the west register now. The amplitude is read six cycles
  // after the phase, also an even number, so slot_b picks the tone there too.
  localparam int PIPE_STAGES = 9;
  localparam int AMPLITUDE_STAGE = 6;
  localparam int TABLE_SIZE = 2 ** (SEGMENT_BITS + 1);
  localparam int OFFSET_SPLIT = (OFFSET_BITS + 1) / 2;
  localparam int SQUARE_BITS = 2 * OFFSET_BITS - DD_SHIFT;
  localparam int SQUARE_SPLIT = (SQUARE_BITS + 1) / 2;
  localparam int SLOPE_BITS = C1_BITS + OFFSET_BITS + 1 - C1_SHIFT;
  localparam int CURVE_BITS = C2_BITS + SQUARE_BITS + 1 - C2_SHIFT;
  localparam int LINEAR_BITS = C0_BITS + 2;
  localparam int ACCUMULATOR_BITS = C0_BITS + 3;

  typedef logic signed [C0_BITS:0]   base_table_t [TABLE_SIZE];
  typedef logic signed [C1_BITS-1:0] slope_table_t [TABLE_SIZE];
  typedef logic signed [C2_BITS-1:0] curve_table_t [TABLE_SIZE];

  // The tables are padded to a power of two so that every index reads a
  // defined value. The output rounding constant is folded into the base.
  function automatic base_table_t base_table();
    for (int i = 0; i < TABLE_SIZE; i++) begin
      base_table[i] = i < SEGMENTS ? (C0_BITS + 1)'(C0[i]) + (C0_BITS + 1)'(1 << (OUT_SHIFT - 1)) : '0;
    end
  endfunction

  function automatic slope_table_t slope_table();
    for (int i = 0; i < TABLE_SIZE; i++) begin
      slope_table[i] = i < SEGMENTS ? C1[i] : '0;
    end
  endfunction

  function automatic curve_table_t curve_table();
    for (int i = 0; i < TABLE_SIZE; i++) begin
      curve_table[i] = i < SEGMENTS ? C2[i] : '0;
    end
  endfunction

  localparam base_table_t BASE_TABLE = base_table();
  localparam slope_table_t SLOPE_TABLE = slope_table();
  localparam curve_table_t CURVE_TABLE = curve_table();

  logic [1:0][31:0] phase;
  logic [1:0][15:0] amplitude;
  logic [1:0]       active;

  logic                   pipe_clk;
  logic [PIPE_STAGES-1:0] active_pipe;   // active bit of each stage's register, never gated

  // stage 0
  logic [15:0] selected_phase;

  // stage 1
  logic [1:0]               quadrant;
  logic [14:0]              folded;
  logic [SEGMENT_BITS:0]    fold_segment;
  logic [OFFSET_BITS-1:0]   fold_offset;
  logic                     fold_negative;

  // stage 2
  logic [SEGMENT_BITS:0]                        lookup_segment;
  logic signed [C1_BITS-1:0]                    lookup_slope;
  logic [OFFSET_BITS-1:0]                       lookup_offset;
  logic [2*OFFSET_BITS-OFFSET_SPLIT-1:0]        square_high;
  logic [OFFSET_BITS+OFFSET_SPLIT-1:0]          square_low;
  logic                                         lookup_negative;

  // stage 3
  logic [2*OFFSET_BITS-1:0]                     square_sum;
  logic [SEGMENT_BITS:0]                        square_segment;
  logic signed [C2_BITS-1:0]                    square_curve;
  logic [SQUARE_BITS-1:0]                       square;
  logic signed [C1_BITS+OFFSET_BITS-OFFSET_SPLIT:0] slope_high;
  logic signed [C1_BITS+OFFSET_SPLIT:0]         slope_low;
  logic                                         square_negative;

  // stage 4
  logic signed [C1_BITS+OFFSET_BITS:0]          slope_sum;
  logic signed [C0_BITS:0]                      slope_base;
  logic signed [SLOPE_BITS-1:0]                 slope;
  logic signed [C2_BITS+SQUARE_BITS-SQUARE_SPLIT:0] curve_high;
  logic signed [C2_BITS+SQUARE_SPLIT:0]         curve_low;
  logic                                         slope_negative;

  // stage 5
  logic signed [C2_BITS+SQUARE_BITS:0]          curve_sum;
  logic signed [LINEAR_BITS-1:0]                linear;
  logic signed [CURVE_BITS-1:0]                 curve;
  logic                                         curve_negative;

  // stage 6
  logic signed [ACCUMULATOR_BITS-1:0] accumulator;
  logic [15:0]                        read_amplitude;
  logic [14:0]                        magnitude;
  logic signed [16:0]                 signed_amplitude;

  // stage 7
  logic [20:0]        partial_low;
  logic [20:0]        partial_middle;
  logic signed [20:0] partial_high;

  // stage 8
  logic signed [31:0] full_product;

  // TONES
  for (genvar t = 0; t < 2; t++) begin : g_tone
    yushan_lane_tone #(
      .AMPLITUDE_WAIT (AMPLITUDE_STAGE / 2)
    ) u_tone (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .advance         (slot_b),
      .beat_data       (beat_data),
      .apply           (apply),
      .frequency_write (frequency_write[t]),
      .phase_write     (phase_write[t]),
      .stage_write     (stage_write[t]),
      .amplitude_write (amplitude_write[t]),
      .phase           (phase[t]),
      .frequency       (frequency[t]),
      .amplitude       (amplitude[t]),
      .active          (active[t])
    );
  end

  // ACTIVE BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_pipe <= '0;
    end else begin
      active_pipe <= {active_pipe[PIPE_STAGES-2:0], active[slot_b]};
    end
  end

  assign product_active = active_pipe[PIPE_STAGES-1];

  // The pipeline stops while neither tone is active and no active sample is in flight
  yushan_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (|active || |active_pipe[PIPE_STAGES-2:0]),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // STAGE 0: TONE SELECT
  always_ff @(posedge pipe_clk) begin
    selected_phase <= phase[slot_b][31:16];
  end

  // STAGE 1: QUARTER-WAVE FOLD
  assign quadrant = selected_phase[15:14];
  assign folded = quadrant[0] ? 15'd16384 - {1'b0, selected_phase[13:0]} : {1'b0, selected_phase[13:0]};

  always_ff @(posedge pipe_clk) begin
    fold_segment <= folded[14:OFFSET_BITS];
    fold_offset <= folded[OFFSET_BITS-1:0];
    fold_negative <= quadrant[1];
  end

  // STAGE 2: LINEAR COEFFICIENT, OFFSET SQUARE IN TWO PARTS
  // Each coefficient is looked up in the stage before its use, so that the
  // segment number rides the pipeline in place of the wider coefficients.
  always_ff @(posedge pipe_clk) begin
    lookup_segment <= fold_segment;
    lookup_slope <= SLOPE_TABLE[fold_segment];
    lookup_offset <= fold_offset;
    square_high <= fold_offset * fold_offset[OFFSET_BITS-1:OFFSET_SPLIT];
    square_low <= fold_offset * fold_offset[OFFSET_SPLIT-1:0];
    lookup_negative <= fold_negative;
  end

  // STAGE 3: SQUARE, LINEAR TERM IN TWO PARTS, QUADRATIC COEFFICIENT
  assign square_sum = ((2*OFFSET_BITS)'(square_high) << OFFSET_SPLIT) + (2*OFFSET_BITS)'(square_low);

  always_ff @(posedge pipe_clk) begin
    square_segment <= lookup_segment;
    square_curve <= CURVE_TABLE[lookup_segment];
    square <= SQUARE_BITS'(square_sum >> DD_SHIFT);
    slope_high <= lookup_slope * $signed({1'b0, lookup_offset[OFFSET_BITS-1:OFFSET_SPLIT]});
    slope_low <= lookup_slope * $signed({1'b0, lookup_offset[OFFSET_SPLIT-1:0]});
    square_negative <= lookup_negative;
  end

  // STAGE 4: LINEAR TERM, QUADRATIC TERM IN TWO PARTS, BASE COEFFICIENT
  assign slope_sum = (($bits(slope_sum))'(slope_high) <<< OFFSET_SPLIT) + ($bits(slope_sum))'(slope_low);

  always_ff @(posedge pipe_clk) begin
    slope_base <= BASE_TABLE[square_segment];
    slope <= SLOPE_BITS'(slope_sum >>> C1_SHIFT);
    curve_high <= square_curve * $signed({1'b0, square[SQUARE_BITS-1:SQUARE_SPLIT]});
    curve_low <= square_curve * $signed({1'b0, square[SQUARE_SPLIT-1:0]});
    slope_negative <= square_negative;
  end

  // STAGE 5: QUADRATIC TERM, BASE PLUS LINEAR TERM
  assign curve_sum = (($bits(curve_sum))'(curve_high) <<< SQUARE_SPLIT) + ($bits(curve_sum))'(curve_low);

  always_ff @(posedge pipe_clk) begin
    linear <= LINEAR_BITS'(slope_base) + LINEAR_BITS'(slope);
    curve <= CURVE_BITS'(curve_sum >>> C2_SHIFT);
    curve_negative <= slope_negative;
  end

  // STAGE 6: MAGNITUDE AND SIGNED AMPLITUDE
  // The quadrant's sign goes on the amplitude, since mag * (-amp) = (-mag) * amp.
  assign accumulator = ACCUMULATOR_BITS'(linear) + ACCUMULATOR_BITS'(curve);
  assign read_amplitude = amplitude[slot_b];

  always_ff @(posedge pipe_clk) begin
    magnitude <= 15'(accumulator >>> OUT_SHIFT);
    if (curve_negative) begin
      signed_amplitude <= -$signed({1'b0, read_amplitude});
    end else begin
      signed_amplitude <= $signed({1'b0, read_amplitude});
    end
  end

  // STAGE 7: PARTIAL PRODUCTS
  always_ff @(posedge pipe_clk) begin
    partial_low <= magnitude * signed_amplitude[5:0];
    partial_middle <= magnitude * signed_amplitude[11:6];
    partial_high <= $signed({1'b0, magnitude}) * $signed(signed_amplitude[16:12]);
  end

  // STAGE 8: ROUNDED PRODUCT
  assign full_product = (32'(partial_high) <<< 12) + $signed({5'd0, partial_middle, 6'd0}) + $signed({11'd0, partial_low}) + 32'sd8192;

  always_ff @(posedge pipe_clk) begin
    product <= PRODUCT_BITS'(full_product >>> 14);
  end

endmodule
