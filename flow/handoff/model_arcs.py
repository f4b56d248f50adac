#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

from flat_timing import Facts  # noqa: E402

CONSTRAINT_TYPES = ("setup_", "hold_", "recovery_", "removal_")
TEMPLATE = re.compile(r"\n[ \t]*lu_table_template\s*\(\s*(\w+)\s*\)\s*\{")
PIN = re.compile(r'\n[ \t]*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"\n[ \t]*timing\s*\(\s*\)\s*\{")


class ArcError(Exception):
    pass


# LIBERTY TEXT
def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ArcError("a group is not closed")


def groups(text, pattern):
    """[(name or None, start, end)] of the groups that the pattern opens, end at the closing brace."""
    found = []
    for match in pattern.finditer(text):
        if found and match.start() < found[-1][2]:
            continue
        name = match.group(1) if match.groups() else None
        found.append((name, match.start() + 1, closing_brace(text, match.end() - 1) + 1))
    return found


def pins(text):
    return {name: (start, end) for name, start, end in groups(text, PIN)}


def timing_groups(block):
    return [block[start:end] for _, start, end in groups(block, TIMING)]


def attribute(group, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, group)
    return match.group(1).strip() if match else None


def replace_timing(block, new_groups):
    """The pin's group with its timing groups replaced by the given ones, which close the group."""
    kept, position = [], 0
    for _, start, end in groups(block, TIMING):
        kept.append(block[position:start])
        position = end
    kept.append(block[position:])
    block = re.sub(r"\n[ \t]*(?=\n)", "", "".join(kept))
    closing = block.rfind("}")
    body = "".join("      " + group.strip() + "\n" for group in new_groups)
    return block[:closing].rstrip(" ") + body + "    " + block[closing:]


def conditioned(group, condition):
    if attribute(group, "when") is not None:
        raise ArcError(f"a timing group already has a condition: {group[:80]}")
    found, count = re.subn(r"(\n([ \t]*)(?:timing_type|related_pin)\s*:[^;]*;)", lambda match: f'{match.group(1)}\n'
                          f'{match.group(2)}when : "{condition}";', group, count=1)
    if not count:
        raise ArcError(f"a timing group without a related pin: {group[:80]}")
    return found


# MERGE OF THE MODES' MODELS
# The writer's sessions hold test_mode at 0 and at 1. A pin whose arcs differ between them gets both sets,
# each under its condition; the others keep the first model's arcs.
def merge(first, second, condition_first, condition_second):
    templates_first = {name: first[start:end].split("{", 1)[1] for name, start, end in groups(first, TEMPLATE)}
    by_body = {body: name for name, body in templates_first.items()}
    renames, added = {}, []
    for name, start, end in groups(second, TEMPLATE):
        body = second[start:end].split("{", 1)[1]
        if body in by_body:
            renames[name] = by_body[body]
        else:
            renames[name] = f"{name}_tm"
            added.append(f"  lu_table_template({renames[name]}) {{{body}\n")
    first_pins, second_pins = pins(first), pins(second)
    if set(first_pins) != set(second_pins):
        raise ArcError(f"the models name different pins: {sorted(set(first_pins) ^ set(second_pins))}")

    def renamed(group):
        return re.sub(r"\((template_\w+)\)", lambda match: f"({renames.get(match.group(1), match.group(1))})", group)

    text, merged = first, []
    for name in sorted(first_pins, key=lambda pin: first_pins[pin][0], reverse=True):
        start, end = first_pins[name]
        here = timing_groups(first[start:end])
        there = [renamed(group) for group in timing_groups(second[slice(*second_pins[name])])]
        if here == there:
            continue
        merged.append(name)
        new = [conditioned(group, condition_first) for group in here] + \
              [conditioned(group, condition_second) for group in there]
        text = text[:start] + replace_timing(text[start:end], new) + text[end:]
    if added:
        last = groups(text, TEMPLATE)[-1][2]
        text = text[:last] + "\n" + "".join(added).rstrip("\n") + text[last:]
    return text, sorted(merged)


# ARCS
def scalar_group(clock, kind, rf, condition, value):
    when = condition.lstrip("!")
    level = "0" if condition.startswith("!") else "1"
    return (f"timing() {{\n"
            f"        related_pin : \"{clock}\";\n"
            f"        timing_type : {kind};\n"
            f"        when : \"{condition}\";\n"
            f"        sdf_cond : \"{when} == 1'b{level}\";\n"
            f"        {rf}_constraint(scalar) {{\n"
            f"          values(\"{value:.3f}\");\n"
            f"        }}\n"
            f"      }}")


def shifted(group, table_name, offset):
    """The group with every value of one of its tables moved by the offset."""
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % table_name, group)
    if not match:
        return group
    end = closing_brace(group, match.end() - 1)
    table = group[match.end():end]
    values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
    if not values:
        raise ArcError(f"a {table_name} table without values")
    moved = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + offset:.4g}",
                   values.group(1))
    table = table[:values.start(1)] + moved + table[values.end(1):]
    return group[:match.end()] + table + group[end:]


