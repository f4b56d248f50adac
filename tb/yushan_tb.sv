// Self-checking testbench of the slice, which runs one generated case program per run.
module yushan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import yushan_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SAMPLE = 16'h0002;
  localparam logic [15:0] ADDR_LATE_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_SEG_WORD0 = 16'h0008;
  localparam logic [15:0] ADDR_SEG_WORD1 = 16'h0009;
  localparam logic [15:0] ADDR_SEG_WORD2 = 16'h000A;
  localparam logic [15:0] ADDR_SEG_WORD3 = 16'h000B;
  localparam logic [15:0] ADDR_SEG_PUSH = 16'h000C;
  localparam logic [15:0] ADDR_GAIN_INDEX = 16'h0010;
  localparam logic [15:0] ADDR_GAIN_WDATA_LO = 16'h0011;
  localparam logic [15:0] ADDR_GAIN_WDATA_HI = 16'h0012;
  localparam logic [15:0] ADDR_GAIN_WRITE = 16'h0013;
  localparam logic [15:0] ADDR_GAIN_RDATA_LO = 16'h0014;
  localparam logic [15:0] ADDR_GAIN_RDATA_HI = 16'h0015;
  localparam logic [15:0] ADDR_ACTIVE0 = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5944_0000 | LANES;

  // PROGRAM OPCODES
  localparam int OP_END = 'h0;
  localparam int OP_INIT = 'h1;
  localparam int OP_WAIT = 'h2;
  localparam int OP_DEADLINE = 'h3;
  localparam int OP_WRITE = 'h4;
  localparam int OP_READ = 'h5;
  localparam int OP_EPOCH = 'h6;
  localparam int OP_CANDIDATES = 'h7;
  localparam int OP_MARK = 'h8;
  localparam int OP_SYNC = 'h9;
  localparam int OP_RESET = 'hA;
  localparam int OP_RESET_ACCESS = 'hB;
  localparam int OP_SWEEP = 'hC;
  localparam int OP_TONE_WINDOW = 'hD;
  localparam int OP_TONES_FIGURE = 'hE;
  localparam int OP_WINDOW = 'hF;
  localparam int OP_SAMPLE_READ = 'h10;
  localparam int OP_RACE = 'h11;
  localparam int OP_RACE_END = 'h12;
  localparam int OP_PHASES = 'h13;
  localparam int OP_STAGING = 'h14;
  localparam int OP_STAGING_END = 'h15;
  localparam int OP_STATUS_TAKE = 'h16;
  localparam int OP_TAKE_RESET = 'h17;
  localparam int OP_STATUS_TAKE_END = 'h18;

  // RESET SELECTION
  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_BOTH = 3;

  // ACCESS OUTCOMES
  localparam int OUTCOME_ACKED = 0;          // acknowledged with no reset during the access
  localparam int OUTCOME_AFTER_CORE_RESET = 1;
  localparam int OUTCOME_ABANDONED = 2;      // the host dropped it in its own reset
  localparam int OUTCOME_ACKED_IN_RESET = 3; // acknowledged in the first reg_clk edges of a core reset

  // READ AND WRITE MODES
  localparam int READ_UNLESS_DROPPED = 1;    // the first value, or the second if the host dropped the access
  localparam int READ_BY_OUTCOME = 2;        // the first if carried out before the reset, else the second
  localparam int READ_PLUS_RACE_DROPS = 3;
  localparam int WRITE_IF_DONE_BEFORE = 2;   // only if the access across the reset was carried out before it

  // SIZES AND TIMING
  localparam int PROGRAM_WORDS = 1 << 16;
  localparam int SAMPLE_WORDS = 1 << 18;
  localparam int EPOCH_SAMPLES = 1 << 17;
  localparam int MAX_CANDIDATES = 128;
  localparam int MAX_MARKS = 16;
  localparam int TONE_CHECK_SAMPLES = 64;    // exact samples that count a tone as checked
  localparam int COUNT_LEAD = (SYNC_LATENCY - 2) / 2;   // samples from the sequencer's count to the output
  localparam int TAKE_DELAY = 4;             // samples for the sequencer to see a push into an empty queue
  localparam int ACK_TIMEOUT = 256;          // reg_clk cycles before the host gives an access up
  localparam int FIRST_PULSE_LIMIT = 1000;   // core_clk cycles from a core reset release to sample 0
  localparam real REG_PERIOD_NS = 5.0;
  localparam real CLOCK_START_NS = 1.0;
  localparam real REG_PHASE_NS = 1.137;      // odd offset, so the two clocks rarely share an edge
  localparam real EDGE_GUARD_NS = 0.02;
  localparam int RACE_MARGIN = 2;            // core_clk cycles of the race window beyond the derived bounds
  localparam int RACE_LEADS = 256;

  // OUTPUTS DURING A RESET
  // First rising edge of the output's clock, counted from edge 1 after the pin falls, from which the output is low
  localparam int DAC_LOW_EDGE = 3;           // dac_valid and dac_sample after core_rst_n
  localparam int ACK_LOW_CORE_EDGE = 3;      // reg_ack after core_rst_n, on reg_clk
  localparam int ACK_LOW_REG_EDGE = 3;       // reg_ack and reg_rdata after reg_rst_n
  localparam real CORE_RELEASE_NS = 0.1;     // release after a rising edge, inside each reset's window
  localparam real REG_RELEASE_NS = 1.0;
  localparam int PHASE_BINS_CORE = 8;
  localparam int PHASE_BINS_REG = 10;
  localparam int TONE_LEAD = 200;            // samples from a SAMPLE read to the start of the re-armed tone

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic sync_in = 1'b0;
  logic [15:0] dac_sample;
  logic dac_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  yushan_dds dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .sync_in    (sync_in),
    .dac_sample (dac_sample),
    .dac_valid  (dac_valid),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE DATA
  logic [31:0] program_words [PROGRAM_WORDS];
  logic [19:0] expected [SAMPLE_WORDS];   // bit 16 marks an exact sample
  string test_name;
  string case_folder = "tests/cases";
  real core_period_ns = 0.666667;
  int program_counter = 0;

  // RESULTS
  int errors = 0;
  int reports = 0;
  int report_limit = 20;
  bit trace = 1'b0;
  int mismatches = 0;
  int exact_compared = 0;
  int reg_accesses = 0;
  int reg_latency_max = 0;
  bit finished = 1'b0;
  real watchdog_ns = 0.0;
  bit watchdog_armed = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (reports < report_limit) begin
      reports++;
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #(CLOCK_START_NS);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START_NS + REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  function automatic bit near_edge(input real first_edge, input real spacing);
    real phase;
    phase = $realtime - first_edge;
    if (phase < -EDGE_GUARD_NS)
      return 1'b0;
    phase = phase - spacing * $floor(phase / spacing);
    return phase < EDGE_GUARD_NS || phase > spacing - EDGE_GUARD_NS;
  endfunction

  // SAMPLE MONITOR
  longint core_edges = 0;
  real last_rise_ns = 0.0;
  real rise_period_ns = 0.0;                   // as simulated, after rounding to the time precision
  bit monitor_on = 1'b0;
  bit core_in_reset = 1'b1;
  int epoch_number = 0;
  int pulses = 0;                              // samples seen since the latest core reset
  longint last_pulse_edge = 0;
  longint release_edge = 0;
  logic [15:0] last_sample = '0;
  event pulse_event;
  int core_fall_edges = 0;                     // core_clk rising edges since core_rst_n fell, while it is low

  // Asynchronous reset edges are moved off both edges of reg_clk, where the host drives and samples,
  // and off the rising edge of core_clk, so that the first core_clk edge out of reset is defined.
  // The core_clk edges are taken as simulated, because its half period is rounded to the time precision.
  function automatic bit near_core_rise();
    if (rise_period_ns == 0.0)
      return near_edge(CLOCK_START_NS + core_period_ns / 2.0, core_period_ns);
    return near_edge(last_rise_ns, rise_period_ns);
  endfunction

  function automatic bit near_reg_edge();
    return near_edge(CLOCK_START_NS + REG_PHASE_NS, REG_PERIOD_NS / 2.0);
  endfunction

  task automatic clear_of_edges();
    for (int step = 0; step < 8; step++)
      if (near_reg_edge() || near_core_rise())
        #(2.0 * EDGE_GUARD_NS);
  endtask

  int epoch_base = 0;
  int epoch_length = 0;
  bit epoch_silent = 1'b0;
  bit epoch_unchecked = 1'b0;                  // samples are counted and timed, not compared
  int next_base = 0;
  int next_length = 0;
  bit next_silent = 1'b1;
  bit next_unchecked = 1'b0;
  int exact_epoch [EPOCH_SAMPLES];         // epoch in which the sample matched an exact expectation, from 1

  longint sync_edge = -1;                       // edge at which the new sample 0 is expected, or -1
  int sync_index = 0;
  longint sync_drive_edge = -1000;
  bit sync_gap_used = 1'b0;

  bit candidates_on = 1'b0;
  int candidate_first = 0;
  int candidate_end = 0;
  int candidate_count = 0;
  int candidate_base = 0;
  int candidate_take = 0;
  int candidate_mark = 0;
  int candidate_errors [MAX_CANDIDATES];
  int candidate_compared = 0;

  int mark_start [MAX_MARKS];
  int mark_ack [MAX_MARKS];

  task automatic start_epoch();
    epoch_number++;
    epoch_base = next_base;
    epoch_length = next_length;
    epoch_silent = next_silent;
    epoch_unchecked = next_unchecked;
    next_silent = 1'b1;
    next_unchecked = 1'b0;
    pulses = 0;
    candidates_on = 1'b0;
    sync_edge = -1;
    release_edge = core_edges;
  endtask

  task automatic finish_candidates();
    int chosen;
    int take;
    int latest;
    chosen = -1;
    for (int k = 0; k < candidate_count; k++)
      if (chosen < 0 && candidate_errors[k] == 0)
        chosen = k;
    candidates_on = 1'b0;
    if (candidate_compared == 0) begin
      fail("the candidate window held no exact sample");
    end else if (chosen < 0) begin
      fail($sformatf("epoch %0d: no start of the late segment matches samples %0d to %0d",
                     epoch_number, candidate_first, candidate_end - 1));
    end else begin
      take = candidate_take + chosen;
      latest = mark_ack[candidate_mark] + SYNC_LATENCY / 2 + 1 + TAKE_DELAY;
      $display("[%0t] late segment taken in sample %0d (push from sample %0d, acknowledged at %0d)",
               $time, take, mark_start[candidate_mark], mark_ack[candidate_mark]);
      if (take < mark_start[candidate_mark] + COUNT_LEAD || take > latest)
        fail($sformatf("late segment taken in sample %0d, outside %0d to %0d",
                       take, mark_start[candidate_mark] + COUNT_LEAD, latest));
    end
  endtask

  task automatic take_sample();
    logic [19:0] entry;
    logic [19:0] option;
    int index;
    index = pulses;

    if (sync_edge >= 0 && index == sync_index && core_edges != sync_edge)
      fail($sformatf("new sample 0 after the sync came at edge %0d, expected %0d", core_edges, sync_edge));
    if (sync_edge >= 0 && core_edges == sync_edge) begin
      if (index != sync_index)
        fail($sformatf("the sample at the sync edge has index %0d, expected %0d", index, sync_index));
      sync_edge = -1;
    end

    if (epoch_unchecked) begin
      entry = 20'h0;
    end else if (epoch_silent) begin
      entry = 20'h10000;
    end else if (index < epoch_length) begin
      entry = expected[epoch_base + index];
    end else begin
      entry = 20'h0;
      if (index == epoch_length)
        fail($sformatf("epoch %0d ran past its %0d expected samples", epoch_number, epoch_length));
    end

    if (candidates_on && index >= candidate_first && index < candidate_end) begin
      for (int k = 0; k < candidate_count; k++) begin
        option = expected[candidate_base + k * (candidate_end - candidate_first) + index - candidate_first];
        if (option[16] && option[15:0] != dac_sample)
          candidate_errors[k]++;
      end
      if (expected[candidate_base + index - candidate_first][16])
        candidate_compared++;
      if (index == candidate_end - 1)
        finish_candidates();
    end else if (entry[16]) begin
      exact_compared++;
      if (entry[15:0] != dac_sample) begin
        mismatches++;
        fail($sformatf("epoch %0d sample %0d: got %0d, expected %0d", epoch_number, index,
                       $signed(dac_sample), $signed(entry[15:0])));
      end else if (index < EPOCH_SAMPLES) begin
        exact_epoch[index] = epoch_number;
      end
    end

    pulses++;
    -> pulse_event;
  endtask

  always @(posedge core_clk) begin
    longint gap;
    bit run_on;
    core_edges++;
    if (last_rise_ns > 0.0)
      rise_period_ns = $realtime - last_rise_ns;
    last_rise_ns = $realtime;

    // The output runs on for the first edges of a core reset, so its samples count in the old epoch.
    // What edges 1 and 2 give (seen here at edges 2 and 3) may change in any way, and a pulse there
    // carries the next sample.
    run_on = !core_rst_n && core_fall_edges >= 1;
    if (!core_rst_n) begin
      core_fall_edges++;
      if (core_fall_edges > DAC_LOW_EDGE)
        core_in_reset = 1'b1;
    end else begin
      core_fall_edges = 0;
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        start_epoch();
      end
    end

    if (!core_in_reset) begin
      if (monitor_on) begin
        if (sync_edge >= 0 && core_edges == sync_edge && !dac_valid) begin
          fail($sformatf("no dac_valid %0d cycles after the sync", SYNC_LATENCY));
          sync_edge = -1;
        end
        gap = core_edges - last_pulse_edge;
        if (dac_valid && pulses == 0 && core_edges - release_edge != FIRST_SAMPLE_LATENCY)
          fail($sformatf("epoch %0d: sample 0 came %0d core_clk cycles after the core reset, expected %0d",
                         epoch_number, core_edges - release_edge, FIRST_SAMPLE_LATENCY));
        if (dac_valid && pulses == 0 && epoch_number == 1)
          $display("[%0t] sample 0 came %0d core_clk cycles after the core reset", $time, core_edges - release_edge);
        if (dac_valid) begin
          if (pulses > 0 && gap != 2 && !run_on) begin
            if (core_edges - sync_drive_edge <= SYNC_LATENCY + 4 && !sync_gap_used && (gap == 1 || gap == 3))
              sync_gap_used = 1'b1;
            else
              fail($sformatf("%0d cycles between samples %0d and %0d", gap, pulses - 1, pulses));
          end
          last_pulse_edge = core_edges;
          take_sample();
        end else if (pulses > 0 && !run_on) begin
          if (dac_sample != last_sample)
            fail("dac_sample changed without dac_valid");
          if (gap == 4)
            fail($sformatf("dac_valid missing after sample %0d", pulses - 1));
        end else if (pulses == 0 && !run_on) begin
          if (dac_sample !== '0)
            fail($sformatf("dac_sample 0x%04h before sample 0 of epoch %0d", dac_sample, epoch_number));
          if (core_edges - release_edge == FIRST_PULSE_LIMIT)
            fail("no dac_valid after the core reset");
        end
      end
      last_sample = dac_sample;
    end
  end

  // REGISTER PORT MONITOR
  longint reg_edges = 0;
  bit ack_before = 1'b0;
  bit host_pending = 1'b0;                        // a request is out and not acknowledged
  bit host_acked = 1'b0;
  bit host_abandoned = 1'b0;
  bit host_core_reset = 1'b0;                     // a core reset came while the request was out
  bit host_in_reset = 1'b0;                       // reg_ack came in the first edges of a core reset
  longint host_first_edge = 0;
  logic [31:0] host_rdata = '0;
  int host_ack_pulse = 0;
  longint host_ack_edge = 0;                      // core_clk edges up to the reg_clk edge that saw reg_ack
  int drive_serial = 0;
  real reg_rise_ns = 0.0;
  int core_fall_reg_edges = 0;                    // reg_clk rising edges since core_rst_n fell, while it is low
  int reg_fall_edges = 0;                         // reg_clk rising edges since reg_rst_n fell, while it is low

  // The monitor sees reg_ack as it was before the edge, so at edge k the value that edge k - 1 gave.
  // In the first three edges of a register reset it may be a pulse that the host ignores, and in the
  // first three of a core reset it acknowledges an access that the core carried out before the reset.
  // Edges 1 and 2 of a register reset may leave reg_ack at any value, also high twice, which the monitor
  // sees at edges 2 and 3. At edge 1 both values come from before the reset and are checked.
  always @(posedge reg_clk) begin
    longint latency;
    bit core_run_on;
    bit reset_ack_free;
    reg_edges++;
    reg_rise_ns = $realtime;
    core_fall_reg_edges = core_rst_n ? 0 : core_fall_reg_edges + 1;
    reg_fall_edges = reg_rst_n ? 0 : reg_fall_edges + 1;
    core_run_on = !core_rst_n && core_fall_reg_edges <= ACK_LOW_CORE_EDGE;
    reset_ack_free = !reg_rst_n && reg_fall_edges >= 2 && reg_fall_edges <= ACK_LOW_REG_EDGE;
    if (monitor_on) begin
      if (reg_ack && ack_before && !reset_ack_free)
        fail("reg_ack high for two cycles");
      if (reg_ack && !host_pending && (reg_rst_n || reg_fall_edges > ACK_LOW_REG_EDGE))
        fail("reg_ack with no request out");
    end
    ack_before = reg_ack;

    if (host_pending) begin
      if (!reg_rst_n || !core_rst_n)
        host_first_edge = -1;
      else if (host_first_edge < 0 && reg_req && !reg_ack)
        host_first_edge = reg_edges;

      if (reg_ack && core_run_on) begin
        host_pending = 1'b0;
        host_acked = 1'b1;
        host_in_reset = 1'b1;
        host_rdata = reg_rdata;
        host_ack_pulse = pulses;
      end else if (reg_ack) begin
        if (host_first_edge < 0) begin
          fail("reg_ack before the request was sampled out of reset");
        end else begin
          latency = reg_edges - host_first_edge;
          if (latency > reg_latency_max)
            reg_latency_max = int'(latency);
          if (latency > REG_ACK_BOUND)
            fail($sformatf("reg_ack %0d reg_clk cycles after the request at 0x%04h", latency, reg_addr));
        end
        host_pending = 1'b0;
        host_acked = 1'b1;
        host_rdata = reg_rdata;
        host_ack_pulse = pulses;
        host_ack_edge = core_edges;
      end else if (host_first_edge >= 0 && reg_edges - host_first_edge == REG_ACK_BOUND + 1) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles at 0x%04h", REG_ACK_BOUND, reg_addr));
      end
    end
  end

  always @(negedge core_rst_n)
    if (host_pending)
      host_core_reset = 1'b1;

  // The host shares the register side's reset, so it drops its request there.
  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    if (host_pending) begin
      host_pending = 1'b0;
      host_abandoned = 1'b1;
    end
  end

  // OUTPUTS DURING A RESET
  // Each output is read just after each rising edge of its clock, so the edge at which it must be
  // low is checked itself. A change between rising edges of its clock is found from the time of the
  // change, which is compared with the latest rising edge once that edge has surely been recorded.
  always @(posedge core_clk) begin
    #(EDGE_GUARD_NS);
    if (monitor_on && !core_rst_n && core_fall_edges >= DAC_LOW_EDGE && (dac_valid !== 1'b0 || dac_sample !== '0))
      fail($sformatf("dac_valid %b, dac_sample 0x%04h after core_clk edge %0d of a core reset, low from edge %0d",
                     dac_valid, dac_sample, core_fall_edges, DAC_LOW_EDGE));
  end

  always @(posedge reg_clk) begin
    #(EDGE_GUARD_NS);
    if (monitor_on && !core_rst_n && core_fall_reg_edges >= ACK_LOW_CORE_EDGE && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b after reg_clk edge %0d of a core reset, low from edge %0d", reg_ack,
                     core_fall_reg_edges, ACK_LOW_CORE_EDGE));
    if (monitor_on && !reg_rst_n && reg_fall_edges >= ACK_LOW_REG_EDGE && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b, reg_rdata 0x%08h after reg_clk edge %0d of a register reset, low from edge %0d",
                     reg_ack, reg_rdata, reg_fall_edges, ACK_LOW_REG_EDGE));
  end

  task automatic check_change(input string name, input bit on_reg, input real changed_ns);
    real rise_ns;
    #(EDGE_GUARD_NS / 4.0);
    rise_ns = on_reg ? reg_rise_ns : last_rise_ns;
    if (changed_ns > rise_ns + 0.0005 || changed_ns < rise_ns - 0.0005)
      fail($sformatf("%s changed at %0.3f ns, %0.3f ns after the latest rising edge of %s (core_rst_n %b, reg_rst_n %b)",
                     name, changed_ns, changed_ns - rise_ns, on_reg ? "reg_clk" : "core_clk", core_rst_n, reg_rst_n));
  endtask

  always @(dac_valid)
    if (monitor_on)
      fork
        check_change("dac_valid", 1'b0, $realtime);
      join_none

  always @(dac_sample)
    if (monitor_on)
      fork
        check_change("dac_sample", 1'b0, $realtime);
      join_none

  always @(reg_ack)
    if (monitor_on)
      fork
        check_change("reg_ack", 1'b1, $realtime);
      join_none

  always @(reg_rdata)
    if (monitor_on)
      fork
        check_change("reg_rdata", 1'b1, $realtime);
      join_none

  // HOST
  // Requests change at falling edges of reg_clk and reg_ack is taken at rising edges, as the
  // flops on either side see them, so zero-delay netlists do not race the bench.
  bit drive_now = 1'b0;                           // the program stands where a request may change
  int mark_next = -1;
  int access_start_pulse = 0;
  longint access_drive_edge = 0;
  longint access_done_edge = 0;
  longint access_cycles = 0;
  int push_span_max = 0;                          // longest push from its request to the host's reg_ack
  longint access_sampled_edge = 0;                // first core_clk edge after reg_clk samples the request
  int status_reach_max = 0;                       // longest STATUS read from that edge to reg_ack

  // First core_clk rising edge after a time that lies delay_ns ahead. A thousandth of a cycle of slack counts
  // an edge at this very time even before the monitor has recorded it.
  function automatic longint core_edge_after(input real delay_ns);
    return core_edges + longint'($floor(($realtime + delay_ns - last_rise_ns) / rise_period_ns + 0.001)) + 1;
  endfunction

  // reg_clk starts low, so its first rising edge comes half a period after its first toggle time
  function automatic real next_reg_rise_ns();
    real phase;
    phase = $realtime - (CLOCK_START_NS + REG_PHASE_NS + REG_PERIOD_NS / 2.0);
    return REG_PERIOD_NS * ($floor(phase / REG_PERIOD_NS) + 1.0) - phase;
  endfunction

  task automatic host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output int outcome);
    int waited;
    if (!drive_now)
      @(negedge reg_clk);
    drive_now = 1'b0;
    while (!reg_rst_n)
      @(negedge reg_clk);

    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    host_pending = 1'b1;
    host_acked = 1'b0;
    host_abandoned = 1'b0;
    host_core_reset = 1'b0;
    host_in_reset = 1'b0;
    host_first_edge = -1;
    access_start_pulse = pulses;
    access_drive_edge = core_edges;
    access_sampled_edge = core_edge_after(next_reg_rise_ns());
    reg_accesses++;
    drive_serial++;

    waited = 0;
    while (!host_acked && !host_abandoned && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    access_done_edge = core_edges;
    access_cycles += access_done_edge - access_drive_edge;
    if (write && address == ADDR_SEG_PUSH && host_acked && !host_core_reset && !host_in_reset
        && access_done_edge - access_drive_edge > push_span_max)
      push_span_max = int'(access_done_edge - access_drive_edge);
    if (!write && address == ADDR_STATUS && host_acked && !host_core_reset && !host_in_reset
        && host_ack_edge - access_sampled_edge > status_reach_max)
      status_reach_max = int'(host_ack_edge - access_sampled_edge);
    if (trace)
      $display("[%0t] %s 0x%04h data 0x%08h, samples %0d to %0d", $time, write ? "write" : "read", address,
               write ? data : host_rdata, access_start_pulse, pulses);
    rdata = host_rdata;
    if (host_acked) begin
      outcome = host_in_reset ? OUTCOME_ACKED_IN_RESET : host_core_reset ? OUTCOME_AFTER_CORE_RESET : OUTCOME_ACKED;
      drive_now = 1'b1;
    end else begin
      outcome = OUTCOME_ABANDONED;
      if (!host_abandoned) begin
        fail($sformatf("access to 0x%04h given up after %0d reg_clk cycles", address, ACK_TIMEOUT));
        host_pending = 1'b0;
        reg_req = 1'b0;
      end
    end
    if (mark_next >= 0) begin
      mark_start[mark_next] = access_start_pulse;
      mark_ack[mark_next] = host_ack_pulse;
      mark_next = -1;
    end
  endtask

  // A request stays up after its acknowledge only when the next access follows at once.
  task automatic host_idle();
    if (!host_pending)
      reg_req = 1'b0;
    drive_now = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int outcome;
    host_access(1'b1, address, data, unused, outcome);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    host_access(1'b0, address, 32'h0, data, outcome);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  // RESETS
  bit reset_busy = 1'b0;

  task automatic apply_reset(input int which, input int core_cycles, input int reg_cycles, input bit sync_pulse);
    real reg_release;
    reset_busy = 1'b1;
    clear_of_edges();
    reg_release = $realtime + reg_cycles * REG_PERIOD_NS;
    if ((which & RESET_CORE) != 0)
      core_rst_n = 1'b0;
    if ((which & RESET_REG) != 0)
      reg_rst_n = 1'b0;

    if ((which & RESET_CORE) != 0) begin
      if (sync_pulse) begin
        repeat (core_cycles / 4) @(negedge core_clk);
        sync_in = 1'b1;
        repeat (core_cycles / 4) @(negedge core_clk);
        sync_in = 1'b0;
        repeat (core_cycles - 2 * (core_cycles / 4)) @(negedge core_clk);
      end else begin
        repeat (core_cycles) @(negedge core_clk);
      end
    end
    if ((which & RESET_REG) != 0 && $realtime < reg_release)
      #(reg_release - $realtime);
    if ((which & RESET_CORE) != 0) begin
      if ((which & RESET_REG) != 0)
        clear_of_edges();
      core_rst_n = 1'b1;
    end
    if ((which & RESET_REG) != 0)
      reg_rst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // A reset launched a given number of core_clk cycles after the next request is driven.
  task automatic reset_after_drive(input int which, input int delay, input int core_cycles, input int reg_cycles,
                                   input int serial);
    wait (drive_serial != serial);
    if (delay > 0)
      repeat (delay) @(negedge core_clk);
    apply_reset(which, core_cycles, reg_cycles, 1'b0);
  endtask

  // OUTCOME CHECKS
  int last_outcome = 0;
  int race_drops = 0;                             // pushes of the race run that a full queue dropped

  // An access acknowledged in the first edges of a core reset was carried out before it
  function automatic bit done_before(input int outcome);
    return outcome == OUTCOME_ACKED || outcome == OUTCOME_ACKED_IN_RESET;
  endfunction

  function automatic logic [31:0] pick(input int mode, input logic [31:0] first, input logic [31:0] second);
    if (mode == READ_PLUS_RACE_DROPS)
      return first + 32'(race_drops);
    return (mode == READ_BY_OUTCOME && !done_before(last_outcome)) ? second : first;
  endfunction

  function automatic bit read_matches(input int mode, input logic [31:0] value, input logic [31:0] first,
                                      input logic [31:0] second);
    if (mode == READ_UNLESS_DROPPED && last_outcome == OUTCOME_ABANDONED && value === second)
      return 1'b1;
    return value === pick(mode, first, second);
  endfunction

  task automatic check_sample_read(input int base);
    logic [31:0] data;
    int low;
    int high;
    int value;
    reg_read(ADDR_SAMPLE, data);
    low = access_start_pulse + COUNT_LEAD - base;
    high = host_ack_pulse + SYNC_LATENCY / 2 + 1 - base;
    value = int'(data);
    if (data[31:COUNT_BITS] != 0 || value < low || value > high)
      fail($sformatf("SAMPLE reads %0d, expected %0d to %0d", value, low, high));
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  // Each pin is low for exactly its minimum number of rising edges of its own clock and is released
  // inside its window after the last of them, off the edges of the other clock, which its raw pin
  // also reaches.
  real fall_core_phase_ns = 0.0;                  // where the latest reset fell in each clock's period
  real fall_reg_phase_ns = 0.0;
  int falls_on_valid = 0;                         // resets that fell while dac_valid or reg_ack was high
  int falls_on_ack = 0;
  int falls_on_sample = 0;                        // and while dac_sample was not 0

  task automatic apply_min_reset(input int which);
    reset_busy = 1'b1;
    clear_of_edges();
    fall_core_phase_ns = $realtime - last_rise_ns;
    fall_reg_phase_ns = $realtime - reg_rise_ns;
    falls_on_valid += int'(dac_valid === 1'b1);
    falls_on_ack += int'(reg_ack === 1'b1);
    falls_on_sample += int'(dac_sample !== '0);
    if ((which & RESET_CORE) != 0)
      core_rst_n = 1'b0;
    if ((which & RESET_REG) != 0)
      reg_rst_n = 1'b0;
    fork
      if ((which & RESET_CORE) != 0) begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_RELEASE_NS);
        while (near_reg_edge())
          #(2.0 * EDGE_GUARD_NS);
        core_rst_n = 1'b1;
      end
      if ((which & RESET_REG) != 0) begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_RELEASE_NS);
        clear_of_edges();
        reg_rst_n = 1'b1;
      end
    join
    reset_busy = 1'b0;
  endtask

  // A minimum-length reset launched a given time after the next request is driven
  task automatic reset_at_offset(input int which, input real offset_ns, input int serial);
    wait (drive_serial != serial);
    #(offset_ns);
    apply_min_reset(which);
  endtask

  // RESET SWEEP
  int sweep_outcomes [4];

  // Each point resets in a later core_clk cycle of one access and then checks what the
  // specification allows for that access, by its kind and by whether the host saw reg_ack.
  // With an offset the reset comes that long after the request, at its minimum length, and
  // every reset is followed by an access in its first cycle.
  task automatic sweep_point(input int which, input int delay, input int kind, input real offset_ns = -1.0);
    logic [31:0] data;
    logic [31:0] mark;
    int outcome;
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    int ack_pulse;
    int start_pulse;
    int serial;

    mark = {4'h5, 4'(kind), 8'(which), 16'(delay)};
    case (kind)
      0: begin
        if (which == RESET_REG) begin
          reg_write(ADDR_LATE_COUNT, 32'h0);
          reg_write(ADDR_DROP_COUNT, 32'h0);
        end
        reg_write(ADDR_SEG_WORD3, 32'(NUM_TONES + 4) << 4);
        write = 1'b1;
        address = ADDR_SEG_PUSH;
        wdata = 32'h0;
      end
      1: begin
        reg_write(ADDR_SEG_WORD2, mark);
        write = 1'b0;
        address = ADDR_SEG_WORD2;
        wdata = 32'h0;
      end
      2: begin
        write = 1'b0;
        address = ADDR_SAMPLE;
        wdata = 32'h0;
      end
      default: begin
        reg_write(ADDR_SEG_WORD1, ~mark);
        write = 1'b1;
        address = ADDR_SEG_WORD1;
        wdata = mark;
      end
    endcase

    serial = drive_serial;
    reset_busy = 1'b1;
    if (offset_ns < 0.0)
      fork
        reset_after_drive(which, delay, CORE_RESET_CYCLES, REG_RESET_CYCLES, serial);
      join_none
    else
      fork
        reset_at_offset(which, offset_ns, serial);
      join_none
    host_access(write, address, wdata, data, outcome);
    sweep_outcomes[outcome]++;
    start_pulse = access_start_pulse;
    ack_pulse = host_ack_pulse;
    host_idle();
    wait (!reset_busy);

    // First access in the first cycle after the reset, for the register side's resets
    if ((which & RESET_REG) != 0 || offset_ns >= 0.0) begin
      drive_now = 1'b1;
      reg_write(ADDR_SEG_WORD0, ~mark);
      check_read(ADDR_SEG_WORD0, ~mark, "access after a reset");
    end

    case (kind)
      // The push sends the kept staging words, a segment for a tone beyond the slice, which is dropped when
      // taken. A core reset clears DROP_COUNT, so it counts the push only if the port sent it again.
      0: begin
        if (which == RESET_CORE) begin
          check_read(ADDR_LATE_COUNT, 32'd0, "push across a core reset");
          check_read(ADDR_DROP_COUNT, done_before(outcome) ? 32'd0 : 32'd1, "push across a core reset");
        end else if (which == RESET_REG) begin
          reg_read(ADDR_DROP_COUNT, data);
          if (data > 1 || (outcome == OUTCOME_ACKED && data != 1))
            fail($sformatf("push across a register reset: DROP_COUNT %0d, outcome %0d", data, outcome));
          check_read(ADDR_LATE_COUNT, 32'd0, "push across a register reset");
        end else if (which == RESET_BOTH) begin
          check_read(ADDR_DROP_COUNT, 32'd0, "push across both resets");
          check_read(ADDR_LATE_COUNT, 32'd0, "push across both resets");
        end
      end
      1: begin
        if (outcome != OUTCOME_ABANDONED && data !== mark)
          fail($sformatf("read of a staging word across a reset returned 0x%08h, outcome %0d", data, outcome));
      end
      2: begin
        if (outcome == OUTCOME_AFTER_CORE_RESET && int'(data) > ack_pulse + SYNC_LATENCY / 2 + 1)
          fail($sformatf("SAMPLE read completed after a core reset returned %0d, over %0d",
                         data, ack_pulse + SYNC_LATENCY / 2 + 1));
        if (done_before(outcome) && (int'(data) < start_pulse + COUNT_LEAD
                                     || int'(data) > ack_pulse + SYNC_LATENCY / 2 + 1))
          fail($sformatf("SAMPLE read before a reset returned %0d, expected %0d to %0d, outcome %0d", data,
                         start_pulse + COUNT_LEAD, ack_pulse + SYNC_LATENCY / 2 + 1, outcome));
      end
      default: begin
        reg_read(ADDR_SEG_WORD1, data);
        if (which == RESET_CORE) begin
          if (data !== mark)
            fail($sformatf("write across a core reset left 0x%08h, outcome %0d", data, outcome));
        end else if (data !== mark && (outcome == OUTCOME_ACKED || data !== ~mark)) begin
          fail($sformatf("write across reset %0d left 0x%08h, outcome %0d", which, data, outcome));
        end
      end
    endcase
    host_idle();
  endtask

  // Each delay gets every kind of the first set and, in turn, one kind of the second.
  task automatic sweep(input int which, input int extra, input logic [3:0] every, input logic [3:0] rotated);
    int length;
    int turn [$];
    check_read(ADDR_ID, ID_VALUE, "before the sweep");
    host_idle();
    length = int'(access_done_edge - access_drive_edge);
    $display("[%0t] reset %0d swept over %0d core_clk cycles of an access", $time, which, length + extra);
    for (int kind = 0; kind < 4; kind++)
      if (rotated[kind])
        turn.push_back(kind);
    sweep_outcomes = '{0, 0, 0, 0};
    for (int delay = 0; delay <= length + extra; delay++) begin
      for (int kind = 0; kind < 4; kind++)
        if (every[kind])
          sweep_point(which, delay, kind);
      if (turn.size() > 0)
        sweep_point(which, delay, turn[delay % turn.size()]);
    end
    $display("[%0t] reset %0d: %0d accesses acknowledged before it, %0d in its first edges, %0d after a core reset, %0d dropped",
             $time, which, sweep_outcomes[0], sweep_outcomes[3], sweep_outcomes[1], sweep_outcomes[2]);
  endtask

  // PHASE SWEEP
  // Minimum-length resets at offsets from a request that step by (phases - 1) / phases of a core_clk
  // period, so they fall in every core_clk cycle of the access and its crossing and at every phase of
  // both clocks. A tone runs through every point, re-armed after each core reset, so dac_sample moves.
  bit tone_on = 1'b0;
  logic [31:0] tone_frequency = '0;
  logic [15:0] tone_amplitude = '0;
  int tone_number = 0;

  task automatic arm_tone();
    logic [31:0] data;
    int start;
    reg_read(ADDR_SAMPLE, data);
    start = int'(data) + TONE_LEAD;
    reg_write(ADDR_SEG_WORD3, {21'(start), 7'(tone_number), tone_frequency[31:28]});
    reg_write(ADDR_SEG_WORD2, {tone_frequency[27:0], 4'h0});
    reg_write(ADDR_SEG_WORD1, 32'h0);
    reg_write(ADDR_SEG_WORD0, {16'h0, tone_amplitude});
    reg_write(ADDR_SEG_PUSH, 32'h0);
    host_idle();
    wait_pulses(start + 1);
    check_read(ADDR_ACTIVE0 + 16'(tone_number / 32), 32'h1 << (tone_number % 32), "re-armed tone");
    host_idle();
    tone_on = 1'b1;
  endtask

  task automatic phase_sweep(input int which, input int points, input int phases);
    real step_ns;
    real offset_ns;
    int kind;
    int core_bins [PHASE_BINS_CORE];
    int reg_bins [PHASE_BINS_REG];
    int core_hit;
    int reg_hit;
    int length;

    check_read(ADDR_ID, ID_VALUE, "before the phase sweep");
    host_idle();
    length = int'(access_done_edge - access_drive_edge);
    step_ns = rise_period_ns * real'(phases - 1) / real'(phases);
    for (int bin = 0; bin < PHASE_BINS_CORE; bin++)
      core_bins[bin] = 0;
    for (int bin = 0; bin < PHASE_BINS_REG; bin++)
      reg_bins[bin] = 0;
    sweep_outcomes = '{0, 0, 0, 0};
    falls_on_valid = 0;
    falls_on_ack = 0;
    falls_on_sample = 0;

    for (int point = 0; point < points; point++) begin
      if (!tone_on)
        arm_tone();
      if ((which & RESET_CORE) != 0) begin
        next_base = epoch_base;
        next_length = epoch_length;
        next_silent = epoch_silent;
        next_unchecked = epoch_unchecked;
      end
      offset_ns = step_ns * real'(point);
      kind = (point + point / phases) % 4;
      sweep_point(which, point, kind, offset_ns);
      if ((which & RESET_CORE) != 0)
        tone_on = 1'b0;
      core_bins[int'($floor(fall_core_phase_ns / rise_period_ns * PHASE_BINS_CORE)) % PHASE_BINS_CORE]++;
      reg_bins[int'($floor(fall_reg_phase_ns / REG_PERIOD_NS * PHASE_BINS_REG)) % PHASE_BINS_REG]++;
    end

    core_hit = 0;
    reg_hit = 0;
    foreach (core_bins[bin])
      if (core_bins[bin] > 0)
        core_hit++;
    foreach (reg_bins[bin])
      if (reg_bins[bin] > 0)
        reg_hit++;
    $display("[%0t] reset %0d at %0d offsets up to %0.3f ns after a request (access %0d core_clk cycles): %0d of %0d core_clk phases, %0d of %0d reg_clk phases",
             $time, which, points, step_ns * real'(points - 1), length, core_hit, PHASE_BINS_CORE, reg_hit,
             PHASE_BINS_REG);
    $display("[%0t] reset %0d: %0d accesses acknowledged before it, %0d in its first edges, %0d after a core reset, %0d dropped",
             $time, which, sweep_outcomes[0], sweep_outcomes[3], sweep_outcomes[1], sweep_outcomes[2]);
    $display("[%0t] reset %0d fell %0d times with dac_valid high, %0d with reg_ack high, %0d with dac_sample not 0",
             $time, which, falls_on_valid, falls_on_ack, falls_on_sample);
    $display("FIGURE reset_%0d_points %0d", which, points);
    if (falls_on_valid == 0 || falls_on_ack == 0 || falls_on_sample == 0)
      fail($sformatf("reset %0d never fell with dac_valid, reg_ack or dac_sample up", which));
    if (core_hit < PHASE_BINS_CORE || reg_hit < PHASE_BINS_REG)
      fail($sformatf("reset %0d fell in %0d of %0d core_clk phases and %0d of %0d reg_clk phases", which,
                     core_hit, PHASE_BINS_CORE, reg_hit, PHASE_BINS_REG));
    if (step_ns * real'(points - 1) < real'(length) * rise_period_ns)
      fail($sformatf("reset %0d offsets end before the access does", which));
  endtask

  // STAGING REGISTERS ACROSS A RESET
  // A SEG_PUSH or GAIN_WRITE with a minimum-length reset at an offset from its request. The program gives
  // the staging registers as it wrote them, the table word that the write replaces and word 0. Where the
  // specification lets the reset lose the push (a core reset empties the queue) or the write (a register
  // reset drops the request), the bench sends it again, so that the segment is queued once and the word
  // written whichever way the reset fell, as the program's samples expect.
  localparam logic [15:0] STAGING_ADDRESS [7] = '{ADDR_SEG_WORD0, ADDR_SEG_WORD1, ADDR_SEG_WORD2, ADDR_SEG_WORD3,
                                                   ADDR_GAIN_INDEX, ADDR_GAIN_WDATA_LO, ADDR_GAIN_WDATA_HI};
  localparam int STAGING_PHASE_BINS = 4;
  int staging_outcomes [2][4];                    // by access (push, table write) and outcome
  int staging_sent_again [2];
  int staging_core_bins [STAGING_PHASE_BINS];
  int staging_reg_bins [STAGING_PHASE_BINS];
  int staging_points = 0;

  function automatic string access_name(input int access);
    if (access == 0)
      return "SEG_PUSH";
    return "GAIN_WRITE";
  endfunction

  task automatic read_gain_word(output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_GAIN_RDATA_LO, low);
    reg_read(ADDR_GAIN_RDATA_HI, high);
    word = {high, low};
  endtask

  // Segments queued or staged, while no APPLY is due
  task automatic read_queued(output int queued, output logic [31:0] late);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_LATE_COUNT, late);
    queued = int'(status[9:0]) + int'(status[11]);
  endtask

  task automatic staging_point(input int which, input int access, input real offset_ns, input logic [31:0] staged [7],
                               input logic [63:0] held, input logic [63:0] first_word);
    logic [31:0] data;
    logic [31:0] late;
    logic [63:0] word;
    logic [63:0] written;
    int outcome;
    int serial;
    int queued;
    int expected;
    string point;

    serial = drive_serial;
    reset_busy = 1'b1;
    fork
      reset_at_offset(which, offset_ns, serial);
    join_none
    host_access(1'b1, access == 0 ? ADDR_SEG_PUSH : ADDR_GAIN_WRITE, 32'h0, data, outcome);
    host_idle();
    wait (!reset_busy);
    last_outcome = outcome;
    staging_points++;
    staging_outcomes[access][outcome]++;
    if ((which & RESET_CORE) != 0) begin
      staging_core_bins[int'($floor(fall_core_phase_ns / rise_period_ns * STAGING_PHASE_BINS)) % STAGING_PHASE_BINS]++;
      staging_reg_bins[int'($floor(fall_reg_phase_ns / REG_PERIOD_NS * STAGING_PHASE_BINS)) % STAGING_PHASE_BINS]++;
    end
    point = $sformatf("%s across reset %0d at +%0.3f ns (outcome %0d)", access_name(access), which, offset_ns, outcome);

    // Every staging register, from the first cycle after the reset
    drive_now = 1'b1;
    foreach (STAGING_ADDRESS[i]) begin
      reg_read(STAGING_ADDRESS[i], data);
      if (data !== staged[i])
        fail($sformatf("%s: staging register 0x%04h reads 0x%08h, written 0x%08h before the reset", point,
                       STAGING_ADDRESS[i], data, staged[i]));
    end

    if (access == 0) begin
      if ((which & RESET_CORE) != 0)
        expected = (which == RESET_CORE && !done_before(outcome)) ? 1 : 0;
      else
        expected = (outcome == OUTCOME_ACKED) ? 1 : -1;
      read_queued(queued, late);
      if (queued > 1 || (expected >= 0 && queued != expected))
        fail($sformatf("%s: %0d segments queued or staged after the reset, expected %0d", point, queued, expected));
      if (queued == 0) begin
        reg_write(ADDR_SEG_PUSH, 32'h0);
        staging_sent_again[access]++;
        read_queued(queued, late);
      end
      if (late != 0)
        fail($sformatf("%s: LATE_COUNT %0d, a late segment was pushed, not the written one for tone %0d at sample %0d",
                       point, late, staged[3][10:4], staged[3][31:11]));
      else if (queued != 1)
        fail($sformatf("%s: %0d segments queued or staged, expected the written one once", point, queued));
    end else begin
      written = {staged[6], staged[5]};
      reg_write(ADDR_GAIN_INDEX, staged[4]);
      read_gain_word(word);
      if (word !== written && word === held && (which & RESET_REG) != 0 && outcome == OUTCOME_ABANDONED) begin
        reg_write(ADDR_GAIN_WRITE, 32'h0);
        staging_sent_again[access]++;
        read_gain_word(word);
      end
      if (word !== written)
        fail($sformatf("%s: word 0x%02h reads 0x%016h, written 0x%016h over 0x%016h", point, staged[4][7:0], word,
                       written, held));
      reg_write(ADDR_GAIN_INDEX, 32'h0);
      read_gain_word(word);
      if (word !== first_word)
        fail($sformatf("%s: word 0x00 reads 0x%016h, held 0x%016h before the reset", point, word, first_word));
      reg_write(ADDR_GAIN_INDEX, staged[4]);
    end
    host_idle();
  endtask

  // Each kind of access must have met a core reset both before it was carried out and after, at every
  // phase of both clocks.
  task automatic staging_summary();
    int core_hit;
    int reg_hit;
    core_hit = 0;
    reg_hit = 0;
    foreach (staging_core_bins[bin]) begin
      core_hit += int'(staging_core_bins[bin] > 0);
      reg_hit += int'(staging_reg_bins[bin] > 0);
    end
    for (int access = 0; access < 2; access++) begin
      $display("[%0t] %s across resets: %0d acknowledged before the reset, %0d in its first edges, %0d sent again after a core reset, %0d dropped, %0d sent again by the bench",
               $time, access_name(access), staging_outcomes[access][OUTCOME_ACKED],
               staging_outcomes[access][OUTCOME_ACKED_IN_RESET], staging_outcomes[access][OUTCOME_AFTER_CORE_RESET],
               staging_outcomes[access][OUTCOME_ABANDONED], staging_sent_again[access]);
      if (staging_outcomes[access][OUTCOME_AFTER_CORE_RESET] == 0
          || staging_outcomes[access][OUTCOME_ACKED] + staging_outcomes[access][OUTCOME_ACKED_IN_RESET] == 0)
        fail($sformatf("the core resets fell only before or only after the %s accesses were carried out",
                       access_name(access)));
    end
    $display("[%0t] %0d staging points; core resets fell in %0d of %0d core_clk phases and %0d of %0d reg_clk phases",
             $time, staging_points, core_hit, STAGING_PHASE_BINS, reg_hit, STAGING_PHASE_BINS);
    if (core_hit < STAGING_PHASE_BINS || reg_hit < STAGING_PHASE_BINS)
      fail("the core resets of the staging points missed a phase of a clock");
  endtask

  // QUEUE RACE
  // Each point pushes while the sequencer takes a head from a full queue. The specification places the
  // take in the A slot of its sample, SYNC_LATENCY - 2 cycles before that sample's dac_valid, but gives
  // neither the sequencer's lookahead nor the cycle in which a push is carried out, only that it lies
  // between the request and reg_ack. So the request is swept, one core_clk cycle at a time, over every
  // lead before dac_valid at which the push can meet the take, and each outcome is read from STATUS.
  // The lead counts core_clk rising edges after the reg_clk edge that samples the request, up to the
  // one of dac_valid, so that it fixes the core cycle in which the request arrives.
  int race_low = 0;
  int race_high = -1;
  int race_points = 0;
  int race_outcome [RACE_LEADS];                  // -1 not hit, 0 dropped, 1 accepted, 2 both
  int race_hits [RACE_LEADS];

  // In an epoch without a sync
  function automatic longint output_edge(input int index);
    return release_edge + FIRST_SAMPLE_LATENCY + 2 * longint'(index);
  endfunction

  function automatic int race_lead(input longint target);
    real sample_ns;
    sample_ns = $realtime + REG_PERIOD_NS / 2.0;
    return int'(target - core_edges - longint'($floor((sample_ns - last_rise_ns) / rise_period_ns)));
  endfunction

  // A request sampled on a core_clk edge would arrive in a cycle that depends on the simulator's order.
  function automatic bit race_tie();
    real phase;
    phase = $realtime + REG_PERIOD_NS / 2.0 - last_rise_ns;
    phase = phase - rise_period_ns * $floor(phase / rise_period_ns);
    return phase < EDGE_GUARD_NS || phase > rise_period_ns - EDGE_GUARD_NS;
  endfunction

  task automatic race_point(input int point, input int take_index, input logic [31:0] full_status);
    longint target;
    int lead;
    int ack_lead;
    int outcome;
    int sampled_after;
    logic [31:0] status;
    logic [31:0] short_status;

    if (race_high < 0) begin
      sampled_after = int'($floor(REG_PERIOD_NS / 2.0 / rise_period_ns));
      race_low = SYNC_LATENCY - 2 - RACE_MARGIN;
      race_high = SYNC_LATENCY - 2 + push_span_max - sampled_after + RACE_MARGIN;
      if (push_span_max == 0 || race_high >= RACE_LEADS) begin
        fail($sformatf("race window %0d to %0d cycles, from a longest push of %0d", race_low, race_high,
                       push_span_max));
        race_high = RACE_LEADS - 1;
      end
      for (int i = 0; i < RACE_LEADS; i++) begin
        race_outcome[i] = -1;
        race_hits[i] = 0;
      end
      $display("[%0t] race window: requests sampled %0d to %0d core_clk cycles before dac_valid of the take",
               $time, race_low, race_high);
    end
    short_status = {full_status[31:11], 1'b0, full_status[9:0] - 10'd1};
    target = output_edge(take_index);

    // First request edge in the window whose lead is not yet covered, else the last one in it
    while (target - core_edges > race_high + 16)
      @(negedge reg_clk);
    forever begin
      @(negedge reg_clk);
      lead = race_lead(target);
      if (lead > race_high || (race_tie() && lead - 8 >= race_low))
        continue;
      if (lead < race_low) begin
        fail($sformatf("race point %0d: schedule overrun, lead %0d", point, lead));
        return;
      end
      if (race_hits[lead] == 0 || lead - 8 < race_low)
        break;
    end
    drive_now = 1'b1;
    reg_write(ADDR_SEG_PUSH, 32'h0);
    ack_lead = int'(target - access_done_edge);
    host_idle();

    // The take is over once its sample is out
    wait_pulses(take_index + 1);
    reg_read(ADDR_STATUS, status);
    if (status == full_status) begin
      outcome = 1;
    end else if (status == short_status) begin
      outcome = 0;
      race_drops++;
      reg_write(ADDR_SEG_PUSH, 32'h0);
      check_read(ADDR_STATUS, full_status, $sformatf("race point %0d, push again", point));
    end else begin
      fail($sformatf("race point %0d: STATUS 0x%08h, expected 0x%08h or 0x%08h", point, status, full_status,
                     short_status));
      outcome = 0;
    end
    host_idle();

    // What the specified timing decides alone: a push that arrives after the take's A slot is accepted,
    // and one acknowledged before that slot was carried out into a full queue.
    if (lead < SYNC_LATENCY - 2 && outcome == 0)
      fail($sformatf("race point %0d: push arriving after the take's A slot dropped (lead %0d)", point, lead));
    if (ack_lead > SYNC_LATENCY - 2 && outcome == 1)
      fail($sformatf("race point %0d: push acknowledged before the take's A slot accepted (ack lead %0d)", point,
                     ack_lead));
    race_points++;
    race_hits[lead]++;
    race_outcome[lead] = (race_outcome[lead] < 0 || race_outcome[lead] == outcome) ? outcome : 2;
    if (trace)
      $display("[%0t] race point %0d: lead %0d, %s", $time, point, lead, outcome ? "accepted" : "dropped");
  endtask

  // A push is dropped only while the queue is full and no take has come, so every lead at which
  // one push was accepted lies below every lead at which one was dropped.
  task automatic race_end();
    int missing;
    int lowest_drop;
    int highest_accept;
    missing = 0;
    lowest_drop = RACE_LEADS;
    highest_accept = -1;
    for (int lead = race_low; lead <= race_high; lead++) begin
      if (race_hits[lead] == 0)
        missing++;
      if (race_outcome[lead] == 2)
        fail($sformatf("race lead %0d both accepted and dropped", lead));
      if (race_outcome[lead] == 0 && lead < lowest_drop)
        lowest_drop = lead;
      if (race_outcome[lead] == 1 && lead > highest_accept)
        highest_accept = lead;
    end
    $display("[%0t] race: %0d points, %0d of %0d leads not hit, %0d pushes dropped, last accepted at lead %0d",
             $time, race_points, missing, race_high - race_low + 1, race_drops, highest_accept);
    if (race_high < 0 || missing > 0)
      fail($sformatf("%0d request leads of the race window not hit", missing));
    if (highest_accept < 0 || lowest_drop == RACE_LEADS)
      fail("the race window does not reach from dropped to accepted pushes");
    if (highest_accept >= lowest_drop)
      fail($sformatf("push accepted at lead %0d but dropped at lead %0d", highest_accept, lowest_drop));
  endtask

  // STATUS ACROSS A TAKE
  // Each point reads STATUS once around the take of a segment that waited at the head of the queue, taken in
  // the A slot of sample S - LEAD_WINDOW: form 0 while nothing is staged, form 1 in the A slot of the APPLY
  // of the only other staged group. The read must show the segment, as a queue level or as staging busy.
  // The specification places a read's execution only between the request and reg_ack, so the request is
  // swept one core_clk cycle at a time over every lead that puts it from TAKE_OFFSET_FIRST to TAKE_OFFSET_LAST
  // around the take, at any latency up to the longest STATUS read before the sweep. The lead counts core_clk
  // edges from the first after the reg_clk edge that samples the request to the take.
  // Which leads a take can meet depends on its A slot's cycle against reg_clk, and at 8 to 1 one epoch meets
  // one parity only. So each pair has an epoch of its own, whose core reset falls in whichever of the next
  // TAKE_CHOICES core_clk cycles lets both takes meet a lead not yet hit.
  localparam int TAKE_FORMS = 2;
  // Execute cycles around the take's A slot, as reckoned from dac_valid, that each form must reach. The
  // sequencer decides the take two cycles before that slot, so the range starts a cycle before the decision.
  localparam int TAKE_OFFSET_FIRST = -3;
  localparam int TAKE_OFFSET_LAST = 3;
  localparam int TAKE_MARGIN = 1;            // leads beyond those on either side
  localparam int TAKE_LEADS = 128;
  localparam int TAKE_CHOICES = 16;          // core_clk cycles in which the reset before a pair may fall
  localparam int PROBE_SPAN = 64;            // execute offsets that the probe counts on either side of the take
  int take_low = 0;
  int take_high = -1;
  int take_points [TAKE_FORMS];
  int take_ties [TAKE_FORMS];                // requests on a clock tie, made for want of a later edge
  int take_hits [TAKE_FORMS][TAKE_LEADS];
  int take_values [TAKE_FORMS][TAKE_LEADS];  // bit 0 the value before the take read, bit 1 the value after
  int take_resets = 0;
  int take_served [TAKE_FORMS];              // resets after which the form could meet a lead not yet hit

  // A bound probe that sees the register file's execute step sets execute_probe_on and calls note_execute.
  bit execute_probe_on = 1'b0;
  bit execute_armed = 1'b0;
  longint execute_last = -1;
  int execute_count = 0;
  int execute_long = 0;                      // reads carried out over more than one cycle
  int execute_hits [TAKE_FORMS][2 * PROBE_SPAN + 1];
  int execute_values [TAKE_FORMS][2 * PROBE_SPAN + 1];   // bit 0 before the take, 1 after, 2 no segment shown
  int execute_outside [TAKE_FORMS];

  function automatic void note_execute(input longint core_edge);
    if (execute_armed) begin
      execute_last = core_edge;
      execute_count++;
    end
  endfunction

  function automatic string cycle_name(input int offset);
    return $sformatf("T%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string take_form(input int form);
    if (form == 0)
      return "lone take";
    return "take beside the last APPLY";
  endfunction

  function automatic bit clock_tie(input real delay_ns);
    real phase;
    phase = $realtime + delay_ns - last_rise_ns;
    phase = phase - rise_period_ns * $floor(phase / rise_period_ns);
    return phase < EDGE_GUARD_NS || phase > rise_period_ns - EDGE_GUARD_NS;
  endfunction

  function automatic void take_window();
    if (take_high >= 0)
      return;
    take_low = -TAKE_OFFSET_LAST - TAKE_MARGIN;
    take_high = status_reach_max - TAKE_OFFSET_FIRST + TAKE_MARGIN;
    if (status_reach_max == 0 || take_high - take_low >= TAKE_LEADS) begin
      fail($sformatf("take window %0d to %0d cycles, from a longest STATUS read of %0d", take_low, take_high,
                     status_reach_max));
      take_high = take_low + TAKE_LEADS - 1;
    end
    for (int k = 0; k < TAKE_FORMS; k++) begin
      take_points[k] = 0;
      take_ties[k] = 0;
      take_served[k] = 0;
      execute_outside[k] = 0;
      for (int i = 0; i < TAKE_LEADS; i++) begin
        take_hits[k][i] = 0;
        take_values[k][i] = 0;
      end
      for (int i = 0; i <= 2 * PROBE_SPAN; i++) begin
        execute_hits[k][i] = 0;
        execute_values[k][i] = 0;
      end
    end
    $display("[%0t] take window: requests sampled %0d to %0d core_clk cycles before the take's A slot, from a longest STATUS read of %0d cycles",
             $time, take_low, take_high, status_reach_max);
  endfunction

  function automatic real core_edge_ns(input longint core_edge);
    return last_rise_ns + rise_period_ns * real'(core_edge - core_edges);
  endfunction

  // Whether a request on some reg_clk edge, clear of a core_clk edge, meets the take in its window at a lead
  // not yet hit
  function automatic bit take_open(input int form, input longint target);
    real first_rise_ns;
    real rise_ns;
    real phase;
    longint sampled;
    int lead;
    first_rise_ns = CLOCK_START_NS + REG_PHASE_NS + REG_PERIOD_NS / 2.0;
    rise_ns = core_edge_ns(target - take_high - 1) - REG_PERIOD_NS;
    rise_ns = first_rise_ns + REG_PERIOD_NS * $ceil((rise_ns - first_rise_ns) / REG_PERIOD_NS);
    for (; rise_ns < core_edge_ns(target - take_low) + REG_PERIOD_NS; rise_ns += REG_PERIOD_NS) begin
      phase = (rise_ns - last_rise_ns) / rise_period_ns;
      sampled = core_edges + longint'($floor(phase + 0.001)) + 1;
      lead = int'(target - sampled);
      phase = (phase - $floor(phase)) * rise_period_ns;
      if (lead >= take_low && lead <= take_high && phase >= EDGE_GUARD_NS && phase <= rise_period_ns - EDGE_GUARD_NS
          && take_hits[form][lead - take_low] == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The reset falls half a cycle before core_clk edge fall_edge and is released after CORE_RESET_CYCLES edges,
  // so the epoch's first edge is fall_edge + CORE_RESET_CYCLES.
  task automatic take_reset(input int lone_index, input int beside_index);
    longint fall_edge;
    longint chosen;
    longint zero_slot;
    int score;
    int best;
    bit open [TAKE_FORMS];
    bit chosen_open [TAKE_FORMS];
    take_window();
    best = -1;
    chosen = 0;
    for (int choice = 0; choice < TAKE_CHOICES; choice++) begin
      fall_edge = core_edges + 2 + choice;
      zero_slot = fall_edge + CORE_RESET_CYCLES + FIRST_SAMPLE_LATENCY - (SYNC_LATENCY - 2);
      open[0] = take_open(0, zero_slot + 2 * lone_index);
      open[1] = take_open(1, zero_slot + 2 * beside_index);
      score = int'(open[0]) + int'(open[1]);
      if (score > best) begin
        best = score;
        chosen = fall_edge;
        chosen_open = open;
      end
    end
    foreach (chosen_open[form])
      take_served[form] += int'(chosen_open[form]);
    #(core_edge_ns(chosen) - rise_period_ns / 2.0 - $realtime);
    apply_min_reset(RESET_CORE);
    take_resets++;
  endtask

  task automatic take_point(input int form, input int take_index, input logic [31:0] queued,
                            input logic [31:0] taken);
    longint target;
    int lead;
    int next_lead;
    int offset;
    bit tie;
    logic [31:0] status;
    string point;

    take_window();
    target = output_edge(take_index) - (SYNC_LATENCY - 2);

    // First request edge in the window whose lead is not yet covered, else the last one in it
    while (target - core_edges > take_high + 16)
      @(negedge reg_clk);
    forever begin
      @(negedge reg_clk);
      lead = int'(target - core_edge_after(next_reg_rise_ns()));
      next_lead = int'(target - core_edge_after(next_reg_rise_ns() + REG_PERIOD_NS));
      tie = clock_tie(next_reg_rise_ns());
      if (lead > take_high)
        continue;
      if (lead < take_low) begin
        fail($sformatf("%s in sample %0d: schedule overrun, lead %0d", take_form(form), take_index, lead));
        return;
      end
      if (next_lead < take_low || (!tie && take_hits[form][lead - take_low] == 0))
        break;
    end

    drive_now = 1'b1;
    execute_armed = 1'b1;
    execute_last = -1;
    execute_count = 0;
    reg_read(ADDR_STATUS, status);
    execute_armed = 1'b0;
    host_idle();

    offset = 0;
    point = $sformatf("%s in sample %0d at lead %0d", take_form(form), take_index, lead);
    if (execute_probe_on && execute_count > 0) begin
      offset = int'(execute_last - target);
      point = $sformatf("%s, executed at %s", point, cycle_name(offset));
      if (execute_count > 1)
        execute_long++;
    end else if (execute_probe_on) begin
      fail($sformatf("STATUS across a %s: the probe saw no execute step", point));
    end

    if (status[9:0] === 10'd0 && status[11] === 1'b0)
      fail($sformatf("STATUS across a %s: 0x%08h shows no segment queued or staged", point, status));
    else if (status !== queued && status !== taken)
      fail($sformatf("STATUS across a %s: 0x%08h, expected 0x%08h or 0x%08h", point, status, queued, taken));
    take_points[form]++;
    if (tie) begin
      take_ties[form]++;
    end else begin
      take_hits[form][lead - take_low]++;
      take_values[form][lead - take_low] |= int'(status === queued) | int'(status === taken) << 1;
    end

    if (execute_probe_on && execute_count > 0) begin
      if (offset < -PROBE_SPAN || offset > PROBE_SPAN) begin
        execute_outside[form]++;
      end else begin
        execute_hits[form][offset + PROBE_SPAN]++;
        execute_values[form][offset + PROBE_SPAN] |= int'(status === queued) | int'(status === taken) << 1
                                                    | int'(status[9:0] === 10'd0 && status[11] === 1'b0) << 2;
      end
    end
    if (trace)
      $display("[%0t] %s: STATUS 0x%08h", $time, point, status);
  endtask

  task automatic take_summary();
    int missing;
    int before_low;
    int after_high;
    int first;
    int last;
    int queued_last;
    int taken_first;
    string empty;
    $display("[%0t] status take: %0d core resets, after which %0d lone takes and %0d takes beside the APPLY could meet a lead not yet hit",
             $time, take_resets, take_served[0], take_served[1]);
    for (int form = 0; form < TAKE_FORMS; form++) begin
      missing = 0;
      before_low = TAKE_LEADS;
      after_high = -TAKE_LEADS;
      for (int lead = take_low; lead <= take_high; lead++) begin
        if (take_hits[form][lead - take_low] == 0)
          missing++;
        if (take_values[form][lead - take_low][0] && lead < before_low)
          before_low = lead;
        if (take_values[form][lead - take_low][1] && lead > after_high)
          after_high = lead;
      end
      $display("[%0t] status take, %s: %0d points, %0d of %0d leads from %0d to %0d not hit, %0d on a clock tie; the value before the take read down to lead %0d, the value after up to lead %0d",
               $time, take_form(form), take_points[form], missing, take_high - take_low + 1, take_low, take_high,
               take_ties[form], before_low, after_high);
      if (take_high < 0 || missing > 0)
        fail($sformatf("%s: %0d request leads of the take window not hit", take_form(form), missing));
    end
    if (take_high >= 0)
      $display("[%0t] status take: any execute latency from 0 to %0d core_clk cycles puts the reads of both forms at every cycle from %s to %s",
               $time, status_reach_max, cycle_name(TAKE_OFFSET_FIRST - TAKE_MARGIN), cycle_name(TAKE_OFFSET_LAST + TAKE_MARGIN));

    if (!execute_probe_on) begin
      $display("[%0t] status take: no probe of the execute step, the reach above rests on the request and reg_ack",
               $time);
      return;
    end
    for (int form = 0; form < TAKE_FORMS; form++) begin
      missing = 0;
      first = PROBE_SPAN + 1;
      last = -PROBE_SPAN - 1;
      for (int offset = -PROBE_SPAN; offset <= PROBE_SPAN; offset++)
        if (execute_hits[form][offset + PROBE_SPAN] > 0) begin
          first = offset < first ? offset : first;
          last = offset > last ? offset : last;
        end
      for (int offset = TAKE_OFFSET_FIRST; offset <= TAKE_OFFSET_LAST; offset++)
        if (execute_hits[form][offset + PROBE_SPAN] == 0)
          missing++;
      queued_last = -PROBE_SPAN - 1;
      taken_first = PROBE_SPAN + 1;
      empty = "";
      for (int offset = -PROBE_SPAN; offset <= PROBE_SPAN; offset++) begin
        if (execute_values[form][offset + PROBE_SPAN][0])
          queued_last = offset;
        if (execute_values[form][offset + PROBE_SPAN][1] && offset < taken_first)
          taken_first = offset;
        if (execute_values[form][offset + PROBE_SPAN][2])
          empty = $sformatf("%s %s", empty, cycle_name(offset));
      end
      $display("[%0t] status take, %s: reads executed from %s to %s (%0d beyond %0d cycles), %0d of the %0d cycles from %s to %s not hit; the value before the take up to %s, the value after from %s; no segment shown at:%s",
               $time, take_form(form), cycle_name(first), cycle_name(last), execute_outside[form], PROBE_SPAN, missing,
               TAKE_OFFSET_LAST - TAKE_OFFSET_FIRST + 1, cycle_name(TAKE_OFFSET_FIRST), cycle_name(TAKE_OFFSET_LAST),
               cycle_name(queued_last), cycle_name(taken_first), empty == "" ? " none" : empty);
      if (missing > 0)
        fail($sformatf("%s: %0d execute cycles from %s to %s not hit", take_form(form), missing,
                       cycle_name(TAKE_OFFSET_FIRST), cycle_name(TAKE_OFFSET_LAST)));
    end
    if (execute_long > 0)
      $display("[%0t] status take: %0d reads were carried out over more than one cycle, counted at the last", $time,
               execute_long);
  endtask

  // FIGURES
  int tone_from [NUM_TONES];
  int tone_to [NUM_TONES];
  longint window_edge = 0;
  int window_pulses = 0;
  real window_ns = 0.0;

  task automatic tones_figure(input int wanted);
    int checked;
    int count;
    checked = 0;
    for (int tone = 0; tone < NUM_TONES; tone++) begin
      count = 0;
      for (int index = tone_from[tone]; index < tone_to[tone] && index < EPOCH_SAMPLES; index++)
        if (exact_epoch[index] == epoch_number)
          count++;
      if (count >= TONE_CHECK_SAMPLES)
        checked++;
    end
    $display("FIGURE tones %0d", checked);
    if (checked < wanted)
      fail($sformatf("%0d tones checked against the model, expected %0d", checked, wanted));
  endtask

  // PROGRAM
  function automatic logic [31:0] next_word();
    next_word = program_words[program_counter];
    program_counter++;
  endfunction

  function automatic bit register_op(input logic [31:0] word);
    int operation;
    operation = int'(word[31:24]);
    return operation == OP_WRITE || operation == OP_READ || operation == OP_SAMPLE_READ;
  endfunction

  task automatic wait_pulses(input int count);
    while (pulses < count || core_in_reset)
      @(pulse_event);
  endtask

  task automatic run_program();
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] mask;
    int operation;
    int argument;
    int index;
    int outcome;
    int hold;
    int which;
    int delay;
    int core_cycles;
    int reg_cycles;
    int flags;
    real offset_ns;
    logic [31:0] staged [7];
    logic [63:0] held;
    logic [63:0] first_word;

    forever begin
      word = next_word();
      operation = int'(word[31:24]);
      argument = int'(word[23:0]);
      if (!register_op(word))
        host_idle();

      case (operation)
        OP_END: begin
          return;
        end

        OP_INIT: begin
          watchdog_ns = real'(next_word()) * 1000.0;
          watchdog_armed = 1'b1;
          core_cycles = int'(next_word());
          reg_cycles = int'(next_word());
          flags = int'(next_word());
          #(CLOCK_START_NS / 2.0);
          core_rst_n = 1'b0;
          reg_rst_n = 1'b0;
          monitor_on = 1'b1;
          fork
            begin
              repeat (reg_cycles) @(posedge reg_clk);
              @(negedge reg_clk);
              reg_rst_n = 1'b1;
            end
            begin
              repeat (core_cycles) @(posedge core_clk);
              @(negedge core_clk);
              clear_of_edges();
              core_rst_n = 1'b1;
            end
          join
          drive_now = flags[1];
        end

        OP_WAIT: begin
          index = int'(next_word());
          wait_pulses(index);
        end

        OP_DEADLINE: begin
          index = int'(next_word());
          if (pulses > index)
            fail($sformatf("schedule overrun: at sample %0d, due before %0d (line %0d of the program)",
                           pulses, index, program_counter));
        end

        OP_WRITE: begin
          data = next_word();
          if (int'(argument[17:16]) != WRITE_IF_DONE_BEFORE || done_before(last_outcome))
            reg_write(16'(argument), data);
          if (!register_op(program_words[program_counter]))
            host_idle();
        end

        OP_READ: begin
          mask = next_word();
          first = next_word();
          second = next_word();
          reg_read(16'(argument), data);
          if (!register_op(program_words[program_counter]))
            host_idle();
          if (!read_matches(int'(argument[17:16]), data & mask, first, second))
            fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h (outcome %0d)",
                           16'(argument), data, pick(int'(argument[17:16]), first, second), mask, last_outcome));
        end

        OP_SAMPLE_READ: begin
          check_sample_read(int'(next_word()));
          if (!register_op(program_words[program_counter]))
            host_idle();
        end

        OP_EPOCH: begin
          next_base = int'(next_word());
          next_length = int'(next_word());
          next_silent = argument[0];
          next_unchecked = argument[1];
        end

        OP_CANDIDATES: begin
          candidate_first = int'(next_word());
          candidate_end = int'(next_word());
          candidate_count = int'(next_word());
          candidate_base = int'(next_word());
          candidate_take = int'(next_word());
          candidate_mark = argument;
          candidate_compared = 0;
          for (int k = 0; k < MAX_CANDIDATES; k++)
            candidate_errors[k] = 0;
          if (candidate_count > MAX_CANDIDATES || pulses >= candidate_first)
            fail("candidate window declared too late or too wide");
          candidates_on = 1'b1;
        end

        OP_MARK: begin
          mark_next = argument;
        end

        OP_SYNC: begin
          index = int'(next_word());
          sync_index = int'(next_word());
          hold = int'(next_word());
          if (pulses > index)
            fail($sformatf("schedule overrun: sync due after sample %0d, now at %0d", index, pulses));
          wait_pulses(index + 1);
          repeat (argument) @(posedge core_clk);
          @(negedge core_clk);
          sync_in = 1'b1;
          sync_drive_edge = core_edges;
          sync_edge = core_edges + 1 + SYNC_LATENCY;
          sync_gap_used = 1'b0;
          repeat (hold) @(negedge core_clk);
          sync_in = 1'b0;
        end

        OP_RESET: begin
          which = argument;
          core_cycles = int'(next_word());
          reg_cycles = int'(next_word());
          flags = int'(next_word());
          @(negedge core_clk);
          apply_reset(which, core_cycles, reg_cycles, flags[0]);
          drive_now = flags[1];
        end

        OP_RESET_ACCESS: begin
          which = argument[3:0];
          delay = int'(next_word());
          core_cycles = int'(next_word());
          reg_cycles = int'(next_word());
          flags = int'(next_word());
          data = next_word();
          index = drive_serial;
          reset_busy = 1'b1;
          fork
            reset_after_drive(which, delay, core_cycles, reg_cycles, index);
          join_none
          host_access(flags[16], 16'(flags[15:0]), data, first, outcome);
          last_outcome = outcome;
          $display("[%0t] access to 0x%04h across reset %0d: outcome %0d", $time, flags[15:0], which, outcome);
          host_idle();
          wait (!reset_busy);
          drive_now = flags[17];
        end

        OP_SWEEP: begin
          sweep(int'(argument[3:0]), int'(next_word()), argument[11:8], argument[15:12]);
        end

        OP_TONE_WINDOW: begin
          tone_from[argument] = int'(next_word());
          tone_to[argument] = int'(next_word());
        end

        OP_TONES_FIGURE: begin
          tones_figure(argument);
        end

        OP_RACE: begin
          index = int'(next_word());
          race_point(argument, index, next_word());
        end

        OP_RACE_END: begin
          race_end();
        end

        OP_PHASES: begin
          index = int'(next_word());
          delay = int'(next_word());
          tone_frequency = next_word();
          data = next_word();
          tone_number = int'(data[22:16]);
          tone_amplitude = data[15:0];
          phase_sweep(int'(argument[3:0]), index, delay);
        end

        OP_STAGING: begin
          offset_ns = real'(next_word()) / 1000.0;
          foreach (staged[i])
            staged[i] = next_word();
          held = '0;
          first_word = '0;
          if (argument[4]) begin
            held[31:0] = next_word();
            held[63:32] = next_word();
            first_word[31:0] = next_word();
            first_word[63:32] = next_word();
          end
          staging_point(int'(argument[3:0]), int'(argument[4]), offset_ns, staged, held, first_word);
        end

        OP_STAGING_END: begin
          staging_summary();
        end

        OP_STATUS_TAKE: begin
          index = int'(next_word());
          first = next_word();
          second = next_word();
          take_point(argument, index, first, second);
        end

        OP_TAKE_RESET: begin
          index = int'(next_word());
          take_reset(index, int'(next_word()));
        end

        OP_STATUS_TAKE_END: begin
          take_summary();
        end

        OP_WINDOW: begin
          if (argument == 0) begin
            window_edge = core_edges;
            window_pulses = pulses;
            window_ns = $realtime;
            $display("FIGURE busy_start_ns %0.1f", $realtime);
          end else begin
            $display("FIGURE busy_end_ns %0.1f", $realtime);
            $display("FIGURE cycles_per_sample %0.3f",
                     real'(core_edges - window_edge) / real'(pulses - window_pulses));
          end
        end

        default: begin
          fail($sformatf("unknown program word 0x%08h at %0d", word, program_counter - 1));
          return;
        end
      endcase
    end
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    if (!finished) begin
      $display("[%0t] BENCH FAIL watchdog, at program word %0d", $time, program_counter);
      $error("watchdog");
      $finish;
    end
  end

  // MAIN
  initial begin
    for (int i = 0; i < EPOCH_SAMPLES; i++)
      exact_epoch[i] = 0;
    for (int tone = 0; tone < NUM_TONES; tone++) begin
      tone_from[tone] = 0;
      tone_to[tone] = 0;
    end
    for (int mark = 0; mark < MAX_MARKS; mark++) begin
      mark_start[mark] = 0;
      mark_ack[mark] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test= plusarg");
      $error("no test");
      $finish;
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("reports=%d", report_limit));
    trace = $test$plusargs("trace");
    for (int i = 0; i < PROGRAM_WORDS; i++)
      program_words[i] = '0;
    $readmemh({case_folder, "/", test_name, ".program.hex"}, program_words);
    $readmemh({case_folder, "/", test_name, ".samples.hex"}, expected);
    if (program_words[0] == 0) begin
      $display("BENCH FAIL %s: no case program", test_name);
      $error("no case program");
      $finish;
    end
    program_counter = 0;
    $display("[%0t] run %s: core_clk %0.6f ns, reg_clk %0.1f ns", $time, test_name, core_period_ns, REG_PERIOD_NS);

    run_program();
    finished = 1'b1;
    host_idle();

    $display("FIGURE cycles %0d", core_edges);
    $display("FIGURE reg_ack_cycles_max %0d", reg_latency_max);
    $display("run %s: %0d exact samples compared, %0d mismatched, %0d register accesses (%0.1f core_clk cycles each), %0d errors",
             test_name, exact_compared, mismatches, reg_accesses, real'(access_cycles) / real'(reg_accesses), errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
