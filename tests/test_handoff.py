import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
HANDOFF = REPOSITORY / "flow" / "handoff"
CHECK = HANDOFF / "check_handoff.py"
CASES = REPOSITORY / "tests" / "cases" / "handoff"
TIMING = CASES / "timing"
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# RUNNER
# The closing line must count the PASS and FAIL lines, and the exit code must follow the failures.
def run(command):
    result = subprocess.run([str(word) for word in command], capture_output=True, text=True, timeout=120,
                            cwd=REPOSITORY)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("INFO")]
    summary = SUMMARY.match(lines[-1]) if lines else None
    assert summary, f"no closing line: {lines[-3:]} {result.stderr[-500:]}"
    verdicts = {line.split()[1]: line.split()[0] for line in lines[:-1]}
    assert list(verdicts.values()).count("FAIL") == int(summary.group(2))
    assert (result.returncode != 0) == (int(summary.group(2)) > 0), result.stdout
    return result.returncode, verdicts


def check(*arguments, cell="tiny", lef="tiny.lef", liberty=("tiny_ss.lib",), sdc=("tiny_func.sdc",),
          pins=("*=west:M6",), reserved=True):
    command = [sys.executable, CHECK, "--cell", cell, "--netlist", CASES / f"{cell}.v", "--lef",
               lef if Path(lef).is_absolute() else CASES / lef, "--blocked", "M1", "M2", "M3", "M4", "M5", "M6",
               "--pins", *pins, *arguments]
    if reserved:
        command += ["--tech", CASES / "tech.lef", "--reserved", "0.016", "0.192", "--supply-layer", "M9",
                    "--obstructed", "M8"]
    command += [word for path in liberty for word in ("--liberty", path if Path(path).is_absolute() else CASES / path)]
    command += [word for path in sdc for word in ("--sdc", CASES / path)]
    return run(command)


def failed(verdicts):
    return sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")


def edited(tmp_path, name, old, new):
    """A copy of a case with one piece of text replaced."""
    text = (CASES / name).read_text()
    assert old in text, f"{old!r} not in {name}"
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return path


# ABSTRACT
def test_good_views_pass():
    code, verdicts = check("--pin-y", "a", "0.52", "--manifest", CASES / "MANIFEST")
    assert code == 0, verdicts
    for name in ("lef_m7_reserved", "lef_m7_clearance", "lef_blocked_M7", "lef_pin_places", "lef_a_height",
                 "lef_supplies", "lef_obstructed_M8", "liberty_ss", "sdc_sources", "sdc_helper", "manifest"):
        assert verdicts[f"tiny_{name}"] == "PASS", name


def test_obstruction_over_a_reserved_track_fails():
    code, verdicts = check(lef="tiny_on_track.lef")
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_m7_reserved"]


def test_obstruction_within_the_spacing_of_a_track_fails(tmp_path):
    # The track at x = 0.208 has its wire from 0.192 to 0.224; 0.236 leaves 0.012 um, under the spacing.
    lef = edited(tmp_path, "tiny.lef", "RECT  0.256 0 0.352 2 ;", "RECT  0.236 0 0.352 2 ;")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_m7_clearance"]


def test_pin_on_a_reserved_track_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "      LAYER M9 ;\n        RECT  0.2 0 0.4 2 ;",
                 "      LAYER M9 ;\n        RECT  0.2 0 0.4 2 ;\n      LAYER M7 ;\n        RECT  0.4 0 0.42 2 ;")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_m7_reserved", "tiny_lef_supplies"]


def test_m7_left_open_off_the_tracks_fails():
    code, verdicts = check(lef="tiny_open.lef")
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_blocked_M7"]


def test_pin_off_its_edge_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "RECT  0 1.08 0.128 1.112 ;", "RECT  0.2 1.08 0.328 1.112 ;")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_pin_places"]


def test_pin_on_another_layer_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "      LAYER M6 ;\n        RECT  0 0.504", "      LAYER M5 ;\n        RECT  0 0.504")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_pin_places"]


def test_pin_away_from_its_planned_height_fails():
    code, verdicts = check("--pin-y", "a", "0.6")
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_a_height"]


def test_supply_pin_off_its_layer_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "      LAYER M9 ;\n        RECT  0.6 0 0.8 2 ;", "      LAYER M8 ;\n        RECT  0.6 0 0.8 2 ;")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_supplies"]


def test_supply_pin_without_its_use_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "USE GROUND ;", "USE SIGNAL ;")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_supplies"]


