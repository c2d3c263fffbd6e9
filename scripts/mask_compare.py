#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mask_compare.py
# Layer-by-layer comparison of two GDS layouts
# ----------------------------------------------------------------------

"""Compare a changed GDS layout with its reference layer by layer and pass
only when the placement and every base layer are unchanged.

The comparison runs on the hierarchy. Cells are matched by name, and the
own shapes of each cell (per layer/datatype) and its instances (cell name
and transformation) must agree. A flat layer is the top cell's own shapes
plus the shapes that the instances carry in, so equal instances and equal
cells give equal flat layers, and a layer can differ in the flat layout
only where this comparison finds a difference. The reverse errs towards
failing: a shape moved from a cell into the top cell is reported although
the flat layer is unchanged. Boxes and paths are compared as polygons, so
a shape written in another form is no difference. Properties (instance and
net names) and meta information are no mask data and are not compared.
"""

import argparse
import glob
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LISTED  = 40         # placement differences listed in full


class CannotCompare(Exception):
    pass


# ----------------------------------------------------------------------
# Layer classes
# ----------------------------------------------------------------------

# Routing metals by their layer map names. M1 also holds the cell pins and
# rails, but in this platform it is a routing layer with a mask of its own,
# so it is metal.
METALS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")

# Cuts between the routing metals
VIAS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9")

# Purposes of a metal or via that make no mask of their own
MARKERS = ("pin", "label")

# Free text of the layout, which makes no mask
TEXTS = ("TEXT",)

# Every other layer is base: well, fin, gate, dummy gate, gate cut, active,
# the selects and threshold implants, SDT, SRAM markers, the cell boundary
# and the die area. LIG and LISD are the local interconnect and V0 is its
# cut to M1, all drawn inside the standard cells here, so they are base too.
# The net and blockage purposes of a metal stay base because a metal-only
# change has no reason to write them. A layer without a name is base.

DEF_ORIENTATIONS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270",
                    "m0": "MX", "m45": "MXR90", "m90": "MY", "m135": "MYR90"}


def split_name(name):
    """Layer and purpose of a name such as 'M3 drawing', 'V2 PIN' or 'M1.LABEL'."""
    words = name.replace(".", " ").split()
    if not words:
        return "", ""
    return words[0], " ".join(words[1:]).lower() or "drawing"


def layer_class(name):
    layer, purpose = split_name(name or "")
    if layer in METALS or layer in VIAS:
        if purpose == "drawing":
            return "metal" if layer in METALS else "via"
        return purpose if purpose in MARKERS else "base"
    if layer in TEXTS and purpose == "drawing":
        return "text"
    return "base"


# ----------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------

def platform_layer_maps():
    found = sorted(glob.glob(os.path.join(PLATFORM, "**", "*.lyp"), recursive=True))
    found += sorted(glob.glob(os.path.join(PLATFORM, "**", "*.lyt"), recursive=True))
    if not found:
        raise CannotCompare(f"no .lyp or .lyt layer map under {PLATFORM}")
    return found


def read_layer_map(paths):
    """Name of each (layer, datatype). A name from an earlier file wins."""
    names = {}
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise CannotCompare(f"cannot read the layer map {path}: {error}")

        # Layer properties: <source>19/0@1</source> with <name>19 / 0 M1 drawing</name>
        for entry in root.iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names.setdefault((int(source.group(1)), int(source.group(2))), name)

        # Technology: layer_map('M1 : 19/0';'M1.PIN : 19/251';...)
        for entry in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
                names.setdefault((int(layer), int(datatype)), name)

    # The classes rest on these names, so a map without them is the wrong one
    drawn = {split_name(name) for name in names.values()}
    missing = [layer for layer in METALS + VIAS if (layer, "drawing") not in drawn]
    if missing:
        raise CannotCompare(f"the layer map ({', '.join(paths)}) names no {', '.join(missing)}")
    return names


# ----------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------

