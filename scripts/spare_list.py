#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_list.py
# Spare cells of a layout, with masters, places and use
# ----------------------------------------------------------------------
"""List every spare cell of a DEF with its master, place (um),
orientation, group and use, for later metal-only changes.

Spare cells are named spare_gNN_<cell>. A cell whose output drives a net
is used. Its use names the function that its master builds with the
inputs tied to the group's TIEHI or TIELO net, and the gate of its
output net eco2_<gate> (or the net itself under another name). Every
other cell is shown as spare. The list fails when the DEF holds no spare
cell, when a group lacks a cell, has one of another master or has one
that is not placed, or when a used cell has an open input.
"""

import argparse
import itertools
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

# Inputs, outputs and logic of each master
CELL_LOGIC = {
    "INVx2_ASAP7_75t_R":   (("A",), ("Y",), lambda a: not a),
    "BUFx2_ASAP7_75t_R":   (("A",), ("Y",), lambda a: a),
    "NAND2x1_ASAP7_75t_R": (("A", "B"), ("Y",), lambda a, b: not (a and b)),
    "NOR2x1_ASAP7_75t_R":  (("A", "B"), ("Y",), lambda a, b: not (a or b)),
    "AOI21x1_ASAP7_75t_R": (("A1", "A2", "B"), ("Y",), lambda a1, a2, b: not ((a1 and a2) or b)),
    "OAI21x1_ASAP7_75t_R": (("A1", "A2", "B"), ("Y",), lambda a1, a2, b: not ((a1 or a2) and b)),
    "XOR2x1_ASAP7_75t_R":  (("A", "B"), ("Y",), lambda a, b: a != b),
    "SDFHx1_ASAP7_75t_R":  (("D", "SI", "SE", "CLK"), ("QN",), None),
    "TIEHIx1_ASAP7_75t_R": ((), ("H",), lambda: True),
    "TIELOx1_ASAP7_75t_R": ((), ("L",), lambda: False),
}

# Functions by name, matched on the inputs left free in pin order
FUNCTIONS = {
    "buf":   lambda a: a,
    "inv":   lambda a: not a,
    "nand2": lambda a, b: not (a and b),
    "nor2":  lambda a, b: not (a or b),
    "and2":  lambda a, b: a and b,
    "or2":   lambda a, b: a or b,
    "xor2":  lambda a, b: a != b,
    "xnor2": lambda a, b: a == b,
    "aoi21": lambda a, b, c: not ((a and b) or c),
    "oai21": lambda a, b, c: not ((a or b) and c),
    "one":   lambda: True,
    "zero":  lambda: False,
}

SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
TIE_NET    = re.compile(r"^spare_g\d{2}_(hi|lo)$")
COMPONENT  = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT  = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS      = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
NET_HEAD   = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no {name} section in {path}")
    return text[start.end():end.start()]


def read_design(path):
    """The DEF's units per micron, the name, master and rest of each
    COMPONENTS statement, and the net on each pin of a spare cell."""
    with open(path) as design:
        text = design.read()
    units = UNITS.search(text)
    if not units:
        raise ValueError(f"no UNITS DISTANCE MICRONS line in {path}")
    components = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        found = COMPONENT.match(statement.strip())
        if found:
            components.append(found.groups())

    pin_net = {}
    for statement in section(text, "NETS", path).split(";"):
        if "spare_" not in statement:
            continue
        found = NET_HEAD.match(statement.strip())
        if not found:
            raise ValueError(f"unparsed NETS statement {statement.strip()[:60]!r} in {path}")
        for instance, pin in CONNECTION.findall(found.group(2)):
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = found.group(1)
    return int(units.group(1)), components, pin_net


def truth_table(logic, count):
    return tuple(bool(logic(*values)) for values in itertools.product((False, True), repeat=count))


def cell_use(name, master, group, pin_net, failures):
    """'spare', or 'used', the function built and the gate or net driven."""
    inputs, outputs, logic = CELL_LOGIC[master]
    nets = [pin_net[(name, pin)] for pin in outputs if (name, pin) in pin_net]
    if master.startswith("TIE"):
        nets = [net for net in nets if not TIE_NET.match(net) or not net.startswith(f"spare_g{group}_")]
    if not nets:
        return "spare"
    targets = " ".join(net[5:] if net.startswith("eco2_") else f"net {net}" for net in nets)
    if logic is None:
        return f"used flop {targets}"

    # Tied inputs are fixed, the others left free in pin order
    fixed, free = {}, []
    for pin in inputs:
        net = pin_net.get((name, pin))
        if net is None:
            failures.append(f"{name} is used and {name}/{pin} is open")
            return f"used open {targets}"
        tie = TIE_NET.match(net)
        if tie:
            fixed[pin] = tie.group(1) == "hi"
        else:
            free.append(pin)

    def value(given):
        return bool(logic(*(fixed[pin] if pin in fixed else given[pin] for pin in inputs)))

    # Free inputs that the output ignores are dropped before matching
    cases = [dict(zip(free, values)) for values in itertools.product((False, True), repeat=len(free))]
    relevant = [pin for pin in free if any(value(case) != value({**case, pin: not case[pin]}) for case in cases)]
    table = tuple(value({**dict.fromkeys(free, False), **dict(zip(relevant, values))})
                  for values in itertools.product((False, True), repeat=len(relevant)))
    function = next((function for function, named in FUNCTIONS.items()
                     if named.__code__.co_argcount == len(relevant) and truth_table(named, len(relevant)) == table),
                    f"logic of {' '.join(relevant)}")
    return f"used {function} {targets}"


def spare_cells(units, components, pin_net, failures):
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
        use = cell_use(name, master, group, pin_net, failures) if master in CELL_LOGIC else "unknown master"
        groups.setdefault(group, {})[cell] = (name, master, int(x) / units, int(y) / units, orient, use)
    for group, cells in sorted(groups.items()):
        missing = [cell for cell in CELL_ORDER if cell not in cells]
        if missing:
            failures.append(f"group {group} lacks {', '.join(missing)}")
    return groups


def table(groups):
    lines = [f"{'cell':<20} {'master':<22} {'x (um)':>9} {'y (um)':>9}  {'orient':<6} group  use"]
    for group in sorted(groups):
        for cell in CELL_ORDER:
            if cell in groups[group]:
                name, master, x, y, orient, use = groups[group][cell]
                lines.append(f"{name:<20} {master:<22} {x:>9.3f} {y:>9.3f}  {orient:<6} {group:<5}  {use}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--out", help="file for the list, else standard output")
    args = parser.parse_args()

    try:
        units, components, pin_net = read_design(args.design)
    except (OSError, ValueError) as error:
        print(f"spare_list.py: FAIL {error}")
        return 1

    failures = []
    groups = spare_cells(units, components, pin_net, failures)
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
    used = [group for group, members in groups.items() for member in members.values() if member[5] != "spare"]
    print(f"spare_list.py: {len(groups)} groups, {cells} cells, {len(used)} used in {len(set(used))} groups",
          file=summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
