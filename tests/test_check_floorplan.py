import functools
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_floorplan.py"
CASES = REPOSITORY / "tests" / "cases" / "floorplan"
LIBRARY = ["--lef", CASES / "tech.lef", "--lef", CASES / "cells.lef", "--sram-lef", CASES / "srams.lef",
           "--tile-lef", CASES / "tile_abstract.lef"]
LINE = re.compile(r"^(PASS|FAIL|SKIP) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# RUNNER
# Each case runs once and its lines are shared by the tests that read them.
@functools.cache
def run(*arguments, flow="flow_good", library=True):
    command = [sys.executable, str(SCRIPT), "--flow", str(CASES / flow)]
    command += [str(word) for word in (LIBRARY if library else [])] + [str(word) for word in arguments]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=REPOSITORY)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    summary = SUMMARY.match(lines[-1])
    assert summary, f"no summary line: {lines[-1]!r} {result.stderr}"
    checks = {}
    for line in lines[:-1]:
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        checks.setdefault(match.group(2), []).append(line)
    failed = sum(line.startswith("FAIL") for found in checks.values() for line in found)
    passed = sum(line.startswith("PASS") for found in checks.values() for line in found)
    assert (passed, failed) == (int(summary.group(1)), int(summary.group(2)))
    assert (result.returncode != 0) == (failed > 0)
    return result.returncode, checks


def only(checks, name):
    assert name in checks, f"no line for {name}"
    assert len(checks[name]) == 1
    return checks[name][0]


def tile(case, **options):
    return run("--level", "tile", "--tile-def", CASES / case, **options)


def top(case, **options):
    return run("--level", "top", "--top-def", CASES / case, **options)


TILE_CHECKS = ["tile_routing_layer", "tile_utilization", "tile_aspect_ratio", "tile_pins_west", "tile_pins_east",
               "tile_pins_partners", "tile_pins_south", "tile_core_clk_centre", "tile_supply_pins",
               "tile_scan_flops"]
TOP_CHECKS = ["top_routing_layer", "top_tiles", "top_sram_stack", "top_sram_pins", "top_tile_rows",
              "top_tile_orientation", "top_tile_abutment", "top_channel", "top_channel_cells", "top_east_strip",
              "top_east_strip_cells", "top_utilization", "top_core_clk_channel", "top_pins_west", "top_pin_layers",
              "top_scan_flops", "top_scan_chains"]


# TILE
def test_good_tile_passes_and_skips_unstitched_chains():
    code, checks = tile("tile_good.def")
    assert code == 0
    for name in TILE_CHECKS:
        assert only(checks, name).startswith("PASS"), only(checks, name)
    assert only(checks, "tile_utilization").startswith("PASS tile_utilization 69.5%")
    assert only(checks, "tile_scan_chains").startswith("SKIP tile_scan_chains 0/17")


@pytest.mark.parametrize("name, text", [
    ("tile_utilization", "FAIL tile_utilization 91.7%"),
    ("tile_aspect_ratio", "FAIL tile_aspect_ratio 1.50"),
    ("tile_pins_west", "not on M4: chain_bus_in[0] on M5"),
    ("tile_pins_east", "not on M4: chain_bus_out[0] on M5"),
    ("tile_pins_partners", "chain_sum_out[1] at M4 y 6.384-6.408, chain_sum_in[1] at M4 y 6.336-6.360"),
    ("tile_pins_south", "scan_en on west"),
    ("tile_core_clk_centre", "FAIL tile_core_clk_centre 2.740um"),
    ("tile_supply_pins", "off M6: VSS on M5"),
    ("tile_scan_flops", "without scan: DFFHQN 1 (sum_reg_16)"),
])
def test_bad_tile_fails(name, text):
    code, checks = tile("tile_bad.def")
    assert code != 0
    line = only(checks, name)
    assert line.startswith("FAIL") and text in line, line


def test_stitched_chains_pass():
    _, checks = tile("tile_chain.def")
    line = only(checks, "tile_scan_chains")
    assert line.startswith("PASS tile_scan_chains 4/4"), line
    assert "scan_in[0]->scan_out[0] 2" in line and "scan_in[1]->scan_out[1] 2" in line


def test_broken_chains_fail():
    code, checks = tile("tile_chain_broken.def")
    assert code != 0
    line = only(checks, "tile_scan_chains")
    assert line.startswith("FAIL tile_scan_chains 2/5"), line
    assert "scan_in[0]: chain ends on net state_0_qn after 1 flip-flop" in line
    assert "scan_in[1]: chain forks to state_3, state_4" in line
    assert "3 scan flip-flops on no chain (state_1, state_3, state_4)" in line


