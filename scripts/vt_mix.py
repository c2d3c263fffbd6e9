#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_mix.py
# Threshold-voltage count by cell, held to the limits
# ----------------------------------------------------------------------
"""Count the standard cells of a netlist or DEF by threshold voltage and by
cell, and fail when SLVT is over 32 % or RVT under 30 % of the cells.

Taps, fillers and decaps are physical cells without logic and are left
out of the count. Macros have no threshold voltage and are left out too.
"""

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

SLVT_MAX_PCT = 32.0
RVT_MIN_PCT  = 30.0

FLAVOURS     = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL     = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")
STD_CELL     = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")


def masters_from_verilog(path):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "inout", "wire"):
                yield found.group(1)


def masters_from_def(path):
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return
            elif in_components:
                found = component.match(line)
                if found:
                    yield found.group(1)


def count(masters):
    by_master = collections.Counter(masters)
    by_flavour = collections.Counter()
    for master, number in by_master.items():
        found = STD_CELL.match(master)
        if found and not PHYSICAL.match(master):
            by_flavour[FLAVOURS[found.group(2)]] += number
    return by_flavour, by_master


def table(by_flavour, by_master, total):
    """Every master with its threshold voltage and count, then the mix."""
    lines = [f"{'master':<28} {'Vt':<6} {'count':>7}"]
    for master in sorted(by_master):
        found = STD_CELL.match(master)
        if PHYSICAL.match(master):
            kind, note = (FLAVOURS[found.group(2)] if found else "-"), "   physical, not counted"
        elif found:
            kind, note = FLAVOURS[found.group(2)], ""
        else:
            kind, note = "-", "   macro, not counted"
        lines.append(f"{master:<28} {kind:<6} {by_master[master]:>7}{note}")
    lines.append("")
    lines.append(f"{'mix':<28} {'Vt':<6} {'count':>7} {'share':>8}")
    for flavour in ("RVT", "LVT", "SLVT"):
        share = 100.0 * by_flavour[flavour] / total
        lines.append(f"{'standard cells':<28} {flavour:<6} {by_flavour[flavour]:>7} {share:>7.1f}%")
    lines.append(f"{'standard cells':<28} {'all':<6} {total:>7} {100.0:>7.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--out", help="file for the count by master")
    args = parser.parse_args()

    reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
    by_flavour, by_master = count(reader(args.design))
    total = sum(by_flavour.values())
    if total == 0:
        print(f"vt_mix.py: FAIL no standard cells found in {args.design}")
        return 1

    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(table(by_flavour, by_master, total)) + "\n")

    shares = {flavour: 100.0 * by_flavour[flavour] / total for flavour in ("RVT", "LVT", "SLVT")}
    print(f"vt_mix.py: {total} cells, RVT {shares['RVT']:.1f} %, LVT {shares['LVT']:.1f} %,"
          f" SLVT {shares['SLVT']:.1f} %")
    failed = False
    if shares["SLVT"] > SLVT_MAX_PCT:
        print(f"vt_mix.py: FAIL SLVT {shares['SLVT']:.1f} % is over {SLVT_MAX_PCT:.0f} %")
        failed = True
    if shares["RVT"] < RVT_MIN_PCT:
        print(f"vt_mix.py: FAIL RVT {shares['RVT']:.1f} % is under {RVT_MIN_PCT:.0f} %")
        failed = True
    if not failed:
        print("vt_mix.py: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
