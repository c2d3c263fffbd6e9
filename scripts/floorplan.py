#!/usr/bin/env python3
# ----------------------------------------------------------------------
# floorplan.py
# Block outline from the synthesized area
# ----------------------------------------------------------------------
"""Size the core as a 3:2 rectangle at 53 % utilization of the
synthesized cells plus the macros, or take the frozen core size, and
write it as a make include."""

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

UTILIZATION  = 0.53
ASPECT       = 1.5       # width over height
SITE_WIDTH   = 0.054
ROW_HEIGHT   = 0.270
MARGIN       = 1.080     # die edge to core edge, all four sides


def read_sizes(lef_paths):
    """Return {master: (width, height, is_block)} from LEF MACRO statements."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    width, height, is_block = 0.0, 0.0, False
                elif name and words[0] == "CLASS":
                    is_block = words[1].rstrip(";") == "BLOCK"
                elif name and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    sizes[name] = (width, height, is_block)
                    name = None
    return sizes


def netlist_area(netlist_path, sizes):
    """Sum the cell and macro areas of every instance in a flat netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    cells = 0.0
    macros = 0.0
    count = 0
    unknown = set()
    with open(netlist_path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if not found:
                continue
            master = found.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            width, height, is_block = sizes[master]
            if is_block:
                macros += width * height
            else:
                cells += width * height
                count += 1
    if unknown:
        raise SystemExit(f"floorplan.py: no LEF size for {sorted(unknown)[:5]}")
    if count == 0:
        raise SystemExit(f"floorplan.py: no cells found in {netlist_path}")
    return cells, macros, count


def outline(cells, macros):
    """Core width and height snapped to sites and rows, as near 3:2 as the grid allows."""
    core_area = (cells + macros) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    rows = math.ceil(height / ROW_HEIGHT)
    height = rows * ROW_HEIGHT
    sites = math.ceil(height * ASPECT / SITE_WIDTH)
    width = sites * SITE_WIDTH
    return round(width, 3), round(height, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core size in um, in place of the size from the netlist")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, macros, count = netlist_area(args.netlist, sizes)
    if args.core:
        width, height = (round(value, 3) for value in args.core)
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 \
                or abs(height / ROW_HEIGHT - round(height / ROW_HEIGHT)) > 1e-6:
            raise SystemExit(f"floorplan.py: core {width} x {height} um is off the site and row grid")
    else:
        width, height = outline(cells, macros)
    die_width = round(width + 2 * MARGIN, 3)
    die_height = round(height + 2 * MARGIN, 3)
    utilization = (cells + macros) / (width * height)

    with open(args.out, "w") as out:
        out.write(f"# Outline of {args.netlist}\n")
        out.write(f"# {count} cells of {cells:.1f} um2 and macros of {macros:.1f} um2,"
                  f" {100 * utilization:.2f} % of the core\n")
        out.write(f"export SYNTH_CELL_AREA = {cells:.3f}\n")
        out.write(f"export SYNTH_MACRO_AREA = {macros:.3f}\n")
        out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f}"
                  f" {MARGIN + width:.3f} {MARGIN + height:.3f}\n")
    print(f"floorplan.py: core {width:.3f} x {height:.3f} um, {100 * utilization:.2f} %"
          f" of cells {cells:.1f} + macros {macros:.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
