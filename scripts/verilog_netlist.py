import re
from dataclasses import dataclass, field


class InputError(Exception):
    pass


# TOKENS
WORD = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+"
TOKEN = re.compile(WORD + r"|[()\[\]{},;.:=#]")
STRICT_TOKEN = re.compile(WORD + r"|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "tri", "supply0", "supply1", "reg", "wand", "wor")
QUALIFIERS = ("wire", "reg", "logic", "signed")
BEHAVIOURAL = ("specify", "function", "task", "initial", "always")


def tokens_of(text, strict=False):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return (STRICT_TOKEN if strict else TOKEN).findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token, four_state=True):
    """Bits of a constant, most significant first.

    Four-state bits keep x and z apart and extend a leading x or z. Otherwise every x, z or ? bit is
    read as x and the constant is extended with zeros.
    """
    match = CONSTANT.fullmatch(token)
    if not match:
        return [f"'{int(token) & 1}"]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    unknown = "x" if four_state else "xz?"
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit in unknown else "zzzz" if digit in "z?" else f"{int(digit, 16):04b}"
                       for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit in unknown else f"{int(digit, 8):03b}" for digit in digits)
    else:
        bits = f"{int(digits):b}"
    if four_state:
        bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    else:
        bits = bits.replace("z", "x").replace("?", "x")[-width:].rjust(width, "0")
    return [f"'{bit}" for bit in bits]


# NETLIST
@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)        # pin or position: [bit, ...], most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)  # port: input, output or inout
    ranges: dict = field(default_factory=dict)      # vector: (msb, lsb)
    nets: set = field(default_factory=set)          # every declared port and wire
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)     # (target bit, source bit), in file order

    @property
    def aliases(self):
        """Bit: the bit it is last assigned from."""
        return dict(self.assigns)


def net_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


# PARSER
# A strict parser refuses what a flat gate-level netlist never holds (text outside a module, a module
# defined twice, connections by position, parameters, generate blocks). A loose one drops characters it
# does not know and reads the rest.
class Parser:
    def __init__(self, text, source="", strict=False):
        self.tokens = tokens_of(text, strict)
        self.index = 0
        self.source = source
        self.strict = strict
        self.net_types = NET_TYPES + ("logic",) if strict else NET_TYPES
        self.qualifiers = QUALIFIERS + ("tri",) if strict else QUALIFIERS
        self.refused = BEHAVIOURAL + ("generate", "parameter", "localparam") if strict else BEHAVIOURAL

    def error(self, text):
        return InputError(f"{self.source}: {text}" if self.source else text)

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            if not self.strict:
                raise self.error(f"expected {expected!r}, found {token!r} near token {self.index}")
            found = "the end of the file" if token is None else repr(token)
            recent = " ".join(self.tokens[max(0, self.index - 6):self.index])
            raise self.error(f"expected {expected or 'more'}, found {found} after {recent!r}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                if self.strict and module.name in found:
                    raise self.error(f"module {module.name} is defined twice")
                found[module.name] = module
            elif self.strict and token == "`":
                while self.peek() is not None and self.peek() != "module":
                    self.take()
            elif self.strict:
                raise self.error(f"unexpected {token!r} outside a module")
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.declaration(module, token, header=True)
                elif token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
                self.take(";")
            elif token in self.net_types:
                self.declaration(module, None)
                self.take(";")
            elif token == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(right) < len(left):
                        right = ["'0"] * (len(left) - len(right)) + right
                    module.assigns += zip(left, right[len(right) - len(left):])
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token in self.refused:
                kind = "gate-level" if self.strict else "structural"
                raise self.error(f"module {module.name} is not a {kind} netlist ({token})")
            else:
                self.instance(module, plain(token))

    def declaration(self, module, direction, header=False):
        while self.peek() in self.qualifiers:
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = plain(self.take())
            module.nets.add(name)
            if bounds:
                module.ranges[name] = bounds
            if direction:
                module.directions[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() == "," and self.peek(1) not in DIRECTIONS:
                self.take(",")
                continue
            return

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_group()
        name = plain(self.take())
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            if self.peek() == ".":
                self.take(".")
                pin = plain(self.take())
                self.take("(")
                pins[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            elif self.strict:
                raise self.error(f"{name} connects by position, which is not read")
            else:
                pins[position] = self.expression(module)
            position += 1
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, master, pins))

    def expression(self, module):
        """Bits of a net, a bit or part select, a constant or a concatenation, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            if (self.peek() or "").isdigit() and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token, four_state=not self.strict)
        if self.strict and not (token[0].isalpha() or token[0] in "_\\"):
            raise self.error(f"unexpected {token!r} in a connection")
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return net_bits(module, name)
