#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py
# Free spare cells near chosen registers
# ----------------------------------------------------------------------

"""List the spare cells of a DEF that are still free (output open) and lie
within a distance of any register whose name matches a pattern, by group,
with the distance of each to the nearest such register.

A spare gate or flop is free when no net joins its output; the tie cells
drive their group's tie nets and are not listed. Distances run between
cell centres, in um. The list fails when the DEF holds no spare cell or
no matching register.
"""

import argparse
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
OUTPUTS    = {"Y", "QN"}
TIES       = {"tiehi", "tielo"}


def read_def(path):
    """Places and masters of the components, and the nets of each pin."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    nets_start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    nets_end = re.search(r"^END NETS", text, re.M)
    if not (units and start and end and nets_start and nets_end):
        raise ValueError(f"{path} lacks UNITS, COMPONENTS or NETS")
    scale = int(units.group(1))

    places = {}
    for statement in text[start.end():end.start()].split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         statement, re.S)
        if found:
            name = found.group(1).replace("\\", "")
            places[name] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)

    driven = set()
    for statement in text[nets_start.end():nets_end.start()].split(";"):
        head = statement.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if len(pins) > 1:
            for instance, pin in pins:
                if pin in OUTPUTS:
                    driven.add(instance.replace("\\", ""))
    return places, driven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--registers", required=True, help="regular expression of the register names")
    parser.add_argument("--reach", type=float, default=20.0, help="distance in um (default 20)")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for the cell sizes")
    args = parser.parse_args()

    try:
        places, driven = read_def(args.design)
        sizes = {}
        for path in args.lef:
            with open(path) as handle:
                for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                       handle.read(), re.S):
                    sizes[macro] = (float(width), float(height))
    except (OSError, ValueError) as error:
        print(f"spare_reach.py: FAIL {error}")
        return 1

    def centre(name):
        master, x, y = places[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    pattern = re.compile(args.registers)
    registers = [name for name in places if pattern.search(name) and not name.startswith("spare_")]
    spares = [name for name in places if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) not in TIES]
    if not registers or not spares:
        print(f"spare_reach.py: FAIL {len(registers)} matching registers, {len(spares)} spare cells")
        return 1
    if args.lef and any(places[name][0] not in sizes for name in spares + registers):
        print("spare_reach.py: FAIL a master has no size in the LEF given")
        return 1

    points = [centre(name) for name in registers]
    groups = {}
    used = 0
    for name in sorted(spares):
        if name in driven:
            used += 1
            continue
        x, y = centre(name)
        distance = min(math.hypot(x - px, y - py) for px, py in points)
        if distance <= args.reach:
            group, cell = SPARE_NAME.match(name).groups()
            groups.setdefault(group, []).append((cell, distance))

    print(f"{len(registers)} registers match, {len(spares)} spare gates and flops, {used} used;"
          f" free cells within {args.reach:g} um, by group:")
    for group in sorted(groups):
        cells = ", ".join(f"{cell} {distance:.1f}" for cell, distance in sorted(groups[group]))
        print(f"  g{group}: {cells}")
    print(f"{sum(len(cells) for cells in groups.values())} free cells in {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
