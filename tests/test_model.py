import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import coefficients  # noqa: E402
import rtl_constants  # noqa: E402
import yushan_model as model  # noqa: E402
from yushan_model import Segment, Slice, StagingRegisters  # noqa: E402

# Expected values follow the specification's formulas on the package
# constants, read here once so that a patched model constant cannot move them.
PACKAGE = rtl_constants.load_constants()
NUM_TONES = PACKAGE["NUM_TONES"]
UPDATE_DELAY = PACKAGE["UPDATE_DELAY"]
BUSY_SAMPLES = PACKAGE["BUSY_SAMPLES"]
LATE_LEAD = UPDATE_DELAY + 4
LEAD_WINDOW = 512
QUEUE_DEPTH = 256
MASK32 = (1 << 32) - 1
REFRESH_WINDOW = model.REFRESH_WINDOW


# CHECKERS
def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < 1 << (bits - 1)


def case_mismatches(function, cases):
    return [(args, expected, function(*args)) for args, expected in cases if function(*args) != expected]


def start_problems(slice_, expected):
    """expected: tone -> list of start indices of its runs, in order."""
    found = {}
    for run in sorted(slice_.runs, key=lambda r: r.start_index):
        found.setdefault(run.tone, []).append(run.start_index)
    return [f"tone {tone}: starts {found.get(tone, [])}, expected {starts}"
            for tone, starts in expected.items() if found.get(tone, []) != starts]


def take_problems(slice_, expected):
    """expected: tone -> sample index at which its (first) segment is taken."""
    problems = []
    for tone, index in expected.items():
        takes = [run.take_index for run in slice_.runs if run.tone == tone]
        if not takes or takes[0] != index:
            problems.append(f"tone {tone}: taken at {takes}, expected {index}")
    return problems


def reference_samples(segments, gains, samples, refreshed=False):
    """Samples from (start index, segment) pairs, stepping phase and frequency one sample at a time.

    refreshed: the amplitude follows the gain at each sample's frequency, as it does once the refresh
    has caught up; else it keeps the gain at the segment's own frequency."""
    states = {}
    starts = {}
    for start, segment in segments:
        starts.setdefault(start, []).append(segment)
    output = []
    for index in range(samples):
        for segment in starts.get(index, []):
            amplitude = (segment.amplitude * gains[segment.frequency >> 22] + (1 << 15)) >> 16
            states[segment.tone] = [segment.phase, segment.frequency, segment.chirp, amplitude,
                                    segment.amplitude != 0]
        if refreshed:
            for tone, state in states.items():
                raw = next(s.amplitude for _, s in segments if s.tone == tone)
                state[3] = (raw * gains[state[1] >> 22] + (1 << 15)) >> 16
        output.append(model.expected_sample((phase, amplitude)
                                            for phase, _, _, amplitude, active in states.values() if active))
        for state in states.values():
            state[0] = (state[0] + state[1]) & MASK32
            state[1] = (state[1] + state[2]) & MASK32
    return output


def sample_problems(actual, expected, exact=None, first=0):
    problems = []
    for index, (got, want) in enumerate(zip(actual, expected)):
        if index >= first and got != want and (exact is None or exact[index]):
            problems.append(f"sample {index}: {got}, expected {want}")
    if len(actual) != len(expected):
        problems.append(f"{len(actual)} samples, expected {len(expected)}")
    return problems


def flat_gains(value=50000):
    return {index: value for index in range(1024)}


def new_slice(gains=None):
    slice_ = Slice()
    for index, value in (gains or flat_gains()).items():
        slice_.set_gain(index, value)
    return slice_


# SINE EVALUATOR
def test_sine_exhaustive():
    result = coefficients.check(rtl_constants.load_evaluator())
    assert result.passed, result.failures[:8]
    assert result.worst_error <= 1
    assert result.one_lsb_count < 2000


def test_sine_check_reports_corrupted_coefficient():
    evaluator = rtl_constants.load_evaluator()
    evaluator.c0[7] += 40
    assert coefficients.check(evaluator).failures


def test_sine_check_reports_magnitude_over_range():
    evaluator = rtl_constants.load_evaluator()
    evaluator.c0[-1] += 1 << evaluator.out_shift
    failures = coefficients.check(evaluator).failures
    assert 16384 in failures and 49152 in failures


