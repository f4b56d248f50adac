import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPTS = REPOSITORY / "scripts"
CASES = REPOSITORY / "tests" / "cases" / "timing"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
STA = shlex.split(os.environ.get("STA", "sta -no_init -no_splash -exit"))
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# RUNNERS
def judge(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *[str(word) for word in arguments]],
                            capture_output=True, text=True, timeout=120, cwd=REPOSITORY)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    summary = SUMMARY.match(lines[-1])
    assert summary, f"no summary line: {lines[-1]!r} {result.stderr}"
    passed, failed = int(summary.group(1)), int(summary.group(2))
    assert (result.returncode != 0) == (failed > 0 or passed == 0), result.stdout
    return result.returncode, lines


def failures(lines):
    return [line for line in lines if line.startswith("FAIL")]


def flat_session(folder, top_spef="tiny_top.spef", sdc="tiny.sdc", checks="setup hold", model=None, ends=""):
    """Runs the flat timer script on the two-tile case and returns the facts file; with a model, the tiles
    are read from that Liberty in place of their netlist and parasitics."""
    facts = folder / "facts.tsv"
    libraries = [LIBRARY / f"asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz" for vt in ("R", "SL")]
    libraries += [LIBRARY / f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib" for vt in ("R", "SL")]
    environment = dict(os.environ, FLAT_FACTS=str(facts), FLAT_REPORTS=str(folder),
                       FLAT_LIBS=" ".join(str(path) for path in libraries),
                       FLAT_TILE="tiny_tile", FLAT_TOP="tiny_top", FLAT_INSTANCES="u_tile_0 u_tile_1",
                       FLAT_TILE_NETLIST=str(CASES / "tiny_tile.v"), FLAT_TOP_NETLIST=str(CASES / "tiny_top.v"),
                       FLAT_TILE_SPEF=str(CASES / "tiny_tile.spef"), FLAT_TOP_SPEF=str(CASES / top_spef),
                       FLAT_ROOT=str(REPOSITORY), FLAT_SDC=str(CASES / sdc), FLAT_MODE="func", FLAT_CORNER="SS",
                       FLAT_CHECKS=checks, FLAT_BOUNDARY="1", FLAT_CLOCK="clk", FLAT_CLOCK_PIN="core_clk",
                       FLAT_CHAIN_INPUTS="chain_in*", FLAT_ENDS=ends)
    if model:
        environment["FLAT_TILE_LIBERTY"] = str(CASES / model)
    result = subprocess.run([*STA, str(SCRIPTS / "flat_timing.tcl")], capture_output=True, text=True,
                            timeout=300, cwd=REPOSITORY, env=environment)
    assert result.returncode == 0, result.stdout + result.stderr
    assert facts.is_file()
    return facts


@pytest.fixture(scope="module")
def sessions(tmp_path_factory):
    runs = {}
    for name, options in {"good": {}, "slow_link": {"top_spef": "tiny_top_slow_link.spef"},
                          "ends": {"ends": "tails {tail_*/D}"},
                          "abutted": {"top_spef": "tiny_top_abutted.spef"},
                          "slew_limit": {"sdc": "tiny_clock_slew.sdc"},
                          "model": {"checks": "", "model": "tiny_tile_ss.lib"},
                          "model_11ps": {"checks": "", "model": "tiny_tile_ss_11ps.lib"},
                          "model_slow": {"checks": "", "model": "tiny_tile_ss_slow_output.lib"}}.items():
        folder = tmp_path_factory.mktemp(name)
        runs[name] = flat_session(folder, **options)
    return runs


FLAT_EXPECT = ["--expect", "func:SS:setup", "--expect", "func:SS:hold", "--turn", "none:none"]


# FLAT TIMING
def test_flat_timing_passes_the_tiny_block(sessions):
    code, lines = judge("flat_timing.py", sessions["good"], *FLAT_EXPECT)
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("PASS  setup func SS chain u_tile_0 -> u_tile_1") for line in lines)
    assert any(line.startswith("PASS  hold func SS chain u_tile_0 -> u_tile_1") for line in lines)


def test_flat_timing_joins_abutted_pins(sessions):
    code, lines = judge("flat_timing.py", sessions["abutted"], *FLAT_EXPECT)
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("PASS  parasitics func SS: 0 loaded drivers without parasitics") and
               "2 abutted pin pairs joined" in line for line in lines)


def test_flat_timing_fails_a_slow_chain_wire(sessions):
    code, lines = judge("flat_timing.py", sessions["slow_link"], *FLAT_EXPECT)
    assert code != 0
    assert any(line.startswith("FAIL  setup func SS chain u_tile_0 -> u_tile_1: worst slack -") for line in lines)


