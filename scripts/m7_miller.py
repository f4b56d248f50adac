#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

CAP_UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """The header lines, then the lines of each *D_NET section."""
    header = []
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                yield ("header", header) if section is None else ("net", section)
                section = [line]
            elif section is None:
                header.append(line)
            else:
                section.append(line)
    if section is None:
        raise SpefError(f"{path}: no *D_NET section")
    yield "net", section


class Names:
    def __init__(self, path, prefix, header):
        self.path = path
        self.prefix = prefix
        self.map = {}
        self.to_ff = None
        for line in header:
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                if len(words) != 3 or words[2] not in CAP_UNITS:
                    raise SpefError(f"{path}: cannot read {line.strip()!r}")
                self.to_ff = float(words[1]) * CAP_UNITS[words[2]]
            elif len(words) == 2 and words[0][:1] == "*" and words[0][1:].isdigit():
                self.map[words[0]] = words[1]
        if self.to_ff is None:
            raise SpefError(f"{path}: no *C_UNIT line")

    def name(self, token):
        return plain(self.map.get(token, token))

    def reserved(self, token):
        return self.name(token).startswith(self.prefix)

    def node_net(self, node):
        """The net of a subnode ('*12:3') or port ('name'); None for an instance pin ('*40:A')."""
        if ":" not in node:
            return self.name(node)
        head, tail = node.rsplit(":", 1)
        return self.name(head) if tail.isdigit() else None


def header_lines(names, header):
    """The header less the reserved nets' name map entries and ports."""
    kept = []
    section = None
    for line in header:
        words = line.split()
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif section == "map" and len(words) == 2 and words[0][1:].isdigit():
            if names.reserved(words[1]):
                continue
        elif section == "ports" and words and not line.startswith("*"):
            if names.reserved(words[0]):
                continue
        elif words and line.startswith("*"):
            section = None
        kept.append(line)
    return kept


# The timer grounds each coupling capacitor at both ends, times read_spef's -coupling_reduction_factor
# (1.0 by default), so a switching neighbour can only be given as a grounded capacitor. The couplings to
# reserved nets become grounded capacitors on the block's nodes, times the Miller factor; those among the
# block's own nets stay as they are, for the timer to ground as sign-off does.
def rewrite_net(names, lines, miller, net):
    """The section with its couplings to reserved nets grounded on its own nodes, and the victim's record."""
    own = set()
    driver = "none"
    part = None
    for line in lines[1:]:
        words = line.split()
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith(("*CAP", "*RES", "*END")):
            part = None
        elif part == "conn" and words[:1] in (["*I"], ["*P"]) and len(words) >= 3:
            own.add(words[1])
            if words[0] == "*P" and words[2] == "I":
                driver = names.name(words[1])
            elif words[0] == "*I" and words[2] == "O":
                instance, pin = words[1].rsplit(":", 1)
                driver = f"{names.name(instance)}/{plain(pin)}"

    record = {"net": net, "driver": driver, "coupling": 0.0, "tracks": {}, "count": 0}
    added = 0.0
    out = []
    part = None
    for line in lines[1:]:
        words = line.split()
        if line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            part = None
        if part == "cap" and len(words) == 4 and words[0].isdigit():
            nets = [names.node_net(node) for node in words[1:3]]
            sides = [found is not None and found.startswith(names.prefix) for found in nets]
            if all(sides):
                raise SpefError(f"{names.path}: net {net} lists a coupling between two reserved nets: {line.strip()}")
            if any(sides):
                mine, theirs = (1, 0) if sides[0] else (0, 1)
                node = words[1 + mine]
                if (nets[mine] is not None and nets[mine] != net) or (nets[mine] is None and node not in own):
                    raise SpefError(f"{names.path}: net {net} lists a coupling of {node}, which is not its own")
                value = float(words[3])
                added += value * (miller - 1)
                record["coupling"] += value * names.to_ff
                record["tracks"][nets[theirs]] = record["tracks"].get(nets[theirs], 0.0) + value * names.to_ff
                record["count"] += 1
                out.append(f"{words[0]} {node} {value * miller:.6g}\n")
                continue
        out.append(line)
    head = lines[0].split()
    total = float(head[2]) + added
    record["total"] = total * names.to_ff
    return [f"*D_NET {head[1]} {total:.6g}\n"] + out, record


def capacitors(lines):
    """The words of each line of a section's *CAP part."""
    inside = False
    for line in lines:
        if line.startswith("*CAP"):
            inside = True
        elif line.startswith("*"):
            inside = False
        elif inside and line.strip():
            yield line.split()