class Side:
    """One GDS file with its top cell, flat layers and flat shape counts."""

    def __init__(self, label, path, top_name):
        self.label = label
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except Exception as error:
            raise CannotCompare(f"cannot read the {label} {path}: {str(error).strip()}")

        tops = [cell.name for cell in self.layout.top_cells()]
        if top_name:
            if not self.layout.has_cell(top_name):
                raise CannotCompare(f"the {label} holds no cell {top_name}")
            self.top = self.layout.cell(top_name)
        elif len(tops) != 1:
            raise CannotCompare(f"the top cell of the {label} is ambiguous ({len(tops)} top cells: "
                                f"{', '.join(tops[:10]) or 'none'})")
        else:
            self.top = self.layout.top_cell()
        self.other_tops = [name for name in tops if name != self.top.name]

        self.pairs = {index: (info.layer, info.datatype)
                      for index in self.layout.layer_indexes()
                      for info in [self.layout.get_info(index)]}
        self.layers = self.flat_layers()
        self.counts, self.instances = self.flat_counts()

    def flat_layers(self):
        """Layer/datatype pairs that each cell holds, its children's included."""
        layers = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            found = {pair for layer, pair in self.pairs.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                found |= layers[child]
            layers[index] = found
        return layers

    def flat_counts(self):
        """Shapes per layer/datatype in the flattened top cell, and its instance count."""
        times = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            if index not in times:
                continue
            parent = times[index]
            for instance in self.layout.cell(index).each_inst():
                child = instance.cell_index
                times[child] = times.get(child, 0) + parent * instance.size()

        counts = dict.fromkeys(self.pairs.values(), 0)
        for index, factor in times.items():
            cell = self.layout.cell(index)
            for layer, pair in self.pairs.items():
                counts[pair] += factor * cell.shapes(layer).size()
        return counts, sum(times.values()) - 1

    def cell_name(self, index):
        return self.layout.cell(index).name


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

class Differences:
    def __init__(self):
        self.cell = None
        self.layer = None
        self.shapes = {}          # cell name: layer/datatype pairs whose own shapes differ
        self.instances = []       # (side, parent cell, instance array)
        self.missing_layers = []  # (side, layer/datatype)


def compare(reference, changed):
    found = Differences()
    diff = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        found.cell = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        found.layer = (info.layer, info.datatype)

    def shapes_differ():
        found.shapes.setdefault(found.cell, set()).add(found.layer)

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{kind}_differences")(shapes_differ)
    # The instance arrays handed over are valid only during the call, so copies are kept
    diff.on_instance_in_a_only(lambda array, prop_id: found.instances.append((reference, found.cell, array.dup())))
    diff.on_instance_in_b_only(lambda array, prop_id: found.instances.append((changed, found.cell, array.dup())))
    diff.on_layer_in_a_only(lambda info: found.missing_layers.append((reference, (info.layer, info.datatype))))
    diff.on_layer_in_b_only(lambda info: found.missing_layers.append((changed, (info.layer, info.datatype))))

    # Layers missing on one side are compared as empty, so their shapes are
    # reported like any other
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
    same = diff.compare(reference.top, changed.top, flags)

    located = found.shapes or found.instances or found.missing_layers
    if same and located:
        raise CannotCompare("the comparison reports equal layouts but found differences")
    if not same and not located:
        raise CannotCompare("the comparison reports a difference that it did not locate")
    return found


def placement(side, array):
    """Cell, orientation and place (um) of an instance array."""
    trans = array.cplx_trans if array.is_complex() else array.trans
    code = str(trans).split()[0]
    orientation = DEF_ORIENTATIONS.get(code, code) if not array.is_complex() else str(trans)
    x, y = (value * side.layout.dbu for value in (array.trans.disp.x, array.trans.disp.y))
    place = f"({x:.4f}, {y:.4f})"
    if array.is_regular_array():
        place += f" array {array.na} x {array.nb}"
    return side.cell_name(array.cell_index), orientation, place


def judge(reference, changed, found, classes):
    """Differing layer/datatype pairs and the placements found on one side only."""
    differing = set()
    for layers in found.shapes.values():
        differing |= layers

    # A cell with only metal, via, pin, label or text shapes is a via of the
    # router. Any other instance is a placement, an empty macro abstract too.
    placements = []
    for side, parent, array in found.instances:
        layers = side.layers[array.cell_index]
        differing |= layers
        if not layers or any(classes(pair) == "base" for pair in layers):
            placements.append((side.label, parent) + placement(side, array))

    for side, pair in found.missing_layers:
        if side.counts.get(pair):
            differing.add(pair)

    # Flat counts can only differ where the comparison found a difference
    for pair in set(reference.counts) | set(changed.counts):
        if reference.counts.get(pair, 0) != changed.counts.get(pair, 0):
            differing.add(pair)

    return differing, placements


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def layer_title(pair, names):
    return f"{pair[0]}/{pair[1]} {names.get(pair, '(unnamed)')}"


def write_report(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(arguments, lines):
    maps = arguments.layer_map or platform_layer_maps()
    names = read_layer_map(maps)

    def classes(pair):
        return layer_class(names.get(pair))

    reference = Side("reference", arguments.reference, arguments.top)
    changed = Side("changed layout", arguments.changed, arguments.top)
    if reference.layout.dbu != changed.layout.dbu:
        raise CannotCompare(f"database units differ ({reference.layout.dbu} and {changed.layout.dbu} um)")

    found = compare(reference, changed)
    differing, placements = judge(reference, changed, found, classes)

    # Files
    lines += [f"Reference   {reference.path}", f"Changed     {changed.path}", f"Layer map   {', '.join(maps)}", ""]
    lines.append("The top cells below are compared cell by cell on the hierarchy, with boxes and paths as polygons.")
    lines.append("Properties (instance and net names), meta information and time stamps are not compared.")
    lines.append("")
    lines.append(f"{'':12}{'top cell':20}{'cells':>8}{'instances':>12}")
    for side in (reference, changed):
        lines.append(f"{side.label.split()[0]:12}{side.top.name:20}{side.layout.cells():>8}{side.instances:>12}")
    if reference.top.name != changed.top.name:
        lines.append(f"The top cells have different names ({reference.top.name} and {changed.top.name}).")
    for side in (reference, changed):
        if side.other_tops:
            lines.append(f"Other top cells of the {side.label}, not compared: {', '.join(side.other_tops)}")
    empty = sorted({side.cell_name(index) for side in (reference, changed)
                    for index, layers in side.layers.items() if not layers and index != side.top.cell_index()})
    if empty:
        lines.append(f"Cells without shapes, compared by placement only: {', '.join(empty)}")
    lines.append("")

    # Layer table
    pairs = sorted(set(reference.counts) | set(changed.counts))
    lines.append(f"{'layer':10}{'name':18}{'class':8}{'reference':>12}{'changed':>12}  differs")
    for pair in pairs:
        lines.append(f"{pair[0]:>3}/{pair[1]:<6}{names.get(pair, '-'):18}{classes(pair):8}"
                     f"{reference.counts.get(pair, 0):>12}{changed.counts.get(pair, 0):>12}  "
                     f"{'yes' if pair in differing else 'no'}")
    lines.append("")

    # Placements and cells
    lines.append(f"Placement differences: {len(placements)}")
    for label, parent, cell, orientation, place in placements[:LISTED]:
        lines.append(f"  {label.split()[0]:10} only  {cell:28} {orientation:6} {place} in {parent}")
    if len(placements) > LISTED:
        lines.append(f"  and {len(placements) - LISTED} more")
    own = sorted((cell, layers) for cell, layers in found.shapes.items() if cell != reference.top.name)
    lines.append(f"Cells whose own shapes differ: {len(own)}")
    for cell, layers in own:
        lines.append(f"  {cell}: {', '.join(layer_title(pair, names) for pair in sorted(layers))}")
    lines.append("")

    listed = ", ".join(layer_title(pair, names) for pair in sorted(differing)) or "none"
    lines.append(f"Differing layers: {listed}")

    # Pins, labels and text make no mask of their own
    masks = []
    for pair in sorted(differing):
        layer, purpose = split_name(names.get(pair, ""))
        if classes(pair) in ("metal", "via", "base") and purpose == "drawing" and layer not in masks:
            masks.append(layer)
    unnamed = [pair for pair in sorted(differing) if pair not in names]
    masks += [f"{pair[0]}/{pair[1]}" for pair in unnamed]
    lines.append(f"Differing masks: {', '.join(masks) or 'none'}")
    base = sorted(pair for pair in differing if classes(pair) == "base")
    problems = []
    if base:
        problems.append(f"base layers differ: {', '.join(layer_title(pair, names) for pair in base)}")
    if placements:
        only = [sum(1 for entry in placements if entry[0] == side.label) for side in (reference, changed)]
        problems.append(f"cell placements differ ({only[0]} only in the reference, {only[1]} only in the changed layout)")
    if problems:
        return "FAIL " + "; ".join(problems)
    if differing:
        return "PASS only metal, via, pin, label and text layers differ"
    return "PASS no layer differs"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the metal-only change")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--top", help="top cell name where a file holds more than one top cell")
    parser.add_argument("--layer-map", action="append",
                        help="KLayout .lyp or .lyt file (default: those of the platform)")
    arguments = parser.parse_args()

    start = time.time()
    lines = ["Mask comparison", ""]
    try:
        verdict = run(arguments, lines)
    except CannotCompare as error:
        verdict = f"FAIL {error}"
    except Exception as error:
        traceback.print_exc()
        verdict = f"FAIL the comparison stopped: {type(error).__name__} {error}"
    lines.append(f"Run time: {time.time() - start:.1f} s")
    lines.append(verdict)

    try:
        write_report(arguments.report, lines)
    except OSError as error:
        print(f"mask_compare.py: FAIL cannot write {arguments.report}: {error}")
        return 1
    for line in lines:
        if line.startswith(("Differing layers:", "Differing masks:")):
            print(line)
    print(f"mask_compare.py: {verdict} ({time.time() - start:.0f} s)")
    return 0 if verdict.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
