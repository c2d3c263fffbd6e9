#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_pictures.py
# Generates the unit and density pictures of a DEF
# ----------------------------------------------------------------------
"""Draw two pictures of a placed or routed DEF with KLayout's Python
module: the standard cells coloured by unit with the macros, signal pins
and supply mesh, and the placement density in square bins.

Given the DEF that a metal-only change started from, the unit picture
also shows the change: the wires of the new and rerouted nets and rings
around the spare cells in use. A second unit picture can show a window of
the die in detail.

Every picture is a generated file. Each carries a PNG text chunk and a
footer that name this script and the DEF that it read.
"""

import argparse
import collections
import hashlib
import math
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

# ----------------------------------------------------------------------
# Units and cell classes
# ----------------------------------------------------------------------

# Key, legend text, colour and the name prefixes of the unit's cells
UNITS = [
    ("ingest",     "ingest",            "#1f77b4", ("u_ingest.",)),
    ("basis",      "basis generator",   "#ff7f0e", ("u_basis.",)),
    ("lane0",      "lane 0",            "#2ca02c", ("g_lane[0].",)),
    ("lane1",      "lane 1",            "#17becf", ("g_lane[1].",)),
    ("qform",      "quadratic form",    "#d62728", ("u_qform.",)),
    ("reciprocal", "reciprocal",        "#9467bd", ("u_reciprocal.",)),
    ("readout",    "readout",           "#8c564b", ("u_readout.",)),
    ("sequencer",  "sequencer",         "#e377c2", ("u_sequencer.",)),
    ("files",      "register files",    "#bcbd22", ("u_k_file.", "u_g_file.", "u_u_file.")),
]

# Cells that keep no unit: key, legend text, colour
NEUTRAL = [
    ("clock",  "clock tree buffers",      "#303030"),
    ("buffer", "repair, port buffers",    "#a0a0a0"),
    ("top",    "top level and ties",      "#e0cfa8"),
    ("spare",  "spare cells",             "#ff00ff"),
]

CLOCK_BUFFER  = re.compile(r"^clkbuf_")
REPAIR_BUFFER = re.compile(r"^(hold|rebuffer|input|output|load_slew|scan_out_buffer_)\d+")
TOP_LEVEL     = re.compile(r"^(reset_stage|u_(cap|p)\d*\.|u_coef\.|u_regressor\.)")
PHYSICAL      = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")
TAP           = re.compile(r"^TAPCELL_ASAP7")

# Flop pins that carry the clock or the scan chain, not the unit's data
SKIPPED_PINS  = {"CLK", "SE", "SI"}
FANOUT_LIMIT  = 32

def sram_note(design):
    """The legend's line on the SRAM labels, by the banks that the layout holds."""
    found = {"CAP": set(), "P": set()}
    for name, component in design.components.items():
        if not component.master.startswith("fakeram"):
            continue
        for (pattern, _), kind in zip(MACRO_LABELS[:2], found):
            match = pattern.match(name)
            if match:
                found[kind].add(int(match.group(1)))

    def span(kind):
        numbers = sorted(found[kind])
        if len(numbers) == 2:
            return f"{kind}{numbers[0]} and {kind}{numbers[1]}"
        return f"{kind}{numbers[0]} to {kind}{numbers[-1]}" if numbers else f"no {kind}"

    return f"SRAM macros: {span('CAP')} capture banks, {span('P')} P banks, REGR regressor, COEF coefficients."


MACRO_LABELS = [
    (re.compile(r"^u_cap(\d+)\."), "CAP{}"),
    (re.compile(r"^u_p(?:\.u_p)?(\d+)\."), "P{}"),
    (re.compile(r"^u_regressor\."), "REGR"),
    (re.compile(r"^u_coef\."), "COEF"),
]

# Key, port name pattern, label, colour
PIN_GROUPS = [
    ("s_axis", re.compile(r"^s_axis_"), "s_axis_", "#08306b"),
    ("m_axis", re.compile(r"^m_axis_"), "m_axis_", "#67000d"),
    ("clock",  re.compile(r"^(clk|rst_n|scan_en)$"), "clk, rst_n, scan_en", "#000000"),
    ("scan",   re.compile(r"^scan_(in|out)\["), "scan_in, scan_out", "#54278f"),
]

# Density steps, light to dark
DENSITY_COLOURS = ["#ffffe5", "#fff7bc", "#fee391", "#fec44f", "#fe9929",
                   "#ec7014", "#cc4c02", "#993404", "#662506", "#3b1502"]
MIN_FREE_SHARE = 0.25

# Changed nets and used spare cells, drawn with a dark halo over any unit
NEW_NET_COLOUR      = "#ffe600"
REROUTED_NET_COLOUR = "#ff9d00"
SPARE_RING_COLOUR   = "#ffe600"
HALO_COLOUR         = "#000000"
WIRE_PIXELS         = 3
HALO_PIXELS         = 7
RING_PIXELS         = 12
TEXT_PIXELS         = 16

TIE_CELL      = re.compile(r"^TIE(HI|LO)")
ROUTING_START = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}

# ----------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------