def test_tile_routing_layer_over_the_limit_fails():
    _, checks = tile("tile_good.def", flow="flow_bad")
    line = only(checks, "tile_routing_layer")
    assert line.startswith("FAIL tile_routing_layer M7") and "-clock reaches M7, over M6" in line, line


def test_truncated_def_fails():
    code, checks = tile("tile_truncated.def")
    assert code != 0
    assert "section PINS has no END" in only(checks, "tile_def")
    assert "tile_utilization" not in checks


def test_missing_lef_fails():
    code, checks = run("--level", "tile", "--tile-def", CASES / "tile_good.def", "--lef", CASES / "no_such.lef",
                       library=False)
    assert code != 0
    assert only(checks, "tile_lef").startswith("FAIL tile_lef unreadable no LEF file")


# TOP
def test_good_top_passes():
    code, checks = top("top_good.def")
    assert code == 0
    for name in TOP_CHECKS:
        assert only(checks, name).startswith("PASS"), only(checks, name)
    assert "scan_in[0]->scan_out[0] 2+12 tiles" in only(checks, "top_scan_chains")


@pytest.mark.parametrize("case, name, text", [
    ("top_bad_tiles.def", "top_tile_rows", "u_tile_6..11 do not run east to west"),
    ("top_bad_tiles.def", "top_tile_orientation", "wrong: u_tile_3 FN"),
    ("top_bad_tiles.def", "top_tile_abutment", "u_tile_3-u_tile_4 0.432 um"),
    ("top_bad_tiles.def", "top_channel", "FAIL top_channel 12.000um"),
    ("top_bad_macros.def", "top_sram_stack", "fakeram_256x64 is not above fakeram_256x128"),
    ("top_bad_macros.def", "top_sram_stack", "fakeregfile_128x64 starts 1.000 um from the west edge"),
    ("top_bad_macros.def", "top_sram_stack", "fakeram_256x64 has no halo"),
    ("top_bad_macros.def", "top_sram_pins", "fakeregfile_128x64 N has pin shapes 3 west"),
    ("top_bad_macros.def", "top_pin_layers", "reg_clk on M4 beside fakeram_256x64"),
    ("top_bad_cells.def", "top_channel_cells", "barred: SDFH 1 (channel_state_0)"),
    ("top_bad_cells.def", "top_east_strip", "FAIL top_east_strip 4.320um"),
    ("top_bad_cells.def", "top_east_strip_cells", "barred: AND2 1 (turn_gate_0)"),
    ("top_bad_cells.def", "top_utilization", "FAIL top_utilization 85.4%"),
    ("top_bad_cells.def", "top_core_clk_channel", "FAIL top_core_clk_channel 80.000um"),
    ("top_bad_cells.def", "top_pins_west", "dac_valid on north"),
    ("top_bad_cells.def", "top_scan_flops", "without scan: DFFHQN 1 (reset_sync_0)"),
    ("top_bad_cells.def", "top_scan_chains", "chain ends on net tile_scan_6 after 0 flip-flops and 6 tiles"),
    ("top_misnamed_tile.def", "top_tiles", "missing u_tile_9; also u_tile_12"),
    ("top_misnamed_tile.def", "top_channel", "not measured without the twelve tiles"),
])
def test_bad_top_fails(case, name, text):
    code, checks = top(case)
    assert code != 0
    line = only(checks, name)
    assert line.startswith("FAIL") and text in line, line


def test_missing_top_fails():
    code, checks = top("no_such_top.def")
    assert code != 0
    assert only(checks, "top_def").startswith("FAIL top_def missing")
    assert only(checks, "top_routing_layer").startswith("PASS")


def test_top_without_routing_setting_fails():
    _, checks = top("top_good.def", flow="flow_bad")
    line = only(checks, "top_routing_layer")
    assert line.startswith("FAIL top_routing_layer none") and "target M7" in line, line


# PLACED TILE
def test_placed_tile():
    placed = REPOSITORY / "build" / "yushan_tile" / "place.def"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    if not placed.is_file() or not platform.is_dir():
        pytest.skip("no placed tile in build/")
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "tile"], capture_output=True, text=True,
                            timeout=60, cwd=REPOSITORY)
    lines = result.stdout.splitlines()
    assert lines and SUMMARY.match(lines[-1]), result.stdout + result.stderr
    names = set()
    for line in lines[:-1]:
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        names.add(match.group(2))
    assert set(TILE_CHECKS) | {"tile_scan_chains"} <= names, lines
