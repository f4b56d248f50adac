import functools
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_reset_domains.py"
CASES = REPOSITORY / "tests" / "cases" / "reset_domains"
LIBRARY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBS = [LIBRARY / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             LIBRARY / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             LIBRARY / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
             LIBRARY / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"]
LINE = re.compile(r"^(PASS|FAIL|INFO) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
TWO_CLOCKS = ["--clock", "core_clk", "reg_clk", "--reset", "core_rst_n=core_clk", "reg_rst_n=reg_clk"]
REG_CLOCK = ["--clock", "reg_clk", "--reset", "reg_rst_n=reg_clk"]


# RUNNER
# Every line must be in the format, the PASS and FAIL lines must add up to the closing line, and the exit
# code must follow the failures.
@functools.cache
def run(case, top, domains, netlist=None):
    netlist = netlist or CASES / f"{case}.v"
    command = [sys.executable, SCRIPT, "--netlist", netlist, "--top", top, "--liberty", *CELL_LIBS,
               *domains, "--hold", "test_mode=0", "scan_en=0"]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=300,
                            cwd=REPOSITORY)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    assert lines and SUMMARY.match(lines[-1]), f"no closing line: {lines[-3:]} {result.stderr[-800:]}"
    for line in lines[:-1]:
        assert LINE.match(line), f"line out of format: {line!r}"
    passed = sum(line.startswith("PASS") for line in lines)
    failed = sum(line.startswith("FAIL") for line in lines)
    summary = SUMMARY.match(lines[-1])
    assert (passed, failed) == (int(summary.group(1)), int(summary.group(2)))
    assert result.returncode == (1 if failed or not passed else 0), result.stderr[-800:]
    return result.returncode, lines


def verdicts(lines, name):
    return [line for line in lines if line.split()[1] == name and line.split()[0] in ("PASS", "FAIL")]


def failed_registers(lines, name):
    return sorted(line.split()[2] for line in verdicts(lines, name)[1:] if line.startswith("FAIL"))


# GOOD CASES
def test_three_stage_ready_sync_passes():
    code, lines = run("ready_sync_good", "ready_sync_good", tuple(TWO_CLOCKS))
    assert code == 0
    assert verdicts(lines, "r1_foreign_clear") == [
        "PASS r1_foreign_clear 1 register cleared or set from another clock's reset, 0 not the first stage of "
        "a clean three-stage synchronizer"]
    assert any("stages u_ready_sync.u_second, u_ready_sync.u_third" in line for line in lines)
    assert verdicts(lines, "r2_assertion_reach")[0].startswith("PASS r2_assertion_reach 1 ")


def test_reset_pipeline_passes():
    code, lines = run("reset_pipeline_good", "reset_pipeline_good", tuple(REG_CLOCK))
    assert code == 0
    assert verdicts(lines, "r2_assertion_reach")[0].startswith("PASS r2_assertion_reach 2 ")
    assert any("resynchronizing reg_port_rst_n$_DFF_P_" in line for line in lines)
    # The test multiplexer reduces to a buffer with test_mode held 0, and the gated clock traces to reg_clk.
    assert any(line.startswith("INFO case_analysis") and "1 gates reduced" in line for line in lines)
    assert verdicts(lines, "clocks") == [
        "PASS clocks 7 registers, latches and clock gates traced to a clock port (reg_clk 7)"]


# BAD CASES
def test_cleared_second_stage_fails():
    code, lines = run("ready_sync_cleared_second", "ready_sync_cleared_second", tuple(TWO_CLOCKS))
    assert code == 1
    assert failed_registers(lines, "r1_foreign_clear") == ["u_ready_sync.u_first", "u_ready_sync.u_second"]
    first = [line for line in verdicts(lines, "r1_foreign_clear") if " u_ready_sync.u_first " in line]
    assert "second stage u_ready_sync.u_second has a foreign clear" in first[0]
    assert failed_registers(lines, "r2_assertion_reach") == ["u_ready_sync.u_second"]


def test_reset_gating_an_output_fails():
    code, lines = run("reset_sync_output_port", "reset_sync_output_port", tuple(REG_CLOCK))
    assert code == 1
    assert verdicts(lines, "r1_foreign_clear")[0].startswith("PASS")
    assert failed_registers(lines, "r2_assertion_reach") == ["u_reg_reset_sync.u_second"]
    offender = verdicts(lines, "r2_assertion_reach")[1]
    assert "reaches output port reg_ack" in offender
    assert "neither cleared" not in offender


# INPUTS THAT CANNOT BE CHECKED
def test_missing_netlist_fails():
    code, lines = run("missing", "missing", tuple(REG_CLOCK))
    assert code == 1
    assert verdicts(lines, "netlist") == [f"FAIL netlist {CASES.relative_to(REPOSITORY)}/missing.v missing"]


def test_truncated_netlist_fails():
    code, lines = run("truncated", "truncated", tuple(TWO_CLOCKS))
    assert code == 1
    assert verdicts(lines, "netlist")[0].startswith("FAIL netlist")


def test_missing_liberty_fails():
    code, lines = run("ready_sync_good", "ready_sync_good", tuple(TWO_CLOCKS + ["--liberty", "/nonexistent.lib"]))
    assert code == 1
    assert verdicts(lines, "liberty")[0].startswith("FAIL liberty")


def test_cell_without_liberty_fails():
    code, lines = run("unknown_cell", "unknown_cell", tuple(REG_CLOCK))
    assert code == 1
    assert any(line.startswith("FAIL cells u_state.q_reg no Liberty cell DFFRNQx1_ASAP7_75t_R") for line in lines)


def test_untraced_clock_fails():
    code, lines = run("clock_from_register", "clock_from_register", tuple(REG_CLOCK))
    assert code == 1
    assert failed_registers(lines, "clocks") == ["u_state.q_reg"]
