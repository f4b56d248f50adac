import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_spares.py"
CASES = REPOSITORY / "tests" / "cases" / "spares"
LINE = re.compile(r"^(PASS|FAIL) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
ITEMS = ["inputs", "count", "mix", "reach", "ties", "outputs", "used"]

# The cases hold one cluster of three spares among ten cells of logic.
MIX = "SDFHx1_ASAP7_75t_R,NAND2x1_ASAP7_75t_R,INVx1_ASAP7_75t_R"


# RUNNER
def run(def_file, *extra, lefs=(CASES / "cells.lef",)):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--lef", *map(str, lefs), "--mix", MIX,
               "--share", "0.2", "0.4", *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=REPOSITORY)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    summary = SUMMARY.match(lines[-1])
    assert summary, f"no summary line: {lines[-1]!r} {result.stderr}"
    checks = {}
    for line in lines[:-1]:
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        item = match.group(2).split("_", 1)[1]
        assert item not in checks, f"two lines for {item}"
        checks[item] = line
    assert sorted(checks) == sorted(ITEMS)
    passed = sum(line.startswith("PASS ") for line in checks.values())
    failed = sum(line.startswith("FAIL ") for line in checks.values())
    assert (passed, failed) == (int(summary.group(1)), int(summary.group(2)))
    assert (result.returncode != 0) == (failed > 0)
    return result.returncode, checks


def failed(checks):
    return sorted(item for item, line in checks.items() if line.startswith("FAIL "))


# GOOD CASE
def test_good_case_passes():
    code, checks = run(CASES / "good.def")
    assert code == 0, checks
    assert "1/1 clock pins tied low" in checks["ties"]
    assert "over 1716 sites" in checks["reach"]


def test_share_out_of_bounds_fails():
    code, checks = run(CASES / "good.def", "--share", "0.008", "0.015")
    assert code == 1
    assert failed(checks) == ["count"]


# BAD CASES
@pytest.mark.parametrize("case, items, text", [
    ("missing_type", ["mix", "reach"], "c0 lacks SDFHx1_ASAP7_75t_R"),
    ("output_drives", ["outputs"], "spare_c0_nand2_1/Y->u_inv_1/A"),
    ("untied_input", ["ties"], "untied spare_c0_sdfh_1/SE"),
    ("clock_high", ["ties"], "0/1 clock pins tied low"),
    ("far", ["reach"], "sites out of reach"),
])
def test_bad_case_fails(case, items, text):
    code, checks = run(CASES / f"{case}.def")
    assert code == 1
    assert failed(checks) == items
    assert any(text in checks[item] for item in items), checks


def test_exempt_region_is_held_to_its_own_reach():
    code, checks = run(CASES / "far.def", "--exempt", "35", "0", "90", "1.62", "85")
    assert code == 0, checks
    assert "(limit 85um)" in checks["reach"]
    code, checks = run(CASES / "far.def", "--exempt", "35", "0", "90", "1.62", "60")
    assert failed(checks) == ["reach"]


# SPARES TAKEN BY AN ECO
# In tie_taken.def an ECO has moved a gate input from the level's own tie cell to the cluster's tie net.
def test_taken_tie_fails_unless_named():
    code, checks = run(CASES / "tie_taken.def")
    assert failed(checks) == ["outputs"]
    assert "spare_tie_c0_lo/L->u_inv_1/A" in checks["outputs"]


def test_taken_tie_named_passes():
    code, checks = run(CASES / "tie_taken.def", "--used", "spare_tie_c0_lo")
    assert code == 0, checks
    assert "1 spare cells taken by an ECO: spare_tie_c0_lo (TIELOx1_ASAP7_75t_R) drives 1 pins: u_inv_1/A" in checks["used"]


@pytest.mark.parametrize("name, text", [
    ("spare_tie_c0_lo", "named but driving nothing outside the spares: spare_tie_c0_lo"),
    ("spare_c9_nand2_1", "named but not in the design: spare_c9_nand2_1"),
])
def test_named_spare_that_was_not_taken_fails(name, text):
    code, checks = run(CASES / "good.def", "--used", name)
    assert failed(checks) == ["used"]
    assert text in checks["used"]


# INPUTS
def test_cut_def_fails_every_item():
    code, checks = run(CASES / "broken.def")
    assert code == 1
    assert failed(checks) == sorted(ITEMS)


def test_missing_def_fails(tmp_path):
    code, checks = run(tmp_path / "none.def")
    assert code == 1
    assert failed(checks) == sorted(ITEMS)


def test_master_in_no_lef_fails(tmp_path):
    lef = tmp_path / "cells.lef"
    text = (CASES / "cells.lef").read_text()
    start = text.index("MACRO sram")
    lef.write_text(text[:start] + text[text.index("END sram") + len("END sram"):])
    code, checks = run(CASES / "good.def", lefs=(lef,))
    assert code == 1
    assert "sram" in checks["inputs"]
    assert failed(checks) == sorted(ITEMS)


def test_no_spares_fails(tmp_path):
    def_file = tmp_path / "plain.def"
    def_file.write_text((CASES / "good.def").read_text().replace("spare_", "extra_"))
    code, checks = run(def_file)
    assert code == 1
    assert "inputs" in failed(checks)
