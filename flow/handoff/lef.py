import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class LefError(Exception):
    pass


@dataclass
class LayerRules:
    width: float = None
    spacing: float = None
    pitch: float = None


@dataclass
class Pin:
    name: str
    statements: list = field(default_factory=list)   # token strings without ';'
    ports: list = field(default_factory=list)        # [(layer, (x0, y0, x1, y1))] per PORT


@dataclass
class Macro:
    name: str
    outline: tuple = None
    header: list = field(default_factory=list)       # text lines up to the first pin
    pins: list = field(default_factory=list)
    obstructions: dict = field(default_factory=dict)  # layer: [rect]


def tokens_of(text):
    return TOKEN.findall(re.sub(r"#[^\n]*", "", text))


def number(token):
    try:
        return float(token)
    except ValueError:
        raise LefError(f"'{token}' is not a number") from None


class Stream:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def next(self):
        if self.index >= len(self.tokens):
            raise LefError("the file ends inside a statement or block")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def statement(self, first):
        words = [first]
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def rect_of(words, what):
    values = [value for value in words[1:] if value != "MASK"]
    if words[1:2] == ["MASK"]:
        values = values[1:]
    if len(values) != 4:
        raise LefError(f"{what}: RECT needs four numbers, found {' '.join(words)}")
    x0, y0, x1, y1 = (number(value) for value in values)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shapes(stream, what):
    """LAYER and RECT statements up to a bare END, as [(layer, rect)]."""
    found = []
    layer = None
    while True:
        token = stream.next()
        if token == "END":
            return found
        words = stream.statement(token)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise LefError(f"{what}: RECT before any LAYER")
            found.append((layer, rect_of(words, what)))
        elif words[0] in ("POLYGON", "VIA"):
            raise LefError(f"{what}: {words[0]} shapes are not read")


def read_macro(stream, name):
    macro = Macro(name)
    while True:
        token = stream.next()
        if token == "END":
            if stream.next() != name:
                raise LefError(f"MACRO {name}: END of another name")
            break
        if token == "PIN":
            pin = Pin(stream.next())
            while True:
                token = stream.next()
                if token == "END":
                    if stream.next() != pin.name:
                        raise LefError(f"PIN {pin.name}: END of another name")
                    break
                if token == "PORT":
                    pin.ports.append(shapes(stream, f"PIN {pin.name}"))
                else:
                    pin.statements.append(" ".join(stream.statement(token)))
            macro.pins.append(pin)
        elif token == "OBS":
            for layer, rect in shapes(stream, f"MACRO {name} OBS"):
                macro.obstructions.setdefault(layer, []).append(rect)
        else:
            words = stream.statement(token)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"MACRO {name}: SIZE out of form")
                macro.outline = (0.0, 0.0, number(words[1]), number(words[3]))
            elif words[0] == "ORIGIN" and (number(words[1]), number(words[2])) != (0.0, 0.0):
                raise LefError(f"MACRO {name}: an ORIGIN other than 0 0 is not read")
    if macro.outline is None:
        raise LefError(f"MACRO {name} has no SIZE")
    return macro


def read_lef(text):
    """Macros and layer rules of a LEF text."""
    stream = Stream(tokens_of(text))
    macros, layers = [], {}
    while stream.peek() is not None:
        token = stream.next()
        if token == "END" and stream.peek() == "LIBRARY":
            break
        if token == "MACRO":
            macros.append(read_macro(stream, stream.next()))
        elif token == "LAYER":
            name = stream.next()
            rules = LayerRules()
            while True:
                token = stream.next()
                if token == "END" and stream.peek() == name:
                    stream.next()
                    break
                words = stream.statement(token)
                if len(words) == 2 and words[0] in ("WIDTH", "SPACING", "PITCH"):
                    if getattr(rules, words[0].lower()) is None:
                        setattr(rules, words[0].lower(), number(words[1]))
            layers[name] = rules
        elif token in NAMED_BLOCKS:
            stream.skip_block(stream.next())
        elif token in PLAIN_BLOCKS and stream.peek() != ";":
            stream.skip_block(token)
        else:
            stream.statement(token)
    return macros, layers


def macro_of(text, name=None):
    """The one macro of an abstract, or the named one, with the text lines ahead of its first pin."""
    macros, _ = read_lef(text)
    if name is not None:
        macros = [macro for macro in macros if macro.name == name]
    if len(macros) != 1:
        raise LefError(f"expected one macro{' ' + name if name else ''}, found {len(macros)}")
    macro = macros[0]
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(rf"^\s*MACRO\s+{re.escape(macro.name)}\s*$", line)), None)
    first_pin = next((index for index in range(start or 0, len(lines)) if re.match(r"^\s*(PIN|OBS)\b", lines[index])), None)
    if start is None or first_pin is None:
        raise LefError(f"MACRO {macro.name}: no line of its own, or no pin")
    macro.header = lines[:first_pin]
    return macro


def read_layer_rules(paths, names):
    """WIDTH, SPACING and PITCH of the named layers, from technology LEF files."""
    found = {}
    for path in paths:
        with open(path) as stream:
            _, layers = read_lef(stream.read())
        found.update({name: rules for name, rules in layers.items() if name in names})
    for name in names:
        if name not in found or found[name].width is None or found[name].spacing is None:
            raise LefError(f"no WIDTH or SPACING of layer {name} in {', '.join(str(path) for path in paths)}")
    return found