def output_times(path):
    """{(output, rf, side): arrival ps} of the paths that registers launch, and {(input, output, rf, side):
    delay ps} of those that inputs launch."""
    facts = Facts(path)
    if facts.errors:
        raise ArcError("; ".join(facts.errors[:3]))
    arrivals = {(port, rf, side): float(arrival)
                for _, port, rf, side, edge, arrival in (record[:6] for record in facts.records["out"]) if edge == "^"}
    delays = {(source, port, rf, side): float(delay)
              for _, source, _, port, rf, side, delay in (record[:7] for record in facts.records["through"])}
    return arrivals, delays


def requireds(path):
    """{(port, rf, check): required ps} at the inputs, from the checks at registers and models alone."""
    facts = Facts(path)
    if facts.errors:
        raise ArcError("; ".join(facts.errors[:3]))
    return {(port, rf, check): float(required)
            for _, port, rf, check, required in (record[:5] for record in facts.records["in"])}


def arc_kind(mode, functional, rf, check):
    if mode == functional and rf == "rise":
        return "recovery_rising" if check == "setup" else "removal_rising"
    return "setup_rising" if check == "setup" else "hold_rising"


def pairs(items, what):
    found = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            raise ArcError(f"{what} {item!r} is not NAME=VALUE")
        found[name] = value
    return found


