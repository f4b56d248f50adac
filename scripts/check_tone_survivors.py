#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FORMAL = REPOSITORY / "tests" / "formal"
SOURCES = [FORMAL / "tone_copy.sv", FORMAL / "tone_survivors.sv"]
RTL = REPOSITORY / "rtl" / "yushan_lane_tone.sv"

# The copy in tests/formal follows this text of the RTL, without comments and blank space.
RTL_DIGEST = "7fa3c4b06296"

# Mutants of the tile's draw: the tone's slot, and the harness and engine that decide it. Mutants 7 and 29
# are caught by the bench and must give a counterexample here.
MUTANTS = {
    11: (0, "tone_survivor", "abc pdr"),
    92: (0, "tone_survivor", "abc pdr"),
    99: (0, "tone_survivor_99", "smtbmc yices"),
    103: (1, "tone_survivor", "abc pdr"),
    7: (1, "tone_survivor", "abc pdr"),
    29: (0, "tone_survivor", "abc pdr"),
}
SURVIVORS = [11, 92, 99, 103]
TIMEOUT_S = 600


def rtl_digest():
    text = re.sub(r"//[^\n]*", "", RTL.read_text())
    return hashlib.sha256("".join(text.split()).encode()).hexdigest()[:12]


def prove(mutant, work):
    slot, top, engine = MUTANTS[mutant]
    folder = work / f"mutant_{mutant}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    parameters = "" if top == "tone_survivor_99" else f"chparam -set MUTANT {mutant} -set SLOT {slot} {top}\n"
    depth = "depth 4\n" if engine.startswith("smtbmc") else ""
    names = " ".join(source.name for source in SOURCES)
    (folder / "job.sby").write_text(
        f"[options]\nmode prove\n{depth}\n[engines]\n{engine}\n\n[script]\nread -formal {names}\n"
        f"{parameters}prep -top {top}\n\n[files]\n" + "".join(f"{source}\n" for source in SOURCES))
    try:
        result = subprocess.run(["sby", "-f", "job.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=TIMEOUT_S)
        log = result.stdout + result.stderr
    except FileNotFoundError:
        return mutant, "error", "no sby on the path"
    except subprocess.TimeoutExpired:
        return mutant, "undecided", f"no result in {TIMEOUT_S} s"
    (folder / "run.log").write_text(log)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    if done == ["PASS"]:
        return mutant, "proved", f"{engine}, {top}"
    if done == ["FAIL"]:
        step = re.findall(r"failed assertion .* step (\d+)", log)
        return mutant, "counterexample", f"at step {step[0] if step else '?'}, {folder / 'job' / 'engine_0'}"
    return mutant, "undecided", f"{done[0] if done else 'no verdict'}, see {folder / 'run.log'}"


def main():
    parser = argparse.ArgumentParser(description="Prove that tile mutants change nothing the slice reads.")
    parser.add_argument("--mutant", type=int, action="append", choices=sorted(MUTANTS),
                        help="mutants to run (default: the survivors)")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "own_checks" / "tone_survivors")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    passed = failed = 0

    digest = rtl_digest()
    if digest == RTL_DIGEST:
        print(f"PASS tone_copy {digest} tests/formal/tone_copy.sv follows rtl/yushan_lane_tone.sv")
        passed += 1
    else:
        print(f"FAIL tone_copy {digest} rtl/yushan_lane_tone.sv changed since the copy was made "
              f"(was {RTL_DIGEST})")
        failed += 1

    work = options.work.resolve()
    mutants = options.mutant or SURVIVORS
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda mutant: prove(mutant, work), mutants))
    for mutant, verdict, text in results:
        if verdict == "proved":
            print(f"PASS tone_mutant_{mutant} proved no difference the slice reads ({text})")
            passed += 1
        else:
            print(f"FAIL tone_mutant_{mutant} {verdict} {text}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
