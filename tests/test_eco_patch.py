import os
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "flow" / "common" / "eco_patch.py"
CASES = REPOSITORY / "tests" / "cases" / "eco_patch"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBS = [LIBRARY / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             LIBRARY / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             LIBRARY / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]


def patch(new, tmp_path):
    command = [sys.executable, SCRIPT, "--layout", CASES / "layout.v", "--new", CASES / new,
               "--liberty", *CELL_LIBS, "--tcl", tmp_path / "edits.tcl", "--summary", tmp_path / "summary.tsv"]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=120)
    rows = [line.split("\t") for line in (tmp_path / "summary.tsv").read_text().splitlines()
            if not line.startswith("#")] if result.returncode == 0 else []
    return result, rows


# The same leaves with an inverted input: the end must still be copied.
def test_inverted_input_is_copied(tmp_path):
    result, rows = patch("inverted.v", tmp_path)
    assert result.returncode == 0, result.stderr
    assert "1 ends with the same leaves but another function" in result.stdout
    assert ["end_moved", "r1/D"] in rows
    assert ["cell_removed", "g1", "AND2x2_ASAP7_75t_R"] in rows


# The same function in other gates: nothing to change, and the output keeps its buffer.
def test_equal_function_is_kept(tmp_path):
    result, rows = patch("same.v", tmp_path)
    assert result.returncode == 0, result.stderr
    assert "0 ends changed" in result.stdout
    assert not [row for row in rows if row[0] in ("end_moved", "cell_added", "cell_removed")]


def test_missing_netlist_fails(tmp_path):
    result, _ = patch("absent.v", tmp_path)
    assert result.returncode != 0


# A copied cone reads an input through the input's buffer, which must stay although the old cone and its
# hold buffer go.
def test_input_buffer_stays(tmp_path):
    command = [sys.executable, SCRIPT, "--layout", CASES / "buffered.v", "--new", CASES / "inverted.v",
               "--liberty", *CELL_LIBS, "--tcl", tmp_path / "edits.tcl", "--summary", tmp_path / "summary.tsv"]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    edits = (tmp_path / "edits.tcl").read_text()
    assert "{a_in}" in edits
    assert "eco::remove_inst {input1}" not in edits
    assert "eco::remove_inst {hold1}" in edits and "eco::remove_inst {g1}" in edits
