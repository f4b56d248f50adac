#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# EVALUATOR FORMAT
SEGMENT_BITS = 5
OFFSET_BITS = 14 - SEGMENT_BITS
SEGMENTS = (1 << SEGMENT_BITS) + 1
C1_SHIFT = 9
C2_SHIFT = 7
DD_SHIFT = 9
OUT_SHIFT = 4

AMPLITUDE = 32767
QUARTER = 1 << 14

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "yushan_coef_pkg.sv"


@dataclass
class Evaluator:
    segment_bits: int
    c1_shift: int
    c2_shift: int
    dd_shift: int
    out_shift: int
    c0: list
    c1: list
    c2: list

    @property
    def offset_bits(self):
        return 14 - self.segment_bits

    def accumulator(self, u):
        u = np.asarray(u, dtype=np.int64)
        k = u >> self.offset_bits
        d = u & ((1 << self.offset_bits) - 1)
        c0 = np.asarray(self.c0, dtype=np.int64)[k]
        c1 = np.asarray(self.c1, dtype=np.int64)[k]
        c2 = np.asarray(self.c2, dtype=np.int64)[k]
        square = (d * d) >> self.dd_shift
        return c0 + ((c1 * d) >> self.c1_shift) + ((c2 * square) >> self.c2_shift)

    def magnitude(self, u):
        acc = self.accumulator(u)
        return (acc + (1 << (self.out_shift - 1))) >> self.out_shift

    def sine(self, p):
        p = np.asarray(p, dtype=np.int64) & 0xFFFF
        quadrant = p >> 14
        x = p & (QUARTER - 1)
        u = np.where(quadrant & 1, QUARTER - x, x)
        mag = self.magnitude(u)
        return np.where(quadrant & 2, -mag, mag)


def ideal_magnitude(u):
    return AMPLITUDE * np.sin(np.pi * np.asarray(u, dtype=np.float64) / (2 * QUARTER))


def reference_sine(p):
    # No p lands within 1e-5 of a rounding tie, so float64 rounding is exact here.
    p = np.asarray(p, dtype=np.float64)
    return np.round(AMPLITUDE * np.sin(2 * np.pi * p / 65536)).astype(np.int64)


@dataclass
class CheckResult:
    failures: list         # p values outside the bound or with mag out of range
    worst_error: int
    one_lsb_count: int     # p values exactly one LSB away

    @property
    def passed(self):
        return not self.failures


def check(evaluator):
    p = np.arange(65536, dtype=np.int64)
    quadrant = p >> 14
    x = p & (QUARTER - 1)
    u = np.where(quadrant & 1, QUARTER - x, x)
    mag = evaluator.magnitude(u)
    error = np.abs(evaluator.sine(p) - reference_sine(p))
    bad = (error > 1) | (mag < 0) | (mag > AMPLITUDE)
    return CheckResult(failures=[int(v) for v in p[bad]],
                       worst_error=int(error.max()),
                       one_lsb_count=int((error == 1).sum()))


# FIT
def fit_segment(k, search_c2=3, search_c1=6):
    size = 1 << OFFSET_BITS
    d = np.arange(size, dtype=np.int64)
    square = (d * d) >> DD_SHIFT
    ideal = ideal_magnitude(k * size + d)
    target = np.round(ideal).astype(np.int64)
    scaled = ideal * (1 << OUT_SHIFT)

    # Least squares start point, then a search of integer neighbours scored on
    # the exact fixed-point formula: worst error, then count of 1 LSB errors,
    # then worst error before the output rounding.
    basis = np.stack([np.ones(size), d, square], axis=1).astype(np.float64)
    solution = np.linalg.lstsq(basis, scaled, rcond=None)[0]
    c1_start = int(round(solution[1] * (1 << C1_SHIFT)))
    c2_start = int(round(solution[2] * (1 << C2_SHIFT)))
    best = None
    for c2 in range(c2_start - search_c2, c2_start + search_c2 + 1):
        term2 = (c2 * square) >> C2_SHIFT
        for c1 in range(c1_start - search_c1, c1_start + search_c1 + 1):
            terms = ((c1 * d) >> C1_SHIFT) + term2
            c0_start = int(round(float(np.mean(scaled - terms))))
            c0 = np.arange(c0_start - (1 << OUT_SHIFT), c0_start + (1 << OUT_SHIFT) + 1)[:, None]
            acc = c0 + terms[None, :]
            mag = (acc + (1 << (OUT_SHIFT - 1))) >> OUT_SHIFT
            error = np.abs(mag - target[None, :])
            worst = error.max(axis=1)
            count = (error != 0).sum(axis=1)
            unrounded = np.abs(acc / (1 << OUT_SHIFT) - ideal[None, :]).max(axis=1)
            for i in range(c0.shape[0]):
                score = (int(worst[i]), int(count[i]), float(unrounded[i]))
                if best is None or score < best[0]:
                    best = (score, int(c0[i, 0]), c1, c2)
    return best[1:]