class Library:
    def __init__(self, paths):
        self.sizes = {}
        self.outputs = collections.defaultdict(set)
        self.blocks = set()
        self.sites = {}
        self.widths = {}
        for path in paths:
            macro = pin = site = layer = None
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif words[0] == "SITE" and not macro:
                        site = words[1]
                    elif words[0] == "SIZE" and site:
                        self.sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                        self.blocks.add(macro)
                    elif words[0] == "PIN" and macro:
                        pin = words[1]
                    elif words[0] == "SIZE" and macro:
                        self.sizes[macro] = (float(words[1]), float(words[3]))
                    elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                        self.outputs[macro].add(pin)
                    elif words[0] == "LAYER" and not macro and len(words) == 2:
                        layer = words[1]
                    elif words[0] == "WIDTH" and layer and len(words) > 2 and words[2] == ";":
                        self.widths.setdefault(layer, float(words[1]))
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                        elif words[1] == layer:
                            layer = None

    def box(self, component):
        if component.master not in self.sizes:
            sys.exit(f"layout_pictures.py: no LEF size for {component.master}")
        width, height = self.sizes[component.master]
        if component.orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x, component.y, component.x + width, component.y + height)


Component = collections.namedtuple("Component", "master x y orientation")


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = None
        self.components = {}
        self.pins = {}
        self.stripes = []
        self.nets = []
        self.rows = []
        self.read(path)
        if self.die is None or not self.components:
            sys.exit(f"layout_pictures.py: no die area or components in {path}")

    def read(self, path):
        section = None
        pending = ""
        net = pin = None
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
        number = re.compile(r"-?\d+")

        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue

                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "ROW":
                        self.rows.append((words[2], int(words[3]) / self.dbu, int(words[4]) / self.dbu,
                                          int(words[7]), int(words[9]), int(words[11]) / self.dbu))
                    elif words[0] == "DIEAREA":
                        self.die = [int(v) / self.dbu for v in number.findall(line)[:4]]
                    elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue

                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None

                elif section == "COMPONENTS":
                    pending += line
                    if ";" not in line:
                        continue
                    fields = pending.split()
                    pending = ""
                    placed = [i for i, word in enumerate(fields) if word in ("PLACED", "FIXED")]
                    if placed:
                        at = placed[0]
                        self.components[fields[1].replace("\\", "")] = Component(
                            fields[2], int(fields[at + 2]) / self.dbu, int(fields[at + 3]) / self.dbu,
                            fields[at + 5])

                elif section == "PINS":
                    if words[0] == "-":
                        pin = {"box": None, "at": None}
                        self.pins[words[1]] = pin
                    elif words[:2] == ["+", "LAYER"] and pin["box"] is None:
                        pin["box"] = [int(v) / self.dbu for v in number.findall(line)[:4]]
                    elif "PLACED" in words or "FIXED" in words:
                        values = number.findall(line)
                        pin["at"] = (int(values[0]) / self.dbu, int(values[1]) / self.dbu)

                elif section == "SPECIALNETS":
                    if "STRIPE" not in words:
                        continue
                    for layer in ("M8", "M9"):
                        if layer in words:
                            width = int(words[words.index(layer) + 1]) / self.dbu
                            ends = point.findall(line)
                            if len(ends) == 2:
                                (x0, y0), (x1, y1) = ends
                                x1 = x0 if x1 == "*" else x1
                                y1 = y0 if y1 == "*" else y1
                                self.stripes.append((layer, width, int(x0) / self.dbu, int(y0) / self.dbu,
                                                     int(x1) / self.dbu, int(y1) / self.dbu))

                # The connections of a net come before its first '+'
                elif section == "NETS":
                    if words[0] == "-":
                        head, _, rest = line.partition(" + ")
                        net = {"pins": connection.findall(head), "clock": "USE CLOCK" in rest,
                               "open": not rest and ";" not in line}
                        self.nets.append(net)
                    elif net is not None:
                        if net["open"] and words[0] == "(":
                            net["pins"].extend(connection.findall(line))
                        else:
                            net["open"] = False
                            if "USE" in words and "CLOCK" in words:
                                net["clock"] = True


# ----------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------


def named_class(name):
    if name.startswith("spare_"):
        return "spare"
    for key, _, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return key
    if CLOCK_BUFFER.match(name):
        return "clock"
    if REPAIR_BUFFER.match(name):
        return "buffer"
    if TOP_LEVEL.match(name):
        return "top"
    return None


