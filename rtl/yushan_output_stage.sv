// Output stage: pairs the returned A and B sums of each sample, rounds, saturates and drives the DAC port.
module yushan_output_stage
  import yushan_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // INJECTION SIDE
  input  logic                sync_pulse,
  input  logic                inject_half,
  input  logic                inject_run,

  // RETURN SIDE
  input  logic [SUM_BITS-1:0] return_sum,
  input  logic                return_half,

  // DAC PORT
  output logic [15:0]         dac_sample,
  output logic                dac_valid
);

  // Cycles from injection into u_tile_0 to the return register
  localparam int RETURN_LATENCY = TILES * CHAIN_LATENCY + 1;
  localparam int TOTAL_BITS = SUM_BITS + 1;
  localparam int ROUND_BITS = TOTAL_BITS - 9 + 1;

  logic                       sync_pending;
  logic                       sync_in_b_slot;
  logic                       delay_now;
  logic                       delay_inject;

  logic [RETURN_LATENCY-1:0]  run_line;
  logic [RETURN_LATENCY-1:0]  delay_line;
  logic                       return_run;
  logic                       return_delay;

  logic signed [SUM_BITS-1:0] sum_a;
  logic                       delay_a;
  logic signed [TOTAL_BITS-1:0] total;
  logic                       total_valid;
  logic                       delay_total;
  logic signed [ROUND_BITS-1:0] rounded;
  logic                       rounded_valid;
  logic                       delay_rounded;
  logic signed [ROUND_BITS-1:0] rounded_late;
  logic                       rounded_late_valid;

  logic                       round_up;
  logic signed [ROUND_BITS-1:0] chosen;
  logic                       chosen_valid;
  logic [15:0]                saturated;
  logic                       valid_out;

  // OUTPUT DELAY AFTER A SYNC
  // The delay of a sync takes effect from the first A slot after it, which
  // is sample 0 of the new count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pending <= 1'b0;
      sync_in_b_slot <= 1'b0;
      delay_now <= 1'b0;
    end else begin
      if (sync_pending && !inject_half) begin
        sync_pending <= 1'b0;
        delay_now <= sync_in_b_slot;
      end
      if (sync_pulse) begin
        sync_pending <= 1'b1;
        sync_in_b_slot <= inject_half;
      end
    end
  end

  assign delay_inject = (sync_pending && !inject_half) ? sync_in_b_slot : delay_now;

  // RUN AND DELAY ALONG THE CHAIN
  // The beat has no bit to spare for them, so both marks travel in these
  // lines, which take exactly as long as a slot takes to return.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_line <= '0;
      delay_line <= '0;
    end else begin
      run_line <= {run_line[RETURN_LATENCY-2:0], inject_run};
      delay_line <= {delay_line[RETURN_LATENCY-2:0], delay_inject};
    end
  end

  assign return_run = run_line[RETURN_LATENCY-1];
  assign return_delay = delay_line[RETURN_LATENCY-1];

  // SAMPLE TOTAL
  always_ff @(posedge clk) begin
    if (!return_half) begin
      sum_a <= return_sum;
    end
    total <= TOTAL_BITS'(sum_a) + TOTAL_BITS'(signed'(return_sum));
  end

  // ROUND HALF TO EVEN
  assign round_up = total[8] && ((|total[7:0]) || total[9]);

  always_ff @(posedge clk) begin
    rounded <= ROUND_BITS'(signed'(total[TOTAL_BITS-1:9])) + ROUND_BITS'(round_up);
    rounded_late <= rounded;
  end

  // VALID AND DELAY PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_a <= 1'b0;
      total_valid <= 1'b0;
      delay_total <= 1'b0;
      rounded_valid <= 1'b0;
      delay_rounded <= 1'b0;
      rounded_late_valid <= 1'b0;
    end else begin
      delay_a <= return_delay;
      total_valid <= return_half && return_run;
      delay_total <= delay_a;
      rounded_valid <= total_valid;
      delay_rounded <= delay_total;
      rounded_late_valid <= rounded_valid;
    end
  end

  // SATURATE AND DRIVE
  assign chosen = delay_rounded ? rounded_late : rounded;
  assign chosen_valid = delay_rounded ? rounded_late_valid : rounded_valid;

  always_comb begin
    if (chosen[ROUND_BITS-1:15] == '0 || chosen[ROUND_BITS-1:15] == '1) begin
      saturated = chosen[15:0];
    end else if (chosen[ROUND_BITS-1]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_sample <= '0;
      valid_out <= 1'b0;
    end else begin
      valid_out <= chosen_valid;
      if (chosen_valid) begin
        dac_sample <= saturated;
      end
    end
  end

  assign dac_valid = valid_out;

endmodule
