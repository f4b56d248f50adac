import json
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "timing_breakdown.py"


def point(instance, cell, pin, arrival_ps):
    return {"instance": instance, "cell": cell, "pin": pin, "arrival": arrival_ps * 1e-12}


def write_session(root, ends_extra=""):
    session = root / "session"
    session.mkdir()
    path = {
        "type": "check", "path_type": "max", "slack": -12e-12,
        "startpoint": "g_lane[0].u_lane.square[1]$_DFF_P_/QN",
        "endpoint": "g_lane[0].u_lane.curve_high[3]$_DFF_P_/D",
        "source_path": [
            point("g_lane[0].u_lane.square[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "g_lane[0].u_lane.square[1]$_DFF_P_/CLK", 100),
            point("g_lane[0].u_lane.square[1]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "g_lane[0].u_lane.square[1]$_DFF_P_/QN", 170),
            point("_1_", "FAx1_ASAP7_75t_SL", "_1_/A", 172),
            point("_1_", "FAx1_ASAP7_75t_SL", "_1_/CON", 230),
            point("_2_", "INVx1_ASAP7_75t_R", "_2_/A", 235),
            point("_2_", "INVx1_ASAP7_75t_R", "_2_/Y", 250),
            point("g_lane[0].u_lane.curve_high[3]$_DFF_P_", "SDFHx1_ASAP7_75t_L",
                  "g_lane[0].u_lane.curve_high[3]$_DFF_P_/D", 251),
        ],
    }
    (session / "paths.json").write_text(json.dumps({"checks": [path]}))
    (session / "ends.tsv").write_text(
        "g_lane[0].u_lane.curve_high[3]$_DFF_P_/D\t-12.00\n"
        "g_lane[1].u_lane.curve_high[2]$_DFF_P_/D\t-3.00\n"
        "east_sum[0]$_DFF_P_/D\t40.00\n" + ends_extra)
    return session


def run(session):
    return subprocess.run([sys.executable, str(SCRIPT), str(session), "--label", "test"],
                          capture_output=True, text=True)


def test_groups_and_path_figures(tmp_path):
    result = run(write_session(tmp_path))
    assert result.returncode == 0, result.stderr
    assert "3 timed ends, 2 under 0 ps, worst -12.0 ps" in result.stdout
    group = next(line for line in result.stdout.splitlines() if line.startswith("g_lane[*].u_lane"))
    assert group.split()[1:4] == ["curve_high", "2", "-12.0"]
    worst = next(line for line in result.stdout.splitlines() if line.startswith("curve_high "))
    # cells 70 + 58 + 15 ps, wires 2 + 5 + 1 ps, two cells after the launch, one SLVT and one RVT
    assert worst.split()[1:8] == ["-12.0", "143.0", "8.0", "2", "0", "1", "1"]


def test_unparsed_end_line_fails(tmp_path):
    result = run(write_session(tmp_path, ends_extra="a line without a slack\n"))
    assert result.returncode != 0
    assert "line 4 of ends.tsv cannot be read" in result.stderr


def test_missing_paths_fail(tmp_path):
    session = write_session(tmp_path)
    (session / "paths.json").unlink()
    result = run(session)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