def test_model_sine_matches_reference_points():
    assert [model.sine(p) for p in (0, 16384, 32768, 49152)] == [0, 32767, 0, -32767]
    assert abs(model.sine(8192) - 23170) <= 1


def test_committed_package_matches_generator(tmp_path):
    evaluator = coefficients.fit()
    assert coefficients.check(evaluator).passed
    output = tmp_path / "yushan_coef_pkg.sv"
    output.write_text(coefficients.render(evaluator))
    assert output.read_text() == coefficients.PACKAGE_PATH.read_text()
    assert coefficients.package_differences(coefficients.PACKAGE_PATH.read_text(), evaluator) == []


def test_package_compare_reports_edited_package():
    evaluator = coefficients.fit()
    text = coefficients.PACKAGE_PATH.read_text().replace("20'sd25724", "20'sd25725")
    assert coefficients.package_differences(text, evaluator)


def test_package_parser_rejects_unparsed_line(tmp_path):
    path = tmp_path / "bad_pkg.sv"
    path.write_text("package p;\n  localparam int A = 3;\n  localparam int B = A +* 2;\nendpackage\n")
    with pytest.raises(rtl_constants.PackageError):
        rtl_constants.parse_package(path)


# ARITHMETIC
PRODUCT_CASES = [
    ((32767, 65534), 131064),
    ((-32767, 65534), -131064),
    ((32767, 65535), 131066),
    ((-32767, 65535), -131066),
    ((1, 8192), 1),            # 0.5 rounds up
    ((-1, 8192), 0),           # -0.5 rounds up
    ((-1, 8193), -1),
    ((0, 65535), 0),
]

OUTPUT_CASES = [
    ((256,), 0),               # 0.5 to even
    ((768,), 2),               # 1.5 to even
    ((1280,), 2),              # 2.5 to even
    ((-256,), 0),
    ((-768,), -2),
    ((257,), 1),
    ((-257,), -1),
    ((12582144,), 24574),      # 96 tones in phase, 24574.5
    ((16776960,), 32767),      # 32767.5 rounds to 32768 and saturates
    (((1 << 24) - 1,), 32767),
    ((-(1 << 24),), -32768),
    ((-16777000,), -32768),
]


def test_product_corners():
    assert case_mismatches(model.product, PRODUCT_CASES) == []
    assert model.scaled_amplitude(65535, 65535) == 65534
    assert model.scaled_amplitude(1, 32768) == 1
    assert model.scaled_amplitude(1, 32767) == 0
    largest = max(abs(model.product(s, model.scaled_amplitude(65535, 65535))) for s in (32767, -32767))
    assert largest == 131064 and largest <= 131068
    assert fits_signed(model.product(-32767, 65535), PACKAGE["PRODUCT_BITS"])


def test_product_check_reports_truncation():
    def truncated(sine, amplitude):
        return (sine * amplitude) >> 14
    assert case_mismatches(truncated, PRODUCT_CASES)


def test_output_rounding_and_saturation():
    assert case_mismatches(model.output_sample, OUTPUT_CASES) == []


def test_output_check_reports_half_up_rounding():
    def half_up(total):
        return max(-32768, min(32767, (total + 256) >> 9))
    assert case_mismatches(half_up, OUTPUT_CASES)


def test_tone_sum_fits():
    largest = 131064
    assert fits_signed(NUM_TONES * largest, PACKAGE["SUM_BITS"])
    assert fits_signed(-NUM_TONES * largest, PACKAGE["SUM_BITS"])
    assert fits_signed(120 * largest, PACKAGE["SUM_BITS"])
    assert not fits_signed(1 << 24, PACKAGE["SUM_BITS"])


def test_all_tones_in_phase_through_model():
    largest = 131064 * NUM_TONES
    for quadrant_phase, total in ((16384 << 16, largest), (49152 << 16, -largest)):
        slice_ = new_slice({0: 65535})
        for tone in range(NUM_TONES):
            slice_.push(Segment(1000, tone, 0, 0, quadrant_phase, 65535), by_index=700)
        samples, exact = slice_.run(1010)
        assert slice_.totals[1000] == total and fits_signed(total, PACKAGE["SUM_BITS"])
        assert samples[1000] == max(-32768, min(32767, round(total / 512)))
        assert all(exact)