def test_flat_timing_fails_a_missing_session(sessions):
    code, lines = judge("flat_timing.py", sessions["good"], "--expect", "func:FF:hold")
    assert code != 0
    assert "FAIL  hold func FF: no facts file for this session" in lines


def test_flat_timing_fails_a_cut_facts_file(sessions, tmp_path):
    cut = tmp_path / "cut.tsv"
    cut.write_text("".join(line + "\n" for line in sessions["good"].read_text().splitlines()[:-1]))
    code, lines = judge("flat_timing.py", cut, *FLAT_EXPECT)
    assert code != 0
    assert any("cut short" in line for line in failures(lines))


def test_flat_timing_fails_an_unparsed_line(sessions, tmp_path):
    odd = tmp_path / "odd.tsv"
    odd.write_text(sessions["good"].read_text().replace("end\n", "slack somewhere\nend\n"))
    code, lines = judge("flat_timing.py", odd, *FLAT_EXPECT)
    assert code != 0
    assert any("unparsed line" in line for line in failures(lines))


def with_reset_arrival(facts, folder, delay):
    lines = facts.read_text().splitlines()
    lines.insert(-1, f"reset_arrival\tcore_rst_n\t{delay}\tcore_reset_root_n/D")
    folder.mkdir()
    copy = folder / facts.name
    copy.write_text("\n".join(lines) + "\n")
    return copy


# The reset's assertion must reach its registers within one core_clk period, and must be measured.
def test_flat_timing_judges_the_reset_arrival(sessions, tmp_path):
    resets = ["--resets", "core_rst_n", "--reset-session", "func:SS"]
    code, lines = judge("flat_timing.py", with_reset_arrival(sessions["good"], tmp_path / "good", "212.4"),
                        *FLAT_EXPECT, *resets)
    assert code == 0, lines
    code, lines = judge("flat_timing.py", with_reset_arrival(sessions["good"], tmp_path / "slow", "701.0"),
                        *FLAT_EXPECT, *resets)
    assert any("core_rst_n reaches" in line and "701.0 ps" in line for line in failures(lines)), lines
    code, lines = judge("flat_timing.py", sessions["good"], *FLAT_EXPECT, *resets)
    assert any("no arrival of core_rst_n" in line for line in failures(lines)), lines


# A named group of ends is timed in every judged session, and a miss there fails like any other.
def test_flat_timing_judges_a_group_of_ends(sessions, tmp_path):
    code, lines = judge("flat_timing.py", sessions["ends"], *FLAT_EXPECT, "--ends", "tails")
    assert code == 0, lines
    assert any(line.startswith("PASS") and "tails setup func SS: worst slack" in line and "over 2 pins" in line
               for line in lines), lines
    lines_in = sessions["ends"].read_text().splitlines()
    failing = [re.sub(r"^(ends\ttails\tsetup\t)[^\t]+", r"\g<1>-3.500", line) for line in lines_in]
    folder = tmp_path / "failing"
    folder.mkdir()
    (folder / "facts.tsv").write_text("\n".join(failing) + "\n")
    code, lines = judge("flat_timing.py", folder / "facts.tsv", *FLAT_EXPECT, "--ends", "tails")
    assert any("tails setup func SS: worst slack -3.5 ps" in line for line in failures(lines)), lines
    code, lines = judge("flat_timing.py", sessions["good"], *FLAT_EXPECT, "--ends", "tails")
    assert any("tails setup func SS: no figure" in line for line in failures(lines)), lines


def test_flat_timing_fails_a_chain_pair_from_elsewhere(sessions, tmp_path):
    moved = tmp_path / "moved.tsv"
    moved.write_text(sessions["good"].read_text().replace("\tu_tile_0/east_", "\thead_"))
    code, lines = judge("flat_timing.py", moved, *FLAT_EXPECT)
    assert code != 0
    assert any("not between the two tiles" in line for line in failures(lines))


# CLOCKS
def test_clocks_pass_the_tiny_block(sessions):
    code, lines = judge("check_clocks.py", sessions["good"], "--corners", "SS")
    assert code == 0, "\n".join(lines)
    assert any(line.startswith("PASS  tile insertion SS u_tile_1:") for line in lines)
    assert any(line.startswith("INFO  clock slew func SS: the constraints set no clock-path slew limit")
               for line in lines)


def test_clocks_fail_a_clock_path_slew_limit(sessions):
    code, lines = judge("check_clocks.py", sessions["slew_limit"], "--corners", "SS")
    assert code != 0
    assert any(line.startswith("FAIL  clock slew func SS clk:") for line in lines)