def test_layer_without_obstructions_fails(tmp_path):
    lef = edited(tmp_path, "tiny.lef", "    LAYER M8 ;\n     RECT  0 0.5 0.96 0.7 ;\n", "")
    code, verdicts = check(lef=lef)
    assert code == 1
    assert failed(verdicts) == ["tiny_lef_obstructed_M8"]


CHAIN_PINS = ("chain_in*=west:M4", "chain_out*=east:M4", "*=south:M5")


def test_chain_pins_abut():
    code, verdicts = check("--abut", "_in[", "_out[", "--supply-layer", "M6", cell="tiny_chain", lef="tiny_chain.lef",
                           liberty=(), sdc=(), pins=CHAIN_PINS, reserved=False)
    assert code == 0, verdicts
    assert verdicts["tiny_chain_lef_abutment"] == "PASS"
    assert verdicts["tiny_chain_lef_pin_places"] == "PASS"


def test_chain_output_off_its_input_height_fails(tmp_path):
    lef = edited(tmp_path, "tiny_chain.lef", "RECT  0.76 1.08 0.96 1.104 ;", "RECT  0.76 1.128 0.96 1.152 ;")
    code, verdicts = check("--abut", "_in[", "_out[", "--supply-layer", "M6", cell="tiny_chain", lef=lef,
                           liberty=(), sdc=(), pins=CHAIN_PINS, reserved=False)
    assert code == 1
    assert failed(verdicts) == ["tiny_chain_lef_abutment"]


# LIBERTY
def test_liberty_without_a_port_fails():
    code, verdicts = check(liberty=("tiny_no_d0.lib",))
    assert code == 1
    assert failed(verdicts) == ["tiny_liberty_no_d0"]


def test_liberty_cut_short_fails(tmp_path):
    cut = tmp_path / "tiny_cut.lib"
    cut.write_text((CASES / "tiny_ss.lib").read_text()[:-40])
    code, verdicts = check(liberty=(cut,))
    assert code == 1
    assert failed(verdicts) == ["tiny_liberty_cut"]


# CONSTRAINTS
def test_constraint_sourced_from_the_repository_fails():
    code, verdicts = check(sdc=("tiny_func.sdc", "tiny_stray.sdc"))
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_sources"]


def test_constraint_that_needs_the_helper_fails():
    code, verdicts = check(sdc=("tiny_helper.sdc",))
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_helper", "tiny_sdc_sources"]


def timing(tmp_path, *, slack=None, sdc=None, log=None):
    """The timing check on the cases, with the hand-off side's figures, constraints or log replaced."""
    handoff = tmp_path / "handoff.tsv"
    handoff.write_text(slack if slack is not None else (TIMING / "handoff.tsv").read_text())
    (tmp_path / "handoff.sdc").write_text(sdc if sdc is not None else (TIMING / "handoff.sdc").read_text())
    (tmp_path / "handoff.log").write_text(log if log is not None else (TIMING / "handoff.log").read_text())
    return run([sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--timing", "func",
                TIMING / "project.tsv", handoff, tmp_path / "handoff.log", "--tolerance", "0.01"])


def test_same_timing_passes(tmp_path):
    code, verdicts = timing(tmp_path)
    assert code == 0, verdicts
    assert set(verdicts) == {"tiny_sdc_func_messages", "tiny_sdc_func_parasitics", "tiny_sdc_func_slack",
                             "tiny_sdc_func_effective"}


def test_constraints_written_in_another_order_pass(tmp_path):
    lines = (TIMING / "handoff.sdc").read_text().splitlines()
    code, verdicts = timing(tmp_path, sdc="\n".join(lines[::-1]) + "\n")
    assert code == 0, verdicts


def test_netlist_and_parasitics_of_two_layouts_fail(tmp_path):
    text = (TIMING / "handoff.tsv").read_text().replace("parasitics\t34\t0\t", "parasitics\t412\t3\t_17693_/Y _17694_/Y _17697_/Y")
    code, verdicts = timing(tmp_path, slack=text)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_parasitics"]


def test_slack_off_by_half_a_picosecond_fails(tmp_path):
    text = (TIMING / "handoff.tsv").read_text().replace("\t18.2279\t", "\t17.7279\t")
    code, verdicts = timing(tmp_path, slack=text)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_slack"]


def test_slack_of_a_missing_corner_fails(tmp_path):
    text = "".join(line + "\n" for line in (TIMING / "handoff.tsv").read_text().splitlines() if "\tFF\t" not in line)
    code, verdicts = timing(tmp_path, slack=text)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_slack"]


