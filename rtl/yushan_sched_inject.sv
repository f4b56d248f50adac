// Inject stage: carries the sequencer's beats to the chain and fills free slots with refresh AMP beats.
module yushan_sched_inject
  import yushan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_pulse,
  input  logic [BUS_BITS-1:0]   lead_beat,
  input  logic                  lead_stage,
  input  logic [COUNT_BITS-1:0] lead_count,
  input  logic [15:0]           sequencer_scaled,
  input  logic                  amp_valid,
  input  logic [TONE_BITS-1:0]  amp_tone,
  input  logic [15:0]           amp_scaled,
  input  logic                  amp_busy,
  output logic [BUS_BITS-1:0]   inject_bus,
  output logic                  inject_half,
  output logic                  inject_run,
  output logic [COUNT_BITS-1:0] sample_count
);

  localparam logic HALF_A = 1'b0;
  localparam logic HALF_B = 1'b1;

  logic [BUS_BITS-1:0]   beat_1;
  logic [BUS_BITS-1:0]   beat_2;
  logic                  stage_1;
  logic                  stage_2;
  logic [COUNT_BITS-1:0] count_1;
  logic [COUNT_BITS-1:0] count_2;
  logic                  run_1;
  logic                  run_2;
  logic                  bus_half;
  logic                  slot_taken;
  logic                  amp_send;
  logic [BUS_BITS-1:0]   amp_beat;
  logic [BUS_BITS-1:0]   stage_data;
  logic [BUS_BITS-1:0]   next_beat;

  // SLOT SELECT
  assign bus_half = inject_bus[47];
  assign slot_taken = beat_2[46:44] != KIND_IDLE;
  assign amp_send = amp_valid && !amp_busy && !slot_taken;
  assign amp_beat = {beat_2[47], KIND_AMP, amp_tone, 21'd0, amp_scaled};
  assign stage_data = stage_2 ? BUS_BITS'(sequencer_scaled) : '0;

  always_comb begin
    if (amp_send) begin
      next_beat = amp_beat;
    end else begin
      next_beat = beat_2 | stage_data;
    end
  end

  // PIPELINE
  // Reset values keep the halves alternating, so that the first slot after reset that reaches the
  // chain, three cycles after the lead slot generator starts, is the A slot of sample 0.
  // A sync rewrites the counts of the slots already in flight: the first A slot after the sync
  // cycle carries count 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_1 <= {HALF_B, 47'd0};
      beat_2 <= {HALF_A, 47'd0};
      inject_bus <= {HALF_B, 47'd0};
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
      count_1 <= '0;
      count_2 <= '0;
      sample_count <= '0;
      run_1 <= 1'b0;
      run_2 <= 1'b0;
      inject_run <= 1'b0;
    end else begin
      beat_1 <= lead_beat;
      beat_2 <= beat_1;
      inject_bus <= next_beat;
      stage_1 <= lead_stage;
      stage_2 <= stage_1;
      run_1 <= 1'b1;
      run_2 <= run_1;
      inject_run <= run_2;
      if (sync_pulse) begin
        count_1 <= (bus_half == HALF_B) ? COUNT_BITS'(1) : '0;
        count_2 <= '0;
        sample_count <= (bus_half == HALF_B) ? '0 : count_2;
      end else begin
        count_1 <= lead_count;
        count_2 <= count_1;
        sample_count <= count_2;
      end
    end
  end

  assign inject_half = inject_bus[47];

endmodule
