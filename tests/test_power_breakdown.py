import json
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SCRIPT = REPOSITORY / "scripts" / "power_breakdown.py"

NETLIST = """module yushan_tile (core_clk, chain_in, chain_out);
  input core_clk;
  input chain_in;
  output chain_out;
  wire gclk;
  wire d;
  wire q;
  ICGx1_ASAP7_75t_R clkbuf_gate (.CLK(core_clk), .ENA(chain_in), .SE(1'b0), .GCLK(gclk));
  INVx1_ASAP7_75t_SL _1_ (.A(chain_in), .Y(d));
  SDFHx1_ASAP7_75t_L \\g_lane[0].u_lane.g_tone[0].phase[0]$_DFF_P_  (.CLK(gclk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));
  BUFx2_ASAP7_75t_R _2_ (.A(q), .Y(chain_out));
endmodule
"""


def write_run(root, facts_extra=""):
    run = root / "run"
    (run / "power").mkdir(parents=True)
    (run / "activity").mkdir()
    figures = {"power_mw": 0.006, "internal_power_mw": 0.004, "switching_power_mw": 0.002, "leakage_power_mw": 0.0,
               "clock_power_mw": 0.001, "sequential_power_mw": 0.003, "combinational_power_mw": 0.002,
               "macro_power_mw": 0.0}
    (run / "report.json").write_text(json.dumps({"figures": figures}))
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            "clkbuf_gate\tICGx1_ASAP7_75t_R\t1e-6\t0\t0\t1e-6",
            "_1_\tINVx1_ASAP7_75t_SL\t1e-6\t1e-6\t1e-9\t2e-6",
            "g_lane[0].u_lane.g_tone[0].phase[0]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t2e-6\t1e-6\t1e-9\t3e-6",
            "_2_\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0"]
    (run / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (run / "activity" / "activity.tcl").write_text(
        'set "::so::activity(core_clk)" {3e+09 0.5}\n'
        'set "::so::activity(clkbuf_gate.GCLK)" {3e+08 0.05}\n'
        'set "::so::activity(g_lane\\[0\\].u_lane.g_tone\\[0\\].phase\\[0\\]\\$_DFF_P_.CLK)" {3e+08 0.05}\n'
        'set "::so::activity(g_lane\\[0\\].u_lane.g_tone\\[0\\].phase\\[0\\]\\$_DFF_P_.QN)" {1e+07 0.5}\n')
    netlist = root / "final.v"
    netlist.write_text(NETLIST)
    facts = root / "facts.tsv"
    facts.write_text("leakage\t_1_\tINVx1_ASAP7_75t_SL\t1e-9\t5e-9\n"
                     "endpoint\tg_lane[0].u_lane.g_tone[0].phase[0]$_DFF_P_/D\t25.0\t12.0\n" + facts_extra)
    return run, netlist, facts


def breakdown(run, netlist, facts):
    command = [sys.executable, str(SCRIPT), "--level", "tile", "--run", str(run), "--netlist", str(netlist),
               "--facts", str(facts)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_breakdown_of_a_small_tile(tmp_path):
    result = breakdown(*write_run(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "lane 0 tone registers" in result.stdout
    assert "Registers behind clock gates: 1 of 1 (100.0%), on 1 gates" in result.stdout
    assert "10.0% to 10.0%" in result.stdout


def test_unparsed_facts_line_fails(tmp_path):
    result = breakdown(*write_run(tmp_path, facts_extra="slack\tsomething\n"))
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL power_breakdown unreadable")


def test_missing_report_figure_fails(tmp_path):
    run, netlist, facts = write_run(tmp_path)
    report = json.loads((run / "report.json").read_text())
    del report["figures"]["clock_power_mw"]
    (run / "report.json").write_text(json.dumps(report))
    result = breakdown(run, netlist, facts)
    assert result.returncode == 1
    assert "lacks clock_power_mw" in result.stdout