def test_slack_cut_short_fails(tmp_path):
    text = (TIMING / "handoff.tsv").read_text().replace("end\n", "")
    code, verdicts = timing(tmp_path, slack=text)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_slack"]


def test_unmatched_object_while_reading_fails(tmp_path):
    log = (TIMING / "handoff.log").read_text().replace(
        "handoff: constraints end", "[WARNING STA-0353] tiny_func.sdc line 4, pin 'u_flop/CLK' not found.\n"
                                    "handoff: constraints end")
    code, verdicts = timing(tmp_path, log=log)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_messages"]


def test_log_without_markers_fails(tmp_path):
    code, verdicts = timing(tmp_path, log="[WARNING STA-1212] only the libraries were read\n")
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_messages"]


def test_other_constraints_in_the_timer_fail(tmp_path):
    sdc = (TIMING / "handoff.sdc").read_text().replace("353.333", "343.333")
    code, verdicts = timing(tmp_path, sdc=sdc)
    assert code == 1
    assert failed(verdicts) == ["tiny_sdc_func_effective"]


# WRITER
def write_sdc(tmp_path, records):
    out = tmp_path / "tiny_func.sdc"
    result = subprocess.run([sys.executable, HANDOFF / "write_sdc.py", "--sdc", "tests/cases/handoff/sdc/tiny_mode.sdc",
                             "--records", records, "--out", out], capture_output=True, text=True, cwd=REPOSITORY,
                            timeout=60)
    return result, out


