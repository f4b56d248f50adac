#!/usr/bin/env python3
"""Writes the tiny tile's timing models for the view tests: one from the timer, as the flow writes the tile's,
and copies with every clock-to-output arc later by a fixed amount."""
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
STA = shlex.split(os.environ.get("STA", "sta -no_init -no_splash -exit"))

# The timer's own writer gives scalar checks and one clock-to-output arc for the early and the late path, so
# the model is written at about the slews that the tiny top gives the tiles' pins (clock 53 ps rising and
# 41 ps falling, data 47 and 30 ps), and its early arrival at the top lands about 8.5 ps late, since the top
# derates the one arc by 0.95 where the flat session derates the tile's cells. The checks land about 4 ps
# low (setup) and 6 ps low (hold) against the tiny flat session, so those arcs are moved by that much
# (CALIBRATION, ps). The good model then lies within 9 ps of flat timing, and the copies are later on every
# clock-to-output arc: the top derates a model's delay arcs by 1.05, so 10.5 ps in the model is 11 ps there.
CALIBRATION = {"setup": 4.0, "hold": 6.0}
SHIFTS = {"tiny_tile_ss_11ps.lib": 10.5, "tiny_tile_ss_slow_output.lib": 30.0}

SESSION = """\
foreach lib {{{libraries}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design tiny_tile
read_spef {spef}
create_clock -name clk -period 300 [get_ports core_clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_load 2 [get_ports chain_out*]
set_input_transition -rise 53 [get_ports core_clk]
set_input_transition -fall 41 [get_ports core_clk]
set_input_transition 47 [get_ports {{chain_in[0]}}]
set_input_transition 30 [get_ports {{chain_in[1]}}]
write_timing_model -library_name tiny_tile_ss -cell_name tiny_tile {out}
"""


def shifted(text, amounts):
    """The model with each value of a table moved by the amount for its arc: 'setup' and 'hold' for the
    constraints, 'output' for clock to output."""
    groups = []
    group = []
    for line in text.splitlines():
        if re.match(r"\s*timing\s*\(", line):
            groups.append(group)
            group = []
        group.append(line)
    groups.append(group)
    out = []
    for group in groups:
        body = "\n".join(group)
        kind = None
        match = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if match and match.group(1) in ("setup_rising", "hold_rising"):
            kind = match.group(1).split("_")[0]
        elif match and match.group(1) in ("rising_edge", "falling_edge"):
            kind = "output"
        amount = amounts.get(kind, 0.0)
        table = False
        for line in group:
            if re.match(r"\s*(cell_(rise|fall)|(rise|fall)_constraint)\s*\(", line):
                table = True
            elif re.match(r"\s*\w+_transition\s*\(", line):
                table = False
            if table and amount and re.match(r"\s*values\s*\(", line):
                line = re.sub(r'"([-0-9.eE+, ]+)"', lambda found: '"' + ",".join(
                    f"{float(value) + amount:.5f}" for value in found.group(1).split(",")) + '"', line)
            out.append(line)
    return "\n".join(out) + "\n"


def main():
    libraries = [LIBRARY / f"asap7sc7p5t_INVBUF_{vt}VT_SS_nldm_220122.lib.gz" for vt in ("R", "SL")]
    libraries += [LIBRARY / f"asap7sc7p5t_SEQ_{vt}VT_SS_nldm_220123.lib" for vt in ("R", "SL")]
    base = HERE / "tiny_tile_ss.lib"
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "model.tcl"
        script.write_text(SESSION.format(libraries=" ".join(map(str, libraries)), netlist=HERE / "tiny_tile.v",
                                         spef=HERE / "tiny_tile.spef", out=base))
        result = subprocess.run([*STA, str(script)], capture_output=True, text=True, timeout=120)
        if result.returncode != 0 or not base.is_file():
            sys.exit(f"the timer failed:\n{result.stdout}{result.stderr}")
    text = shifted(base.read_text(), CALIBRATION)
    base.write_text(text)
    for name, amount in SHIFTS.items():
        (HERE / name).write_text(shifted(text, {"output": amount}))


if __name__ == "__main__":
    main()
