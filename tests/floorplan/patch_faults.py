#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_faults.py
# Spare-cell check against a patch, on corrupted copies
# ----------------------------------------------------------------------

"""Run the spare-cell item of the floorplan check with a metal-only change
script on the routed DEF of that change, which must pass, and on corrupted
copies of the script or the DEF, each of which must fail with its own
message."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from faults import CannotBuild, connect, disconnect, first_register, net_with, section, statements  # noqa: E402

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "check_floorplan.py"
ITEM    = "spares"
TIMEOUT = 600        # s for one check

# Another function of the same inputs, for the changed gate
SWAPS   = {"nand2": "nor2", "nor2": "nand2", "inv": "buf", "buf": "inv"}
OUTPUT  = re.compile(r"\( (spare_g(\d\d)_\w+) (Y|QN) \)")


# ----------------------------------------------------------------------
# Script edits
# ----------------------------------------------------------------------

def gate_lines(lines):
    """(line, name, function) of each gate in the gates table, one a line."""
    try:
        start = next(index for index, line in enumerate(lines) if re.match(r"^\s*set\s+gates\s+\{", line))
    except StopIteration:
        raise CannotBuild("no gates table in the script")
    found = []
    for index in range(start + 1, len(lines)):
        if lines[index].strip() == "}":
            break
        words = lines[index].split()
        if len(words) >= 2:
            found.append((index, words[0], words[1]))
    if not found:
        raise CannotBuild("an empty gates table")
    return found


def function_changed(lines):
    for index, name, function in gate_lines(lines):
        if function in SWAPS:
            other = SWAPS[function]
            lines[index] = re.sub(rf"^(\s*{re.escape(name)}\s+){function}\b", rf"\g<1>{other}", lines[index])
            return f"gate {name} changed from {function} to {other}", f"gate {name} ({other}) on"
    raise CannotBuild(f"no gate of {', '.join(SWAPS)}")


def gate_missing(lines):
    index, name, _ = gate_lines(lines)[0]
    del lines[index]
    return f"gate {name} removed", f"eco2_{name}"


# ----------------------------------------------------------------------
# DEF edits
# ----------------------------------------------------------------------

def input_tied(lines):
    for name, first, last in statements(lines, "NETS"):
        if not name.startswith("eco2_"):
            continue
        driver = OUTPUT.search(" ".join(lines[first:last + 1]))
        if driver:
            break
    else:
        raise CannotBuild("no eco2_ net driven by a spare cell")
    cell, group = driver.group(1, 2)
    for pin in ("A", "A1", "A2", "B"):
        try:
            net = net_with(lines, cell, pin)
        except CannotBuild:
            continue
        if not re.match(r"^spare_g\d\d_(hi|lo)$", net):
            disconnect(lines, cell, pin)
            connect(lines, cell, pin, f"spare_g{group}_hi")
            return f"{cell}/{pin} moved from {net} to spare_g{group}_hi", f"{cell}/{pin} "
    raise CannotBuild(f"no input of {cell} off the tie nets")


def output_extra(lines):
    start, end = section(lines, "NETS")
    on_nets = set()
    for index in range(start, end):
        on_nets.update(re.findall(r"\( (spare_\S+ \S+) \)", lines[index]))
    start, end = section(lines, "COMPONENTS")
    cell = next((words[1] for words in (lines[index].split() for index in range(start, end))
                 if len(words) > 1 and re.match(r"^spare_g\d\d_nand2$", words[1]) and f"{words[1]} Y" not in on_nets),
                None)
    if cell is None:
        raise CannotBuild("no spare NAND2 with its output open")
    register, _ = first_register(lines)
    net = net_with(lines, register, "QN")
    connect(lines, cell, "Y", net)
    return f"{cell}/Y joined to {net}", f"{cell} drives {net}, which no gate"


# name, fault, what it corrupts
FAULTS = (
    ("function_changed", function_changed, "script"),
    ("gate_missing",     gate_missing,     "script"),
    ("input_tied",       input_tied,       "def"),
    ("output_extra",     output_extra,     "def"),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_check(def_path, patch):
    """The item's line, or None where the check printed none, and the run."""
    started = time.monotonic()
    result = subprocess.run([sys.executable, str(CHECK), "--def", def_path, "--only", ITEM, "--patch", patch],
                            capture_output=True, text=True, timeout=TIMEOUT)
    line = next((line for line in result.stdout.splitlines()
                 if line.split()[:2] in (["PASS", ITEM], ["FAIL", ITEM])), None)
    return line, result, time.monotonic() - started


def read_lines(path):
    with open(path) as text:
        return text.read().split("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the metal-only change")
    parser.add_argument("--patch", required=True, help="change script with the gates and realizations tables")
    parser.add_argument("--work", required=True, help="folder for the corrupted copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        originals = {"def": read_lines(arguments.def_path), "script": read_lines(arguments.patch)}
    except OSError as error:
        print(f"patch_faults.py: FAIL cannot read the inputs: {error}")
        return 1

    # The clean pair must pass, or a failure below proves nothing
    line, result, seconds = run_check(arguments.def_path, arguments.patch)
    print(f"original: {line or 'no line for ' + ITEM} [{seconds:.0f} s]")
    if not line or not line.startswith("PASS"):
        print(result.stderr.strip()[-2000:])
        print("patch_faults.py: FAIL the original DEF and script do not pass, so the faults show nothing")
        return 1

    wrong = 0
    for name, fault, target in FAULTS:
        lines = list(originals[target])
        try:
            change, words = fault(lines)
        except CannotBuild as error:
            print(f"{name}: broken, cannot build the fault: {error}")
            wrong += 1
            continue
        suffix = ".def" if target == "def" else os.path.splitext(arguments.patch)[1]
        copy = os.path.join(arguments.work, name + suffix)
        with open(copy, "w") as out:
            out.write("\n".join(lines))
        paths = {"def": arguments.def_path, "script": arguments.patch, target: copy}
        try:
            line, _, seconds = run_check(paths["def"], paths["script"])
        except subprocess.TimeoutExpired:
            line, seconds = None, TIMEOUT
        if line and line.startswith("FAIL") and words in line:
            print(f"{name}: {change}; fail, fail required [{seconds:.0f} s]: {line}")
            os.remove(copy)
        else:
            print(f"{name}: {change}; {line or 'no verdict'}, a FAIL with '{words}' required, see {copy}")
            wrong += 1
    print(f"patch_faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} faults caught)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