def test_clocks_fail_a_late_flop():
    code, lines = judge("check_clocks.py", CASES / "clocks_late_flop.tsv", "--corners", "SS")
    assert code != 0
    bad = failures(lines)
    for start in ("FAIL  tile insertion SS u_tile_0: 500.0 ps", "FAIL  tile skew SS u_tile_0: 400.0 ps",
                  "FAIL  block skew SS: 450.0 ps", "FAIL  root to flip-flop SS: 695.0 ps",
                  "FAIL  clock slew func SS core_clk: worst 55.0 ps"):
        assert any(line.startswith(start) for line in bad), start


def test_clocks_fail_a_missing_corner(sessions):
    code, lines = judge("check_clocks.py", sessions["good"], "--corners", "SS,FF")
    assert code != 0
    assert "FAIL  clock arrivals FF: no func facts at this corner" in lines


# VIEWS
VIEWS = ["--expect", "func:SS", "--timed", "func=chain_*"]


def test_views_pass_a_model_within_tolerance(sessions):
    code, lines = judge("check_views.py", sessions["good"], sessions["model"], *VIEWS)
    assert code == 0, "\n".join(lines)
    assert sum(line.startswith("PASS  views func SS") for line in lines) == 4


# The case's model has every clock-to-output arc 10.5 ps later than the good one, which the top derates to
# 11 ps: the comparison must fail just beyond its 10 ps bar.
def test_views_fail_a_model_11_ps_off(sessions):
    code, lines = judge("check_views.py", sessions["good"], sessions["model_11ps"], *VIEWS)
    assert code != 0
    failed = [line for line in failures(lines) if line.startswith("FAIL  views func SS clock to output max:")]
    assert failed, "\n".join(lines)
    worst = float(re.search(r"worst ([0-9.]+) ps", failed[0]).group(1))
    assert 10.5 < worst < 11.5, failed[0]


def test_views_fail_a_slow_clock_to_output(sessions):
    code, lines = judge("check_views.py", sessions["good"], sessions["model_slow"], *VIEWS)
    assert code != 0
    assert any(line.startswith("FAIL  views func SS clock to output max:") for line in lines)


def test_views_fail_a_missing_model_session(sessions):
    code, lines = judge("check_views.py", sessions["good"], *VIEWS)
    assert code != 0
    assert any(line.startswith("FAIL  views func SS: no model session") for line in lines)


def test_views_fail_a_port_without_flat_path(sessions, tmp_path):
    lost = tmp_path / "lost.tsv"
    lost.write_text("".join(line + "\n" for line in sessions["good"].read_text().splitlines()
                            if not line.startswith("in\tu_tile_1\tchain_in[0]")))
    code, lines = judge("check_views.py", lost, sessions["model"], *VIEWS)
    assert code != 0
    assert any(line.startswith("FAIL  views func SS u_tile_1 chain_in[0] setup") for line in lines)


def test_views_fail_a_port_timed_on_neither_side(sessions, tmp_path):
    files = []
    for name in ("good", "model"):
        cut = tmp_path / f"{name}.tsv"
        cut.write_text("".join(line + "\n" for line in sessions[name].read_text().splitlines()
                               if not line.startswith("in\tu_tile_1\tchain_in[")))
        files.append(cut)
    code, lines = judge("check_views.py", *files, "--expect", "func:SS", "--timed", "func=chain_in*")
    assert code != 0
    assert any(line.startswith("FAIL  views func SS u_tile_1 chain_in*: no arc compared") for line in lines)


# SLVT SHARE
def test_vt_passes_the_tiny_block():
    code, lines = judge("check_vt.py", "--tile", "tiny_tile", "--top", "tiny_top", CASES / "tiny_tile.v",
                        CASES / "tiny_top.v")
    assert code == 0, "\n".join(lines)
    assert "PASS  SLVT share of the block (2 tiles and the top): 3 of 26 cells, 11.5% (limit 28%)" in lines


def test_vt_fails_an_slvt_heavy_tile():
    code, lines = judge("check_vt.py", "--tile", "tiny_tile", "--top", "tiny_top", CASES / "tiny_tile_slvt.v",
                        CASES / "tiny_top.v")
    assert code != 0
    assert "FAIL  SLVT share tiny_tile: 4 of 10 cells, 40.0% (limit 28%)" in lines
    assert any(line.startswith("FAIL  SLVT share of the block") for line in lines)


def test_vt_fails_an_unparsed_statement():
    code, lines = judge("check_vt.py", "--tile", "tiny_tile", "--top", "tiny_top",
                        CASES / "tiny_tile_behavioural.v", CASES / "tiny_top.v")
    assert code != 0
    assert any(line.startswith("FAIL  tiny_tile: unparsed statement") for line in lines)
