#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_list.py
# Spare cells of a layout, with masters and places
# ----------------------------------------------------------------------
"""List every spare cell of a DEF with its master, place (um),
orientation and group, for later metal-only changes.

Spare cells are named spare_gNN_<cell>. The list fails when the DEF
holds no spare cell, or when a group lacks a cell, has one of another
master or has one that is not placed.
"""

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------

GROUP_CELLS = {
    "inv0":  "INVx2_ASAP7_75t_R",
    "inv1":  "INVx2_ASAP7_75t_R",
    "buf":   "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2":  "XOR2x1_ASAP7_75t_R",
    "flop0": "SDFHx1_ASAP7_75t_R",
    "flop1": "SDFHx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
CELL_ORDER = list(GROUP_CELLS)

SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
COMPONENT  = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT  = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS      = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)


def read_components(path):
    """Name, master and the rest of each statement of the COMPONENTS
    section, and the DEF's units per micron."""
    with open(path) as design:
        text = design.read()
    units = UNITS.search(text)
    if not units:
        raise ValueError(f"no UNITS DISTANCE MICRONS line in {path}")
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no COMPONENTS section in {path}")
    components = []
    for statement in text[start.end():end.start()].split(";"):
        found = COMPONENT.match(statement.strip())
        if found:
            components.append(found.groups())
    return int(units.group(1)), components


def spare_cells(units, components, failures):
    groups = {}
    for name, master, rest in components:
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in GROUP_CELLS:
            failures.append(f"{name} is not a spare cell name of the form spare_gNN_<cell>")
            continue
        group, cell = found.groups()
        if master != GROUP_CELLS[cell]:
            failures.append(f"{name} is a {master}, not a {GROUP_CELLS[cell]}")
        place = PLACEMENT.search(rest)
        if not place:
            failures.append(f"{name} is not placed")
            continue
        x, y, orient = place.group(2, 3, 4)
        groups.setdefault(group, {})[cell] = (name, master, int(x) / units, int(y) / units, orient)
    for group, cells in sorted(groups.items()):
        missing = [cell for cell in CELL_ORDER if cell not in cells]
        if missing:
            failures.append(f"group {group} lacks {', '.join(missing)}")
    return groups


def table(groups):
    lines = [f"{'cell':<20} {'master':<22} {'x (um)':>9} {'y (um)':>9}  {'orient':<6} group"]
    for group in sorted(groups):
        for cell in CELL_ORDER:
            if cell in groups[group]:
                name, master, x, y, orient = groups[group][cell]
                lines.append(f"{name:<20} {master:<22} {x:>9.3f} {y:>9.3f}  {orient:<6} {group}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--out", help="file for the list, else standard output")
    args = parser.parse_args()

    try:
        units, components = read_components(args.design)
    except (OSError, ValueError) as error:
        print(f"spare_list.py: FAIL {error}")
        return 1

    failures = []
    groups = spare_cells(units, components, failures)
    if not groups and not failures:
        failures.append(f"no spare cells in {args.design}")
    if failures:
        for failure in failures:
            print(f"spare_list.py: FAIL {failure}")
        return 1

    # The count goes to standard error when the list takes standard output
    lines = table(groups)
    summary = sys.stdout
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
        summary = sys.stderr
    cells = sum(len(cells) for cells in groups.values())
    print(f"spare_list.py: {len(groups)} groups, {cells} cells", file=summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