def spread(links, carried, how, label, passable):
    """Give each cell reached from the carried ones the majority unit of
    the cells that reach it first."""
    frontier = list(carried)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in links.get(cell, ()):
                if other not in carried and passable(other):
                    votes[other][carried[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            carried[cell] = counter.most_common(1)[0][0]
            how[cell] = label
            frontier.append(cell)


def assign_units(design, library):
    """Class of each placed logic cell and the way that it was found.

    Only registers and a few other cells keep their unit's name after
    synthesis. Every other logic cell takes the unit of the cells that its
    output reaches through logic and buffers, by majority at the first
    level that reaches a unit. A cell that reaches none takes the
    majority unit of the cells beside it in the netlist.
    """
    cells = {name: component for name, component in design.components.items()
             if not PHYSICAL.match(component.master) and not TAP.match(component.master)
             and component.master not in library.blocks}
    classes = {name: named_class(name) for name in cells}
    missing = [text for key, text, _, _ in UNITS if key not in classes.values()]
    if missing:
        sys.exit(f"layout_pictures.py: no cell named for {', '.join(missing)} in {design.path}")

    drivers_of = collections.defaultdict(set)
    beside = collections.defaultdict(set)
    for net in design.nets:
        if net["clock"]:
            continue
        members = [(name.replace("\\", ""), pin) for name, pin in net["pins"]]
        members = [(name, pin) for name, pin in members if name in cells and pin not in SKIPPED_PINS]
        if len(members) < 2 or len(members) > FANOUT_LIMIT + 1:
            continue
        drivers = {name for name, pin in members if pin in library.outputs[cells[name].master]}
        for name, pin in members:
            if name not in drivers:
                drivers_of[name].update(drivers)
            beside[name].update(other for other, _ in members if other != name)

    # Buffers pass a unit on but are drawn in their own neutral colour. So
    # do spare cells, which keep the drivers of a change's spare cells in
    # the unit that the change feeds.
    carried = {name: cls for name, cls in classes.items()
               if cls and cls not in ("clock", "buffer", "top", "spare")}
    how = {name: "name" for name in carried}
    def passable(name):
        return classes[name] in (None, "clock", "buffer", "spare")

    spread(drivers_of, carried, how, "fanout", passable)
    spread(beside, carried, how, "neighbours", passable)

    for name in cells:
        if classes[name] is None:
            classes[name] = carried.get(name, "top")
            how.setdefault(name, "none")
        else:
            how[name] = "name"
    return cells, classes, how


def core_box(design, library):
    """Box around the placement rows, or the die where there are none."""
    if not design.rows:
        return design.die
    boxes = []
    for site, x, y, count, _, step in design.rows:
        if site not in library.sites:
            sys.exit(f"layout_pictures.py: no LEF size for site {site}")
        width, height = library.sites[site]
        boxes.append((x, y, x + (count - 1) * step + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    return name


# ----------------------------------------------------------------------
# Nets changed from a base layout
# ----------------------------------------------------------------------


def net_texts(path):
    """Name and text of each net in the NETS section of a DEF."""
    name = None
    lines = []
    section = "before"
    with open(path) as source:
        for line in source:
            if section == "before":
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END NETS"):
                section = "after"
                break
            words = line.split(None, 2)
            if words and words[0] == "-":
                if name:
                    yield name, "".join(lines)
                name = words[1]
                lines = []
            lines.append(line)
    if section != "after":
        sys.exit(f"layout_pictures.py: no complete NETS section in {path}")
    if name:
        yield name, "".join(lines)


def wiring(name, text, library, dbu):
    """Wire segments of a net's routing as (layer, start, end, width),
    each point with its extension, and its patches as (layer, box), with
    the centre line length in um. Vias are left out."""
    tokens = re.findall(r"[()]|[^\s()]+", text)
    segments = []
    patches = []
    length = 0.0
    layer = last = None
    index = 0
    if not any(token in ROUTING_START for token in tokens):
        return segments, patches, length
    while tokens[index] not in ROUTING_START:
        index += 1
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTING_START:
            layer = tokens[index + 1]
            if layer not in library.widths:
                sys.exit(f"layout_pictures.py: no LEF width for layer {layer} of net {name}; "
                         "give the technology LEF with --lef")
            last = None
            index += 2
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) / dbu for value in tokens[index + 2:index + 6])
            if last is None:
                sys.exit(f"layout_pictures.py: patch without a point in net {name}")
            patches.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if layer is None or len(values) not in (2, 3):
                sys.exit(f"layout_pictures.py: cannot read the routing of net {name}")
            x = last[0] if values[0] == "*" else int(values[0]) / dbu
            y = last[1] if values[1] == "*" else int(values[1]) / dbu
            width = library.widths[layer]
            extension = int(values[2]) / dbu if len(values) == 3 else width / 2
            point = (x, y, extension)
            if last is not None and tokens[index - 1] != "VIRTUAL":
                segments.append((layer, last, point, width))
                length += math.hypot(x - last[0], y - last[1])
            last = point
            index = close + 1
        elif token in ("+", ";"):
            layer = last = None
            index += 1
            while index < len(tokens) and tokens[index] not in ROUTING_START:
                index += 1
        else:
            index += 1
    return segments, patches, length


class Change:
    """Nets that are new in a DEF or differ from the base DEF in their
    connections or wiring, and the spare cells whose outputs drive a net."""

    def __init__(self, design, library, base_path):
        base = {name: hashlib.sha1(text.encode()).digest() for name, text in net_texts(base_path)}
        self.new = {}
        self.rerouted = {}
        kept = set()
        for name, text in net_texts(design.path):
            kept.add(name)
            if name not in base:
                self.new[name] = wiring(name, text, library, design.dbu)
            elif hashlib.sha1(text.encode()).digest() != base[name]:
                self.rerouted[name] = wiring(name, text, library, design.dbu)
        self.removed = sorted(set(base) - kept)

        # The tie cells of the spare groups drive their tie nets in every layout
        self.spares = set()
        for net in design.nets:
            if len(net["pins"]) < 2:
                continue
            for name, pin in net["pins"]:
                name = name.replace("\\", "")
                component = design.components.get(name)
                if (name.startswith("spare_") and component and not TIE_CELL.match(component.master)
                        and pin in library.outputs[component.master]):
                    self.spares.add(name)

    @staticmethod
    def length(nets):
        return sum(length for _, _, length in nets.values())


# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------


class Canvas:
    """Shapes on styled layers, rendered by KLayout's layout view. Layers
    made later are drawn over earlier ones. While a clip box is set,
    shapes are cut to it and texts outside it are dropped."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.clip = None

    def layer(self, fill, frame=None, pattern=0, width=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, pattern, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        box = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if self.clip is not None:
            box &= self.clip
            if box.empty() or box.area() == 0:
                return
        self.top.shapes(layer).insert(box)

    def polygon(self, layer, polygon):
        if self.clip is None:
            self.top.shapes(layer).insert(polygon)
            return
        shape = db.Region(polygon.to_itype(self.layout.dbu))
        shape.merged_semantics = False
        for piece in (shape & db.Region(self.clip.to_itype(self.layout.dbu))).each():
            self.top.shapes(layer).insert(piece.to_dtype(self.layout.dbu))

    def path(self, layer, start, end, width):
        wire = db.DPath([db.DPoint(start[0], start[1]), db.DPoint(end[0], end[1])], width, start[2], end[2])
        self.polygon(layer, wire.polygon())

    def ring(self, layer, x, y, radius):
        self.polygon(layer, db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 48))

    def frame(self, layer, x0, y0, x1, y1, width):
        for box in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                    (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.box(layer, *box)

    def text(self, layer, string, x, y, height, anchor="left", rotate=False):
        if self.clip is not None and not self.clip.contains(db.DPoint(x, y)):
            return
        align = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                 "right": db.HAlign.HAlignRight}[anchor]
        rotation = db.DTrans.R90 if rotate else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)), height, -1)
        text.halign = align
        text.valign = db.VAlign.VAlignBottom
        self.top.shapes(layer).insert(text)

    def render(self, path, box, pixels_wide, comment):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("drawing-workers", "1")
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for layer, fill, frame, pattern, width in self.styles:
            info = self.layout.get_info(layer)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        pixels_high = round(pixels_wide * box.height() / box.width())
        view.save_image_with_options(path, pixels_wide, pixels_high, 0, 1, 0, box, False)
        add_text_chunk(path, comment)
        return pixels_high


# The chunk goes right after IHDR, which is 8 + 25 bytes into the file
def add_text_chunk(path, comment):
    with open(path, "rb") as picture:
        data = picture.read()
    if data[12:16] != b"IHDR":
        sys.exit(f"layout_pictures.py: {path} is not a PNG")
    text = b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    with open(path, "wb") as picture:
        picture.write(data[:33] + chunk + data[33:])


def draw_macros(canvas, design, library, fill, frame, text_height):
    body = canvas.layer(fill)
    edge = canvas.layer(frame)
    names = canvas.layer(frame)
    boxes = []
    for name, component in sorted(design.components.items()):
        if component.master not in library.blocks:
            continue
        box = library.box(component)
        boxes.append(box)
        canvas.box(body, *box)
        canvas.frame(edge, *box, 0.5)
        x0, y0, x1, y1 = box
        canvas.text(names, macro_label(name), (x0 + x1) / 2, (y0 + y1) / 2 - text_height / 2,
                    text_height, "centre")
    return edge, body, boxes


def pin_edges(points, die):
    x0, y0, x1, y1 = die
    edges = collections.defaultdict(list)
    for x, y in points:
        if x <= x0 + 0.1:
            edges["west"].append((x, y))
        elif x >= x1 - 0.1:
            edges["east"].append((x, y))
        elif y <= y0 + 0.1:
            edges["south"].append((x, y))
        else:
            edges["north"].append((x, y))
    return edges


# Pins along one edge, split where neighbours stand more than a gap apart
def clusters(points, edge, gap):
    along = (lambda point: point[1]) if edge in ("west", "east") else (lambda point: point[0])
    ordered = sorted(points, key=along)
    groups = [[ordered[0]]]
    for previous, point in zip(ordered, ordered[1:]):
        if along(point) - along(previous) > gap:
            groups.append([])
        groups[-1].append(point)
    return groups


def footer(canvas, design, x, y, height, script):
    layer = canvas.layer("#606060")
    canvas.text(layer, f"Generated by {script} from {os.path.basename(design.path)}", x, y, height)


def draw_change(canvas, design, library, change, scale):
    """Wires of the changed nets and rings around the used spare cells,
    over everything drawn before. The wires keep their layer width and
    are widened on screen by the frame of their style."""
    wire_halo = canvas.layer(HALO_COLOUR, width=HALO_PIXELS)
    rerouted = canvas.layer(REROUTED_NET_COLOUR, width=WIRE_PIXELS)
    new = canvas.layer(NEW_NET_COLOUR, width=WIRE_PIXELS)
    for layer, nets in ((rerouted, change.rerouted), (new, change.new)):
        for name in sorted(nets):
            segments, patches, _ = nets[name]
            for _, start, end, width in segments:
                canvas.path(wire_halo, start, end, width)
                canvas.path(layer, start, end, width)
            for _, box in patches:
                canvas.box(wire_halo, *box)
                canvas.box(layer, *box)

    ring_halo = canvas.layer(HALO_COLOUR, pattern=1, width=HALO_PIXELS)
    ring = canvas.layer(SPARE_RING_COLOUR, pattern=1, width=WIRE_PIXELS)
    for name in sorted(change.spares):
        x0, y0, x1, y1 = library.box(design.components[name])
        canvas.ring(ring_halo, (x0 + x1) / 2, (y0 + y1) / 2, RING_PIXELS * scale)
        canvas.ring(ring, (x0 + x1) / 2, (y0 + y1) / 2, RING_PIXELS * scale)
    return {"new": ("wire", wire_halo, new), "rerouted": ("wire", wire_halo, rerouted),
            "spare": ("ring", ring_halo, ring)}


def change_entries(change, symbols, base):
    rerouted = f"rerouted {base} nets" if base else "rerouted nets"
    return [
        (symbols["spare"], f"spare cells used ({len(change.spares)})"),
        (symbols["new"], f"new nets ({len(change.new)}, {Change.length(change.new):,.0f} um)"),
        (symbols["rerouted"], f"{rerouted} ({len(change.rerouted)}, {Change.length(change.rerouted):,.0f} um)"),
    ]


def legend(canvas, entries, extra, x0, top, column_width, text_height, label_layer, macro_style):
    """Entries in three columns and the extra ones in a row below them.
    Returns the number of rows."""
    per_column = (len(entries) + 2) // 3
    row = text_height * 1.7
    places = [(x0 + (index // per_column) * column_width, top - (index % per_column) * row)
              for index in range(len(entries))]

    # The extra row is set by the estimated text widths, not in columns
    x = x0
    for _, text in extra:
        places.append((x, top - per_column * row))
        x += (2.2 + 0.85 * len(text) + 1.5) * text_height

    macro_body, macro_edge, edge_width = macro_style
    for (x, y), (layer, text) in zip(places, entries + extra):
        if layer is None:
            canvas.box(macro_body, x, y, x + 1.6 * text_height, y + text_height)
            canvas.frame(macro_edge, x, y, x + 1.6 * text_height, y + text_height, edge_width)
        elif isinstance(layer, tuple):
            legend_symbol(canvas, layer, x, y, text_height)
        else:
            canvas.box(layer, x, y, x + 1.6 * text_height, y + text_height)
        canvas.text(label_layer, text, x + 2.2 * text_height, y, text_height)
    return per_column + (1 if extra else 0)


def legend_symbol(canvas, symbol, x, y, text_height):
    kind, halo, core = symbol
    for layer in (halo, core):
        if kind == "wire":
            canvas.box(layer, x, y + 0.45 * text_height, x + 1.6 * text_height, y + 0.55 * text_height)
        else:
            canvas.ring(layer, x + 0.8 * text_height, y + 0.5 * text_height, 0.4 * text_height)


# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------


def unit_picture(design, library, path, pixels_wide, script, change=None, base=""):
    cells, classes, how = assign_units(design, library)
    die_x0, die_y0, die_x1, die_y1 = design.die
    canvas = Canvas()
    text_height = 3.2

    # Die, supply mesh and cells
    background = canvas.layer("#f4f4f4")
    canvas.box(background, *design.die)
    mesh = canvas.layer("#c5d3e2")
    for layer, width, x0, y0, x1, y1 in design.stripes:
        if width < 0.3:
            continue
        if layer == "M9":
            canvas.box(mesh, x0 - width / 2, y0, x1 + width / 2, y1)
        else:
            canvas.box(mesh, x0, y0 - width / 2, x1, y1 + width / 2)

    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({key: colour for key, _, colour in NEUTRAL})
    layers = {key: canvas.layer(colour) for key, colour in colours.items()}
    area = collections.Counter()
    count = collections.Counter()
    for name, component in cells.items():
        box = library.box(component)
        canvas.box(layers[classes[name]], *box)
        area[classes[name]] += (box[2] - box[0]) * (box[3] - box[1])
        count[classes[name]] += 1

    canvas.frame(canvas.layer("#000000"), *design.die, 0.3)
    macro_edge, macro_body, _ = draw_macros(canvas, design, library, "#ffffff", "#202020", text_height * 1.2)

    # Signal pins outside the die edge, by group
    length = 2.0
    margin = length + text_height + 3.0
    label_layer = canvas.layer("#000000")
    for key, pattern, label, colour in PIN_GROUPS:
        points = [pin["at"] for name, pin in design.pins.items() if pattern.match(name) and pin["at"]]
        if not points:
            sys.exit(f"layout_pictures.py: no pins match {pattern.pattern}")
        layer = canvas.layer(colour)
        for edge, members in pin_edges(points, design.die).items():
            for cluster in clusters(members, edge, 10.0):
                for x, y in cluster:
                    if edge == "west":
                        canvas.box(layer, die_x0 - length, y - 0.15, die_x0, y + 0.15)
                    elif edge == "east":
                        canvas.box(layer, die_x1, y - 0.15, die_x1 + length, y + 0.15)
                    else:
                        canvas.box(layer, x - 0.15, die_y0 - length, x + 0.15, die_y0)
                along = [y if edge in ("west", "east") else x for x, y in cluster]
                middle = (min(along) + max(along)) / 2
                text = f"{label} ({len(cluster)})"
                if edge == "west":
                    canvas.text(layer, text, die_x0 - length - 1.0, middle, text_height, "centre", rotate=True)
                elif edge == "east":
                    canvas.text(layer, text, die_x1 + length + 1.0 + text_height, middle, text_height,
                                "centre", rotate=True)
                else:
                    # The clock group's label sits a line lower, clear of the scan labels beside it
                    drop = 1.2 * text_height if key == "clock" else 0.0
                    canvas.text(layer, text, middle, die_y0 - length - 1.0 - text_height - drop, text_height,
                                "centre")

    # Legend in three columns below the die, the change in a row of its own
    entries = [(layers[key], f"{text} ({count[key]:,})") for key, text, _, _ in UNITS]
    entries += [(layers[key], f"{text} ({count[key]:,})") for key, text, _ in NEUTRAL]
    entries += [(None, "SRAM macro"), (mesh, "M8, M9 supply mesh")]
    extra = []
    if change:
        scale = (die_x1 - die_x0 + 2 * margin) / pixels_wide
        extra = change_entries(change, draw_change(canvas, design, library, change, scale), base)
    column_width = (die_x1 - die_x0 + 2 * length) / 3
    top = die_y0 - length - 2.0 - 3.2 * text_height - 4.0
    row = text_height * 1.7
    rows = legend(canvas, entries, extra, die_x0 - length, top, column_width, text_height, label_layer,
                  (macro_body, macro_edge, 0.5))

    notes = [
        "Registers are coloured by their unit's name. Other logic takes the unit of the cells that it feeds.",
        "Clock tree, repair and port buffers have no unit and are grey. Spare cells are magenta.",
        "Cell and pin counts are in brackets.",
        sram_note(design),
    ]
    if change:
        notes[2] = "Cell, pin and net counts and wire lengths are in brackets. Changed wires are widened."
    y = top - rows * row - 1.0
    for note in notes:
        canvas.text(label_layer, note, die_x0 - length, y, text_height * 0.85)
        y -= text_height * 1.4
    footer(canvas, design, die_x0 - length, y - 1.0, text_height * 0.85, script)

    title = "DPD coefficient estimator, placed cells by unit"
    if change:
        title += f", changes since {base or 'the base layout'}"
    canvas.text(label_layer, title, die_x0 - length, die_y1 + 2.5, text_height * 1.3)

    frame = db.DBox(die_x0 - margin, y - 3.0 - text_height, die_x1 + margin,
                    die_y1 + 5.0 + text_height * 1.3)
    canvas.render(path, frame, pixels_wide, f"Generated by {script} from {os.path.basename(design.path)}")

    found = collections.Counter(how[name] for name in cells)
    return count, area, found, classes, cells


# ----------------------------------------------------------------------
# Window of the unit picture
# ----------------------------------------------------------------------


def group_labels(canvas, design, library, change, scale, text_height):
    """Name each spare group in use beside its rings, on the side that
    covers the fewest changed wires."""
    wires = [(min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
             for nets in (change.new, change.rerouted) for segments, _, _ in nets.values()
             for _, start, end, _ in segments]
    groups = collections.defaultdict(list)
    for name in change.spares:
        groups[name.split("_")[1]].append(library.box(design.components[name]))

    backing = canvas.layer("#ffffff", "#000000")
    names = canvas.layer("#000000")
    pad = HALO_PIXELS * scale
    for group, boxes in sorted(groups.items()):
        reach = RING_PIXELS * scale + pad
        gx0 = min(box[0] for box in boxes) - reach
        gy0 = min(box[1] for box in boxes) - reach
        gx1 = max(box[2] for box in boxes) + reach
        gy1 = max(box[3] for box in boxes) + reach
        width = 0.85 * text_height * len(group) + 2 * pad
        height = text_height + 2 * pad
        middle_x = (gx0 + gx1 - width) / 2
        middle_y = (gy0 + gy1 - height) / 2
        sides = [(middle_x, gy1), (gx1, middle_y), (middle_x, gy0 - height), (gx0 - width, middle_y),
                 (gx1, gy1), (gx0 - width, gy1), (gx1, gy0 - height), (gx0 - width, gy0 - height)]
        def covered(corner):
            x, y = corner
            return sum(1 for wx0, wy0, wx1, wy1 in wires
                       if wx1 + pad > x and wx0 - pad < x + width and wy1 + pad > y and wy0 - pad < y + height)
        x, y = min(sides, key=covered)
        canvas.box(backing, x, y, x + width, y + height)
        canvas.text(names, group, x + pad, y + pad, text_height)


def zoom_picture(design, library, cells, classes, change, window, path, pixels_wide, script, base=""):
    x0, y0, x1, y1 = window
    scale = (x1 - x0) / (pixels_wide - 2 * TEXT_PIXELS)
    text_height = TEXT_PIXELS * scale
    canvas = Canvas()
    canvas.clip = db.DBox(x0, y0, x1, y1)

    # Die, supply mesh, cells and macros inside the window
    background = canvas.layer("#f4f4f4")
    canvas.box(background, *design.die)
    mesh = canvas.layer("#c5d3e2")
    for layer, width, sx0, sy0, sx1, sy1 in design.stripes:
        if width < 0.3:
            continue
        if layer == "M9":
            canvas.box(mesh, sx0 - width / 2, sy0, sx1 + width / 2, sy1)
        else:
            canvas.box(mesh, sx0, sy0 - width / 2, sx1, sy1 + width / 2)

    colours = {key: colour for key, _, colour, _ in UNITS}
    colours.update({key: colour for key, _, colour in NEUTRAL})
    layers = {key: canvas.layer(colour) for key, colour in colours.items()}
    shown = collections.Counter()
    for name, component in cells.items():
        box = library.box(component)
        if box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1:
            canvas.box(layers[classes[name]], *box)
            shown[classes[name]] += 1

    canvas.frame(canvas.layer("#000000"), *design.die, 0.3)
    macro_edge, macro_body, macro_boxes = draw_macros(canvas, design, library, "#ffffff", "#202020",
                                                      text_height * 1.2)
    macros = any(bx1 > x0 and bx0 < x1 and by1 > y0 and by0 < y1 for bx0, by0, bx1, by1 in macro_boxes)
    extra = []
    if change:
        extra = change_entries(change, draw_change(canvas, design, library, change, scale), base)
        group_labels(canvas, design, library, change, scale, text_height)
    canvas.clip = None
    label_layer = canvas.layer("#000000")
    canvas.frame(label_layer, x0, y0, x1, y1, 1.5 * scale)

    # Scale bar and legend below the window
    decade = 10 ** math.floor(math.log10((x1 - x0) / 5))
    bar = max(step * decade for step in (1, 2, 5) if step * decade <= (x1 - x0) / 5)
    top = y0 - 2.0 * text_height
    canvas.box(label_layer, x0, top + 0.35 * text_height, x0 + bar, top + 0.65 * text_height)
    canvas.text(label_layer, f"{bar:g} um", x0 + bar + text_height, top, text_height)

    entries = [(layers[key], text) for key, text, _, _ in UNITS if shown[key]]
    entries += [(layers[key], text) for key, text, _ in NEUTRAL if shown[key]]
    if macros:
        entries.append((None, "SRAM macro"))
    entries.append((mesh, "M8, M9 supply mesh"))
    top -= 2.2 * text_height
    row = text_height * 1.7
    rows = legend(canvas, entries, extra, x0, top, (x1 - x0) / 3, text_height, label_layer,
                  (macro_body, macro_edge, 1.5 * scale))

    y = top - rows * row - 0.4 * text_height
    if change:
        canvas.text(label_layer, "Net and cell counts and wire lengths are those of the whole die. "
                    "Changed wires are widened.", x0, y, text_height * 0.85)
        y -= text_height * 1.4
    footer(canvas, design, x0, y, text_height * 0.85, script)

    title = "DPD coefficient estimator"
    if change:
        title += f", changes since {base or 'the base layout'}"
    title += f" in x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um"
    canvas.text(label_layer, title, x0, y1 + 0.6 * text_height, text_height * 1.15)

    margin = TEXT_PIXELS * scale
    frame = db.DBox(x0 - margin, y - 1.0 * text_height, x1 + margin, y1 + 2.2 * text_height)
    canvas.render(path, frame, pixels_wide, f"Generated by {script} from {os.path.basename(design.path)}")
    return shown


# ----------------------------------------------------------------------
# Placement density
# ----------------------------------------------------------------------


def density_picture(design, library, path, pixels_wide, bin_size, script):
    die_x0, die_y0, die_x1, die_y1 = design.die
    columns = int(np.ceil((die_x1 - die_x0) / bin_size))
    rows = int(np.ceil((die_y1 - die_y0) / bin_size))
    edges_x = die_x0 + bin_size * np.arange(columns + 1)
    edges_y = die_y0 + bin_size * np.arange(rows + 1)

    def add(grid, box):
        x0, y0, x1, y1 = box
        widths = np.clip(np.minimum(edges_x[1:], x1) - np.maximum(edges_x[:-1], x0), 0, None)
        heights = np.clip(np.minimum(edges_y[1:], y1) - np.maximum(edges_y[:-1], y0), 0, None)
        columns_hit = np.nonzero(widths)[0]
        rows_hit = np.nonzero(heights)[0]
        if len(columns_hit) and len(rows_hit):
            grid[np.ix_(rows_hit, columns_hit)] += np.outer(heights[rows_hit], widths[columns_hit])

    # Logic cells, buffers and taps count; fillers and decaps do not
    cell_area = np.zeros((rows, columns))
    blocked = np.zeros((rows, columns))
    free = np.zeros((rows, columns))
    total = macro_area = 0.0
    for component in design.components.values():
        if PHYSICAL.match(component.master):
            continue
        box = library.box(component)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if component.master in library.blocks:
            add(blocked, box)
            macro_area += area
        else:
            add(cell_area, box)
            total += area

    # The free area of a bin is its part of the core outside the macros
    core = core_box(design, library)
    add(free, core)
    free = np.clip(free - blocked, 0, None)
    shown = free >= MIN_FREE_SHARE * bin_size * bin_size
    density = np.where(shown, cell_area / np.maximum(free, 1e-9), 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    canvas = Canvas()
    text_height = 3.2
    steps = len(DENSITY_COLOURS)
    step_layers = [canvas.layer(colour) for colour in DENSITY_COLOURS]
    for row, column in zip(*np.nonzero(shown)):
        step = min(int(density[row, column] * steps), steps - 1)
        canvas.box(step_layers[step], edges_x[column], edges_y[row],
                   min(edges_x[column + 1], die_x1), min(edges_y[row + 1], die_y1))
    draw_macros(canvas, design, library, "#c8c8c8", "#202020", text_height * 1.2)
    outline = canvas.layer("#000000")
    canvas.frame(outline, *design.die, 0.3)

    label_layer = canvas.layer("#000000")
    canvas.text(label_layer, f"DPD coefficient estimator, placement density in {bin_size:g} um bins",
                die_x0, die_y1 + 2.5, text_height * 1.3)

    # Colour scale
    top = die_y0 - 8.0 - 2 * text_height
    width = 12.0
    canvas.text(label_layer, "Cell area over free area of the bin (%)", die_x0, top + text_height * 1.9,
                text_height)
    for step, layer in enumerate(step_layers):
        x = die_x0 + step * width
        canvas.box(layer, x, top, x + width, top + text_height * 1.4)
        canvas.text(label_layer, f"{100 * step // steps}", x, top - text_height * 1.3, text_height * 0.85,
                    "centre")
    canvas.text(label_layer, "100", die_x0 + steps * width, top - text_height * 1.3, text_height * 0.85,
                "centre")
    canvas.frame(outline, die_x0, top, die_x0 + steps * width, top + text_height * 1.4, 0.2)

    peak = density[shown].max()
    over = int((density[shown] >= 0.7).sum())
    free_area = core_area - macro_area
    lines = [
        f"Cell area {total:,.0f} um2 with taps, {100 * total / free_area:.1f} % of the "
        f"{free_area:,.0f} um2 of core outside the macros.",
        f"Highest bin {100 * peak:.0f} %, {over} of {int(shown.sum()):,} bins at 70 % or more.",
        "Fillers and decaps are left out. Bins less than "
        f"{100 * MIN_FREE_SHARE:.0f} % free are not drawn. Macros are grey.",
    ]
    y = top - text_height * 3.4
    for line in lines:
        canvas.text(label_layer, line, die_x0, y, text_height * 0.85)
        y -= text_height * 1.4
    footer(canvas, design, die_x0, y - 1.0, text_height * 0.85, script)

    margin = 4.0
    frame = db.DBox(die_x0 - margin, y - 3.0 - text_height, die_x1 + margin,
                    die_y1 + 5.0 + text_height * 1.3)
    canvas.render(path, frame, pixels_wide, f"Generated by {script} from {os.path.basename(design.path)}")
    return density, shown, total


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--units", required=True, help="PNG of the cells by unit")
    parser.add_argument("--density", required=True, help="PNG of the placement density")
    parser.add_argument("--width", type=int, default=1200, help="width of each PNG in pixels")
    parser.add_argument("--bin", type=float, default=5.0, help="density bin in um")
    parser.add_argument("--base-def", help="DEF that a metal-only change started from, to draw the change")
    parser.add_argument("--base-name", default="", help="name of the base layout in the texts, e.g. 1.4")
    parser.add_argument("--zoom", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um for a second unit picture")
    parser.add_argument("--zoom-out", help="PNG of the window")
    args = parser.parse_args()
    if (args.zoom is None) != (args.zoom_out is None):
        parser.error("--zoom and --zoom-out go together")
    if args.base_name and not args.base_def:
        parser.error("--base-name needs --base-def")

    script = "scripts/layout_pictures.py"
    library = Library(args.lef)
    design = Design(args.def_file)

    if args.zoom:
        x0, y0, x1, y1 = args.zoom
        die_x0, die_y0, die_x1, die_y1 = design.die
        if not (die_x0 <= x0 < x1 <= die_x1 and die_y0 <= y0 < y1 <= die_y1):
            parser.error(f"--zoom {x0:g} {y0:g} {x1:g} {y1:g} is not a window inside the die")

    change = None
    if args.base_def:
        change = Change(design, library, args.base_def)
        if not change.new and not change.rerouted:
            sys.exit(f"layout_pictures.py: no net of {args.def_file} differs from {args.base_def}")
        for kind, nets in (("new", change.new), ("rerouted", change.rerouted)):
            for name in sorted(nets):
                segments, _, length = nets[name]
                print(f"{kind:<9} {name:<28} {len(segments):>4} wires {length:>8.2f} um")
        print(f"layout_pictures.py: {len(change.new)} new nets of {Change.length(change.new):.1f} um, "
              f"{len(change.rerouted)} rerouted nets of {Change.length(change.rerouted):.1f} um, "
              f"{len(change.removed)} nets removed, {len(change.spares)} spare cells used: "
              + " ".join(sorted(change.spares)))

    count, area, found, classes, cells = unit_picture(design, library, args.units, args.width, script,
                                                      change, args.base_name)
    print(f"layout_pictures.py: {len(cells)} logic cells: " +
          ", ".join(f"{n} by {way}" for way, n in sorted(found.items())))
    print(f"{'class':<12} {'cells':>7} {'area um2':>9} {'x mean':>7} {'y mean':>7} {'x 10-90 %':>15} {'y 10-90 %':>15}")
    for key in [unit[0] for unit in UNITS] + [neutral[0] for neutral in NEUTRAL]:
        boxes = np.array([library.box(cells[name]) for name in cells if classes[name] == key])
        if not len(boxes):
            print(f"{key:<12} {0:>7}")
            continue
        x = (boxes[:, 0] + boxes[:, 2]) / 2
        y = (boxes[:, 1] + boxes[:, 3]) / 2
        print(f"{key:<12} {count[key]:>7} {area[key]:>9.0f} {x.mean():>7.1f} {y.mean():>7.1f} "
              f"{np.percentile(x, 10):>7.1f}-{np.percentile(x, 90):<7.1f} "
              f"{np.percentile(y, 10):>7.1f}-{np.percentile(y, 90):<7.1f}")

    density, shown, total = density_picture(design, library, args.density, args.width, args.bin, script)
    print(f"layout_pictures.py: cell area {total:.0f} um2, {int(shown.sum())} bins of {args.bin:g} um, "
          f"highest {100 * density[shown].max():.1f} %, mean {100 * density[shown].mean():.1f} %")
    print(f"layout_pictures.py: wrote {args.units} and {args.density}")

    if args.zoom:
        shown = zoom_picture(design, library, cells, classes, change, args.zoom, args.zoom_out, args.width,
                             script, args.base_name)
        print(f"layout_pictures.py: wrote {args.zoom_out} with {sum(shown.values())} cells in the window")


if __name__ == "__main__":
    main()
