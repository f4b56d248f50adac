import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "check_routing.py"
CASES = REPOSITORY / "tests" / "cases" / "routing"
LINE = re.compile(r"^(PASS|FAIL|LISTED) (\w+) (\S+)( .*)?$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")

ITEMS = ["unrouted_nets", "supply_pins", "placement", "macros", "router_violations", "setup_SS", "hold_SS",
         "setup_FF", "hold_FF", "unmatched_constraints", "unconstrained_endpoints"]
TILE_CHECKS = [f"yushan_tile_{item}" for item in ITEMS]
TOP_CHECKS = [f"yushan_dds_{item}" for item in ITEMS]

# Seconds after the DEF at which the flow writes each file, in its own order.
WRITTEN = {"yushan_tile/final.def": 0, "yushan_tile/logs/route.log": 10, "yushan_dds/logs/route.log": 20,
           "yushan_dds/logs/eco.log": 30, "yushan_dds/final.def": 35, "yushan_dds/logs/final.log": 40}


# RUNNER
def run(build, platform=None, pending=None, level="both"):
    command = [sys.executable, str(SCRIPT), "--build", str(build), "--level", level,
               "--pending", str(pending or build / "no_pending")]
    if platform:
        command += ["--platform", str(platform)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=REPOSITORY)
    lines = result.stdout.splitlines()
    assert lines, result.stderr
    summary = SUMMARY.match(lines[-1])
    assert summary, f"no summary line: {lines[-1]!r} {result.stderr}"
    checks = {}
    for line in lines[:-1]:
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        assert match.group(2) not in checks, f"two lines for {match.group(2)}"
        checks[match.group(2)] = line
    passed = sum(line.startswith("PASS ") for line in checks.values())
    failed = sum(line.startswith("FAIL ") for line in checks.values())
    assert (passed, failed) == (int(summary.group(1)), int(summary.group(2)))
    assert (result.returncode != 0) == (failed > 0)
    return result.returncode, checks


def case(tmp_path, replace=None, remove=(), edit=None, platform_edit=None, pending=None, level="both", times=None):
    """The good build with some files swapped for bad ones, edited or removed, then checked."""
    build = tmp_path / "build"
    shutil.copytree(CASES / "levels", build)
    for target, source in (replace or {}).items():
        shutil.copyfile(CASES / "bad" / source, build / target)
    for target, changes in (edit or {}).items():
        text = (build / target).read_text()
        for old, new in changes:
            assert old in text, old
            text = text.replace(old, new)
        (build / target).write_text(text)
    for target in remove:
        (build / target).unlink()
    start = time.time() - 1000
    for target, offset in {**WRITTEN, **(times or {})}.items():
        if (build / target).exists():
            os.utime(build / target, (start + offset, start + offset))

    platform = CASES / "platform"
    if platform_edit:
        platform = tmp_path / "platform"
        shutil.copytree(CASES / "platform", platform)
        for target, (old, new) in platform_edit.items():
            text = (platform / target).read_text()
            assert old in text, old
            (platform / target).write_text(text.replace(old, new))

    pending_path = None
    if pending is not None:
        pending_path = tmp_path / "pending"
        pending_path.write_text(pending)
    return run(build, platform, pending_path, level)


def verdict(checks, name):
    assert name in checks, f"no line for {name}: {sorted(checks)}"
    return checks[name].split()[0], checks[name].split()[2]


def failed(checks):
    return sorted(name for name, line in checks.items() if line.startswith("FAIL "))


# GOOD BUILD
def test_good_build_passes(tmp_path):
    code, checks = case(tmp_path)
    assert code == 0
    assert sorted(checks) == sorted(TILE_CHECKS + TOP_CHECKS)
    assert all(line.startswith("PASS ") for line in checks.values())
    assert "from eco.log" in checks["yushan_dds_router_violations"]
    assert "from final.log" in checks["yushan_dds_hold_FF"]


def test_level_option(tmp_path):
    code, checks = case(tmp_path, level="yushan_tile", remove=["yushan_dds/logs/eco.log"])
    assert code == 0
    assert sorted(checks) == sorted(TILE_CHECKS)