# SEQUENCER
def scenario_group_apply():
    # Both tones are staged before the first APPLY, so a wrong tag match would start both.
    problems = []
    gains = flat_gains()
    segments = [Segment(1000, 0, 3 << 24, 0, 0, 30000), Segment(1300, 1, 5 << 24, 0, 1 << 30, 30000)]
    slice_ = new_slice(gains)
    for segment in segments:
        slice_.push(segment)
    samples, exact = slice_.run(1500)
    problems += start_problems(slice_, {0: [1000], 1: [1300]})
    problems += sample_problems(samples, reference_samples(zip((1000, 1300), segments), gains, 1500), exact)
    if not all(exact):
        problems.append("samples marked not exact")

    # The specification's case: tone 1 at 2000 is staged after tone 0's APPLY
    slice_ = new_slice(gains)
    slice_.push(Segment(1000, 0, 3 << 24, 0, 0, 30000))
    slice_.push(Segment(2000, 1, 5 << 24, 0, 0, 30000))
    slice_.run(2100)
    problems += start_problems(slice_, {0: [1000], 1: [2000]})
    return problems


def scenario_lead_window():
    problems = []
    slice_ = new_slice()
    slice_.push(Segment(LATE_LEAD - 1, 5, 1 << 24, 0, 0, 20000))
    slice_.push(Segment(100000, 5, 2 << 24, 0, 0, 20000))
    slice_.push(Segment(100000, 6, 2 << 24, 0, 0, 20000))
    slice_.run(99000)
    if slice_.queue_level != 2:
        problems.append(f"queue level {slice_.queue_level} at 99000, expected 2")
    slice_.run(100100)
    problems += start_problems(slice_, {5: [LATE_LEAD, 100000], 6: [100000]})
    takes = sorted(run.take_index for run in slice_.runs if run.tone == 5)
    if takes[1] != 100000 - LEAD_WINDOW:
        problems.append(f"far segment taken at {takes[1]}, expected {100000 - LEAD_WINDOW}")
    first_apply = min(run.apply_index for run in slice_.runs if run.tone == 5)
    busy = slice_.busy_intervals[5]
    expected_busy = [[0, first_apply + BUSY_SAMPLES],
                     [100000 - LEAD_WINDOW, 100000 - UPDATE_DELAY + BUSY_SAMPLES]]
    if busy != expected_busy:
        problems.append(f"tone 5 busy {busy}, expected {expected_busy}")
    if slice_.late_count != 1:
        problems.append(f"late count {slice_.late_count}, expected 1 (the first segment only)")
    return problems


def scenario_late_segment():
    problems = []
    gains = flat_gains()
    segment = Segment(5, 2, 7 << 24, -3, 123 << 16, 40000)
    slice_ = new_slice(gains)
    slice_.push(segment, by_index=100)
    samples, exact = slice_.run(300)
    problems += start_problems(slice_, {2: [100 + LATE_LEAD]})
    runs = [run for run in slice_.runs if run.tone == 2]
    if runs and runs[0].apply_index != 100 + LATE_LEAD - UPDATE_DELAY:
        problems.append(f"APPLY at {runs[0].apply_index}")
    if slice_.late_count != 1:
        problems.append(f"late count {slice_.late_count}")
    problems += sample_problems(samples, reference_samples([(100 + LATE_LEAD, segment)], gains, 300), exact)

    # A segment 2**20 or more ahead is late as well
    slice_ = new_slice(gains)
    slice_.push(Segment((50 + (1 << 20)) % (1 << 21), 3, 0, 0, 0, 1), by_index=50)
    slice_.run(100)
    problems += start_problems(slice_, {3: [50 + LATE_LEAD]})
    return problems


def scenario_busy_tone():
    problems = []
    slice_ = new_slice()
    slice_.push(Segment(600, 3, 1 << 24, 0, 0, 20000))
    slice_.push(Segment(610, 3, 2 << 24, 0, 0, 20000))
    slice_.push(Segment(1000, 4, 2 << 24, 0, 0, 20000))
    slice_.run(1100)
    first_apply = 600 - UPDATE_DELAY
    second_take = first_apply + BUSY_SAMPLES
    problems += start_problems(slice_, {3: [600, second_take + LATE_LEAD], 4: [1000]})
    takes = sorted(run.take_index for run in slice_.runs if run.tone == 3)
    if takes != [600 - LEAD_WINDOW, second_take]:
        problems.append(f"tone 3 taken at {takes}, expected {[600 - LEAD_WINDOW, second_take]}")
    problems += take_problems(slice_, {4: max(second_take + 2, 1000 - LEAD_WINDOW)})
    return problems


