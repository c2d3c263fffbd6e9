#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_faults.py
# Clock split on broken copies of its inputs
# ----------------------------------------------------------------------
"""Run the clock split on a finished layout's netlist and its idle and
full-activity sign-off runs, which must pass, and on copies with one
fault each, made in a temporary folder. Every copy must fail with its own
message."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT    = pathlib.Path(__file__).resolve().parents[2]
SPLIT   = ROOT / "scripts" / "clock_split.py"
TIMEOUT = 600        # s for one split
RAISED  = 1.02       # power_mw of the broken report, over the 1% tolerance

LEAF    = re.compile(r"^ BUF\S* (clkbuf_leaf_\S+) \(")
OUTPUT  = re.compile(r"^(\s*\.Y\()([^)]+)(\)\);)$")
GATE    = re.compile(r'^set "::so::activity\(clockgate\\\$_\d+\.GCLK\)"')


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def run_copy(source, folder, report=None):
    """A run folder whose files link to source, with its own report if given."""
    for entry in ("activity.tcl", "power", "report.json"):
        if entry == "report.json" and report is not None:
            (folder / entry).write_text(json.dumps(report))
        else:
            (folder / entry).symlink_to(pathlib.Path(source, entry).resolve())
    return folder


def cut_leaf(inputs, folder):
    """Rename the output net of the first clock leaf repeater."""
    copy = folder / "cut_leaf.v"
    cut, leaf = None, None
    with open(inputs["netlist"]) as text, open(copy, "w") as out:
        for line in text:
            if cut is None:
                match = LEAF.match(line)
                if match:
                    leaf = match.group(1)
                elif leaf:
                    match = OUTPUT.match(line.rstrip("\n"))
                    if match:
                        cut = match.group(2)
                        line = f"{match.group(1)}{cut}_cut{match.group(3)}\n"
            out.write(line)
    if cut is None:
        raise CannotBuild("no clock leaf repeater with a .Y pin found")
    return dict(inputs, netlist=str(copy)), f"output of {leaf} renamed from {cut}"


def raised_total(inputs, folder):
    with open(pathlib.Path(inputs["full"], "report.json")) as handle:
        report = json.load(handle)
    report["figures"]["power_mw"] *= RAISED
    run_copy(inputs["full"], folder, report)
    return dict(inputs, full=str(folder)), f"full-activity power_mw times {RAISED:g}"


def lost_activity(inputs, folder):
    run_copy(inputs["idle"], folder)
    (folder / "activity.tcl").unlink()
    dropped = None
    source = pathlib.Path(inputs["idle"], "activity.tcl")
    with open(source) as text, open(folder / "activity.tcl", "w") as out:
        for line in text:
            if dropped is None and GATE.match(line):
                dropped = line.split("(")[1].split(")")[0].replace("\\", "")
                continue
            out.write(line)
    if dropped is None:
        raise CannotBuild("no synthesized gate output in the idle activity")
    return dict(inputs, idle=str(folder)), f"idle activity of {dropped} left out"


# name, fault, words the failure must hold
FAULTS = (
    ("cut_leaf",      cut_leaf,      "register clock pins are not reached"),
    ("raised_total",  raised_total,  "sign-off's standard cells"),
    ("lost_activity", lost_activity, "no activity for the pin"),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_split(inputs):
    command = [sys.executable, str(SPLIT), "--netlist", inputs["netlist"], "--idle", inputs["idle"],
               "--full", inputs["full"]]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the layout")
    parser.add_argument("--idle", required=True, help="idle sign-off run folder")
    parser.add_argument("--full", required=True, help="full-activity sign-off run folder")
    arguments = parser.parse_args()
    inputs = {"netlist": arguments.netlist, "idle": arguments.idle, "full": arguments.full}

    # The clean inputs must pass, or a failure below proves nothing
    code, output = run_split(inputs)
    print(f"original: exit {code}: {output.splitlines()[-1] if output else 'no output'}")
    if code != 0:
        print("clock_faults.py: FAIL the original inputs do not pass, so the faults show nothing")
        return 1

    wrong = 0
    with tempfile.TemporaryDirectory() as temporary:
        work = pathlib.Path(temporary)
        for name, fault, words in FAULTS:
            try:
                folder = work / name
                folder.mkdir()
                changed, change = fault(inputs, folder)
            except (CannotBuild, OSError, ValueError, KeyError) as error:
                print(f"{name}: cannot build the fault: {error}")
                wrong += 1
                continue
            code, output = run_split(changed)
            failures = [line for line in output.splitlines() if "FAIL" in line]
            if code == 1 and any(words in line for line in failures) and "Traceback" not in output:
                print(f"{name}: {change}; exit 1 as required: {failures[0]}")
            else:
                last = output.splitlines()[-1] if output else "no output"
                print(f"{name}: {change}; exit {code}: {last}; exit 1 with '{words}' required")
                wrong += 1
            shutil.rmtree(folder)

    print(f"clock_faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} faults caught)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
