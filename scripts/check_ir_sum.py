#!/usr/bin/env python3
import argparse
import os
import json
import re
import sys
import tomllib
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# The specification's static drop per rail, for the tile and the top together.
TOTAL_PCT = 3.0
LEVELS = ("yushan_tile", "yushan_dds")

# The sign-off report gives each rail as an item drop/NET whose text starts with the drop in percent.
RAIL_ITEM = re.compile(r"^drop/(\S+)$")
LEADING_NUMBER = re.compile(r"^\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)\s*%")


class InputError(Exception):
    pass


# REPORT
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure, text=""):
        verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name} {figure}" + (f" {text}" if text else ""), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def fail(self, name, figure, text=""):
        self.check(name, False, figure, text)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


# SIGN-OFF REPORT
def figure_value(entry):
    """A figure is a bare number at the report's top and {"value": ...} inside a check."""
    if isinstance(entry, dict):
        entry = entry.get("value")
    if isinstance(entry, bool) or not isinstance(entry, (int, float)):
        return None
    return float(entry)


def level_drops(path):
    """The worst drop of each rail in percent, and the level's figure ir_drop_pct."""
    if not Path(path).is_file():
        raise InputError(f"no sign-off report {shown(path)}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{shown(path)} is not JSON: {error}") from None

    if "ir" in report.get("not_run", []):
        raise InputError(f"{shown(path)} did not run the check ir (verdict {report.get('verdict')})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise InputError(f"{shown(path)} has no check ir")

    rails = {}
    for item in check.get("items", []):
        match = RAIL_ITEM.match(str(item.get("name", "")))
        if not match:
            continue
        number = LEADING_NUMBER.match(str(item.get("text", "")))
        if not number:
            raise InputError(f"{shown(path)}: item {item.get('name')} gives no drop: {item.get('text')!r}")
        rails[match.group(1)] = float(number.group(1))

    worst = figure_value(check.get("figures", {}).get("ir_drop_pct"))
    if worst is None:
        worst = figure_value(report.get("figures", {}).get("ir_drop_pct"))
    if not rails and worst is None:
        first = next(iter(check.get("items", [])), {})
        raise InputError(f"{shown(path)}: the check ir ({check.get('status', 'no status')}) gives neither drop/NET "
                         f"items nor the figure ir_drop_pct" + (f"; {first.get('name')}: {first.get('text', '')[:200]}"
                                                                   if first else ""))
    if rails and worst is not None and abs(max(rails.values()) - worst) > 1e-3 * max(1.0, worst):
        raise InputError(f"{shown(path)}: the worst rail ({max(rails.values()):g}%) is not the figure "
                         f"ir_drop_pct ({worst:g}%)")
    return rails, worst, check.get("status", "unknown")


def level_share(limits_path):
    """The level's own bar, from its limits file."""
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {shown(limits_path)}: {error}") from None
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise InputError(f"{shown(limits_path)} sets no ir_drop_pct")
    return float(share)


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Sum the static drop of the tile and the top per rail.")
    parser.add_argument("--tile-report", default=REPOSITORY / "build/signoff/yushan_tile/report.json")
    parser.add_argument("--top-report", default=REPOSITORY / "build/signoff/yushan_dds/report.json")
    parser.add_argument("--tile-limits", default=REPOSITORY / "signoff/yushan_tile.limits.toml")
    parser.add_argument("--top-limits", default=REPOSITORY / "signoff/yushan_dds.limits.toml")
    parser.add_argument("--total-pct", type=float, default=TOTAL_PCT)
    options = parser.parse_args()

    report = Report()
    found = {}
    shares = {}
    for level, path, limits in ((LEVELS[0], options.tile_report, options.tile_limits),
                                (LEVELS[1], options.top_report, options.top_limits)):
        try:
            found[level] = level_drops(path)
        except InputError as error:
            report.fail(f"ir_report_{level}", "missing", str(error))
        try:
            shares[level] = level_share(limits)
        except InputError as error:
            report.fail(f"ir_share_{level}", "missing", str(error))

    # Level shares
    if len(shares) == 2:
        summed = sum(shares.values())
        report.check("ir_shares", summed <= options.total_pct + 1e-9, f"{summed:g}%",
                     f"tile {shares[LEVELS[0]]:g}% + top {shares[LEVELS[1]]:g}% (at most {options.total_pct:g}%)")

    if len(found) == 2:
        (tile_rails, tile_worst, tile_status), (top_rails, top_worst, top_status) = found[LEVELS[0]], found[LEVELS[1]]
        status = f"level checks: tile {tile_status}, top {top_status}"

        # A rail that only one report names can't be added up, so each side must list the same rails.
        if tile_rails and top_rails:
            if set(tile_rails) != set(top_rails):
                report.fail("ir_rails", "mismatch", f"tile {sorted(tile_rails)}, top {sorted(top_rails)}")
            for rail in sorted(set(tile_rails) & set(top_rails)):
                summed = tile_rails[rail] + top_rails[rail]
                report.check(f"ir_sum_{rail}", summed <= options.total_pct, f"{summed:.3f}%",
                             f"tile {tile_rails[rail]:.3f}% + top {top_rails[rail]:.3f}% "
                             f"(at most {options.total_pct:g}%); {status}")
        else:
            # Without rail items only the worst rails can be added, which bounds every rail from above.
            tile_value = max(tile_rails.values()) if tile_rails else tile_worst
            top_value = max(top_rails.values()) if top_rails else top_worst
            summed = tile_value + top_value
            report.check("ir_sum_worst", summed <= options.total_pct, f"{summed:.3f}%",
                         f"tile {tile_value:.3f}% + top {top_value:.3f}%, worst rails added "
                         f"(at most {options.total_pct:g}%); {status}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
