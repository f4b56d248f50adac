#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def module_span(text, name):
    match = re.search(rf"\bmodule\s+\\?{re.escape(name)}\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise SystemExit(f"netlist_copy: no module {name}")
    end = text.find("endmodule", match.end())
    return match, end


def remove_port(text, top, port):
    """The output port of a netlist with a plain port list becomes an internal wire of the same width."""
    header, _ = module_span(text, top)
    ports = [word.strip() for word in header.group(2).split(",")]
    if port not in ports:
        raise SystemExit(f"netlist_copy: the port list of {top} has no {port}")
    kept = [word for word in ports if word != port]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]
    header, end = module_span(text, top)
    body = text[header.end():end]
    declaration = re.compile(rf"\boutput\s+(wire\s+)?(\[[^\]]*\]\s*)?{re.escape(port)}\s*;")
    if not declaration.search(body):
        raise SystemExit(f"netlist_copy: no output declaration of {port} in {top}")
    body = declaration.sub(lambda found: f"wire {found.group(2) or ''}{port};", body, count=1)
    return text[:header.end()] + body + text[end:]


def tie_box_pin(text, master, pin, width):
    """Every instance of the box gets 0 on the pin, whatever the netlist connected."""
    count = 0

    def tie(found):
        nonlocal count
        block = found.group(0)
        replaced, hits = re.subn(rf"\.{re.escape(pin)}\s*\((?:[^()]|\([^()]*\))*\)", f".{pin}({width}'b0)", block)
        count += hits
        return replaced

    text = re.sub(rf"(?m)^\s*\\?{re.escape(master)}\s+(\\\S+\s|\w+)\s*\((?:[^;])*?\)\s*;", tie, text)
    if count == 0:
        raise SystemExit(f"netlist_copy: no instance of {master} with a pin {pin}")
    return text, count


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for the equivalence check.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-box-pin", action="append", default=[], help="MODULE.PIN:WIDTH")
    options = parser.parse_args()

    text = Path(options.source).read_text()
    for port in options.remove_port:
        text = remove_port(text, options.top, port)
    for item in options.tie_box_pin:
        master, rest = item.split(".", 1)
        pin, width = rest.split(":")
        text, count = tie_box_pin(text, master, pin, int(width))
        print(f"netlist_copy: {pin} tied to 0 on {count} instances of {master}")
    Path(options.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