# LAYOUT FAULTS
def test_unrouted_net(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/final.def": "tile_unrouted.def"})
    assert code == 1
    assert verdict(checks, "yushan_tile_unrouted_nets") == ("FAIL", "1")
    assert "n2" in checks["yushan_tile_unrouted_nets"]
    assert failed(checks) == ["yushan_tile_unrouted_nets"]


def test_component_without_supply(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/final.def": "tile_no_supply.def"})
    assert code == 1
    assert verdict(checks, "yushan_tile_supply_pins") == ("FAIL", "1")
    assert "tile_rst_n\\[0\\]$_buf_/VSS" in checks["yushan_tile_supply_pins"]
    assert failed(checks) == ["yushan_tile_supply_pins"]


def test_supply_on_the_wrong_net(tmp_path):
    code, checks = case(tmp_path, edit={"yushan_tile/final.def": [("( * VSS ) + USE GROUND", "( * VSS ) + USE POWER")]})
    assert code == 1
    assert verdict(checks, "yushan_tile_supply_pins") == ("FAIL", "5")
    assert "wrong kind" in checks["yushan_tile_supply_pins"]


def test_overlapping_macro(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/final.def": "top_overlap.def"})
    assert code == 1
    assert verdict(checks, "yushan_dds_macros") == ("FAIL", "2")
    assert "u_scheduler.u_queue.u_memory.u_macro overlaps u_scheduler.u_table.u_memory.u_macro" \
        in checks["yushan_dds_macros"]
    assert failed(checks) == ["yushan_dds_macros"]


def test_macro_off_grid(tmp_path):
    code, checks = case(tmp_path, platform_edit={"lef/fakeram_256x64.lef": ("SIZE 4.000 BY", "SIZE 4.0005 BY")})
    assert code == 1
    assert verdict(checks, "yushan_dds_macros") == ("FAIL", "1")
    assert "u_scheduler.u_table.u_memory.u_macro off the grid at (0, 8)-(4.0005, 12)" in checks["yushan_dds_macros"]


def test_component_outside_die_and_unplaced(tmp_path):
    code, checks = case(tmp_path, edit={
        "yushan_dds/final.def": [("PLACED ( 6000 1080 ) N", "PLACED ( 39950 1080 ) N")],
        "yushan_tile/final.def": [("TIEHIx1_ASAP7_75t_L + PLACED ( 1648 1080 ) N", "TIEHIx1_ASAP7_75t_L + UNPLACED")]})
    assert code == 1
    assert verdict(checks, "yushan_dds_placement") == ("FAIL", "1")
    assert "outside: u_inv_c" in checks["yushan_dds_placement"]
    assert verdict(checks, "yushan_tile_placement") == ("FAIL", "1")
    assert "unplaced: u_tie" in checks["yushan_tile_placement"]


def test_rotated_macro_box(tmp_path):
    # Turned a quarter (E), the 2 x 3 um register file is 3 um wide, so from x 7.5 um it reaches u_tile_0 at 10 um.
    code, checks = case(tmp_path, edit={"yushan_dds/final.def": [("fakeregfile_128x64 + FIXED ( 0 14000 ) E",
                                                                  "fakeregfile_128x64 + FIXED ( 7500 1000 ) E")]})
    assert verdict(checks, "yushan_dds_macros") == ("FAIL", "2")
    assert "u_scheduler.u_refresh.u_memory.u_macro overlaps u_tile_0" in checks["yushan_dds_macros"]


# ROUTER AND TIMING FIGURES
def test_router_violations(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/logs/route.log": "tile_route_violations.log"})
    assert code == 1
    assert verdict(checks, "yushan_tile_router_violations") == ("FAIL", "3")
    assert failed(checks) == ["yushan_tile_router_violations"]


def test_eco_count_replaces_the_routers(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/route.log": "top_route_violations.log"})
    assert code == 0
    assert verdict(checks, "yushan_dds_router_violations") == ("PASS", "0")


def test_router_count_stands_when_eco_routes_nothing(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/route.log": "top_route_violations.log",
                                           "yushan_dds/logs/eco.log": "top_eco_no_rounds.log"})
    assert code == 1
    assert verdict(checks, "yushan_dds_router_violations") == ("FAIL", "4")
    assert "from route.log" in checks["yushan_dds_router_violations"]


def test_eco_violations(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/eco.log": "top_eco_violations.log"})
    assert code == 1
    assert verdict(checks, "yushan_dds_router_violations") == ("FAIL", "2")


def test_negative_slack(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/final.log": "top_final_negative_slack.log"})
    assert code == 1
    assert verdict(checks, "yushan_dds_hold_FF") == ("FAIL", "-2.0ps")
    assert failed(checks) == ["yushan_dds_hold_FF"]


def test_unmatched_constraints(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/logs/route.log": "tile_route_unmatched.log"})
    assert code == 1
    assert verdict(checks, "yushan_tile_unmatched_constraints") == ("FAIL", "3")
    assert "(4 lines)" in checks["yushan_tile_unmatched_constraints"]
    assert failed(checks) == ["yushan_tile_unmatched_constraints"]


def test_unconstrained_endpoints(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/logs/route.log": "tile_route_unconstrained.log"})
    assert code == 1
    assert verdict(checks, "yushan_tile_unconstrained_endpoints") == ("FAIL", "4")
    assert failed(checks) == ["yushan_tile_unconstrained_endpoints"]


# INPUTS THAT CAN'T BE READ
def test_missing_log(tmp_path):
    code, checks = case(tmp_path, remove=["yushan_dds/logs/eco.log"])
    assert code == 1
    assert verdict(checks, "yushan_dds_log_eco") == ("FAIL", "missing")
    assert verdict(checks, "yushan_dds_unmatched_constraints") == ("FAIL", "incomplete")
    assert verdict(checks, "yushan_dds_unconstrained_endpoints") == ("FAIL", "incomplete")
    assert "yushan_dds_router_violations" not in checks


def test_missing_def(tmp_path):
    code, checks = case(tmp_path, remove=["yushan_tile/final.def"])
    assert code == 1
    assert verdict(checks, "yushan_tile_def") == ("FAIL", "missing")
    assert verdict(checks, "yushan_tile_router_violations") == ("PASS", "0")


@pytest.mark.parametrize("old, new", [("END DESIGN", ""), ("COMPONENTS 5 ;", "COMPONENTS 6 ;"),
                                      ("( 1648 1080 ) N ;", "( 1648 1080 ) N"), ("( 1108 1080 )", "( 1108 x )")])
def test_def_that_cant_be_read(tmp_path, old, new):
    code, checks = case(tmp_path, edit={"yushan_tile/final.def": [(old, new)]})
    assert code == 1
    assert verdict(checks, "yushan_tile_def") == ("FAIL", "unreadable")


def test_unknown_master(tmp_path):
    code, checks = case(tmp_path, edit={"yushan_tile/final.def": [("INVx1_ASAP7_75t_R +", "INVx9_ASAP7_75t_R +")]})
    assert code == 1
    assert verdict(checks, "yushan_tile_lef") == ("FAIL", "unreadable")


def test_unparsed_count(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/logs/route.log": "tile_route_unparsed.log"})
    assert code == 1
    assert verdict(checks, "yushan_tile_router_violations") == ("FAIL", "unreadable")


def test_missing_corner(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/final.log": "top_final_one_corner.log"})
    assert code == 1
    assert verdict(checks, "yushan_dds_slack_FF") == ("FAIL", "unreadable")
    assert verdict(checks, "yushan_dds_hold_SS") == ("PASS", "4.5ps")


def test_stale_log(tmp_path):
    code, checks = case(tmp_path, times={"yushan_dds/logs/final.log": 32})
    assert code == 1
    assert verdict(checks, "yushan_dds_logs") == ("FAIL", "stale")


# PENDING ROWS
def test_pending_row_lists_negative_slack(tmp_path):
    pending = "# open items\nrelease_notes not written yet\n" \
              "yushan_dds:slack hold at FF is -2 ps on u_tile_3/chain_sum_in[4]\n"
    code, checks = case(tmp_path, replace={"yushan_dds/logs/final.log": "top_final_negative_slack.log"},
                        pending=pending)
    assert code == 0
    assert checks["yushan_dds_hold_FF"] == \
        "LISTED yushan_dds_hold_FF -2.0ps hold at FF is -2 ps on u_tile_3/chain_sum_in[4]"
    assert not failed(checks)


@pytest.mark.parametrize("key, listed", [("yushan_dds:slack:*", True), ("yushan_dds:slack:hold_FF", True),
                                         ("yushan_*:slack", True), ("yushan_dds:slack:hold_*", True),
                                         ("yushan_tile:slack", False), ("yushan_dds:slack:setup_FF", False),
                                         ("yushan_dds:routing", False), ("yushan_dds", False)])
def test_pending_keys(tmp_path, key, listed):
    code, checks = case(tmp_path, replace={"yushan_dds/logs/final.log": "top_final_negative_slack.log"},
                        pending=f"{key}\tthe hold ECO is not rerun yet\n")
    assert verdict(checks, "yushan_dds_hold_FF")[0] == ("LISTED" if listed else "FAIL")
    assert code == (0 if listed else 1)


def test_pending_routing_row_covers_only_routing(tmp_path):
    code, checks = case(tmp_path, replace={"yushan_tile/final.def": "tile_unrouted.def",
                                           "yushan_tile/logs/route.log": "tile_route_unmatched.log"},
                        pending="yushan_tile:routing n2 waits for the next route\n")
    assert code == 1
    assert verdict(checks, "yushan_tile_unrouted_nets") == ("LISTED", "1")
    assert failed(checks) == ["yushan_tile_unmatched_constraints"]


def test_pending_row_without_reason(tmp_path):
    code, checks = case(tmp_path, pending="yushan_dds:slack\n")
    assert code == 1
    assert verdict(checks, "pending") == ("FAIL", "unreadable")


# REAL BUILD
@pytest.mark.skipif(not (REPOSITORY / "build" / "yushan_tile" / "final.def").is_file(), reason="the tile is not routed")
def test_real_build():
    level = "both" if (REPOSITORY / "build" / "yushan_dds" / "final.def").is_file() else "yushan_tile"
    code, checks = run(REPOSITORY / "build", pending=REPOSITORY / "signoff" / "pending", level=level)
    for name in TILE_CHECKS + (TOP_CHECKS if level == "both" else []):
        assert name in checks
    assert not [line for line in checks.values() if line.split()[2] == "unreadable"]


# RELEASE LAYOUTS
# The routed 1.3 layouts (the tile's ECO and the top's metal-only ECO) and the 1.4 recovery, which routes
# nothing and reports its slack in recovery.log.
RECOVERY_TILE = """eco_power: after, SS setup WNS 18.8 ps, TNS 0.0 ps, hold WNS 22.3 ps, TNS 0.0 ps
eco_power: after, FF setup WNS 101.5 ps, TNS 0.0 ps, hold WNS 7.9 ps, TNS 0.0 ps
"""
RECOVERY_TOP = """eco_power: after, SS worst setup slack 33.2 ps, TNS 0.0 ps, worst hold slack 22.8 ps, hold TNS 0.0 ps
eco_power: after, FF worst setup slack 190.0 ps, TNS 0.0 ps, worst hold slack 9.1 ps, hold TNS 0.0 ps
"""
METAL = """eco_metal: 0 router violations
eco_metal: after, SS worst setup slack 68.9 ps, TNS 0.0 ps, worst hold slack 13.8 ps, hold TNS 0.0 ps
eco_metal: after, FF worst setup slack 208.1 ps, TNS 0.0 ps, worst hold slack 10.0 ps, hold TNS 0.0 ps
"""

# The 1.6 functional ECO on the released top, in release 1.2's three stages.
STATUS_FUNCTION = """eco_function: 0 router violations
"""
STATUS_HOLD = """eco: round 1, 1 delay buffers so far, 0 router violations
"""


def release_case(tmp_path, recovery_tile=RECOVERY_TILE, recovery_top=RECOVERY_TOP, remove=()):
    build = tmp_path / "build"
    levels = CASES / "levels"
    shutil.copytree(levels / "yushan_tile", build / "yushan_tile_eco")
    shutil.copytree(levels / "yushan_tile", build / "yushan_tile_power")
    (build / "yushan_tile_power" / "logs" / "route.log").unlink()
    (build / "yushan_tile_power" / "logs" / "recovery.log").write_text(recovery_tile)
    for level in ("yushan_dds_metal", "yushan_dds_power"):
        (build / level / "logs").mkdir(parents=True)
        shutil.copyfile(levels / "yushan_dds" / "final.def", build / level / "final.def")
    (build / "yushan_dds_metal" / "logs" / "metal.log").write_text(METAL)
    (build / "yushan_dds_power" / "logs" / "recovery.log").write_text(recovery_top)
    (build / "yushan_dds_status" / "logs").mkdir(parents=True)
    shutil.copyfile(levels / "yushan_dds" / "final.def", build / "yushan_dds_status" / "final.def")
    shutil.copyfile(levels / "yushan_dds" / "logs" / "final.log", build / "yushan_dds_status" / "logs" / "final.log")
    (build / "yushan_dds_status" / "logs" / "function.log").write_text(STATUS_FUNCTION)
    (build / "yushan_dds_status" / "logs" / "hold.log").write_text(STATUS_HOLD)
    for target in remove:
        (build / target).unlink()
    start = time.time() - 1000
    for offset, target in enumerate(["yushan_tile_eco/final.def", "yushan_tile_eco/logs/route.log",
                                      "yushan_tile_power/final.def", "yushan_tile_power/logs/recovery.log",
                                      "yushan_dds_metal/final.def", "yushan_dds_metal/logs/metal.log",
                                      "yushan_dds_power/final.def", "yushan_dds_power/logs/recovery.log",
                                      "yushan_dds_status/final.def", "yushan_dds_status/logs/function.log",
                                      "yushan_dds_status/logs/hold.log", "yushan_dds_status/logs/final.log"]):
        if (build / target).exists():
            os.utime(build / target, (start + 10 * offset, start + 10 * offset))
    command = [sys.executable, str(SCRIPT), "--build", str(build), "--release", "--platform", str(CASES / "platform"),
               "--pending", str(build / "no_pending")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60, cwd=REPOSITORY)
    checks = {}
    for line in result.stdout.splitlines()[:-1]:
        match = LINE.match(line)
        assert match, f"line out of format: {line!r}"
        assert match.group(2) not in checks, f"two lines for {match.group(2)}"
        checks[match.group(2)] = line
    return result.returncode, checks


def test_release_layouts_pass(tmp_path):
    code, checks = release_case(tmp_path)
    assert code == 0, failed(checks)
    assert verdict(checks, "yushan_tile_power_setup_SS") == ("PASS", "18.8ps")
    assert verdict(checks, "yushan_dds_power_hold_FF") == ("PASS", "9.1ps")
    assert "yushan_tile_power_router_violations" not in checks
    assert verdict(checks, "yushan_dds_router_violations") == ("PASS", "0")


def test_recovery_with_negative_slack(tmp_path):
    code, checks = release_case(tmp_path, recovery_tile=RECOVERY_TILE.replace("setup WNS 18.8", "setup WNS -3.1"))
    assert code == 1
    assert failed(checks) == ["yushan_tile_power_setup_SS"]


def test_recovery_without_its_log(tmp_path):
    code, checks = release_case(tmp_path, remove=["yushan_dds_power/logs/recovery.log"])
    assert code == 1
    assert verdict(checks, "yushan_dds_power_log_recovery") == ("FAIL", "missing")


def test_release_without_status_log(tmp_path):
    code, checks = release_case(tmp_path, remove=("yushan_dds_status/logs/hold.log",))
    assert code == 1
    assert "yushan_dds_status_log_hold" in failed(checks), failed(checks)