def scenario_all_tones(lead):
    gains = flat_gains(61000)
    slice_ = new_slice(gains)
    segments = [Segment(2000, tone, (tone + 1) << 22, 0, tone << 25, 1000 + 500 * tone)
                for tone in range(NUM_TONES)]
    for segment in segments:
        slice_.push(segment, by_index=2000 - lead)
    samples, exact = slice_.run(2050)
    problems = start_problems(slice_, {tone: [2000] for tone in range(NUM_TONES)})
    if slice_.late_count:
        problems.append(f"late count {slice_.late_count}")
    applies = {run.apply_index for run in slice_.runs}
    if applies != {2000 - UPDATE_DELAY}:
        problems.append(f"APPLY samples {sorted(applies)}")
    problems += sample_problems(samples, reference_samples([(2000, s) for s in segments], gains, 2050), exact)
    return problems


def scenario_drop():
    problems = []
    slice_ = new_slice()
    slice_.push(Segment(600, NUM_TONES, 1 << 24, 0, 0, 20000))
    slice_.push(Segment(600, 127, 1 << 24, 0, 0, 20000))
    slice_.push(Segment(600, 7, 1 << 24, 0, 0, 20000))
    slice_.run(700)
    problems += start_problems(slice_, {7: [600], NUM_TONES: [], 127: []})
    if slice_.drop_count != 2:
        problems.append(f"drop count {slice_.drop_count}")
    if any(beat.tone >= NUM_TONES for beat in slice_.beats):
        problems.append("beat sent for a dropped tone")
    if slice_.active != {7}:
        problems.append(f"active {slice_.active}")
    return problems


def scenario_queue_full():
    slice_ = new_slice()
    for index in range(QUEUE_DEPTH + 1):
        slice_.push(Segment(100000, index % NUM_TONES, 0, 0, 0, 1))
    slice_.run(10)
    problems = []
    if slice_.queue_level != QUEUE_DEPTH or slice_.drop_count != 1:
        problems.append(f"queue level {slice_.queue_level}, drop count {slice_.drop_count}")
    return problems


def scenario_starts_one_apart():
    # 96 starts one sample apart, queued early: every tone starts on its own sample
    slice_ = new_slice()
    for tone in range(NUM_TONES):
        slice_.push(Segment(600 + tone, tone, 0, 0, 0, 1))
    slice_.run(800)
    return start_problems(slice_, {tone: [600 + tone] for tone in range(NUM_TONES)})


def scenario_out_of_order():
    # A start before the previous segment's start keeps its own sample
    slice_ = new_slice()
    slice_.push(Segment(1000, 1, 0, 0, 0, 1))
    slice_.push(Segment(600, 2, 0, 0, 0, 1))
    slice_.run(1100)
    return start_problems(slice_, {1: [1000], 2: [600]})


def scenario_sync():
    slice_ = new_slice()
    slice_.sync(at_index=1000)
    slice_.push(Segment(300, 9, 1 << 24, 0, 0, 20000), by_index=1000)
    slice_.run(1400)
    return start_problems(slice_, {9: [1300]})


SCENARIOS = {
    "group_apply": (scenario_group_apply, "TAG_BITS", 0),
    "lead_window": (scenario_lead_window, "LEAD_WINDOW", 600),
    "late_segment": (scenario_late_segment, "LATE_LEAD", LATE_LEAD + 1),
    "busy_tone": (scenario_busy_tone, "BUSY_SAMPLES", BUSY_SAMPLES - 4),
    "all_tones": (lambda: scenario_all_tones(250), "LEAD_WINDOW", 100),
    "all_tones_shortest_lead": (lambda: scenario_all_tones(2 * (NUM_TONES - 1) + LATE_LEAD),
                                "LATE_LEAD", LATE_LEAD + 2),
    "drop": (scenario_drop, "NUM_TONES", 128),
    "queue_full": (scenario_queue_full, "QUEUE_DEPTH", QUEUE_DEPTH + 1),
    "starts_one_apart": (scenario_starts_one_apart, "LEAD_WINDOW", 100),
    "out_of_order": (scenario_out_of_order, "TAG_BITS", 0),
    "sync": (scenario_sync, "HALF_COUNT", 0),
}


