import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CHECK = REPOSITORY / "flow" / "handoff" / "check_handoff.py"
CASES = REPOSITORY / "tests" / "cases" / "handoff"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# RUNNER
# The closing line must count the PASS and FAIL lines, and the exit code must follow the failures.
def check(*arguments, lef="tiny.lef", liberty=("tiny_ss.lib",), sdc=("tiny_func.sdc",)):
    command = [sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--lef", CASES / lef,
               "--tech", CASES / "tech.lef", "--reserved", "0.016", "0.192", "--blocked", "M1", "M2", "M3", "M4", "M5", "M6",
               "--manifest", CASES / "MANIFEST", *arguments]
    command += [word for path in liberty for word in ("--liberty", path if Path(path).is_absolute() else CASES / path)]
    command += [word for path in sdc for word in ("--sdc", CASES / path)]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=60)
    lines = result.stdout.splitlines()
    summary = SUMMARY.match(lines[-1]) if lines else None
    assert summary, f"no closing line: {lines[-3:]} {result.stderr[-500:]}"
    verdicts = {line.split()[1]: line.split()[0] for line in lines[:-1]}
    assert list(verdicts.values()).count("FAIL") == int(summary.group(2))
    assert (result.returncode != 0) == (int(summary.group(2)) > 0), result.stdout
    return result.returncode, verdicts


def failed(verdicts):
    return sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")


# CASES
def test_good_views_pass():
    code, verdicts = check()
    assert code == 0, verdicts
    assert verdicts["tiny_lef_reserved_tracks"] == "PASS"
    assert verdicts["tiny_lef_blocked_M7"] == "PASS"
    assert verdicts["tiny_liberty_ss"] == "PASS"


def test_obstruction_over_a_reserved_track_fails():
    code, verdicts = check(lef="tiny_on_track.lef")
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_reserved_tracks"]


def test_m7_left_open_off_the_tracks_fails():
    code, verdicts = check(lef="tiny_open.lef")
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_blocked_M7"]


def test_liberty_without_a_port_fails():
    code, verdicts = check(liberty=("tiny_no_d0.lib",))
    assert code == 1
    assert failed(verdicts) == ["tiny_liberty_no_d0"]


def test_liberty_cut_short_fails(tmp_path):
    cut = tmp_path / "tiny_cut.lib"
    cut.write_text((CASES / "tiny_ss.lib").read_text()[:-40])
    code, verdicts = check(liberty=(cut,))
    assert code == 1
    assert failed(verdicts) == ["tiny_liberty_cut"]


def test_constraint_sourced_from_the_repository_fails():
    code, verdicts = check(sdc=("tiny_func.sdc", "tiny_stray.sdc"))
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_sources"]
