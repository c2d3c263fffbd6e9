#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Clock check on a slowed tree and a wrong period
# ----------------------------------------------------------------------

"""Run the clock check on two faulty copies of a final layout, each of which
must fail with its own message.

The slow tree swaps the master of one leaf clock buffer in a copy of the
DEF to a weaker buffer. The extracted parasitics still name the same nets,
so the layout's own SPEF is read with it.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "check_clock.py"
TIMEOUT = 3600       # s for one run of the check

# Leaf buffer to weaken, and its replacement of the same pins
LEAF_PREFIX   = "clkbuf_leaf_"
LEAF_MASTER   = "BUFx4_ASAP7_75t_R"
WEAK_MASTER   = "BUFx2_ASAP7_75t_R"
LEAF_OUTPUT   = "Y"
PERIOD_OFFSET = 0.1  # ns added to the description's period

COMPONENT  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

def leaf_fanouts(def_path):
    """Leaf buffers of the tree on the usual master, with the pins that each
    one drives."""
    masters, sinks = {}, {}
    section, net = None, None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section, net = None, None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(1).startswith(LEAF_PREFIX):
                    masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if net is None:
                    continue

                # Connections end at the first property or the semicolon
                head = re.split(r"(^|\s)[+;]", line)[0]
                net.extend(CONNECTION.findall(head))
                if head != line:
                    drivers = [inst for inst, pin in net if inst in masters and pin == LEAF_OUTPUT]
                    if drivers:
                        sinks[drivers[0]] = [f"{inst}/{pin}" for inst, pin in net if inst != drivers[0]]
                    net = None
    return {name: pins for name, pins in sinks.items() if masters[name] == LEAF_MASTER}


def slow_tree(def_path, copy_path):
    """Copy of the DEF with the leaf buffer of most sinks on the weaker master.
    Returns the buffer and the pins that it drives."""
    leaves = leaf_fanouts(def_path)
    if not leaves:
        raise CannotBuild(f"no {LEAF_PREFIX}* buffer on {LEAF_MASTER} drives a net in {def_path}")
    leaf = min(leaves, key=lambda name: (-len(leaves[name]), name))
    pattern = re.compile(rf"^(\s*-\s+{re.escape(leaf)}\s+){LEAF_MASTER}(\s)")
    swapped = 0
    with open(def_path) as source, open(copy_path, "w") as copy:
        for line in source:
            line, count = pattern.subn(rf"\g<1>{WEAK_MASTER}\g<2>", line)
            swapped += count
            copy.write(line)
    if swapped != 1:
        raise CannotBuild(f"{leaf} swapped {swapped} times in {copy_path}")
    return leaf, leaves[leaf]


def wrong_period(design, copy_path):
    """Copy of the design description with its period moved."""
    with open(ROOT / design) as handle:
        description = json.load(handle)
    description["clocks"][0]["period_ns"] = round(description["clocks"][0]["period_ns"] + PERIOD_OFFSET, 3)
    with open(copy_path, "w") as copy:
        json.dump(description, copy, indent=2)
    return description["clocks"][0]["period_ns"]


def run_check(arguments, def_path, design, corners, logs):
    command = [sys.executable, str(CHECK), "--design", str(design), "--def", str(def_path),
               "--spef", str(arguments.spef), "--modes", "func", "--corners", *corners,
               "--logs", str(logs)]
    if arguments.sdc:
        command += ["--sdc", *arguments.sdc]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return result.returncode, result.stdout + result.stderr


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="final DEF")
    parser.add_argument("--spef", required=True, type=pathlib.Path, help="extracted parasitics of the final layout")
    parser.add_argument("--design", required=True, help="design description, from the repository's root")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE", default=[], help="passed on to the check")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the copies")
    arguments = parser.parse_args()

    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    arguments.work.mkdir(parents=True)
    slow_def = arguments.work / "slow_tree.def"
    period_design = arguments.work / "wrong_period.json"
    try:
        leaf, pins = slow_tree(arguments.def_path, slow_def)
        period = wrong_period(arguments.design, period_design)
    except (CannotBuild, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: cannot build the cases: {error}")
        return 1
    print(f"slow tree     {leaf} on {WEAK_MASTER}, {len(pins)} pins driven")
    print(f"wrong period  {period} ns in {period_design.name}")

    # The weak leaf must fail at SS on one of its own pins. TT is run as
    # well and only shown, since the tree may still be fast enough there.
    slew_line = re.compile(r"^FAIL func SS: \d+ register or SRAM clock pins over 60 ps slew at SS,"
                           r" worst (\S+) ([\d.]+) ps$", re.M)
    cases = [
        ("slow tree",    slow_def,           arguments.design, ["SS", "TT"]),
        ("wrong period", arguments.def_path, period_design,    ["SS"]),
    ]
    failures = 0
    for name, def_path, design, corners in cases:
        folder = arguments.work / name.replace(" ", "_")
        code, output = run_check(arguments, def_path, design, corners, folder)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "check.out").write_text(output)
        if name == "slow tree":
            match = slew_line.search(output)
            good = code == 1 and match is not None and match.group(1) in pins
            expected = f"an SS slew failure at a pin of {leaf}"
            shown = match.group(0) if match else "(no SS slew failure)"
            for line in output.splitlines():
                if re.match(r"^(PASS|FAIL) func\s+TT\b", line):
                    print(f"        TT shown  {line}")
        else:
            match = re.search(r"^FAIL func SS: period [\d.]+ ps in .*$", output, re.M)
            good = code == 1 and match is not None
            expected = "a period failure"
            shown = match.group(0) if match else "(no period failure)"
        failures += not good
        print(f"{'ok' if good else 'WRONG':<6}  {name:<12}  expected {expected}, got {code}: {shown}")

    if failures:
        print(f"FAIL: {failures} of {len(cases)} cases went wrong")
        return 1
    print(f"PASS: {len(cases)} of {len(cases)} cases as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
