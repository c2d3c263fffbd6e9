#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_list.py
# Spare cells of a layout, with masters, places and use
# ----------------------------------------------------------------------
"""List every spare cell of a DEF with its master, place (um),
orientation, group and use, for later metal-only changes, and then the
tie cells of the REVISION register with the bit that each serves.

Spare cells are named spare_gNN_<cell>. A cell whose output drives a net
other than its group's tie net is shown with that net, every other cell
as spare. Each REVISION bit has a tie and a spare tie of the other kind,
and the one whose output drives the bit's net is in use. The list fails
when the DEF holds no spare cell, when a group lacks a cell, has one of
another master or has one that is not placed, or when a REVISION bit
lacks a tie or has other than one of its two ties in use.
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
OUTPUTS    = {"INVx2_ASAP7_75t_R": "Y", "BUFx2_ASAP7_75t_R": "Y", "NAND2x1_ASAP7_75t_R": "Y",
              "NOR2x1_ASAP7_75t_R": "Y", "AOI21x1_ASAP7_75t_R": "Y", "OAI21x1_ASAP7_75t_R": "Y",
              "XOR2x1_ASAP7_75t_R": "Y", "SDFHx1_ASAP7_75t_R": "QN",
              "TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}
COMPONENT  = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT  = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNITS      = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
NET_HEAD   = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# REVISION ties, one a bit, each with a spare of the other kind
REVISION_BITS = 16
REVISION_CELL = re.compile(r"^u_ingest\.u_revision\.g_bit\[(\d+)\]\.(g_high\.u_tie|g_low\.u_tie|u_spare_tie)$")
REVISION_NET  = "u_ingest.revision_value[{}]"


def section(text, name, path):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no {name} section in {path}")
    return text[start.end():end.start()]


def read_design(path):
    """The DEF's units per micron, the name, master and rest of each
    COMPONENTS statement, and the net on each pin of a spare cell or a
    REVISION tie, all names without their escapes."""
    with open(path) as design:
        text = design.read()
    units = UNITS.search(text)
    if not units:
        raise ValueError(f"no UNITS DISTANCE MICRONS line in {path}")
    components = []
    for statement in section(text, "COMPONENTS", path).split(";"):
        found = COMPONENT.match(statement.strip())
        if found:
            name, master, rest = found.groups()
            components.append((name.replace("\\", ""), master, rest))

    pin_net = {}
    for statement in section(text, "NETS", path).split(";"):
        if "spare_" not in statement and "u_revision" not in statement:
            continue
        found = NET_HEAD.match(statement.strip())
        if not found:
            raise ValueError(f"unparsed NETS statement {statement.strip()[:60]!r} in {path}")
        for instance, pin in CONNECTION.findall(found.group(2)):
            instance = instance.replace("\\", "")
            if instance.startswith(("spare_", "u_ingest.u_revision.")):
                pin_net[(instance, pin)] = found.group(1).replace("\\", "")
    return int(units.group(1)), components, pin_net


def cell_use(name, master, group, pin_net):
    """'spare', or the net that the cell's output drives."""
    net = pin_net.get((name, OUTPUTS[master]))
    group_tie = {"TIEHIx1_ASAP7_75t_R": f"spare_g{group}_hi", "TIELOx1_ASAP7_75t_R": f"spare_g{group}_lo"}
    if net is None or net == group_tie.get(master):
        return "spare"
    return f"drives {net}"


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
        use = cell_use(name, master, group, pin_net) if master in OUTPUTS else "unknown master"
        groups.setdefault(group, {})[cell] = (name, master, int(x) / units, int(y) / units, orient, use)
    for group, cells in sorted(groups.items()):
        missing = [cell for cell in CELL_ORDER if cell not in cells]
        if missing:
            failures.append(f"group {group} lacks {', '.join(missing)}")
    return groups


def revision_ties(units, components, pin_net, failures):
    """Rows (name, master, x, y, orient, bit, use) of the REVISION ties,
    by bit with the tie ahead of its spare."""
    bits = {}
    for name, master, rest in components:
        if not name.startswith("u_ingest.u_revision."):
            continue
        found = REVISION_CELL.match(name)
        if not found or int(found.group(1)) >= REVISION_BITS:
            failures.append(f"{name} is no tie of a REVISION bit")
            continue
        bit, role = int(found.group(1)), found.group(2)
        if master not in ("TIEHIx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R"):
            failures.append(f"{name} is a {master}, not a tie cell")
            continue
        place = PLACEMENT.search(rest)
        if not place:
            failures.append(f"{name} is not placed")
            continue
        x, y, orient = place.group(2, 3, 4)
        net = pin_net.get((name, OUTPUTS[master]))
        if net is None:
            use = "spare"
        elif net == REVISION_NET.format(bit):
            use = "in use"
        else:
            failures.append(f"{name} drives {net}, not the net of bit {bit}")
            use = f"drives {net}"
        row = (name, master, int(x) / units, int(y) / units, orient, bit, use)
        bits.setdefault(bit, []).append((role == "u_spare_tie", row))

    rows = []
    for bit in range(REVISION_BITS):
        cells = sorted(bits.get(bit, []))
        kinds = [spare for spare, _ in cells]
        if kinds != [False, True]:
            failures.append(f"REVISION bit {bit} has {kinds.count(False)} tie and {kinds.count(True)} spare tie"
                            f" cells, one of each required")
            continue
        if cells[0][1][1] == cells[1][1][1]:
            failures.append(f"REVISION bit {bit} has two ties of one kind, {cells[0][1][1]}")
        in_use = [row[0] for _, row in cells if row[6] == "in use"]
        if len(in_use) != 1:
            failures.append(f"REVISION bit {bit} has {len(in_use)} ties in use, not one")
        rows += [row for _, row in cells]
    return rows


def table(groups):
    lines = [f"{'cell':<20} {'master':<22} {'x (um)':>9} {'y (um)':>9}  {'orient':<6} group  use"]
    for group in sorted(groups):
        for cell in CELL_ORDER:
            if cell in groups[group]:
                name, master, x, y, orient, use = groups[group][cell]
                lines.append(f"{name:<20} {master:<22} {x:>9.3f} {y:>9.3f}  {orient:<6} {group:<5}  {use}")
    return lines


def revision_table(rows):
    lines = ["", "# REVISION tie cells, a tie and a spare of the other kind for each bit",
             f"{'cell':<44} {'master':<22} {'x (um)':>9} {'y (um)':>9}  {'orient':<6} bit    use"]
    for name, master, x, y, orient, bit, use in rows:
        lines.append(f"{name:<44} {master:<22} {x:>9.3f} {y:>9.3f}  {orient:<6} {bit:<5}  {use}")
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
    ties = revision_ties(units, components, pin_net, failures)
    if failures:
        for failure in failures:
            print(f"spare_list.py: FAIL {failure}")
        return 1

    # The count goes to standard error when the list takes standard output
    lines = table(groups) + revision_table(ties)
    summary = sys.stdout
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
        summary = sys.stderr
    cells = sum(len(cells) for cells in groups.values())
    used = [group for group, members in groups.items() for member in members.values() if member[5] != "spare"]
    swapped = [row[0] for row in ties if row[6] == "in use" and row[0].endswith("u_spare_tie")]
    print(f"spare_list.py: {len(groups)} groups, {cells} cells, {len(used)} used in {len(set(used))} groups;"
          f" {len(ties)} REVISION ties, {len(swapped)} spares in use", file=summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
