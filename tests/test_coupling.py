import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPTS = REPOSITORY / "scripts"
CASES = REPOSITORY / "tests" / "cases" / "coupling"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def run(script, *arguments):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *[str(word) for word in arguments]],
                          capture_output=True, text=True, timeout=120, cwd=REPOSITORY)


# MILLER REWRITE
def rewritten(tmp_path, factor):
    out = tmp_path / f"miller_{factor}.spef"
    victims = tmp_path / "victims.tsv"
    result = run("m7_miller.py", CASES / "aggressors.spef", "--miller", factor, "--tracks", CASES / "tracks.tsv",
                 "--baseline", CASES / "baseline.spef", "--victims", victims, "--out", out)
    assert result.returncode == 0, result.stderr
    return out.read_text(), victims.read_text()


def section(text, net):
    start = text.index(f"*D_NET {net} ")
    return text[start:text.index("*END", start)]


def test_couplings_to_reserved_nets_are_grounded_times_the_factor(tmp_path):
    text, victims = rewritten(tmp_path, 2)
    data = section(text, "*2")
    assert data.startswith("*D_NET *2 0.009\n")
    assert "3 *2:1 0.004\n" in data
    assert "5 *6:A 0.002\n" in data
    assert "4 *1:1 *2:1 0.001\n" in data
    assert "reserved_m7" not in text
    assert "*D_NET *3 " not in text and "*D_NET *4 " not in text
    rows = [line.split("\t") for line in victims.splitlines()]
    assert rows[1][:5] == ["data", "u_driver/Y", "3.0000", "2", "2"]
    assert rows[1][6] == "3.5000"


def test_factor_zero_leaves_no_coupling_to_reserved_nets(tmp_path):
    text, _ = rewritten(tmp_path, 0)
    data = section(text, "*2")
    assert data.startswith("*D_NET *2 0.003\n")
    assert "3 *2:1 0\n" in data
    assert "5 *6:A 0\n" in data


def test_a_track_without_parasitics_fails(tmp_path):
    out = tmp_path / "miller.spef"
    result = run("m7_miller.py", CASES / "aggressors.spef", "--miller", 2, "--tracks", CASES / "tracks_one_more.tsv",
                 "--out", out)
    assert result.returncode == 1
    assert "reserved_m7_2" in result.stderr
    assert not out.exists()


# COMPARISON
def compare(setup_coupled="miller_2", baseline="baseline.spef", hold_coupled=("miller_0", "miller_2")):
    setup_folder = setup_coupled if isinstance(setup_coupled, Path) else CASES / setup_coupled / "func_SS"
    result = run("m7_compare.py",
                 "--check", "func:SS:setup", CASES / "baseline/func_SS", setup_folder,
                 "--check", "func:FF:hold", CASES / "baseline/func_FF", *[CASES / name / "func_FF" for name in hold_coupled],
                 "--victims", CASES / "victims.tsv", "--pairs", CASES / "pairs.tsv", "--tracks", CASES / "tracks.tsv",
                 "--extract", CASES / "extract.spef", "--baseline", CASES / baseline, "--turn", "none:none")
    lines = result.stdout.splitlines()
    summary = SUMMARY.match(lines[-1]) if lines else None
    assert summary, result.stdout + result.stderr
    assert (result.returncode != 0) == (int(summary.group(2)) > 0 or int(summary.group(1)) == 0)
    return result.returncode, [line for line in lines if line.startswith("FAIL")], lines


def test_the_case_passes():
    code, failed, lines = compare()
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("PASS  hold func FF worst: +12.0 -> +10.0 ps (miller_0)") for line in lines)
    assert any(line.startswith("INFO  victim data (data, 3.00 fF") for line in lines)


def test_a_slack_made_worse_fails():
    code, failed, _ = compare(setup_coupled="worse")
    assert code == 1
    assert any(line.startswith("FAIL  setup func SS worst: +18.0 -> -7.0 ps (worse), loss +25.0 ps") for line in failed)
    assert any(line.startswith("FAIL  setup func SS every endpoint:") for line in failed)


def test_a_missing_session_fails():
    code, failed, _ = compare(hold_coupled=("miller_0", "miller_5"))
    assert code == 1
    assert any("miller_5/func_FF/facts.tsv: missing" in line for line in failed)


def test_a_baseline_other_than_the_flow_extraction_fails():
    code, failed, _ = compare(baseline="baseline_other.spef")
    assert code == 1
    assert any(line.startswith("FAIL  extraction: the baseline") for line in failed)


def test_a_victim_the_timer_could_not_take_apart_fails(tmp_path):
    folder = tmp_path / "miller_2" / "func_SS"
    shutil.copytree(CASES / "miller_2" / "func_SS", folder)
    lines = (folder / "m7.tsv").read_text().splitlines()
    lines.insert(-1, "victim_error\tdata\tu_driver/Y\tget_property  is not an object.")
    (folder / "m7.tsv").write_text("\n".join(lines) + "\n")
    code, failed, _ = compare(setup_coupled=folder)
    assert code == 1
    assert any(line.startswith("FAIL  victims func SS miller_2: 2 nets timed, 1 not found or not timed (data)")
               for line in failed)
