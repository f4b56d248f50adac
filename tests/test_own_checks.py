import functools
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases" / "own"
WORK = REPOSITORY / "build" / "own_checks" / "tests"
LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBS = [LIBERTY / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             LIBERTY / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             LIBERTY / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
LINE = re.compile(r"^(PASS|FAIL|SKIP|INFO) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# RUNNER
# Each command runs once; its PASS and FAIL lines must add up to its closing line, and the exit code
# must follow the failures.
@functools.cache
def run(*command, make=False):
    command = ["make", "-s", "--no-print-directory", *command] if make else [sys.executable, *command]
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=900,
                            cwd=REPOSITORY)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    summaries = [line for line in lines if SUMMARY.match(line)]
    assert summaries, f"no closing line in {lines[-5:]} {result.stderr[-800:]}"
    checks = {}
    for line in lines:
        if SUMMARY.match(line):
            continue
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        checks.setdefault(match.group(2), []).append(line)
    passed = sum(line.startswith("PASS") for found in checks.values() for line in found)
    failed = sum(line.startswith("FAIL") for found in checks.values() for line in found)
    counted = [SUMMARY.match(line) for line in summaries]
    assert (passed, failed) == (sum(int(m.group(1)) for m in counted), sum(int(m.group(2)) for m in counted))
    assert (result.returncode != 0) == (failed > 0), result.stderr[-800:]
    return result.returncode, checks


def verdict(checks, name):
    assert name in checks, f"no line for {name}: {sorted(checks)}"
    assert len(checks[name]) == 1
    return checks[name][0].split()[0]


def failed_names(checks):
    return sorted(name for name, found in checks.items() if any(line.startswith("FAIL") for line in found))


# SCAN SHIFT
def scan(top, netlists, chains, chain_list=None, gates_closed=False):
    arguments = [REPOSITORY / "scripts" / "scan_shift.py", "--top", top, "--chains", chains,
                 "--work", WORK / "scan"]
    if gates_closed:
        arguments.append("--gates-closed")
    for netlist in netlists:
        arguments += ["--netlist", CASES / netlist]
    for lib in CELL_LIBS:
        arguments += ["--liberty", lib]
    if chain_list:
        arguments += ["--chain-list", CASES / chain_list]
    return run(*arguments)


def test_scan_block_shifts():
    code, checks = scan("scan_block", ["scan_block.v"], 2, "scan_block_chains.txt")
    assert code == 0
    for name in ("trace_chain_0", "trace_chain_1", "scan_flops_on_chains", "chain_list_0", "shift_chain_0",
                 "shift_chain_1"):
        assert verdict(checks, name) == "PASS"
    assert checks["shift_chain_0"][0].split()[2] == "3"


def test_scan_top_shifts_through_blocks():
    code, checks = scan("scan_top", ["scan_top.v", "scan_block.v"], 3, "scan_top_chains.txt")
    assert code == 0
    assert checks["trace_chain_0"][0].split()[2] == "7"
    assert "2 lock-up latches" in checks["trace_chain_0"][0]
    assert verdict(checks, "chain_list_0") == "PASS"
    assert verdict(checks, "shift_chain_2") == "PASS"


def test_scan_fails_on_a_flop_out_of_scan_mode():
    code, checks = scan("scan_block", ["scan_block_enable_low.v"], 2, "scan_block_chains.txt")
    assert code != 0
    assert failed_names(checks) == ["shift_chain_0"]
    assert "opposite polarity" in checks["shift_chain_0"][0]


def test_scan_with_gates_closed_shifts():
    code, checks = scan("scan_block", ["scan_block.v"], 2, "scan_block_chains.txt", gates_closed=True)
    assert code == 0
    assert checks["gated_clock_gates"][0].split()[:3] == ["PASS", "gated_clock_gates", "1"]
    assert verdict(checks, "gated_shift_chain_0") == "PASS"
    assert verdict(checks, "gated_shift_chain_1") == "PASS"


# The gate's enable is tied high here, so only a shift with the enable closed sees SE tied low.
def test_scan_misses_a_gate_se_low_that_its_enable_opens():
    code, checks = scan("scan_block", ["scan_block_gate_se_low.v"], 2, "scan_block_chains.txt")
    assert code == 0
    assert verdict(checks, "shift_chain_1") == "PASS"


def test_scan_with_gates_closed_fails_on_a_gate_se_low():
    code, checks = scan("scan_block", ["scan_block_gate_se_low.v"], 2, "scan_block_chains.txt", gates_closed=True)
    assert code != 0
    assert failed_names(checks) == ["gated_shift_chain_1"]


def test_scan_fails_on_a_cut_chain():
    code, checks = scan("scan_block", ["scan_block_cut.v"], 2, "scan_block_chains.txt")
    assert code != 0
    assert verdict(checks, "trace_chain_0") == "FAIL"
    assert "no scan element" in checks["trace_chain_0"][0]
    assert verdict(checks, "shift_simulation") == "FAIL"


def test_scan_fails_on_a_list_out_of_order():
    code, checks = scan("scan_block", ["scan_block.v"], 2, "scan_block_chains_swapped.txt")
    assert code != 0
    assert failed_names(checks) == ["chain_list_0"]


def test_scan_fails_on_a_missing_netlist():
    code, checks = scan("scan_block", ["no_such_netlist.v"], 2, "scan_block_chains.txt")
    assert code != 0
    assert verdict(checks, "scan_inputs") == "FAIL"


def test_scan_fails_on_a_missing_chain_list():
    code, checks = scan("scan_block", ["scan_block.v"], 2, "no_such_list.txt")
    assert code != 0
    assert verdict(checks, "chain_list") == "FAIL"


# TONE MUTANTS
def tone_survivors(*mutants):
    arguments = [REPOSITORY / "scripts" / "check_tone_survivors.py", "--work", WORK / "tone_survivors"]
    for mutant in mutants:
        arguments += ["--mutant", mutant]
    return run(*arguments)


def test_tone_survivors_are_proved():
    code, checks = tone_survivors()
    assert code == 0
    for name in ("tone_copy", "tone_mutant_11", "tone_mutant_92", "tone_mutant_99", "tone_mutant_103"):
        assert verdict(checks, name) == "PASS"


def test_tone_survivors_fail_on_mutants_that_the_bench_catches():
    code, checks = tone_survivors(7, 29)
    assert code != 0
    assert failed_names(checks) == ["tone_mutant_29", "tone_mutant_7"]
    assert "counterexample" in checks["tone_mutant_29"][0]


# FOUR-STATE RUN
def test_xprop_passes_the_rtl():
    code, checks = run("check-xprop-rtl", f"XPROP_DIR={WORK / 'xprop_rtl'}", make=True)
    assert code == 0
    for name in ("xprop_rtl_reg_ack", "xprop_rtl_dac_valid", "xprop_rtl_accesses"):
        assert verdict(checks, name) == "PASS"


def test_xprop_fails_on_an_unknown_output():
    files = f"XPROP_RTL=rtl/yushan_pkg.sv {CASES / 'xprop_unknown.sv'}"
    code, checks = run("check-xprop-rtl", files, f"XPROP_DIR={WORK / 'xprop_unknown'}", make=True)
    assert code != 0
    assert failed_names(checks) == ["xprop_rtl_dac_valid"]


def test_xprop_fails_on_a_missing_file():
    files = f"XPROP_RTL=rtl/yushan_pkg.sv {CASES / 'no_such_design.sv'}"
    code, checks = run("check-xprop-rtl", files, f"XPROP_DIR={WORK / 'xprop_missing'}", make=True)
    assert code != 0
    assert failed_names(checks) == ["xprop_rtl"]


# CHAIN LATENCY
# The routed tile's netlist, which the flow builds before the tests run.
def chain_latency(case=None):
    options = [f"CHAIN_LATENCY_DIR={WORK / ('chain_latency_' + (case or 'tile'))}"]
    if case:
        options.append(f"CHAIN_LATENCY_CASE={REPOSITORY / 'tests' / 'cases' / 'chain_latency' / (case + '.v')}")
    return run("check-chain-latency", *options, make=True)


def test_chain_latency_of_the_routed_tile():
    code, checks = chain_latency()
    assert code == 0
    for name in ("chain_sum_latency", "chain_bus_latency", "chain_latency", "chain_unknown"):
        assert verdict(checks, name) == "PASS"
    assert "2 cycles" in checks["chain_latency"][0]


@pytest.mark.parametrize("case, failing", [("extra_stage", ["chain_latency"]),
                                           ("sum_stage", ["chain_latency"])])
def test_chain_latency_fails_on_an_added_stage(case, failing):
    code, checks = chain_latency(case)
    assert code != 0
    assert failed_names(checks) == failing


def test_chain_latency_fails_on_an_unknown_bit():
    code, checks = chain_latency("unknown_bit")
    assert code != 0
    assert "chain_unknown" in failed_names(checks)


# M7 RESERVATION
def m7(case, gds="none"):
    return run(REPOSITORY / "scripts" / "check_m7_tracks.py", "--def", CASES / case, "--gds", gds,
               "--lef", CASES / "m7_tech.lef")


def test_m7_passes_shapes_on_free_tracks():
    code, checks = m7("m7_good.def")
    assert code == 0
    assert verdict(checks, "m7_def_reserved") == "PASS"
    assert verdict(checks, "m7_def_clearance") == "PASS"
    assert "wire 3, via 2, pin 1, strap 1, fill 1" in checks["m7_def"][0]


@pytest.mark.parametrize("case", ["m7_wire_on_track.def", "m7_strap_wide.def", "m7_pin_on_track.def",
                                  "m7_fill_touching.def", "m7_via_on_track.def", "m7_strap_via_on_track.def",
                                  "m7_jog_across.def"])
def test_m7_fails_on_a_reserved_track(case):
    code, checks = m7(case)
    assert code != 0
    assert failed_names(checks) == ["m7_def_reserved"]
    assert checks["m7_def_reserved"][0].split()[2] == "1"


def test_m7_fails_on_a_shape_too_close():
    code, checks = m7("m7_too_close.def")
    assert code != 0
    assert failed_names(checks) == ["m7_def_clearance"]


def test_m7_fails_on_a_missing_def():
    code, checks = m7("no_such.def")
    assert code != 0
    assert verdict(checks, "m7_def_read") == "FAIL"


def gds_case(name, rectangles):
    db = pytest.importorskip("klayout.db")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("m7_case")
    outline = layout.layer(235, 0)
    top.shapes(outline).insert(db.Box(0, 0, 2000, 2000))
    metal = layout.layer(70, 0)
    for rectangle in rectangles:
        top.shapes(metal).insert(db.Box(*rectangle))
    path = WORK / "m7" / name
    path.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    return path


def test_m7_reads_the_gds():
    good = gds_case("good.gds", [(64, 0, 96, 2000), (128, 100, 160, 900)])
    bad = gds_case("bad.gds", [(64, 0, 96, 2000), (384, 100, 416, 900)])
    code, checks = m7("m7_good.def", gds=good)
    assert code == 0
    assert verdict(checks, "m7_gds_reserved") == "PASS"
    code, checks = m7("m7_good.def", gds=bad)
    assert code != 0
    assert failed_names(checks) == ["m7_gds_reserved"]


# SUMMED IR DROP
def ir(top, tile="ir_tile.json"):
    return run(REPOSITORY / "scripts" / "check_ir_sum.py", "--tile-report", CASES / tile, "--top-report", CASES / top)


def test_ir_sum_within_budget():
    code, checks = ir("ir_top.json")
    assert code == 0
    assert checks["ir_sum_VDD"][0].split()[2] == "2.030%"


def test_ir_sum_over_budget():
    code, checks = ir("ir_top_over.json")
    assert code != 0
    assert failed_names(checks) == ["ir_sum_VSS"]


@pytest.mark.parametrize("case, failing", [("ir_top_not_run.json", "ir_report_yushan_dds"),
                                           ("no_such_report.json", "ir_report_yushan_dds"),
                                           ("ir_top_other_rail.json", "ir_rails")])
def test_ir_fails_on_missing_figures(case, failing):
    code, checks = ir(case)
    assert code != 0
    assert failed_names(checks) == [failing]


# EQUIVALENCE
def equivalence(netlist):
    libs = " ".join(str(lib) for lib in CELL_LIBS)
    return run("eq-tile", "EQ_TILE_TOP=eq_counter", f"EQ_TILE_RTL={CASES / 'eq_counter.sv'}",
               f"EQ_TILE_NETLIST={CASES / netlist}", "EQ_TILE_STAGES=", f"EQ_TILE_LIBS={libs}",
               f"CHECKS_DIR={WORK / netlist.replace('.v', '')}", make=True)


def test_equivalence_proves_the_netlist():
    code, checks = equivalence("eq_counter_good.v")
    assert code == 0
    assert verdict(checks, "eq_tile") == "PASS"


def test_equivalence_fails_on_a_changed_gate():
    code, checks = equivalence("eq_counter_bad.v")
    assert code != 0
    assert checks["eq_tile"][0].split()[:3] == ["FAIL", "eq_tile", "exit_1"]


def test_equivalence_fails_on_a_missing_netlist():
    code, checks = equivalence("no_such_netlist.v")
    assert code != 0
    assert checks["eq_tile"][0].split()[:3] == ["FAIL", "eq_tile", "missing"]
