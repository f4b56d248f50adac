// Unit bench of the segment queue: pushes at every cycle around a take from a full queue.
`timescale 1ps/1ps

module queue_unit_tb;
  import yushan_pkg::*;

  localparam int CORE_HALF_PS = 333;            // 1.5 GHz, rounded
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;             // a push into an empty queue reaches the head within this
  localparam int LEAD_CYCLES = 4;               // from the settled queue to the take
  localparam int PUSH_WAIT_BOUND = 1;
  localparam int HEAD_WAIT_BOUND = 16;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 3;
  localparam int PUSHED_INDEX = QUEUE_DEPTH;    // the case's own push, after the fill's words

  // PORTS
  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            push_valid = 1'b0;
  logic [SEGMENT_WIDTH-1:0]        push_segment = '0;
  logic                            take = 1'b0;
  wire                             push_ready;
  wire                             push_dropped;
  wire                             head_valid;
  wire                             head_slot;
  wire  [1:0][SEGMENT_WIDTH-1:0]   slot_segment;
  wire  [9:0]                      level;
  wire                             full;

  yushan_queue dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .push_valid   (push_valid),
    .push_segment (push_segment),
    .push_ready   (push_ready),
    .push_dropped (push_dropped),
    .take         (take),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .slot_segment (slot_segment),
    .level        (level),
    .full         (full)
  );

  always #(CORE_HALF_PS) clk = ~clk;

  function automatic logic [SEGMENT_WIDTH-1:0] word_of(int case_number, int index);
    return {32'(case_number + 1), 32'(index), 32'h5E6D_0000 | 32'(index), ~32'(index)};
  endfunction

  // SCOREBOARD
  // The queue as the interface specification gives it: a push is dropped and counted when the queue is
  // full, except in the cycle of a take, and segments leave in push order.
  logic [SEGMENT_WIDTH-1:0] expected [$];
  logic [SEGMENT_WIDTH-1:0] case_word;
  int  cycle;
  bit  fired_now;
  bit  accepted_now;
  int  fire_cycle;
  bit  fire_dropped;
  bit  fire_expected_drop;
  int  level_errors;
  int  first_level_error;
  string level_error_text;
  int  word_errors;
  string word_error_text;
  int  unknown_outputs;
  int  drops_seen;
  int  drops_expected;
  int  taken;
  int  case_word_taken;
  int  wait_errors;

  // Inputs change at the falling edge and outputs are read a quarter cycle later, before the rising edge.
  task automatic step();
    int size;
    #(CORE_HALF_PS / 2);
    size = expected.size();

    if ($isunknown({push_ready, push_dropped, head_valid, level, full}))
      unknown_outputs++;

    if (level !== 10'(size) || full !== (size == QUEUE_DEPTH)) begin
      if (level_errors == 0)
        level_error_text = $sformatf("first in cycle %0d level %0d full %b, expected %0d and %b", cycle, level,
                                     full, size, size == QUEUE_DEPTH);
      level_errors++;
    end

    if (push_dropped === 1'b1)
      drops_seen++;

    fired_now = push_valid && push_ready === 1'b1;
    accepted_now = fired_now && (size < QUEUE_DEPTH || take);
    if (fired_now) begin
      fire_cycle = cycle;
      fire_dropped = push_dropped === 1'b1;
      fire_expected_drop = !accepted_now;
      drops_expected += !accepted_now;
    end

    if (take) begin
      if (head_valid !== 1'b1 || size == 0) begin
        if (word_errors == 0)
          word_error_text = $sformatf("take in cycle %0d without a head, %0d expected", cycle, size);
        word_errors++;
      end else begin
        if (slot_segment[head_slot] !== expected[0]) begin
          if (word_errors == 0)
            word_error_text = $sformatf("segment %0d read %h, expected %h", taken, slot_segment[head_slot],
                                        expected[0]);
          word_errors++;
        end
        if (slot_segment[head_slot] === case_word)
          case_word_taken++;
        taken++;
      end
      if (size != 0)
        void'(expected.pop_front());
    end
    if (accepted_now)
      expected.push_back(push_segment);

    @(negedge clk);
    cycle++;
  endtask

  // CASE STEPS
  task automatic restart();
    push_valid = 1'b0;
    take = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    expected.delete();
    cycle = 0;
    fire_cycle = -1;
    level_errors = 0;
    word_errors = 0;
    unknown_outputs = 0;
    drops_seen = 0;
    drops_expected = 0;
    taken = 0;
    case_word_taken = 0;
    wait_errors = 0;
  endtask

  // A push is held until the queue is ready for it, as the register file holds it.
  task automatic fill(int case_number, int count);
    int waited;
    for (int index = 0; index < count; index++) begin
      push_valid = 1'b1;
      push_segment = word_of(case_number, index);
      waited = 0;
      do begin
        step();
        waited += !fired_now;
      end while (!fired_now && waited <= PUSH_WAIT_BOUND + 1);
      wait_errors += waited > PUSH_WAIT_BOUND;
    end
    push_valid = 1'b0;
    repeat (SETTLE_CYCLES) step();
  endtask

  // Takes fall in every other cycle at most, as the sequencer takes only in A slots.
  task automatic drain(output int stalled);
    int idle;
    bit took;
    idle = 0;
    took = 1'b0;
    while (expected.size() != 0 && idle <= HEAD_WAIT_BOUND) begin
      take = head_valid === 1'b1 && !took;
      took = take;
      idle = head_valid === 1'b1 ? 0 : idle + 1;
      step();
      take = 1'b0;
    end
    stalled = expected.size();
    repeat (SETTLE_CYCLES) step();
  endtask

  // RESULTS
  int passed;
  int failed;

  task automatic verdict(bit good, string name, string value, string text);
    if (good) begin
      passed++;
      $display("PASS %s %s %s", name, value, text);
    end else begin
      failed++;
      $display("FAIL %s %s %s", name, value, text);
    end
  endtask

  function automatic string relative(int cycles);
    if (cycles == 0)
      return "in the take cycle";
    return $sformatf("%0d %s the take", cycles < 0 ? -cycles : cycles, cycles < 0 ? "before" : "after");
  endfunction

  // CASES
  // The queue is filled with fill_count segments. With a take, the push is raised offset cycles from it,
  // and must fire on the same side of the take, or in exactly its cycle for offset 0.
  task automatic run_case(string name, int case_number, int fill_count, bit with_take, int offset);
    int  take_cycle;
    int  push_cycle;
    int  fill_level;
    int  fill_errors;
    int  stalled;
    bit  side_right;
    bit  outcome_right;
    bit  word_right;
    bit  good;
    string outcome;
    string text;

    restart();
    case_word = word_of(case_number, PUSHED_INDEX);
    fill(case_number, fill_count);
    fill_level = level;
    fill_errors = level_errors + wait_errors;

    take_cycle = with_take ? cycle + LEAD_CYCLES : -1;
    push_cycle = cycle + LEAD_CYCLES + (with_take ? offset : 0);
    while (fire_cycle < push_cycle && cycle <= push_cycle + PUSH_WAIT_BOUND + 1) begin
      push_valid = cycle >= push_cycle;
      push_segment = case_word;
      take = cycle == take_cycle;
      step();
    end
    push_valid = 1'b0;
    while (cycle <= take_cycle) begin
      take = cycle == take_cycle;
      step();
    end
    take = 1'b0;
    repeat (SETTLE_CYCLES) step();

    drain(stalled);

    if (fire_cycle < push_cycle)
      outcome = "none";
    else
      outcome = fire_dropped ? "dropped" : "accepted";
    side_right = fire_cycle >= push_cycle && fire_cycle - push_cycle <= PUSH_WAIT_BOUND;
    if (with_take)
      side_right &= offset == 0 ? fire_cycle == take_cycle
                  : (offset < 0) == (fire_cycle < take_cycle);
    outcome_right = fire_cycle >= push_cycle && fire_dropped == fire_expected_drop;
    word_right = word_errors == 0 && stalled == 0 && case_word_taken == (fire_expected_drop ? 0 : 1);
    good = fill_level == fill_count && fill_errors == 0 && side_right && outcome_right && word_right
           && level_errors == 0 && unknown_outputs == 0 && drops_seen == drops_expected;

    if (with_take)
      text = $sformatf("pushed %s from a queue of %0d, fired %s, %s expected", relative(offset), fill_count,
                       fire_cycle < push_cycle ? "never" : relative(fire_cycle - take_cycle),
                       fire_expected_drop ? "dropped" : "accepted");
    else
      text = $sformatf("pushed into a queue of %0d with no take, %s expected", fill_count,
                       fire_expected_drop ? "dropped" : "accepted");
    if (fill_level != fill_count || fill_errors != 0)
      text = {text, $sformatf(", fill reached %0d with %0d faults", fill_level, fill_errors)};
    text = {text, $sformatf(", drops %0d of %0d expected, %0d segments read back, the pushed one %0d times",
                            drops_seen, drops_expected, taken, case_word_taken)};
    if (level_errors != 0)
      text = {text, $sformatf(", level or full wrong in %0d cycles, %s", level_errors, level_error_text)};
    if (word_errors != 0)
      text = {text, $sformatf(", %0d segments wrong, %s", word_errors, word_error_text)};
    if (stalled != 0)
      text = {text, $sformatf(", no head for %0d cycles with %0d segments left", HEAD_WAIT_BOUND, stalled)};
    if (unknown_outputs != 0)
      text = {text, $sformatf(", unknown outputs in %0d cycles", unknown_outputs)};
    verdict(good, name, outcome, text);
  endtask

  initial begin
    string name;

    run_case("queue_push_not_full", 0, QUEUE_DEPTH - 1, 1'b0, 0);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      if (offset == 0)
        name = "queue_push_at_take";
      else
        name = $sformatf("queue_push_%0d_%s_take", offset < 0 ? -offset : offset, offset < 0 ? "before" : "after");
      run_case(name, offset - FIRST_OFFSET + 1, QUEUE_DEPTH, 1'b1, offset);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("queue unit");
    $finish;
  end

  // A stuck run ends here rather than at the job's time limit.
  initial begin
    #(100_000_000);
    $display("FAIL queue_watchdog 1 the run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("watchdog");
    $finish;
  end

endmodule