@pytest.mark.parametrize("name", SCENARIOS)
def test_sequencer(name):
    assert SCENARIOS[name][0]() == []


@pytest.mark.parametrize("name", SCENARIOS)
def test_sequencer_check_reports_wrong_model(name, monkeypatch):
    scenario, constant, wrong = SCENARIOS[name]
    monkeypatch.setattr(model, constant, wrong)
    assert scenario()


def test_all_tones_need_the_stated_lead():
    # One sample less than 2*(NUM_TONES-1) + LATE_LEAD makes the last segment late.
    assert scenario_all_tones(2 * (NUM_TONES - 1) + LATE_LEAD - 1)


def test_sample_check_reports_corrupted_sample():
    gains = flat_gains()
    segment = Segment(100, 0, 9 << 22, 1, 0, 50000)
    slice_ = new_slice(gains)
    slice_.push(segment)
    samples, exact = slice_.run(400)
    expected = reference_samples([(100, segment)], gains, 400)
    assert sample_problems(samples, expected, exact) == []
    samples[250] += 1
    assert sample_problems(samples, expected, exact)


# REFRESH AND EXACTNESS
def chirp_case(gains):
    # Crosses from gain index 4 to 5 at sample 100 + 2**22 / 4096 = 1124
    slice_ = new_slice(gains)
    slice_.push(Segment(100, 0, (5 << 22) - 4096 * 1024, 4096, 0, 40000))
    samples, exact = slice_.run(2000)
    return slice_, samples, exact


def exactness_problems(exact, gains_differ):
    problems = []
    if gains_differ:
        if any(exact[1124:1124 + REFRESH_WINDOW]):
            problems.append("samples after the gain change marked exact")
        if not all(exact[:1124]) or not all(exact[1124 + REFRESH_WINDOW:]):
            problems.append("samples outside the refresh window marked not exact")
    elif not all(exact):
        problems.append("samples marked not exact with equal gains")
    return problems


def test_refresh_window():
    gains = flat_gains()
    assert exactness_problems(chirp_case(gains)[2], False) == []
    gains[5] = 40000
    assert exactness_problems(chirp_case(gains)[2], True) == []


def test_refreshed_amplitude_follows_the_gain():
    # After the refresh window the exact samples carry the new gain, not the one at the start.
    gains = flat_gains()
    gains[5] = 40000
    slice_, samples, exact = chirp_case(gains)
    segment = Segment(100, 0, (5 << 22) - 4096 * 1024, 4096, 0, 40000)
    refreshed = reference_samples([(100, segment)], gains, 2000, refreshed=True)
    assert sample_problems(samples, refreshed, exact) == []
    assert sample_problems(samples, reference_samples([(100, segment)], gains, 2000), exact)


def test_refresh_check_reports_missing_window(monkeypatch):
    gains = flat_gains()
    gains[5] = 40000
    monkeypatch.setattr(model, "REFRESH_WINDOW", 0)
    assert exactness_problems(chirp_case(gains)[2], True)


def test_refresh_window_grows_with_sequencer_traffic():
    # A segment every 50 samples costs more refresh rounds than the gap earns,
    # so the tone is not exact again until REFRESH_WINDOW after the last beat.
    gains = flat_gains()
    gains[5] = 40000
    slice_ = new_slice(gains)
    slice_.push(Segment(100, 0, (5 << 22) - 4096 * 1024, 4096, 0, 40000))
    for tone in range(1, 21):
        start = 1200 + 50 * tone
        slice_.push(Segment(start, tone, 0, 0, 0, 100), by_index=start - 100)
    _, exact = slice_.run(3000)
    last_beat = max(beat.index for beat in slice_.beats)
    assert last_beat - 1124 > 3 * model.REFRESH_WINDOW
    assert not any(exact[1124:last_beat + 1 + model.REFRESH_WINDOW])
    assert all(exact[last_beat + 1 + model.REFRESH_WINDOW:])


