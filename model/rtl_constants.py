import ast
import re
from pathlib import Path

from coefficients import Evaluator

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "yushan_pkg.sv"
COEFFICIENT_PATH = REPOSITORY / "rtl" / "yushan_coef_pkg.sv"

SIZED_LITERAL = re.compile(r"(\d*)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)")
SCALAR = re.compile(r"^localparam\s+(?:int|logic\s*(?:\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);$")
ARRAY = re.compile(r"localparam\s+logic\s+signed\s+\[(\w+)\s*-\s*1\s*:\s*0\]\s+(\w+)\s+\[(\w+)\]\s*=\s*'\{([^}]*)\}\s*;")
OPERATORS = (ast.Add, ast.Sub, ast.Mult, ast.FloorDiv, ast.Mod, ast.LShift, ast.RShift)


class PackageError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal_value(match):
    bits, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"d": 10, "h": 16, "b": 2}[base.lower()])
    if signed and bits and base.lower() != "d" and value >= 1 << (int(bits) - 1):
        value -= 1 << int(bits)
    return str(value)


def truncate(left, right):
    quotient = abs(left) // abs(right)
    return quotient if (left < 0) == (right < 0) else -quotient


def evaluate(expression, names):
    text = SIZED_LITERAL.sub(literal_value, expression.strip()).replace("/", "//")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
            value = walk(node.operand)
            return -value if isinstance(node.op, ast.USub) else value
        if isinstance(node, ast.BinOp) and isinstance(node.op, OPERATORS):
            left, right = walk(node.left), walk(node.right)
            return {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                    ast.Mult: lambda: left * right, ast.FloorDiv: lambda: truncate(left, right),
                    ast.Mod: lambda: left - right * truncate(left, right), ast.LShift: lambda: left << right,
                    ast.RShift: lambda: left >> right}[type(node.op)]()
        raise PackageError(f"cannot evaluate {expression!r}")

    try:
        return walk(ast.parse(text, mode="eval"))
    except SyntaxError as error:
        raise PackageError(f"cannot parse {expression!r}") from error


def parse_package(path):
    text = strip_comments(Path(path).read_text())
    names = {}
    arrays = {}
    for match in ARRAY.finditer(text):
        arrays[match.group(2)] = match.groups()
    text = ARRAY.sub("", text)

    # Scalars, in order, each from earlier names
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("localparam"):
            continue
        match = SCALAR.match(line)
        if not match:
            raise PackageError(f"{path}: unparsed line {line!r}")
        names[match.group(1)] = evaluate(match.group(2), names)

    # Arrays of signed constants
    for name, (bits_name, _, size_name, body) in arrays.items():
        bits = names[bits_name]
        size = names[size_name]
        values = [evaluate(item, names) for item in body.split(",") if item.strip()]
        if len(values) != size:
            raise PackageError(f"{path}: {name} has {len(values)} values, expected {size}")
        for value in values:
            if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
                raise PackageError(f"{path}: {name} value {value} does not fit {bits} bits")
        names[name] = values
    return names


def load_constants(path=PACKAGE_PATH):
    return parse_package(path)


def load_evaluator(path=COEFFICIENT_PATH):
    names = parse_package(path)
    return Evaluator(names["SEGMENT_BITS"], names["C1_SHIFT"], names["C2_SHIFT"],
                     names["DD_SHIFT"], names["OUT_SHIFT"], names["C0"], names["C1"], names["C2"])