def test_writer_resolves_the_helper(tmp_path):
    result, out = write_sdc(tmp_path, CASES / "sdc" / "records.tsv")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "generated by\n# flow/handoff/write_sdc.py" in text
    assert not re.search(r"^\s*source\b", text, re.M)
    assert "at_mean_arrival clk]" not in text and "{*}" not in text
    assert "set clk_reference [get_pins {u_flop/CLK}]" in text
    assert "set_input_delay -clock clk -reference_pin $clk_reference -max 500 $inputs ;# $period / 2" in text
    assert "set_output_delay -clock clk -reference_pin $clk_reference -max 333.333333 [get_ports y]" in text
    assert "set half" not in text
    assert "set_propagated_clock [get_clocks {clk}]" in text
    code, verdicts = run([sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--sdc", out])
    assert code == 0, verdicts


def test_writer_refuses_a_line_that_ran_no_delay(tmp_path):
    records = tmp_path / "records.tsv"
    records.write_text("".join(line + "\n" for line in (CASES / "sdc" / "records.tsv").read_text().splitlines()
                               if "\t8\t" not in line))
    result, out = write_sdc(tmp_path, records)
    assert result.returncode == 1
    assert "tiny_ports.sdc:8: the session ran no port delay from this line" in result.stderr
    assert not out.exists()


def test_writer_refuses_records_cut_short(tmp_path):
    records = tmp_path / "records.tsv"
    records.write_text((CASES / "sdc" / "records.tsv").read_text().replace("end\n", ""))
    result, _ = write_sdc(tmp_path, records)
    assert result.returncode == 1
    assert "cut short" in result.stderr


# MANIFEST
def manifest(tmp_path, files):
    generators = [f"--generator={path.name}=flow/handoff/write_sdc.py" for path in files]
    result = subprocess.run([sys.executable, HANDOFF / "manifest.py", "--cell", "tiny", "--files", *files, *generators],
                            capture_output=True, text=True, cwd=REPOSITORY, timeout=60)
    assert result.returncode == 0, result.stderr
    path = tmp_path / "MANIFEST"
    path.write_text(result.stdout)
    return path


def test_manifest_lists_every_file(tmp_path):
    files = [tmp_path / "tiny_func.sdc", tmp_path / "tiny_ss.lib"]
    files[0].write_text((CASES / "tiny_func.sdc").read_text())
    files[1].write_text((CASES / "tiny_ss.lib").read_text())
    path = manifest(tmp_path, files)
    text = path.read_text()
    assert re.search(r"at commit [0-9a-f]{40}\nWork tree: (clean|dirty, \d+ paths differ)", text)
    row = next(line for line in text.splitlines() if line.startswith("tiny_ss.lib"))
    assert row.split()[3:5] == ["SS", "flow/handoff/write_sdc.py"]
    code, verdicts = run([sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--manifest", path,
                          "--files", *files, path])
    assert code == 0, verdicts


def test_manifest_of_a_changed_file_fails(tmp_path):
    files = [tmp_path / "tiny_func.sdc"]
    files[0].write_text((CASES / "tiny_func.sdc").read_text())
    path = manifest(tmp_path, files)
    files[0].write_text((CASES / "tiny_func.sdc").read_text() + "# changed after the MANIFEST\n")
    code, verdicts = run([sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--manifest", path,
                          "--files", *files, path])
    assert code == 1
    assert failed(verdicts) == ["tiny_manifest"]


def test_file_that_no_rule_made_fails(tmp_path):
    files = [tmp_path / "tiny_func.sdc"]
    files[0].write_text((CASES / "tiny_func.sdc").read_text())
    (tmp_path / "tiny_ports.sdc").write_text("# left from an earlier run\n")
    code, verdicts = run([sys.executable, CHECK, "--cell", "tiny", "--netlist", CASES / "tiny.v", "--files", *files])
    assert code == 1
    assert failed(verdicts) == ["tiny_files"]


# BLOCK VIEWS
def block_views(*facts, flat_facts=CASES / "views" / "flat_facts_SS.tsv"):
    return subprocess.run([sys.executable, HANDOFF / "check_block_views.py", "--expect", "SS", "--mode", "func", *facts,
                           "--flat-facts", flat_facts], capture_output=True, text=True, cwd=REPOSITORY, timeout=60)


def test_block_views_within_the_bar_pass():
    result = block_views(CASES / "views" / "flat_SS.tsv", CASES / "views" / "model_SS.tsv")
    assert result.returncode == 0, result.stdout
    assert "PASS  block views func SS setup: 3 arcs, 0 beyond 10 ps; worst 2.5 ps at reg_req rise" in result.stdout
    assert "clock to output max: 2 arcs, 0 beyond 10 ps; worst 2.5 ps at dac_valid fall from ^" in result.stdout
    assert "input to output max: 1 arcs, 0 beyond 10 ps; worst 4.9 ps at core_rst_n to dac_valid" in result.stdout


def test_block_view_11_ps_off_fails():
    result = block_views(CASES / "views" / "flat_SS.tsv", CASES / "views" / "model_SS_11ps_off.tsv")
    assert result.returncode == 1
    assert "FAIL  block views func SS setup: 3 arcs, 1 beyond 10 ps; worst 11.0 ps at reg_req rise" in result.stdout


def test_block_views_port_compared_nowhere_fails(tmp_path):
    facts = []
    for name in ("flat_SS.tsv", "model_SS.tsv"):
        facts.append(tmp_path / name)
        facts[-1].write_text((CASES / "views" / name).read_text().replace(
            "port\ttiny\treg_req\tinput\n", "port\ttiny\treg_req\tinput\nport\ttiny\tsync_in\tinput\n"))
    result = block_views(*facts)
    assert result.returncode == 1
    assert "FAIL  block views: 6 ports, 4 compared in some mode, compared nowhere: sync_in" in result.stdout


def test_block_views_without_a_timed_arc_fail(tmp_path):
    model = tmp_path / "model_SS.tsv"
    model.write_text("".join(line + "\n" for line in (CASES / "views" / "model_SS.tsv").read_text().splitlines()
                             if not line.startswith("out\ttiny\tdac_valid\tfall\tmax")))
    result = block_views(CASES / "views" / "flat_SS.tsv", model)
    assert result.returncode == 1
    assert "FAIL  block views func SS dac_valid clock to output max fall from ^: the flat block times it" in result.stdout


def test_block_views_cut_short_fail(tmp_path):
    flat = tmp_path / "flat_SS.tsv"
    flat.write_text((CASES / "views" / "flat_SS.tsv").read_text().replace("end\n", ""))
    result = block_views(flat, CASES / "views" / "model_SS.tsv")
    assert result.returncode == 1
    assert "cut short" in result.stdout


def test_block_views_on_parasitics_of_another_layout_fail(tmp_path):
    flat_facts = tmp_path / "facts.tsv"
    flat_facts.write_text((CASES / "views" / "flat_facts_SS.tsv").read_text().replace(
        "unannotated\t438\t0\n", "unannotated\t30664\t2\nunannotated_loaded\t_17693_/Y\nunannotated_loaded\t_17694_/Y\n"))
    result = block_views(CASES / "views" / "flat_SS.tsv", CASES / "views" / "model_SS.tsv", flat_facts=flat_facts)
    assert result.returncode == 1
    assert "FAIL  parasitics func SS: 2 loaded drivers without parasitics" in result.stdout
