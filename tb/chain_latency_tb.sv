// Chain latency of one tile, measured from its west chain ports to its east ones.
`timescale 1ps/1ps

// A test case may put another module in the tile's place by defining this first.
`ifndef CHAIN_TILE
`define CHAIN_TILE yushan_tile
`endif

module chain_latency_tb;
  import yushan_pkg::*;

  localparam int CORE_HALF_PS = 333;            // 1.5 GHz, rounded
  localparam int LATENCY_BOUND = 3;
  localparam int BEATS = 48;                    // measured beats per strap
  localparam int TAIL = 8;                      // further beats, so that a late measured beat still leaves
  localparam int FOREIGN_TONES = 128 - TILE_TONES;

  // PORTS
  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  wire  [TILE_SCAN_CHAINS-1:0] scan_out;
  logic [3:0]                  tile_index = '0;
  logic [SUM_BITS-1:0]         chain_sum_in = '0;
  logic [BUS_BITS-1:0]         chain_bus_in = '0;
  wire  [SUM_BITS-1:0]         chain_sum_out;
  wire  [BUS_BITS-1:0]         chain_bus_out;

  `CHAIN_TILE dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_index    (tile_index),
    .chain_sum_in  (chain_sum_in),
    .chain_bus_in  (chain_bus_in),
    .chain_sum_out (chain_sum_out),
    .chain_bus_out (chain_bus_out)
  );

  always #(CORE_HALF_PS) core_clk = ~core_clk;

  // BEATS
  // Beat n is distinct from every other in both fields and never zero. Its tone is one that the strapped
  // tile does not own, so every kind passes unchanged, APPLY included, since no tone has a staged update.
  function automatic logic [SUM_BITS-1:0] sum_of(int number);
    return SUM_BITS'(number + 1) * SUM_BITS'('h0F_4243);
  endfunction

  function automatic logic [BUS_BITS-1:0] bus_of(int number, int strap);
    logic [36:0] data;
    logic [6:0]  tone;
    data = 37'(number + 1) * 37'h1_2345_6789;
    tone = 7'(strap * TILE_TONES + TILE_TONES + (number * 37) % FOREIGN_TONES);
    return {1'(number >> 3), 3'(number), tone, data};
  endfunction

  // RECORD
  // Each step presents one beat at the west ports and reads the east ports before the rising edge that
  // takes the beat, so a beat read in step m after it was presented in step n has a latency of m - n.
  int step;
  int beats_sent;
  int sum_step [logic [SUM_BITS-1:0]];
  int bus_step [logic [BUS_BITS-1:0]];
  bit measured [int];
  int sum_seen [int];
  int bus_seen [int];
  int sum_latency [int];
  int bus_latency [int];

  int judged;
  int unknown;
  int unexpected;
  int first_unknown_step = -1;
  int first_unexpected_step = -1;
  bit sum_started;
  bit bus_started;

  task automatic present(int strap, bit measure);
    chain_sum_in = sum_of(beats_sent);
    chain_bus_in = bus_of(beats_sent, strap);
    sum_step[chain_sum_in] = step;
    bus_step[chain_bus_in] = step;
    if (measure)
      measured[step] = 1'b1;
    beats_sent++;
  endtask

  task automatic note_unexpected();
    unexpected++;
    if (first_unexpected_step < 0)
      first_unexpected_step = step;
  endtask

  task automatic note_unknown();
    unknown++;
    if (first_unknown_step < 0)
      first_unknown_step = step;
  endtask

  // Until the first beat leaves, the east ports may still show the zero beat held during reset.
  task automatic judge();
    judged++;
    if ($isunknown(chain_sum_out)) begin
      note_unknown();
    end else if (sum_step.exists(chain_sum_out)) begin
      int sent = sum_step[chain_sum_out];
      sum_started = 1'b1;
      if (measured.exists(sent)) begin
        sum_seen[sent]++;
        sum_latency[step - sent]++;
      end
    end else if (sum_started || chain_sum_out != '0) begin
      note_unexpected();
    end

    if ($isunknown(chain_bus_out)) begin
      note_unknown();
    end else if (bus_step.exists(chain_bus_out)) begin
      int sent = bus_step[chain_bus_out];
      bus_started = 1'b1;
      if (measured.exists(sent)) begin
        bus_seen[sent]++;
        bus_latency[step - sent]++;
      end
    end else if (bus_started || chain_bus_out != '0) begin
      note_unexpected();
    end
  endtask

  // Runs one strap: a reset with zero beats, then the measured beats and the tail, each judged.
  task automatic run_strap(int strap);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    tile_index = 4'(strap);
    chain_sum_in = '0;
    chain_bus_in = '0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);

    core_rst_n = 1'b1;
    sum_started = 1'b0;
    bus_started = 1'b0;
    for (int beat = 0; beat < BEATS + TAIL; beat++) begin
      if (beat > 0)
        @(negedge core_clk);
      step++;
      present(strap, beat < BEATS);
      #(CORE_HALF_PS / 2);
      judge();
    end
  endtask

  // RESULTS
  int passed;
  int failed;

  function automatic string histogram(int counts [int]);
    string text = "";
    foreach (counts[latency])
      text = {text, text == "" ? "" : ", ", $sformatf("%0d cycles for %0d beats", latency, counts[latency])};
    return text == "" ? "none" : text;
  endfunction

  function automatic string cycles_text(int cycles);
    return cycles < 0 ? "none" : $sformatf("%0d", cycles);
  endfunction

  function automatic int only_latency(int counts [int]);
    int latency;
    if (counts.num() != 1)
      return -1;
    void'(counts.first(latency));
    return latency;
  endfunction

  task automatic verdict(bit good, string name, string text);
    if (good) begin
      passed++;
      $display("PASS %s %s", name, text);
    end else begin
      failed++;
      $display("FAIL %s %s", name, text);
    end
  endtask

  initial begin
    int whole;
    int missing;
    int repeated;
    int sum_cycles;
    int bus_cycles;
    string latency_text;
    string beats_text;

    for (int strap = 0; strap < TILES; strap++)
      run_strap(strap);

    foreach (measured[sent]) begin
      automatic int sums = sum_seen.exists(sent) ? sum_seen[sent] : 0;
      automatic int buses = bus_seen.exists(sent) ? bus_seen[sent] : 0;
      whole += sums == 1 && buses == 1;
      missing += (sums == 0) + (buses == 0);
      repeated += (sums > 1) + (buses > 1);
    end
    sum_cycles = only_latency(sum_latency);
    bus_cycles = only_latency(bus_latency);
    if (sum_cycles >= 0 && sum_cycles == bus_cycles)
      latency_text = $sformatf("%0d cycles, sum and bus alike", sum_cycles);
    else
      latency_text = $sformatf("unequal sum %s, bus %s cycles", cycles_text(sum_cycles),
                               cycles_text(bus_cycles));

    verdict(unknown == 0, "chain_unknown",
            $sformatf("%0d unknown of %0d fields read at the east ports, straps 0 to %0d%s", unknown,
                      2 * judged, TILES - 1,
                      unknown == 0 ? "" : $sformatf(", first in step %0d", first_unknown_step)));
    beats_text = $sformatf("%0d of %0d measured beats left once, sum and bus unchanged; %0d sent", whole,
                           measured.num(), beats_sent);
    beats_text = {beats_text, $sformatf(", fields missing %0d, repeated %0d, unexpected %0d", missing,
                                        repeated, unexpected)};
    if (unexpected != 0)
      beats_text = {beats_text, $sformatf(", first in step %0d", first_unexpected_step)};
    verdict(whole == measured.num() && unexpected == 0, "chain_beats", beats_text);
    verdict(sum_cycles >= 0, "chain_sum_latency", histogram(sum_latency));
    verdict(bus_cycles >= 0, "chain_bus_latency", histogram(bus_latency));
    verdict(sum_cycles >= 0 && sum_cycles == bus_cycles && sum_cycles <= LATENCY_BOUND
            && sum_cycles == CHAIN_LATENCY, "chain_latency",
            $sformatf("%s; bound %0d, CHAIN_LATENCY %0d", latency_text, LATENCY_BOUND, CHAIN_LATENCY));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("chain latency");
    $finish;
  end

  // A stuck run ends here rather than at the job's time limit.
  initial begin
    #(100_000_000);
    $display("FAIL chain_watchdog 1 the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("watchdog");
    $finish;
  end

endmodule
