#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ci_flow_check.py
# Placed design checks for continuous integration
# ----------------------------------------------------------------------
"""Fail the CI flow on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply.

Reads the flow's logs up to placement and the report that
ci_place_report.tcl writes on the placed database.
"""

import argparse
import pathlib
import re
import sys

LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
PLACED_STATES = {"PLACED", "LOCKED", "FIRM", "COVER"}
REPORT_SECTIONS = ["== check_setup", "== core", "== check_placement", "== supplies", "== end"]

SETUP_WARNING = re.compile(r"^Warning: There (?:is|are) \d+ .*")
UNMATCHED = re.compile(r"(?:\[WARNING STA-\d+\]|^Warning:).*\b(?:not found|left out|matches nothing|nothing is named)\b")
PLACEMENT_FAULT = re.compile(r"\[(?:WARNING|ERROR) DPL-\d+\].*|^check_placement failed.*")
MACRO_LINE = re.compile(r"^macro (\S+) (\S+) (\S+) (\S+)\s+(-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
CORE_LINE = re.compile(r"^== core (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
UNCONNECTED_LINE = re.compile(r"^unconnected supply pins (\d+)$")
GRID_LINE = re.compile(r"^power grid (\S+) (.*)$")


def sections(lines):
    """Split the report into its sections, by their marker lines."""
    parts = {}
    current = None
    for line in lines:
        if line.startswith("== "):
            current = line.split()[1]
            parts.setdefault(current, [])
            continue
        if current is not None:
            parts[current].append(line)
    return parts


def check_logs(log_dir, failures):
    logs = sorted(log_dir.glob("*.log"))
    if not logs:
        failures.append(f"no flow logs in {log_dir}")
        return
    for log in logs:
        for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
            if SETUP_WARNING.search(line) or UNMATCHED.search(line):
                failures.append(f"{log.name}:{number}: {line.strip()}")


def check_macros(report, parts, expected, failures):
    core = None
    for line in report:
        match = CORE_LINE.match(line)
        if match:
            core = tuple(int(value) for value in match.groups())
    if core is None:
        failures.append("report: no core area")
        return

    macros = []
    for line in report:
        match = MACRO_LINE.match(line.strip())
        if match:
            name, master, orient, status = match.group(1, 2, 3, 4)
            box = tuple(int(value) for value in match.group(5, 6, 7, 8))
            macros.append((name, master, orient, status, box))

    counts = {}
    for name, master, orient, status, box in macros:
        counts[master] = counts.get(master, 0) + 1
        if orient not in LEGAL_ORIENTATIONS:
            failures.append(f"macro {name}: orientation {orient} is not one of {sorted(LEGAL_ORIENTATIONS)}")
        if status not in PLACED_STATES:
            failures.append(f"macro {name}: status {status}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            failures.append(f"macro {name}: {box} is not inside the core {core}")

    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first][4]
            b = macros[second][4]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                failures.append(f"macros {macros[first][0]} and {macros[second][0]} overlap")

    for master, count in expected.items():
        if counts.get(master, 0) != count:
            failures.append(f"{counts.get(master, 0)} placed {master}, expected {count}")
    for master in counts:
        if master not in expected:
            failures.append(f"unexpected macro master {master}")

    for line in parts.get("check_placement", []):
        if PLACEMENT_FAULT.search(line):
            failures.append(f"placement: {line.strip()}")


def check_supplies(parts, failures):
    supplies = parts.get("supplies", [])
    unconnected = None
    grids = {}
    for line in supplies:
        match = UNCONNECTED_LINE.match(line.strip())
        if match:
            unconnected = int(match.group(1))
        match = GRID_LINE.match(line.strip())
        if match:
            grids[match.group(1)] = match.group(2)
        if line.startswith("unconnected ") and not UNCONNECTED_LINE.match(line.strip()):
            failures.append(f"supply: {line.strip()}")
    if unconnected is None:
        failures.append("report: no count of unconnected supply pins")
    elif unconnected:
        failures.append(f"{unconnected} supply pins are unconnected")
    if len(grids) < 2:
        failures.append(f"report: power grid checked on {len(grids)} supply nets, expected two or more")
    for net, result in grids.items():
        if result != "1":
            failures.append(f"power grid {net}: {result}")


# The spare flops have their clock pins tied low by design, so they are
# the only unclocked registers that may stand. Every pin of that warning
# must be one of theirs.
SPARE_CLOCK_PIN = re.compile(r"^spare_g\d{2}_flop\d/CLK$")
UNCLOCKED = re.compile(r"^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$")


def check_setup(lines, failures):
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line.startswith("Warning:"):
            continue
        found = UNCLOCKED.match(line)
        if not found:
            failures.append(f"check_setup: {line}")
            continue
        pins = []
        while index < len(lines) and lines[index].startswith("  "):
            pins.append(lines[index].strip())
            index += 1
        others = [pin for pin in pins if not SPARE_CLOCK_PIN.match(pin)]
        if len(pins) != int(found.group(1)) or others:
            failures.append(f"check_setup: {line} ({len(pins)} listed, {len(others)} not spare flops,"
                            f" such as {', '.join(others[:3]) or 'none'})")
        else:
            print(f"ci_flow_check: {len(pins)} unclocked pins, all spare flop clocks tied low")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=COUNT")
    arguments = parser.parse_args()

    failures = []
    expected = {}
    for entry in arguments.macro:
        master, _, count = entry.partition("=")
        expected[master] = int(count)
    if not expected:
        failures.append("no expected macros given")

    if not arguments.report.is_file():
        print(f"ci_flow_check: no report {arguments.report}")
        return 1
    report = arguments.report.read_text(errors="replace").splitlines()
    missing = [marker for marker in REPORT_SECTIONS if not any(line.startswith(marker) for line in report)]
    if missing:
        failures.append(f"report: sections missing: {', '.join(missing)}")
    parts = sections(report)

    check_setup(parts.get("check_setup", []), failures)
    for line in report:
        if UNMATCHED.search(line):
            failures.append(f"constraints: {line.strip()}")
    check_logs(arguments.logs, failures)
    check_macros(report, parts, expected, failures)
    check_supplies(parts, failures)

    for failure in failures:
        print(f"ci_flow_check: {failure}")
    if failures:
        print(f"ci_flow_check: FAIL, {len(failures)} faults")
        return 1
    print("ci_flow_check: PASS, constraints, macros and supplies of the placed design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
