#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_branches.py
# Clock tree cells of a layout by branch
# ----------------------------------------------------------------------
"""Walk the clock network of a DEF from the clock port and count its
buffers by branch (free, or below the engine clock gate), cell and
level, with the registers, gates and SRAMs of each branch. Trial records
compare placements with it.

Between passes every gate is closed but a few of the free ones, so only
the free buffers above the gates, the registers and gate clock pins that
they drive, and the engine gate's clock pin run. The idle estimate prices
these with the mean idle power of each kind in the 1.8 layout (run r15,
trial t12), and adds the free domains that stay open idle and the other
cells as r15 drew them."""

import argparse
import collections
import re
import sys

ENGINE_GATE = "u_engine_gate.u_icg"
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}

# Mean idle power (mW) of a running trunk buffer by cell, a register clock
# pin and a gate clock pin in r15, and r15's open free domains and other
# cells (trial t12)
IDLE_MW = {"BUFx12f": 0.944 / 83, "BUFx4": 0.391 / 104, "BUFx8": 0.061 / 13}
REGISTER_MW = 0.668 / 550
GATE_MW = 0.057 / 166
OPEN_DOMAINS_MW = 0.144
OTHER_MW = 0.040


def read_def(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", text[start:text.index("END COMPONENTS", start)], re.S):
        components[match.group(1).replace("\\", "")] = match.group(2)
    start = text.index("\nNETS")
    loads = collections.defaultdict(list)
    output = {}
    root = None
    for match in re.finditer(r"- (\S+)(.*?);", text[start:text.index("END NETS", start)], re.S):
        net = match.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                if pin == "clk":
                    root = net
            elif pin in OUTPUT_PINS:
                output[inst] = net
            else:
                loads[net].append((inst, pin))
    return components, loads, output, root


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    components, loads, output, root = read_def(args.def_file)
    if root is None:
        print("tree_branches: FAIL, no net on the port clk")
        return 1

    buffers = collections.Counter()
    running = collections.Counter()
    levels = collections.Counter()
    sinks = collections.Counter()
    srams = []
    gate_level = None

    def walk(net, branch, level, gated):
        nonlocal gate_level
        for inst, pin in loads[net]:
            master = components.get(inst, "?")
            if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                cell = master.split("_")[0]
                buffers[(branch, cell)] += 1
                if not gated:
                    running[cell] += 1
                levels[(branch, level)] += 1
                walk(output[inst], branch, level + 1, gated)
            elif master.startswith("ICG") and pin == "CLK":
                if not gated:
                    running["gate clock pins"] += 1
                if inst == ENGINE_GATE:
                    gate_level = level
                    walk(output[inst], "engine", level + 1, True)
                    continue
                sinks[(branch, "clock gates")] += 1
                if inst in output:
                    gated_loads = collections.Counter(components.get(i, "?")[:4] for i, p in loads[output[inst]])
                    if gated_loads.get("fake"):
                        srams.append((inst, branch, level))
                    walk(output[inst], branch, level + 1, True)
            elif pin == "CLK" and master.startswith(("SDF", "DFF")):
                sinks[(branch, "registers")] += 1
                if not gated:
                    running["register clock pins"] += 1

    walk(root, "free", 1, False)
    if gate_level is None:
        print("tree_branches: no engine clock gate on the clock network")
    else:
        print(f"tree_branches: engine clock gate at level {gate_level} below the port")
    for branch in ("free", "engine"):
        cells = ", ".join(f"{count} {cell}" for (b, cell), count in sorted(buffers.items()) if b == branch)
        total = sum(count for (b, cell), count in buffers.items() if b == branch)
        depth = max((level for (b, level) in levels if b == branch), default=0)
        print(f"tree_branches: {branch:6s} {total:4d} buffers ({cells}), {depth} levels, "
              f"{sinks[(branch, 'registers')]} registers, {sinks[(branch, 'clock gates')]} clock gates")
    for inst, branch, level in sorted(srams):
        print(f"tree_branches: SRAM gate {inst} on the {branch} branch at level {level}")

    unknown = [cell for cell in running if cell in ("INVx", "HB1x") or
               (cell not in IDLE_MW and cell not in ("gate clock pins", "register clock pins"))]
    if unknown:
        print(f"tree_branches: FAIL, no idle price for running cells {unknown}")
        return 1
    parts = [(f"{running[cell]} {cell}", running[cell] * IDLE_MW[cell]) for cell in sorted(IDLE_MW) if running[cell]]
    parts.append((f"{running['register clock pins']} register clock pins", running["register clock pins"] * REGISTER_MW))
    parts.append((f"{running['gate clock pins']} gate clock pins", running["gate clock pins"] * GATE_MW))
    parts.append(("open free domains and other cells", OPEN_DOMAINS_MW + OTHER_MW))
    for label, power in parts:
        print(f"tree_branches: idle estimate {power:6.3f} mW  {label}")
    print(f"tree_branches: idle estimate {sum(power for label, power in parts):6.3f} mW in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