def test_unset_gain_is_not_exact():
    gains = flat_gains()
    del gains[4]
    slice_, _, exact = chirp_case(gains)
    assert not any(exact[100:1124]) and all(exact[:100])
    assert all(exact[1124 + model.REFRESH_WINDOW:])


def test_segment_words():
    segment = Segment(0x1ABCDE, 77, -5, -(1 << 19), 0x89ABCDEF, 0xFEDC)
    assert Segment.from_word(segment.word) == segment
    assert segment.words()[3] >> 11 == 0x1ABCDE
    assert segment.chirp == -(1 << 19) and segment.frequency == MASK32 - 4


# STAGING REGISTERS
SEG_WORD0 = 0x0008
GAIN_INDEX = 0x0010
GAIN_WDATA_LO = 0x0011
GAIN_WDATA_HI = 0x0012


def written_registers(segment=None):
    staging = StagingRegisters()
    segment = segment or Segment(900, 12, 0x4567_89AB, -3, 0x1357_9BDF, 30000)
    for number, word in enumerate(segment.words()):
        staging.write(SEG_WORD0 + number, word)
    staging.write(GAIN_INDEX, 0x1_0061)
    staging.write(GAIN_WDATA_LO, 0x7777_6666)
    staging.write(GAIN_WDATA_HI, 0x9999_8888)
    return staging


def test_staging_registers_send_what_was_written():
    segment = Segment(900, 12, 0x4567_89AB, -3, 0x1357_9BDF, 30000)
    staging = written_registers(segment)
    assert staging.segment() == segment
    assert staging.gain_write() == (0x61, 0x9999_8888_7777_6666)
    assert staging.read(GAIN_INDEX) == 0x61


def test_staging_registers_unknown_until_written():
    staging = written_registers()
    staging.values[GAIN_WDATA_HI] = None
    with pytest.raises(ValueError, match="0x0012"):
        staging.gain_write()
    with pytest.raises(ValueError, match="SEG_PUSH"):
        staging.segment()
    assert StagingRegisters().read(SEG_WORD0) is None


def test_staging_check_reports_a_wrong_word():
    staging = written_registers()
    staging.write(SEG_WORD0 + 3, 0)
    assert staging.segment() != Segment(900, 12, 0x4567_89AB, -3, 0x1357_9BDF, 30000)


# PACKAGE IN SYSTEMVERILOG
EVALUATOR_BENCH = """
module coef_bench;
  import yushan_coef_pkg::*;
  initial begin
    for (int u = 0; u <= 16384; u++) begin
      int k;
      int d;
      int square;
      longint acc;
      k = u >> OFFSET_BITS;
      d = u % (1 << OFFSET_BITS);
      square = (d * d) >> DD_SHIFT;
      acc = longint'(C0[k]) + ((longint'(C1[k]) * d) >>> C1_SHIFT) + ((longint'(C2[k]) * square) >>> C2_SHIFT);
      $display("%0d", (acc + (1 << (OUT_SHIFT - 1))) >>> OUT_SHIFT);
    end
    $finish;
  end
endmodule
"""


def test_package_in_verilator(tmp_path):
    import subprocess
    package = REPOSITORY / "rtl" / "yushan_coef_pkg.sv"
    lint = subprocess.run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM",
                           str(REPOSITORY / "rtl" / "yushan_pkg.sv"), str(package)],
                          capture_output=True, text=True)
    assert lint.returncode == 0, lint.stderr

    bench = tmp_path / "coef_bench.sv"
    bench.write_text(EVALUATOR_BENCH)
    build = subprocess.run(["verilator", "--binary", "-j", "4", "-Wno-fatal", "--Mdir", str(tmp_path / "obj"),
                            "--top-module", "coef_bench", str(package), str(bench)],
                           capture_output=True, text=True)
    assert build.returncode == 0, build.stderr[-2000:]
    run = subprocess.run([str(tmp_path / "obj" / "Vcoef_bench")], capture_output=True, text=True)
    values = [int(line) for line in run.stdout.splitlines() if line.strip().lstrip("-").isdigit()]
    expected = rtl_constants.load_evaluator().magnitude(range(16385)).tolist()
    assert values == expected