def fit():
    c0, c1, c2 = [], [], []
    for k in range(1 << SEGMENT_BITS):
        a, b, c = fit_segment(k)
        c0.append(a)
        c1.append(b)
        c2.append(c)

    # u = 16384 alone
    c0.append(AMPLITUDE << OUT_SHIFT)
    c1.append(0)
    c2.append(0)
    return Evaluator(SEGMENT_BITS, C1_SHIFT, C2_SHIFT, DD_SHIFT, OUT_SHIFT, c0, c1, c2)


# PACKAGE TEXT
def signed_bits(values):
    return max(max(int(v).bit_length() + 1 for v in values), 2)


def literal(value, bits):
    if value < 0:
        return f"-{bits}'sd{-value}"
    return f"{bits}'sd{value}"


def array_lines(name, values, bits, per_line=8):
    items = [literal(v, bits) for v in values]
    rows = [", ".join(items[i:i + per_line]) for i in range(0, len(items), per_line)]
    body = ",\n    ".join(rows)
    return [f"  localparam logic signed [{name}_BITS-1:0] {name} [SEGMENTS] = '{{",
            f"    {body}",
            "  };"]


def render(evaluator):
    c0_bits = signed_bits(evaluator.c0)
    c1_bits = signed_bits(evaluator.c1)
    c2_bits = signed_bits(evaluator.c2)
    lines = [
        "// Generated by model/coefficients.py; do not edit.",
        "package yushan_coef_pkg;",
        "",
        "  // FORMAT",
        f"  localparam int SEGMENT_BITS = {evaluator.segment_bits};",
        "  localparam int OFFSET_BITS = 14 - SEGMENT_BITS;",
        "  localparam int SEGMENTS = (1 << SEGMENT_BITS) + 1;",
        f"  localparam int C0_BITS = {c0_bits};",
        f"  localparam int C1_BITS = {c1_bits};",
        f"  localparam int C2_BITS = {c2_bits};",
        f"  localparam int C1_SHIFT = {evaluator.c1_shift};",
        f"  localparam int C2_SHIFT = {evaluator.c2_shift};",
        f"  localparam int DD_SHIFT = {evaluator.dd_shift};",
        f"  localparam int OUT_SHIFT = {evaluator.out_shift};",
        "",
        "  // COEFFICIENTS",
    ]
    lines += array_lines("C0", evaluator.c0, c0_bits)
    lines += array_lines("C1", evaluator.c1, c1_bits)
    lines += array_lines("C2", evaluator.c2, c2_bits)
    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def package_differences(text, evaluator=None):
    """Line numbers at which a package text differs from the generator's output."""
    expected = render(evaluator or fit()).splitlines()
    actual = text.splitlines()
    differences = [i + 1 for i, (a, b) in enumerate(zip(expected, actual)) if a != b]
    if len(expected) != len(actual):
        differences.append(min(len(expected), len(actual)) + 1)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Fit the sine evaluator and write its package.")
    parser.add_argument("--output", type=Path, default=PACKAGE_PATH)
    parser.add_argument("--check", action="store_true", help="compare the package with a fresh fit, write nothing")
    args = parser.parse_args()

    evaluator = fit()
    result = check(evaluator)
    if not result.passed:
        print(f"error: {len(result.failures)} phases fail, first {result.failures[:8]}", file=sys.stderr)
        return 1
    if args.check:
        differences = package_differences(args.output.read_text(), evaluator)
        if differences:
            print(f"error: {args.output} differs from the generator at lines {differences[:8]}", file=sys.stderr)
            return 1
        print(f"{args.output} matches the generator")
        return 0
    args.output.write_text(render(evaluator))
    print(f"wrote {args.output}: worst error {result.worst_error} LSB, "
          f"{result.one_lsb_count} of 65536 phases at 1 LSB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
