#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Floorplan check on corrupted copies of a placed DEF
# ----------------------------------------------------------------------

"""Run the pin-layer and spare-cell items of the floorplan check on a placed
DEF, which must pass, and on corrupted copies of it, each of which must fail
with its own message."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "check_floorplan.py"
ITEMS   = ("pin_layers", "spares")
REACH   = 20.0       # um, as the spacing rule
TIMEOUT = 600        # s for one check


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# DEF lines
# ----------------------------------------------------------------------

def section(lines, name):
    try:
        start = next(index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    except StopIteration:
        raise CannotBuild(f"no {name} section")
    return start + 1, end


def statements(lines, name):
    """(name, first line, last line) of each statement of a section."""
    start, end = section(lines, name)
    found, first = [], None
    for index in range(start, end):
        if first is None:
            first = index
        if lines[index].rstrip().endswith(";"):
            found.append((lines[first].split()[1], first, index))
            first = None
    return found


def components(lines, pattern):
    start, end = section(lines, "COMPONENTS")
    found = []
    for index in range(start, end):
        words = lines[index].split()
        if len(words) > 2 and re.match(pattern, words[1]):
            found.append((words[1], words[2], index))
    return found


def net_with(lines, instance, pin):
    token = f"( {instance} {pin} )"
    for name, first, last in statements(lines, "NETS"):
        if any(token in lines[index] for index in range(first, last + 1)):
            return name
    raise CannotBuild(f"no net holds {instance}/{pin}")


def disconnect(lines, instance, pin):
    token = f" ( {instance} {pin} )"
    start, end = section(lines, "NETS")
    for index in range(start, end):
        if token in lines[index]:
            lines[index] = lines[index].replace(token, "", 1)
            return
    raise CannotBuild(f"no net holds {instance}/{pin}")


def connect(lines, instance, pin, net):
    for name, first, _ in statements(lines, "NETS"):
        if name == net:
            head = f"- {net} "
            lines[first] = lines[first].replace(head, f"{head}( {instance} {pin} ) ", 1)
            return
    raise CannotBuild(f"no net {net}")


def first_register(lines):
    registers = [(name, index) for name, master, index in components(lines, r"^(?!spare_)")
                 if re.match(r"^(SDF|DFF)", master)]
    if not registers:
        raise CannotBuild("no register")
    return registers[0]


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def pin_layer(lines):
    for name, first, last in statements(lines, "PINS"):
        if "USE SIGNAL" not in lines[first]:
            continue
        for index in range(first, last + 1):
            found = re.search(r"\+ LAYER (M4|M5) ", lines[index])
            if found:
                other = "M5" if found.group(1) == "M4" else "M4"
                lines[index] = lines[index].replace(f"LAYER {found.group(1)} ", f"LAYER {other} ", 1)
                return f"{name} moved from {found.group(1)} to {other}"
    raise CannotBuild("no signal pin on M4 or M5")


def spare_clock(lines):
    disconnect(lines, "spare_g00_flop0", "CLK")
    connect(lines, "spare_g00_flop0", "CLK", "clk")
    return "spare_g00_flop0/CLK moved onto clk"


def spare_missing(lines):
    found = components(lines, r"^spare_g00_xor2$")
    if not found:
        raise CannotBuild("no spare_g00_xor2")
    del lines[found[0][2]]
    start, end = section(lines, "NETS")
    for index in range(start, end):
        lines[index] = re.sub(r" \( spare_g00_xor2 \w+ \)", "", lines[index])
    return "spare_g00_xor2 removed"


def register_far(lines):
    groups = {}
    for name, _, index in components(lines, r"^spare_g\d\d_"):
        x, y = (int(value) / 1000 for value in re.search(r"\( (-?\d+) (-?\d+) \)", lines[index]).groups())
        groups.setdefault(name[:9], []).append((x, y))
    if not groups:
        raise CannotBuild("no spare groups")
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cells in groups.values()]
    die = [int(value) // 1000 for value in re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))]

    # The farthest point of the die from every group, or, where the groups
    # cover the whole die, of a band around it
    for margin in (-2, 2 * int(REACH)):
        points = [(x, y) for x in range(die[0] - margin, die[2] + margin + 1)
                  for y in range(die[1] - margin, die[3] + margin + 1)]
        distance, x, y = max((min(math.hypot(x - cx, y - cy) for cx, cy in centres), x, y) for x, y in points)
        if distance > REACH + 5:
            break
    else:
        raise CannotBuild(f"no point lies farther than {REACH + 5:.0f} um from every group")
    name, index = first_register(lines)
    lines[index] = re.sub(r"\( -?\d+ -?\d+ \)", f"( {x * 1000} {y * 1000} )", lines[index], count=1)
    return f"{name} moved to ({x}, {y}), {distance:.1f} um from the nearest group"


def spare_tie(lines):
    name, _ = first_register(lines)
    net = net_with(lines, name, "QN")
    disconnect(lines, "spare_g00_nand2", "B")
    connect(lines, "spare_g00_nand2", "B", net)
    return f"spare_g00_nand2/B moved onto {net}"


def spare_output(lines):
    name, _ = first_register(lines)
    net = net_with(lines, name, "QN")
    try:
        disconnect(lines, "spare_g00_nand2", "Y")
    except CannotBuild:
        pass
    connect(lines, "spare_g00_nand2", "Y", net)
    return f"spare_g00_nand2/Y joined to {net}"


def spare_chain(lines):
    name, _ = first_register(lines)
    net = net_with(lines, name, "QN")
    disconnect(lines, "spare_g00_flop1", "SI")
    connect(lines, "spare_g00_flop1", "SI", net)
    return f"spare_g00_flop1/SI moved onto {net}, the scan output of {name}"


def no_spares(lines):
    spares = {index for _, _, index in components(lines, r"^spare_")}
    spares |= {index for name, first, last in statements(lines, "NETS") if name.startswith("spare_")
               for index in range(first, last + 1)}
    if not spares:
        raise CannotBuild("no spare cells to remove")
    lines[:] = [line for index, line in enumerate(lines) if index not in spares]
    return f"{len(spares)} lines of spare cells and nets removed"


# name, fault, item, words its FAIL line must hold
FAULTS = (
    ("pin_layer",     pin_layer,     "pin_layers", "kept on"),
    ("spare_missing", spare_missing, "spares",     "count 1 (group 00 lacks spare_g00_xor2"),
    ("register_far",  register_far,  "spares",     "spacing 1 (1 of"),
    ("spare_tie",     spare_tie,     "spares",     "ties 1 (spare_g00_nand2/B"),
    ("spare_output",  spare_output,  "spares",     "outputs 1 (spare_g00_nand2/Y"),
    ("spare_clock",   spare_clock,   "spares",     "clock 1 (spare_g00_flop0/CLK on clk"),
    ("spare_chain",   spare_chain,   "spares",     "chain 1 (spare_g00_flop1/SI driven by"),
    ("no_spares",     no_spares,     "spares",     "no spare cells"),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_check(path, items, variant):
    """The line of each item, or None where the check printed none."""
    result = subprocess.run([sys.executable, str(CHECK), "--def", path, "--variant", variant,
                             "--only", ",".join(items)], capture_output=True, text=True, timeout=TIMEOUT)
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL") and words[1] in items:
            found[words[1]] = line
    return {item: found.get(item) for item in items}, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF with spare cells")
    parser.add_argument("--work", required=True, help="folder for the corrupted copies")
    parser.add_argument("--variant", default="default", help="the build, as the floorplan check takes it")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.def_path) as text:
            original = text.read().split("\n")
    except OSError as error:
        print(f"faults.py: FAIL cannot read {arguments.def_path}: {error}")
        return 1

    # The clean DEF must pass, or a failure below proves nothing
    found, result = run_check(arguments.def_path, ITEMS, arguments.variant)
    for item, line in found.items():
        print(f"original: {line or 'no line for ' + item}")
    if not all(line and line.startswith("PASS") for line in found.values()):
        print(result.stderr.strip()[-2000:])
        print("faults.py: FAIL the original DEF does not pass, so the faults show nothing")
        return 1

    wrong = 0
    for name, fault, item, words in FAULTS:
        lines = list(original)
        try:
            change = fault(lines)
        except CannotBuild as error:
            print(f"{name}: broken, cannot build the fault: {error}")
            wrong += 1
            continue
        copy = os.path.join(arguments.work, f"{name}.def")
        with open(copy, "w") as out:
            out.write("\n".join(lines))
        try:
            line = run_check(copy, (item,), arguments.variant)[0][item]
        except subprocess.TimeoutExpired:
            line = None
        if line and line.startswith("FAIL") and words in line:
            print(f"{name}: {change}; fail, fail required: {line}")
            os.remove(copy)
        else:
            print(f"{name}: {change}; {line or 'no verdict'}, a FAIL with '{words}' required, see {copy}")
            wrong += 1
    print(f"faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} faults caught)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