def rewrite(spef, out, miller, prefix):
    """Writes the grounded file; returns the victims' records and the couplings of each reserved net."""
    names = None
    victims = []
    reserved = {}
    between = 0
    with open(out, "w") as stream:
        for kind, lines in sections(spef):
            if kind == "header":
                names = Names(spef, prefix, lines)
                stream.writelines(header_lines(names, lines))
                continue
            head = lines[0].split()
            if len(head) != 3:
                raise SpefError(f"{spef}: cannot read {lines[0].strip()!r}")
            net = names.name(head[1])
            if net.startswith(prefix):
                couplings = [words for words in capacitors(lines) if len(words) == 4]
                inside = sum(all(names.reserved(names.node_net(node) or "") for node in words[1:3])
                             for words in couplings)
                reserved[net] = len(couplings) - inside
                between += inside
                continue
            section, record = rewrite_net(names, lines, miller, net)
            stream.writelines(section)
            if record["count"]:
                victims.append(record)
    return victims, reserved, between // 2


def net_totals(path):
    """{net: total capacitance in fF} of every *D_NET of a file."""
    totals = {}
    names = None
    for kind, lines in sections(path):
        if kind == "header":
            names = Names(path, "", lines)
            continue
        words = lines[0].split()
        totals[names.name(words[1])] = float(words[2]) * names.to_ff
    return totals


def main():
    parser = argparse.ArgumentParser(description="Grounds the couplings to the reserved M7 nets on the block's "
                                                 "nodes, times a Miller factor, and drops the reserved nets.")
    parser.add_argument("spef", type=Path, help="the block's SPEF with the reserved nets")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--miller", type=float, required=True, help="factor on each coupling to a reserved net")
    parser.add_argument("--prefix", default="reserved_m7_", help="name prefix of the reserved nets")
    parser.add_argument("--tracks", type=Path, required=True, help="tracks.tsv of m7_aggressors.tcl")
    parser.add_argument("--baseline", type=Path, help="the block's SPEF without the reserved nets")
    parser.add_argument("--victims", type=Path, help="table of the block nets that couple to reserved nets")
    parser.add_argument("--pairs", type=Path, help="table of the coupling between each reserved net and block net")
    options = parser.parse_args()

    partial = options.out.with_name(options.out.name + ".tmp")
    try:
        with open(options.tracks) as stream:
            drawn = [row["net"] for row in csv.DictReader(stream, delimiter="\t")]
        if not drawn:
            raise SpefError(f"{options.tracks}: no reserved track listed")
        victims, reserved, between = rewrite(options.spef, partial, options.miller, options.prefix)
        missing = [net for net in drawn if net not in reserved]
        if missing:
            raise SpefError(f"{len(missing)} of {len(drawn)} reserved nets have no parasitics in {options.spef}:"
                            f" {', '.join(missing[:5])}")
        if not victims:
            raise SpefError(f"{options.spef}: no coupling between a reserved net and a block net")
        before = net_totals(options.baseline) if options.baseline else {}
    except (SpefError, OSError, ValueError, KeyError) as error:
        partial.unlink(missing_ok=True)
        print(f"m7_miller: {error}", file=sys.stderr)
        return 1
    partial.rename(options.out)

    couplings = sum(record["count"] for record in victims)
    coupling = sum(record["coupling"] for record in victims)
    silent = sum(1 for net in drawn if not reserved[net])
    print(f"m7_miller: {len(drawn)} reserved nets extracted ({silent} without a coupling to the block),"
          f" {couplings} couplings"
          f" to {len(victims)} block nets, {coupling:.1f} fF in all, grounded times {options.miller:g};"
          f" {between} couplings between reserved nets left out")
    if options.victims:
        with open(options.victims, "w") as stream:
            stream.write("net\tdriver\tcoupling_ff\ttracks\tcouplings\ttotal_ff\tbaseline_ff\n")
            for record in sorted(victims, key=lambda record: -record["coupling"]):
                baseline = f"{before[record['net']]:.4f}" if record["net"] in before else "none"
                stream.write(f"{record['net']}\t{record['driver']}\t{record['coupling']:.4f}\t{len(record['tracks'])}"
                             f"\t{record['count']}\t{record['total']:.4f}\t{baseline}\n")
    if options.pairs:
        with open(options.pairs, "w") as stream:
            stream.write("track\tnet\tcoupling_ff\n")
            for record in victims:
                for track, value in sorted(record["tracks"].items()):
                    stream.write(f"{track}\t{record['net']}\t{value:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
