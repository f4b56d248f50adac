import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
RANGE = re.compile(r"^(.*)\[(-?\d+):(-?\d+)\]$")


class LibertyError(Exception):
    pass


@dataclass
class Group:
    kind: str
    args: list
    line: int
    groups: list = field(default_factory=list)
    attributes: dict = field(default_factory=dict)   # simple attributes: name: value

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    found = []
    for line, content in enumerate(text.splitlines(), 1):
        found += [(token, line) for token in TOKEN.findall(content)]
    return found


def parse(text):
    """The top group of a Liberty text (normally the library)."""
    tokens = tokens_of(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError("the file ends inside a group")
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def group_body(group):
        while True:
            token, line = take()
            if token == "}":
                return group
            if token in "(){}:;,":
                raise LibertyError(f"line {line}: '{token}' where a name should be")
            mark, _ = take()
            if mark == ":":
                values = []
                while peek()[0] is not None and peek()[1] == line and peek()[0] != ";":
                    values.append(unquoted(take()[0]))
                if not values:
                    raise LibertyError(f"line {line}: attribute {token} without a value")
                if peek()[0] == ";":
                    take()
                group.attributes[token] = " ".join(values)
            elif mark == "(":
                args, current = [], []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item == ",":
                        args.append(" ".join(current))
                        current = []
                    elif item in "{};:":
                        raise LibertyError(f"line {item_line}: '{item}' inside the arguments of {token}")
                    else:
                        current.append(unquoted(item))
                if current or args:
                    args.append(" ".join(current))
                following = peek()[0]
                if following == "{":
                    take()
                    group.groups.append(group_body(Group(token, args, line)))
                elif following == ";":
                    take()
            else:
                raise LibertyError(f"line {line}: '{mark}' after {token}, where ':' or '(' should be")

    token, line = take()
    if take()[0] != "(":
        raise LibertyError(f"line {line}: the file does not open with a group")
    args = []
    while True:
        item, _ = take()
        if item == ")":
            break
        if item != ",":
            args.append(unquoted(item))
    if take()[0] != "{":
        raise LibertyError(f"line {line}: the {token} group has no body")
    top = group_body(Group(token, args, line))
    if peek()[0] is not None:
        raise LibertyError(f"line {peek()[1]}: text after the end of the {token} group")
    return top


def expanded(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


def cell_pins(library, cell_name):
    """Signal pin names of a cell, buses expanded to their bits; supply pins left out."""
    cells = [cell for cell in library.children("cell") if cell.args[:1] == [cell_name]]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells named {cell_name} in library {' '.join(library.args)}")
    cell = cells[0]
    types = {group.args[0]: group for group in library.children("type") + cell.children("type") if group.args}
    pins = []
    for pin in cell.children("pin"):
        for name in pin.args:
            pins += expanded(name)
    for bus in cell.children("bus"):
        name = bus.args[0]
        members = []
        for pin in bus.children("pin"):
            for member in pin.args:
                if not member.startswith(name):
                    member = f"{name}[{member}]" if member.lstrip("-").isdigit() else f"{name}{member}"
                members += expanded(member)
        if not members:
            bus_type = types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise LibertyError(f"bus {name} has no pins and no known bus_type")
            first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            members = expanded(f"{name}[{first}:{last}]")
        pins += members
    return pins
