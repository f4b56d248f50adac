#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef import LefError, macro_of, read_layer_rules  # noqa: E402

# LAYERS
# The block routes on M1 to M7 and puts its grid on M7 to M9. M8 straps stay as obstructions, M9 straps are
# the supply pins, and every other layer that the blocked abstract names stays blocked over the outline.
RESERVED_LAYER = "M7"
STRAP_LAYER = "M8"
SUPPLY_LAYER = "M9"
SUPPLIES = ("VDD", "VSS")


def microns(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def clipped(rect, outline):
    x0, y0, x1, y1 = rect
    box = (max(x0, outline[0]), max(y0, outline[1]), min(x1, outline[2]), min(y1, outline[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


# RESERVED TRACKS
def open_bands(outline, offset, pitch, half_width, spacing):
    """x ranges kept free of M7: each reserved track's wire plus the spacing on both sides, for every track
    whose range meets the outline, also one just past an edge."""
    reach = half_width + spacing
    first = math.ceil((outline[0] - reach - offset) / pitch - 1e-9)
    last = math.floor((outline[2] + reach - offset) / pitch + 1e-9)
    bands = []
    for index in range(first, last + 1):
        track = offset + index * pitch
        low, high = track - reach, track + reach
        if high > outline[0] + 1e-9 and low < outline[2] - 1e-9:
            bands.append((round(low, 4), round(high, 4)))
    return bands


def m7_obstructions(outline, bands):
    """Full-height rectangles over the outline between the open bands."""
    rects = []
    x = outline[0]
    for low, high in bands:
        if low > x + 1e-9:
            rects.append((x, outline[1], low, outline[3]))
        x = max(x, high)
    if x < outline[2] - 1e-9:
        rects.append((x, outline[1], outline[2], outline[3]))
    return rects


def covered(rect, cover):
    """True where the rectangle lies inside the union of cover, tested along x for full-height covers."""
    x0, y0, x1, y1 = rect
    spans = sorted((c[0], c[2]) for c in cover if c[1] <= y0 + 1e-9 and c[3] >= y1 - 1e-9 and c[2] > x0 and c[0] < x1)
    reach = x0
    for low, high in spans:
        if low > reach + 1e-9:
            return False
        reach = max(reach, high)
    return reach >= x1 - 1e-9


def inside_any(rect, rects):
    return any(r[0] <= rect[0] + 1e-9 and r[1] <= rect[1] + 1e-9 and r[2] >= rect[2] - 1e-9 and r[3] >= rect[3] - 1e-9
               for r in rects)


# WRITER
def pin_text(pin, outline, layers=None):
    lines = [f"  PIN {pin.name}"]
    lines += [f"    {statement} ;" for statement in pin.statements]
    for port in pin.ports:
        shapes = [(layer, clipped(rect, outline)) for layer, rect in port if layers is None or layer in layers]
        shapes = [(layer, rect) for layer, rect in shapes if rect]
        if not shapes:
            continue
        lines.append("    PORT")
        current = None
        for layer, rect in shapes:
            if layer != current:
                lines.append(f"      LAYER {layer} ;")
                current = layer
            lines.append("        RECT  " + " ".join(microns(value) for value in rect) + " ;")
        lines.append("    END")
    lines.append(f"  END {pin.name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Builds the block's abstract from the blocked and exact abstracts.")
    parser.add_argument("--blocked", required=True, help="abstract with every used layer blocked")
    parser.add_argument("--exact", required=True, help="abstract with the exact shapes, routing obstructions left out")
    parser.add_argument("--tech", required=True, help="technology LEF, for the M7 width and spacing")
    parser.add_argument("--reserved", nargs=2, type=float, required=True, metavar=("OFFSET", "PITCH"),
                        help="reserved M7 tracks in um: x = OFFSET + PITCH * i")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        rules = read_layer_rules([options.tech], [RESERVED_LAYER])[RESERVED_LAYER]
        blocked = macro_of(Path(options.blocked).read_text())
        exact = macro_of(Path(options.exact).read_text())
    except (LefError, OSError, KeyError) as error:
        print(f"abstract: {error}", file=sys.stderr)
        return 1
    outline = blocked.outline
    offset, pitch = options.reserved

    # SUPPLY PINS
    # Only the M9 straps stay pins. The rails and straps of the lower layers also end on the outline,
    # where the layout tool makes them pin shapes too, but they lie under the blocked layers.
    pins = {pin.name: pin for pin in blocked.pins}
    supply_rects = {}
    for name in SUPPLIES:
        if name not in pins:
            print(f"abstract: no pin {name} in {options.blocked}", file=sys.stderr)
            return 1
        supply_rects[name] = [clipped(rect, outline) for port in pins[name].ports
                              for layer, rect in port if layer == SUPPLY_LAYER]
        if not supply_rects[name]:
            print(f"abstract: pin {name} has no {SUPPLY_LAYER} shape", file=sys.stderr)
            return 1
    all_supply = [rect for rects in supply_rects.values() for rect in rects]

    # M7
    bands = open_bands(outline, offset, pitch, rules.width / 2, rules.spacing)
    m7 = m7_obstructions(outline, bands)
    exposed = [rect for rect in exact.obstructions.get(RESERVED_LAYER, []) if not covered(clipped(rect, outline) or rect, m7)]
    exposed += [rect for pin in exact.pins if pin.name not in SUPPLIES for port in pin.ports
                for layer, rect in port if layer == RESERVED_LAYER]
    if exposed:
        sample = "; ".join(" ".join(microns(value) for value in rect) for rect in exposed[:5])
        print(f"abstract: {len(exposed)} {RESERVED_LAYER} shapes of the block lie within a reserved track's spacing, "
              f"which the abstract can't both block and leave free: {sample}", file=sys.stderr)
        return 1

    # M8 AND M9
    # The M8 straps are obstructions. M9 holds the supply straps alone; any other M9 metal is kept as one.
    straps = [clipped(rect, outline) for rect in exact.obstructions.get(STRAP_LAYER, [])]
    top_metal = [clipped(rect, outline) for rect in exact.obstructions.get(SUPPLY_LAYER, [])]
    others = [rect for rect in top_metal if rect and not inside_any(rect, all_supply)]

    obstructions = []
    for layer, rects in blocked.obstructions.items():
        if layer == RESERVED_LAYER:
            obstructions.append((layer, m7))
        elif layer == STRAP_LAYER:
            obstructions.append((layer, [rect for rect in straps if rect]))
        elif layer == SUPPLY_LAYER:
            if others:
                obstructions.append((layer, others))
        else:
            obstructions.append((layer, [rect for rect in (clipped(rect, outline) for rect in rects) if rect]))
    if RESERVED_LAYER not in blocked.obstructions:
        obstructions.append((RESERVED_LAYER, m7))

    # The header keeps the layout tool's own first line, and says what was rewritten after it.
    lines = list(blocked.header)
    note = f"# {RESERVED_LAYER}, {STRAP_LAYER}, {SUPPLY_LAYER} and the supply pins rewritten by flow/handoff/abstract.py"
    lines.insert(1 if lines and lines[0].startswith("#") else 0, note)
    for pin in blocked.pins:
        lines += pin_text(pin, outline, [SUPPLY_LAYER] if pin.name in SUPPLIES else None)
    lines.append("  OBS")
    for layer, rects in obstructions:
        if not rects:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines += ["     RECT  " + " ".join(microns(value) for value in rect) + " ;" for rect in rects]
    lines.append("  END")
    lines.append(f"END {blocked.name}")
    lines.append("END LIBRARY")
    Path(options.out).write_text("\n".join(lines) + "\n")

    print(f"abstract: {blocked.name} {microns(outline[2] - outline[0])} x {microns(outline[3] - outline[1])} um, "
          f"{len(blocked.pins)} pins, supply pins on {SUPPLY_LAYER} ({', '.join(f'{n} {len(r)}' for n, r in supply_rects.items())}), "
          f"{len(bands)} reserved {RESERVED_LAYER} tracks kept free, {len(m7)} {RESERVED_LAYER} obstructions, "
          f"{len([r for r in straps if r])} {STRAP_LAYER} straps, {len(others)} other {SUPPLY_LAYER} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
