#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trial_report.py
# Endpoints of a trial layout by unit and cause, from trial_paths.tcl
# ----------------------------------------------------------------------
"""Summarise the worst path of each endpoint below a slack.

Each path gets one cause, the first of these that holds:
  skew        the capture clock comes 25 ps or more before the launch clock
  fanout      stages that drive 16 loads or more take 20% or more of the
              data path (their cell delay and the wire behind them)
  wire        wires take 25% or more of the data path
  depth       the path has 20 cell stages or more after the clock-to-output
  cell delay  none of these: the delay sits in the cells themselves
The file names what was run; nothing here reads a layout.
"""

import argparse
import collections
import re
import sys

SKEW_PS = 25.0
FANOUT_LOADS = 16
FANOUT_SHARE = 0.20
WIRE_SHARE = 0.25
DEPTH_STAGES = 20

UNITS = [
    (r"^g_lane\[\d+\]\.u_lane\.", "lanes"),
    (r"^u_qform\.", "quadratic form"),
    (r"^u_reciprocal\.", "reciprocal"),
    (r"^u_[ukg]_file\.", "register files"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_ingest\.", "ingest"),
    (r"^u_basis\.", "basis"),
    (r"^u_readout\.", "readout"),
    (r"^u_(cap\d|p\d|regressor|coef)[./]", "SRAM wrappers"),
]


def unit_of(name):
    if "/" not in name:
        return "ports"
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return "top"


class Path:
    def __init__(self, fields):
        self.slack = float(fields[0])
        self.end, self.start = fields[1], fields[2]
        self.launch, self.capture, self.start_arrival, self.arrival = map(float, fields[3:7])
        self.stages = []

    def figures(self):
        # stages[0] is the launching register (or port), whose delay is
        # the clock-to-output; its load counts for fanout like any other.
        cells = self.stages
        data = self.arrival - self.start_arrival
        clk_q = self.start_arrival - self.launch
        wire = sum(s[2] for s in cells)
        fanout = sum(s[3] + (cells[i + 1][2] if i + 1 < len(cells) else 0.0)
                     for i, s in enumerate(cells) if s[4] >= FANOUT_LOADS)
        depth = max(len(cells) - 1, 0)
        skew = self.launch - self.capture
        return dict(data=data, clk_q=clk_q, wire=wire, fanout=fanout, depth=depth, skew=skew)

    def cause(self):
        f = self.figures()
        data = max(f["data"], 1e-9)
        if f["skew"] >= SKEW_PS:
            return "skew"
        if f["fanout"] / (data + f["clk_q"]) >= FANOUT_SHARE:
            return "fanout"
        if f["wire"] / data >= WIRE_SHARE:
            return "wire"
        if f["depth"] >= DEPTH_STAGES:
            return "depth"
        return "cell delay"


def read(path):
    paths, header, registers, edges = [], [], [], []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("#"):
                header.append(line)
                continue
            fields = line.split("\t")
            if fields[0] == "P":
                paths.append(Path(fields[1:]))
            elif fields[0] == "S":
                if not paths:
                    sys.exit(f"{path}: a stage line comes before any path")
                pin, cell = fields[1], fields[2]
                paths[-1].stages.append((pin, cell, float(fields[3]), float(fields[4]), int(fields[5])))
            elif fields[0] == "R":
                registers.append((fields[1], fields[2], int(fields[3]), float(fields[4])))
            elif fields[0] == "E" and len(fields) == 3 and fields[2] == "none":
                sys.exit(f"{path}: no timed path through the ports of edge {fields[1]}")
            elif fields[0] == "E" and len(fields) == 6:
                edges.append((fields[1], float(fields[2]), fields[3], fields[4], float(fields[5])))
            else:
                sys.exit(f"{path}: unparsed line: {line}")
    if not header:
        sys.exit(f"{path}: no header; the file was not written by trial_paths.tcl")
    if not edges:
        sys.exit(f"{path}: no port paths; the file was written by an older trial_paths.tcl")
    return header, paths, registers, edges


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths", help="file written by scripts/trial_paths.tcl")
    parser.add_argument("--fail", type=float, default=0.0, help="slack below which an endpoint fails (ps)")
    parser.add_argument("--worst", type=int, default=1, help="worst paths to print per unit")
    args = parser.parse_args()

    header, paths, registers, edges = read(args.paths)
    for line in header:
        print(line)
    print("\nworst port path of each edge")
    for edge, slack, start, end, arrival in edges:
        print(f"- {edge:<9} {slack:+7.1f} ps, {start} -> {end}, arrives at {arrival:.1f} ps")
    if registers:
        loads = [r[2] for r in registers]
        worst = min(registers, key=lambda r: r[3])
        print(f"\nchosen registers: {len(registers)} outputs, {min(loads)} to {max(loads)} loads;"
              f" worst slack {worst[3]:+.1f} ps at {worst[0]} ({worst[1]}, {worst[2]} loads)")
    if not paths:
        print("no endpoint below the slack that the file was written for")
        return

    print(f"\nendpoints below {args.fail:+.0f} ps, by unit and cause (worst path of each endpoint)")
    causes = ["skew", "fanout", "wire", "depth", "cell delay"]
    table = collections.defaultdict(collections.Counter)
    for p in paths:
        if p.slack < args.fail:
            table[unit_of(p.end)][p.cause()] += 1
    print(f"{'unit':<16}" + "".join(f"{c:>12}" for c in causes) + f"{'total':>8}")
    for unit in sorted(table):
        row = table[unit]
        print(f"{unit:<16}" + "".join(f"{row[c]:>12}" for c in causes) + f"{sum(row.values()):>8}")
    total = collections.Counter()
    for row in table.values():
        total.update(row)
    print(f"{'all':<16}" + "".join(f"{total[c]:>12}" for c in causes) + f"{sum(total.values()):>8}")

    print(f"\nworst path of each unit (endpoints listed: {len(paths)})")
    by_unit = collections.defaultdict(list)
    for p in paths:
        by_unit[unit_of(p.end)].append(p)
    for unit in sorted(by_unit, key=lambda u: min(p.slack for p in by_unit[u])):
        for p in sorted(by_unit[unit], key=lambda p: p.slack)[:args.worst]:
            f = p.figures()
            print(f"- {unit}: {p.slack:+.1f} ps, {p.start} -> {p.end}")
            print(f"  cause {p.cause()}; clock launch {p.launch:.1f} capture {p.capture:.1f} (skew loss {f['skew']:+.1f});"
                  f" clock-to-output {f['clk_q']:.1f}; data {f['data']:.1f} of which wire {f['wire']:.1f},"
                  f" fanout stages {f['fanout']:.1f}; {f['depth']} stages")
            heavy = [s for s in p.stages if s[4] >= FANOUT_LOADS]
            for s in heavy:
                print(f"  fanout {s[4]} at {s[0]} ({s[1]}): {s[3]:.1f} ps")


if __name__ == "__main__":
    main()
