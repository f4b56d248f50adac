import re
import subprocess
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "queue"
WORK = REPOSITORY / "build" / "own_checks" / "queue" / "tests"
LINE = re.compile(r"^(PASS|FAIL|SKIP|INFO) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
CASE_NAMES = ["queue_push_not_full", "queue_push_3_before_take", "queue_push_2_before_take",
              "queue_push_1_before_take", "queue_push_at_take", "queue_push_1_after_take",
              "queue_push_2_after_take", "queue_push_3_after_take"]


# RUNNER
# The PASS and FAIL lines must add up to the closing line, and the exit code must follow the failures.
def check_queue(work, patch=None):
    command = ["make", "-s", "--no-print-directory", "check-queue", f"QUEUE_DIR={WORK / work}"]
    if patch:
        command.append(f"QUEUE_PATCH={patch}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=300, cwd=REPOSITORY)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    assert len(summaries) == 1, f"no single closing line in {lines[-5:]} {result.stderr[-800:]}"
    checks = {}
    for line in lines:
        if SUMMARY.match(line):
            continue
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        checks.setdefault(match.group(2), []).append(line)
    passed = sum(line.startswith("PASS") for found in checks.values() for line in found)
    failed = sum(line.startswith("FAIL") for found in checks.values() for line in found)
    assert (passed, failed) == (int(summaries[0].group(1)), int(summaries[0].group(2)))
    assert (result.returncode != 0) == (failed > 0), result.stderr[-800:]
    return result.returncode, checks


def outcome(checks, name):
    assert len(checks.get(name, [])) == 1, f"no single line for {name}: {sorted(checks)}"
    return checks[name][0].split()[:3]


def test_queue_accepts_a_push_in_the_take_cycle():
    code, checks = check_queue("real")
    assert code == 0
    assert [outcome(checks, name)[0] for name in CASE_NAMES] == ["PASS"] * len(CASE_NAMES)
    assert outcome(checks, "queue_push_1_before_take")[2] == "dropped"
    assert outcome(checks, "queue_push_at_take")[2] == "accepted"
    assert "fired in the take cycle" in checks["queue_push_at_take"][0]


def test_queue_bench_fails_on_the_frozen_push():
    code, checks = check_queue("frozen_push", CASES / "frozen_push.patch")
    assert code != 0
    assert outcome(checks, "queue_patch")[0] == "INFO"
    failed = sorted(name for name, found in checks.items() if any(line.startswith("FAIL") for line in found))
    assert failed == ["queue_push_at_take"]
    assert outcome(checks, "queue_push_at_take")[2] == "dropped"


def test_queue_check_fails_on_a_missing_patch():
    code, checks = check_queue("missing_patch", CASES / "no_such.patch")
    assert code != 0
    assert outcome(checks, "queue_patch")[0] == "FAIL"