def main():
    parser = argparse.ArgumentParser(description="Writes the block's timing model from the writer's models of "
                                                 "each value of the test control and the block's own timing.")
    parser.add_argument("step", choices=["merge", "zero", "fit"])
    parser.add_argument("--base", required=True, help="the first mode's model (merge), the merged model (zero) "
                                                      "or the zero model (fit)")
    parser.add_argument("--other", help="the second mode's model (merge)")
    parser.add_argument("--condition", action="append", required=True, help="MODE=WHEN, the pin condition of a mode")
    parser.add_argument("--functional", required=True, help="the mode in which the release meets recovery and removal")
    parser.add_argument("--reset", action="append", default=[], help="PORT=CLOCK, a reset and its own clock")
    parser.add_argument("--block", action="append", default=[], help="MODE=FACTS of the block's own session")
    parser.add_argument("--model", action="append", default=[], help="MODE=FACTS of the zero model's session (fit)")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        conditions = pairs(options.condition, "condition")
        modes = list(conditions)
        text = Path(options.base).read_text()
        if options.step == "merge":
            text, merged = merge(text, Path(options.other).read_text(), conditions[modes[0]], conditions[modes[1]])
            print(f"model_arcs: arcs that differ with test_mode, under conditions: {', '.join(merged) or 'none'}")
            Path(options.out).write_text(text)
            return 0

        resets = pairs(options.reset, "reset")
        block = {mode: requireds(path) for mode, path in pairs(options.block, "block").items()}
        if set(block) != set(modes):
            raise ArcError(f"modes {sorted(block)} against conditions {modes}")
        model = {mode: requireds(path) for mode, path in pairs(options.model, "model").items()}
        if options.step == "fit" and set(model) != set(modes):
            raise ArcError(f"model sessions {sorted(model)} against conditions {modes}")

        # RESET PINS
        # Their arcs go in at zero, each counted against the reset's own clock. The fit then sets each so
        # that the model's required time equals the block's: setup and recovery subtract the arc from the
        # required time, hold and removal add it.
        spans = pins(text)
        for port in sorted(resets, key=lambda name: spans[name][0], reverse=True):
            start, end = spans[port]
            new = []
            for mode in modes:
                for (name, rf, check), required in sorted(block[mode].items()):
                    if name != port:
                        continue
                    value = 0.0
                    if options.step == "fit":
                        if (name, rf, check) not in model[mode]:
                            raise ArcError(f"{mode}: the zero model has no {check} for {port} {rf}")
                        found = model[mode][(name, rf, check)]
                        value = found - required if check == "setup" else required - found
                        print(f"model_arcs: {mode} {port} {rf} {check} against {resets[port]}: {value:.1f} ps")
                    new.append(scalar_group(resets[port], arc_kind(mode, options.functional, rf, check), rf,
                                            conditions[mode], value))
            kept = [group for group in timing_groups(text[start:end])
                    if not (attribute(group, "timing_type") or "").startswith(CONSTRAINT_TYPES)]
            text = text[:start] + replace_timing(text[start:end], kept + new) + text[end:]

        # OTHER INPUTS
        # The writer's constraint tables keep their shape, and each table moves by the difference between
        # the model's and the block's required time at the specification's port driver. A table under a
        # mode's condition moves by that mode's difference, one without a condition by the functional
        # mode's.
        if options.step == "fit":
            spans = pins(text)
            for port in sorted(spans, key=lambda name: spans[name][0], reverse=True):
                if port in resets:
                    continue
                start, end = spans[port]
                new, moved = [], False
                for group in timing_groups(text[start:end]):
                    kind = attribute(group, "timing_type") or ""
                    if kind.startswith(CONSTRAINT_TYPES):
                        when = attribute(group, "when")
                        mode = next((mode for mode in modes if conditions[mode] == when), options.functional)
                        check = "setup" if kind.startswith(("setup_", "recovery_")) else "hold"
                        for rf in ("rise", "fall"):
                            key = (port, rf, check)
                            if key in block[mode] and key in model[mode]:
                                found, required = model[mode][key], block[mode][key]
                                offset = found - required if check == "setup" else required - found
                                group = shifted(group, f"{rf}_constraint", offset)
                                moved = True
                    new.append(group)
                if moved:
                    text = text[:start] + replace_timing(text[start:end], new) + text[end:]
        # OUTPUTS
        # The writer's delay tables move in the same way, by the difference between the block's and the
        # model's arrival at the specification's load: the clock-to-output tables by the paths that
        # registers launch, the tables from an input by that input's delay. The early tables, which the
        # writer marks with an sdf_cond, follow the early arrivals.
        if options.step == "fit":
            times = {mode: (output_times(pairs(options.block, "block")[mode]),
                            output_times(pairs(options.model, "model")[mode])) for mode in modes}
            clocks = set(resets.values())
            spans = pins(text)
            for port in sorted(spans, key=lambda name: spans[name][0], reverse=True):
                start, end = spans[port]
                new, moved = [], False
                for group in timing_groups(text[start:end]):
                    related = attribute(group, "related_pin")
                    kind = attribute(group, "timing_type") or ""
                    if kind.startswith(CONSTRAINT_TYPES) or related is None:
                        new.append(group)
                        continue
                    when = attribute(group, "when")
                    mode = next((mode for mode in modes if conditions[mode] == when), options.functional)
                    (block_arrivals, block_delays), (model_arrivals, model_delays) = times[mode]
                    side = "min" if attribute(group, "sdf_cond") == "1'b1" else "max"
                    for rf in ("rise", "fall"):
                        if related in clocks:
                            key, block_found, model_found = (port, rf, side), block_arrivals, model_arrivals
                        else:
                            key, block_found, model_found = (related, port, rf, side), block_delays, model_delays
                        if key in block_found and key in model_found:
                            group = shifted(group, f"cell_{rf}", block_found[key] - model_found[key])
                            moved = True
                    new.append(group)
                if moved:
                    text = text[:start] + replace_timing(text[start:end], new) + text[end:]
        Path(options.out).write_text(text)
    except (ArcError, OSError, KeyError, IndexError) as error:
        print(f"model_arcs: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
