#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Mask comparison on changed copies of a final GDS
# ----------------------------------------------------------------------

"""Run the mask comparison of a final GDS against itself and against
changed copies of it. The copy with metal changes must pass with exactly
its changed layers listed, and every other copy must fail for its own
reason."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "mask_compare.py"
TIMEOUT = 600        # s for one comparison

SITE    = 0.054      # um, width of the standard cell site
M3      = (30, 0)
V3      = (35, 0)
M4      = (40, 0)
ACTIVE  = (11, 0)


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# Layout edits
# ----------------------------------------------------------------------

def cell_layers(layout):
    """Layer/datatype pairs of each cell name, its children's included."""
    found = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        pairs = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                 for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            pairs |= found[layout.cell(child).name]
        found[cell.name] = pairs
    return found


def first_instance(top, wanted):
    for instance in top.each_inst():
        if wanted(instance.cell.name):
            return instance
    raise CannotBuild("no instance fits")


def middle_box(top, width, height):
    centre = top.bbox().center()
    return db.Box(centre.x, centre.y, centre.x + width, centre.y + height)


def metal_only(layout, top, layers):
    top.shapes(layout.layer(*M3)).insert(middle_box(top, 400, 96))

    wires = top.shapes(layout.layer(*M4))
    wire = next(iter(wires.each(db.Shapes.SPaths | db.Shapes.SBoxes | db.Shapes.SPolygons)), None)
    if wire is None:
        raise CannotBuild("no M4 shape in the top cell")
    wires.erase(wire)

    via = first_instance(top, lambda name: layers[name] == {M3, V3, M4})
    name = via.cell.name
    via.delete()
    return f"M3 box added, M4 wire and one {name} removed", {M3, V3, M4}


def cell_moved(layout, top, layers):
    instance = first_instance(top, lambda name: ACTIVE in layers[name]
                              and not re.match(r"(FILLER|DECAP|TAPCELL)", name))
    step = round(SITE / layout.dbu)
    trans = instance.trans
    instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp + db.Vector(step, 0))
    return f"one {instance.cell.name} moved by {step} database units (one site)", None


def base_shape(layout, top, layers):
    top.shapes(layout.layer(*ACTIVE)).insert(middle_box(top, 100, 100))
    return "Active box added to the top cell", None


def second_top(layout, top, layers):
    stray = layout.create_cell(f"{top.name}_copy")
    stray.shapes(layout.layer(*M3)).insert(db.Box(0, 0, 400, 96))
    return f"second top cell {stray.name} added", None


# name, edit, exit code, words of the verdict
FAULTS = (
    ("metal_only", metal_only, 0, "PASS only metal"),
    ("cell_moved", cell_moved, 1, "cell placements differ"),
    ("base_shape", base_shape, 1, "base layers differ: 11/0"),
    ("second_top", second_top, 1, "top cell of the changed layout is ambiguous"),
    ("unreadable", None,       1, "cannot read the changed layout"),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_check(reference, changed, report):
    """Exit code, verdict line and listed layers of one comparison."""
    start = time.time()
    try:
        result = subprocess.run([sys.executable, str(CHECK), "--reference", reference, "--changed", changed,
                                 "--report", report], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "time-out", None, time.time() - start
    verdict, layers = "no verdict", None
    for line in result.stdout.splitlines():
        if line.startswith("mask_compare.py: "):
            verdict = line[len("mask_compare.py: "):]
        elif line.startswith("Differing layers: "):
            layers = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"(\d+)/(\d+)", line)}
    if verdict == "no verdict":
        verdict += " " + result.stderr.strip()[-1000:]
    return result.returncode, verdict, layers, time.time() - start


def build(source, work, name, edit):
    copy = os.path.join(work, f"{name}.gds")
    if edit is None:
        with open(source, "rb") as text, open(copy, "wb") as out:
            out.write(text.read(65536))
        return copy, "GDS cut after 64 kB", None
    layout = db.Layout()
    layout.read(source)
    if len(layout.top_cells()) != 1:
        raise CannotBuild("the source holds more than one top cell")
    change, layers = edit(layout, layout.top_cell(), cell_layers(layout))
    layout.write(copy)
    return copy, change, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="final GDS of the layout")
    parser.add_argument("--work", required=True, help="folder for the changed copies and reports")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.isfile(arguments.gds):
        print(f"faults.py: FAIL no file {arguments.gds}")
        return 1

    # The GDS against itself must pass, or a failure below proves nothing
    code, verdict, layers, seconds = run_check(arguments.gds, arguments.gds,
                                               os.path.join(arguments.work, "itself.txt"))
    print(f"itself: {verdict} [{seconds:.0f} s]")
    if code != 0 or not verdict.startswith("PASS no layer differs"):
        print("faults.py: FAIL the GDS does not pass against itself, so the faults show nothing")
        return 1

    wrong = 0
    for name, edit, expected, words in FAULTS:
        try:
            copy, change, wanted = build(arguments.gds, arguments.work, name, edit)
        except (CannotBuild, RuntimeError) as error:
            print(f"{name}: broken, cannot build the copy: {error}")
            wrong += 1
            continue
        code, verdict, layers, seconds = run_check(arguments.gds, copy, os.path.join(arguments.work, f"{name}.txt"))
        caught = code == expected and words in verdict and (wanted is None or layers == wanted)
        shown = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(layers or ()))
        if caught:
            print(f"{name}: {change}; exit {code} as required: {verdict}; layers {shown or 'none'} [{seconds:.0f} s]")
            os.remove(copy)
        else:
            required = f"exit {expected} with '{words}'"
            if wanted is not None:
                required += " and layers " + ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(wanted))
            print(f"{name}: {change}; exit {code}: {verdict}; layers {shown or 'none'}; {required} required, "
                  f"see {copy}")
            wrong += 1
    print(f"faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} cases as required)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
