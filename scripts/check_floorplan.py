#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------
"""Check a placed or routed DEF, the flow settings and, if given, the
written LEF against the floorplan and scan targets of the estimator.
Given the block's netlist, the REVISION item also reads the register's
value from its tie cells and holds the ties and their spares in the DEF
to the read logic.

Every check prints PASS or FAIL with its figures. A check that cannot
run, for a missing file, section or setting, fails. The exit code is 1
when any check fails.
"""

import argparse
import glob
import math
import os
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT            = 1.5      # core width over height

# The compact derivative is a second, denser outline of the same netlist.
# Its die is held to at most 31,150 um2, 80 % of the 1.3 outline, and
# sized on the row and site grid, so it starts at 66.65 % where releases
# 1.0 to 1.3 start at 53 %.
START_UTILIZATION = 0.6665   # synthesized cells and macros over the core
START_TOLERANCE   = 0.005

# The placed trial of the compact outline ended at 71.6 % with its
# global-route overflow on 9 edges, all within free tracks. The ceiling
# keeps about two points above that for repair in later changes.
PLACED_MAX        = 0.74     # cells, taps and macros over the core

MACRO_HALO        = 1.08     # um, no cell this near a macro
CLOCK_CENTRE_TOL  = 2.0      # um from the middle of the south edge
EDGE_TOL          = 0.1      # um, for flush edges
ORIENTATIONS      = {"N", "S", "FN", "FS"}

# Bank row of each build: the default's eight 256 x 128 banks, or the
# four 256 x 256 macros, R180 beside MX in pairs, of the wide-bank
# derivative and its 1 GHz grade. Each build states its REVISION in a
# section of the specification, and the RTL states it under the build's
# defines.
VARIANTS = {
    "default": {"bank": "fakeram_256x128", "banks": 8, "section": "9.9 Revision register",
                "defines": ()},
    "wide":    {"bank": "fakeram7_256x256", "banks": 4, "section": "9.10 Wide-bank derivative",
                "defines": ("DPD_WIDE_BANKS",)},
    "1000":    {"bank": "fakeram7_256x256", "banks": 4, "section": "9.12 Engine clock gate (release 1.9)",
                "defines": ("DPD_WIDE_BANKS", "DPD_GRADE_1000", "DPD_ENGINE_GATE")},
}
SCAN_CHAINS       = 16
SIGNAL_LAYERS     = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS     = {"M8", "M9"}
PAD_LAYERS        = {"M3", "M4", "M5", "M6", "M7"}
PAD_MAX           = 0.2      # um, longest supply shape allowed on M3 to M7
RESERVED_PITCH    = 0.192    # um, one kept M7 track in each group of three
TOP_SIGNAL_LAYER  = 7          # signals may stop below M7, never above it
SETTINGS          = {
    "MIN_ROUTING_LAYER": "M2",
    "MACRO_ROWS_HALO_X": "1.08",
    "MACRO_ROWS_HALO_Y": "1.08",
    "SCAN_CHAINS":       "16",
    "RESERVED_M7_PITCH": "0.192",
}

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7")
TAP      = re.compile(r"^TAPCELL\w*_ASAP7")
BUFFER   = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")
FLOP     = re.compile(r"^(SDF|DFF)\w*_ASAP7")
CHECKS   = ["settings", "outline", "utilization", "keepouts", "macros", "pins",
            "pin_layers", "layers", "reserved_m7", "lef_m7", "scan", "spares", "revision"]

# Pin layers of releases 1.1 to 1.3
ROOT      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PINS_DEF  = os.path.join(ROOT, "signoff", "dpd_estimator_1.1_pins.def")

# Spare cells
SPARE_NAME      = re.compile(r"^spare_g(\d\d)_(\w+)$")
SPARE_MASTERS   = {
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
SPARE_FLOPS     = ("flop0", "flop1")
SPARE_TIES      = {"hi": ("tiehi", "H"), "lo": ("tielo", "L")}
SPARE_SHARE_MIN = 0.005      # spare cells over the placed standard cells
SPARE_SHARE_MAX = 0.02
SPARE_REACH     = 20.0       # um, register to the centre of a group

# REVISION tie cells, one a bit, each with a spare of the other kind. The
# value is the specification's ("reads 0x...." in the variant's section),
# and the RTL's localparam, in the branch of its `ifdef chain that the
# build's defines select, must state the same.
REVISION_SPEC   = os.path.join(ROOT, "doc", "specification.rst")
REVISION_READS  = re.compile(r"\breads\s+0x([0-9A-Fa-f]{4})\b")
REVISION_RTL    = os.path.join(ROOT, "rtl", "dpd_ingest.sv")
REVISION_VALUE  = re.compile(r"localparam\s+logic\s*\[15:0\]\s*REVISION\s*=\s*16'h([0-9A-Fa-f_]+)\s*;")
REVISION_LOCAL  = REVISION_VALUE.pattern.replace("(", "(?:")
REVISION_CHAIN  = re.compile(rf"`ifdef\s+\w+\s+{REVISION_LOCAL}(?:\s+`elsif\s+\w+\s+{REVISION_LOCAL})*"
                             rf"\s+`else\s+{REVISION_LOCAL}\s+`endif")
REVISION_BRANCH = re.compile(r"`(?:ifdef|elsif)\s+(\w+)\s+" + REVISION_VALUE.pattern +
                             r"|`else\s+" + REVISION_VALUE.pattern)
REVISION_BITS   = 16
REVISION_NET    = "u_ingest.revision_value[{}]"
REVISION_CELL   = re.compile(r"^u_ingest\.u_revision\.g_bit\[(\d+)\]\.(g_high\.u_tie|g_low\.u_tie|u_spare_tie)$")
REVISION_REACH  = 20.0       # um, Manhattan, tie centre to reader centre
TIE_CELLS       = {"TIEHIx1_ASAP7_75t_R": ("H", 1), "TIELOx1_ASAP7_75t_R": ("L", 0)}


class CheckError(Exception):
    """A check that cannot run."""


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def read_make_settings(paths):
    values = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
                if found:
                    values[found.group(1)] = found.group(2)
    return values


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(paths):
    """Masters {name: (width, height, class)}, vias {name: [(layer, rect)]},
    layer widths {layer: width}, the shapes of each MACRO's pins and OBS,
    and the direction of each MACRO's pins {name: {pin: direction}}."""
    masters, vias, widths, shapes, directions = {}, {}, {}, {}, {}
    for path in paths:
        words = []
        with open(path) as lef:
            for line in lef:
                words.extend(line.split("#")[0].split())
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PROPERTYDEFINITIONS":
                while not (words[index] == "END" and words[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif word == "LAYER" and index + 2 < len(words) and words[index + 2] == "TYPE":
                name = words[index + 1]
                end = words.index("END", index)
                while words[end + 1] != name:
                    end = words.index("END", end + 1)
                body = words[index:end]
                if "WIDTH" in body:
                    widths[name] = float(body[body.index("WIDTH") + 1])
                index = end + 2
            elif word == "VIA" and index + 1 < len(words) and words[index + 1] not in (";",):
                name = words[index + 1]
                end = index + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[index + 2:end]
                rects, layer = [], None
                for position, token in enumerate(body):
                    if token == "LAYER":
                        layer = body[position + 1]
                    elif token == "RECT":
                        rects.append((layer, tuple(float(v) for v in body[position + 1:position + 5])))
                vias[name] = rects
                index = end + 2
            elif word == "MACRO":
                name = words[index + 1]
                end = index + 2
                while not (words[end] == "END" and words[end + 1] == name):
                    end += 1
                body = words[index + 2:end]
                width = height = 0.0
                kind = ""
                if "SIZE" in body:
                    at = body.index("SIZE")
                    width, height = float(body[at + 1]), float(body[at + 3])
                if "CLASS" in body:
                    kind = body[body.index("CLASS") + 1]
                masters[name] = (width, height, kind)
                rects, layer, pin = [], None, None
                directions[name] = {}
                for position, token in enumerate(body):
                    if token == "LAYER":
                        layer = body[position + 1]
                    elif token == "RECT":
                        rects.append((layer, tuple(float(v) for v in body[position + 1:position + 5])))
                    elif token == "PIN":
                        pin = body[position + 1]
                    elif token == "DIRECTION" and pin is not None:
                        directions[name][pin] = body[position + 1]
                shapes[name] = rects
                index = end + 2
            else:
                index += 1
    return masters, vias, widths, shapes, directions


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Def:
    def __init__(self, path, lef_vias, widths):
        with open(path) as text:
            self.words = text.read().split()
        self.dbu = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.shapes = []          # (layer, x1, y1, x2, y2, special, net) in um
        self.vias = dict(lef_vias)
        self.widths = widths
        self.sections = set()
        self.parse()

    def parse(self):
        words = self.words
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS":
                self.dbu = float(words[index + 3])
                index += 4
            elif word == "DIEAREA":
                values = [float(v) / self.dbu for v in words[index + 1:index + 9] if v not in "()"]
                self.die = (values[0], values[1], values[2], values[3])
                index += 9
            elif word in ("COMPONENTS", "PINS", "VIAS", "NETS", "SPECIALNETS") and words[index - 1] != "END":
                end = index + 1
                while not (words[end] == "END" and words[end + 1] == word):
                    end += 1
                self.sections.add(word)
                getattr(self, "parse_" + word.lower())(words[index + 2:end])
                index = end + 2
            else:
                index += 1

    @staticmethod
    def statements(words):
        statement = []
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
        if statement:
            yield statement

    def parse_components(self, words):
        for statement in self.statements(words):
            name, master = statement[1], statement[2]
            status, place, orient = "UNPLACED", None, None
            for position, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = token
                    place = (float(statement[position + 2]) / self.dbu, float(statement[position + 3]) / self.dbu)
                    orient = statement[position + 5]
            self.components[name] = {"master": master, "status": status, "place": place, "orient": orient}

    def parse_pins(self, words):
        for statement in self.statements(words):
            name = statement[1]
            pin = {"net": None, "layers": [], "place": None, "orient": "N", "use": "SIGNAL"}
            current = []
            for position, token in enumerate(statement):
                if token == "NET":
                    pin["net"] = statement[position + 1]
                elif token == "USE":
                    pin["use"] = statement[position + 1]
                elif token == "LAYER":
                    numbers = [float(v) / self.dbu for v in statement[position + 2:position + 10] if v not in "()"]
                    current.append((statement[position + 1], numbers[:4]))
                elif token in ("PLACED", "FIXED", "COVER"):
                    place = (float(statement[position + 2]) / self.dbu, float(statement[position + 3]) / self.dbu)
                    orient = statement[position + 5]
                    for layer, rect in current:
                        pin["layers"].append((layer, place_rect(rect, place, orient)))
                    current = []
            self.pins[name] = pin

    def parse_vias(self, words):
        for statement in self.statements(words):
            name = statement[1]
            rects = []
            if "VIARULE" in statement:
                cut = [float(v) for v in statement[statement.index("CUTSIZE") + 1:statement.index("CUTSIZE") + 3]]
                bottom, cut_layer, top = statement[statement.index("LAYERS") + 1:statement.index("LAYERS") + 4]
                spacing = [float(v) for v in statement[statement.index("CUTSPACING") + 1:statement.index("CUTSPACING") + 3]]
                enclosure = [float(v) for v in statement[statement.index("ENCLOSURE") + 1:statement.index("ENCLOSURE") + 5]]
                rows, columns = 1, 1
                if "ROWCOL" in statement:
                    rows, columns = (int(v) for v in statement[statement.index("ROWCOL") + 1:statement.index("ROWCOL") + 3])
                width = columns * cut[0] + (columns - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                offset = [0.0, 0.0]
                if "ORIGIN" in statement:
                    offset = [float(v) for v in statement[statement.index("ORIGIN") + 1:statement.index("ORIGIN") + 3]]
                for layer, ex, ey in ((bottom, enclosure[0], enclosure[1]), (top, enclosure[2], enclosure[3])):
                    rects.append((layer, ((-width / 2 - ex + offset[0]) / self.dbu, (-height / 2 - ey + offset[1]) / self.dbu,
                                          (width / 2 + ex + offset[0]) / self.dbu, (height / 2 + ey + offset[1]) / self.dbu)))
            else:
                for position, token in enumerate(statement):
                    if token == "RECT":
                        numbers = [float(v) / self.dbu for v in statement[position + 2:position + 10] if v not in "()"]
                        rects.append((statement[position + 1], tuple(numbers[:4])))
            self.vias[name] = rects

    def parse_nets(self, words):
        self.parse_wiring(words, special=False)

    def parse_specialnets(self, words):
        self.parse_wiring(words, special=True)

    def parse_wiring(self, words, special):
        for statement in self.statements(words):
            name = statement[1]
            connections = []
            position = 2
            while position < len(statement) and statement[position] == "(":
                connections.append((statement[position + 1], statement[position + 2]))
                position += 4
            use = "SIGNAL"
            if "USE" in statement:
                use = statement[statement.index("USE") + 1]
            self.nets[name] = {"connections": connections, "use": use, "special": special}
            self.parse_routes(statement[position:], name, special)

    def parse_routes(self, tokens, net, special):
        position = 0
        layer, width, last = None, 0.0, None
        points = []
        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or (token == "SHIELD"):
                self.flush(points, layer, width, special, net)
                points = []
                layer = tokens[position + 1]
                position += 2
                width, last = self.route_start(tokens, position, layer, special)
                position = self.skip_route_options(tokens, position, special)
            elif token == "NEW":
                self.flush(points, layer, width, special, net)
                points = []
                layer = tokens[position + 1]
                position += 2
                width, last = self.route_start(tokens, position, layer, special)
                position = self.skip_route_options(tokens, position, special)
            elif token == "VIRTUAL":
                self.flush(points, layer, width, special, net)
                end = tokens.index(")", position)
                x, y = tokens[position + 2], tokens[position + 3]
                last = (last[0] if x == "*" else float(x) / self.dbu, last[1] if y == "*" else float(y) / self.dbu)
                points = [last]
                position = end + 1
            elif token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                x = last[0] if x == "*" else float(x) / self.dbu
                y = last[1] if y == "*" else float(y) / self.dbu
                last = (x, y)
                points.append(last)
                end = tokens.index(")", position)
                position = end + 1
            elif token == "RECT" and position + 1 < len(tokens) and tokens[position + 1] == "(":
                numbers = [float(v) / self.dbu for v in tokens[position + 2:position + 6]]
                self.shapes.append((layer, last[0] + numbers[0], last[1] + numbers[1],
                                    last[0] + numbers[2], last[1] + numbers[3], special, net))
                position += 7
            elif token in self.vias and last is not None:
                for via_layer, rect in self.vias[token]:
                    self.shapes.append((via_layer, last[0] + rect[0], last[1] + rect[1],
                                        last[0] + rect[2], last[1] + rect[3], special, net))
                position += 1
            elif token == "+":
                position += 1
                if position < len(tokens) and tokens[position] in ("SHAPE", "MASK", "STYLE"):
                    position += 2
            else:
                position += 1
        self.flush(points, layer, width, special, net)

    def route_start(self, tokens, position, layer, special):
        width = self.widths.get(layer, 0.0)
        if special and position < len(tokens) and re.match(r"^-?\d+$", tokens[position]):
            width = float(tokens[position]) / self.dbu
        return width, None

    @staticmethod
    def skip_route_options(tokens, position, special):
        if special and position < len(tokens) and re.match(r"^-?\d+$", tokens[position]):
            position += 1
        while position < len(tokens) and tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "MASK", "STYLE"):
            position += 3
        return position

    def flush(self, points, layer, width, special, net):
        if layer is None:
            return
        half = width / 2
        extend = 0.0 if special else half
        for start, end in zip(points, points[1:]):
            x1, x2 = sorted((start[0], end[0]))
            y1, y2 = sorted((start[1], end[1]))
            if x1 == x2:
                self.shapes.append((layer, x1 - half, y1 - extend, x2 + half, y2 + extend, special, net))
            else:
                self.shapes.append((layer, x1 - extend, y1 - half, x2 + extend, y2 + half, special, net))


def place_rect(rect, place, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient == "N":
            turned.append((x, y))
        elif orient == "S":
            turned.append((-x, -y))
        elif orient == "FN":
            turned.append((-x, y))
        elif orient == "FS":
            turned.append((x, -y))
        elif orient == "E":
            turned.append((y, -x))
        elif orient == "W":
            turned.append((-y, x))
        elif orient == "FE":
            turned.append((y, x))
        else:
            turned.append((-y, -x))
    xs = [place[0] + point[0] for point in turned]
    ys = [place[1] + point[1] for point in turned]
    return (min(xs), min(ys), max(xs), max(ys))


def component_box(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def plain_name(name):
    """A Verilog or DEF name without its escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name).replace("\\", "")


def read_revision_netlist(path):
    """Instances on the REVISION nets {name: (master, {pin: net})} of a
    flat netlist, and the assign statements that name those nets."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read the netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{len(modules)} modules in {path}, a flat netlist required")

    instances, assigns = {}, []
    for statement in text.split(";"):
        if "revision_value" not in statement:
            continue
        statement = statement.strip()
        keyword = statement.split(None, 1)[0]
        if keyword in ("wire", "input", "output", "inout"):
            continue
        if keyword == "assign":
            assigns.append(" ".join(statement.split()))
            continue
        found = re.match(r"^(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise CheckError(f"unparsed netlist statement {' '.join(statement.split())[:80]!r}")
        master, name, body = found.group(1), plain_name(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.\s*(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body):
            pins[pin] = plain_name(net) if net else None
        if "revision_value" in body and not any(net and "revision_value" in net for net in pins.values()):
            raise CheckError(f"unparsed connections of {name} in {path}")
        instances[name] = (master, pins)
    return instances, assigns


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_settings(context):
    settings = context["settings"]
    wrong = [f"{name} is {settings.get(name, 'unset')}, not {value}"
             for name, value in SETTINGS.items() if settings.get(name) != value]
    top = settings.get("MAX_ROUTING_LAYER", "unset")
    if not re.match(r"^M[2-9]$", top) or int(top[1]) > TOP_SIGNAL_LAYER:
        wrong.append(f"MAX_ROUTING_LAYER is {top}, above M{TOP_SIGNAL_LAYER}")
    if wrong:
        return False, "; ".join(wrong)
    return True, ", ".join(f"{name} {value}" for name, value in SETTINGS.items()) + f", MAX_ROUTING_LAYER {top}"


def core_box(context):
    settings = context["settings"]
    if "CORE_AREA" not in settings:
        raise CheckError("no CORE_AREA in the outline settings")
    return tuple(float(v) for v in settings["CORE_AREA"].split())


def check_outline(context):
    x1, y1, x2, y2 = core_box(context)
    aspect = (x2 - x1) / (y2 - y1)
    die = context["def"].die
    inside = die[0] <= x1 and die[1] <= y1 and die[2] >= x2 and die[3] >= y2
    ok = abs(aspect - ASPECT) <= 0.01 and inside
    return ok, f"core {x2 - x1:.3f} x {y2 - y1:.3f} um, {aspect:.3f} to 1 (target {ASPECT}),"\
               f" {'inside' if inside else 'outside'} the die"


def check_utilization(context):
    settings = context["settings"]
    for name in ("SYNTH_CELL_AREA", "SYNTH_MACRO_AREA"):
        if name not in settings:
            raise CheckError(f"no {name} in the outline settings")
    x1, y1, x2, y2 = core_box(context)
    core = (x2 - x1) * (y2 - y1)
    start = (float(settings["SYNTH_CELL_AREA"]) + float(settings["SYNTH_MACRO_AREA"])) / core
    masters = context["masters"]
    placed = 0.0
    for component in context["def"].components.values():
        if PHYSICAL.match(component["master"]):
            continue
        if component["master"] not in masters:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height, _ = masters[component["master"]]
        placed += width * height
    placed /= core
    ok = abs(start - START_UTILIZATION) <= START_TOLERANCE and placed <= PLACED_MAX
    return ok, f"start {100 * start:.2f} % (target {100 * START_UTILIZATION:.2f} %"\
               f" +- {100 * START_TOLERANCE:.1f}), placed {100 * placed:.2f} % (at most {100 * PLACED_MAX:.1f} %)"


def macros_of(context):
    masters = context["masters"]
    found = {}
    for name, component in context["def"].components.items():
        master = masters.get(component["master"])
        if master and master[2] == "BLOCK":
            if component["place"] is None:
                raise CheckError(f"macro {name} is not placed")
            found[name] = component
    if not found:
        raise CheckError("no macros in the DEF")
    return found


def check_keepouts(context):
    masters = context["masters"]
    macros = macros_of(context)
    halos = [(name, component_box(component, masters)) for name, component in macros.items()]
    offenders = []
    for name, component in context["def"].components.items():
        if name in macros or component["place"] is None:
            continue
        x1, y1, x2, y2 = component_box(component, masters)
        for macro, (mx1, my1, mx2, my2) in halos:
            if x1 < mx2 + MACRO_HALO - 1e-6 and x2 > mx1 - MACRO_HALO + 1e-6 and \
               y1 < my2 + MACRO_HALO - 1e-6 and y2 > my1 - MACRO_HALO + 1e-6:
                offenders.append(f"{name} by {macro}")
                break
    if offenders:
        return False, f"{len(offenders)} cells within {MACRO_HALO} um of a macro, such as {offenders[0]}"
    return True, f"no cell within {MACRO_HALO} um of the {len(halos)} macros"


def check_macros(context):
    masters = context["masters"]
    macros = macros_of(context)
    x1, y1, x2, y2 = core_box(context)
    problems = []
    for name, component in macros.items():
        if component["orient"] not in ORIENTATIONS:
            problems.append(f"{name} stands {component['orient']}")
    variant = context["variant"]
    banks = sorted((component_box(c, masters)[0], name, c) for name, c in macros.items()
                   if c["master"] == variant["bank"])
    count = variant["banks"]
    if len(banks) != count:
        problems.append(f"{len(banks)} banks of {variant['bank']}, not {count}")
    else:
        orients = [c["orient"] for _, _, c in banks]
        if orients != ["S", "FS"] * (count // 2):
            problems.append(f"bank orientations west to east {' '.join(orients)}")
        tops = [component_box(c, masters)[3] for _, _, c in banks]
        if max(abs(top - y2) for top in tops) > EDGE_TOL:
            problems.append("banks not flush with the north core edge")
        names = [name for _, name, _ in banks]
        half = count // 2
        if not all("cap" in name for name in names[:half]) or any("cap" in name for name in names[half:]):
            problems.append(f"capture banks are not the {half} western ones: {' '.join(names)}")
        for (left_x, left, left_c), (right_x, right, right_c) in zip(banks[0::2], banks[1::2]):
            channel = component_box(right_c, masters)[0] - component_box(left_c, masters)[2]
            if channel < MACRO_HALO * 2:
                problems.append(f"no channel between {left} and {right}")
    regressor = [c for c in macros.values() if c["master"] == "fakeram7_64x256"]
    coefficient = [c for c in macros.values() if c["master"] == "fakeram7_128x64"]
    if len(regressor) != 1 or abs(component_box(regressor[0], masters)[1] - y1) > EDGE_TOL:
        problems.append("regressor memory not on the south core edge")
    if len(coefficient) != 1 or abs(component_box(coefficient[0], masters)[2] - x2) > EDGE_TOL:
        problems.append("coefficient memory not on the east core edge")
    if problems:
        return False, "; ".join(problems)
    return True, f"{len(macros)} macros in R0, MX, MY or R180; bank row R180 beside MX along the north edge"


def check_pins(context):
    design = context["def"]
    masters = context["masters"]
    die_x1, die_y1, die_x2, die_y2 = design.die
    macros = macros_of(context)
    banks = [component_box(c, masters) for c in macros.values() if c["master"] == context["variant"]["bank"]]
    coefficient = [component_box(c, masters) for c in macros.values() if c["master"] == "fakeram7_128x64"]
    bank_south = min(box[1] for box in banks)
    problems = []
    counts = {"west": 0, "east": 0, "south": 0, "supply": 0}

    def edge(rects):
        if not rects:
            return None
        x1 = min(r[1][0] for r in rects)
        y1 = min(r[1][1] for r in rects)
        x2 = max(r[1][2] for r in rects)
        if abs(x1 - die_x1) < 1e-3:
            return "west"
        if abs(x2 - die_x2) < 1e-3:
            return "east"
        if abs(y1 - die_y1) < 1e-3:
            return "south"
        return "inside"

    for name, pin in design.pins.items():
        rects = pin["layers"]
        if not rects:
            problems.append(f"{name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in rects}
            if layers != {"M9"}:
                problems.append(f"supply pin {name} on {' '.join(sorted(layers))}")
            counts["supply"] += 1
            continue
        side = edge(rects)
        y_mid = (rects[0][1][1] + rects[0][1][3]) / 2
        x_mid = (rects[0][1][0] + rects[0][1][2]) / 2
        if name.startswith("s_axis_"):
            if side != "west" or y_mid > bank_south:
                problems.append(f"{name} not on the west edge south of the capture banks")
            counts["west"] += 1
        elif name.startswith("m_axis_"):
            low = coefficient[0][3] if coefficient else die_y1
            if side != "east" or y_mid > bank_south or y_mid < low:
                problems.append(f"{name} not on the east edge between the coefficient memory and the banks")
            counts["east"] += 1
        elif name == "clk" or name == "rst_n" or name.startswith("scan_"):
            if side != "south":
                problems.append(f"{name} not on the south edge")
            if name == "clk" and abs(x_mid - (die_x1 + die_x2) / 2) > CLOCK_CENTRE_TOL:
                problems.append(f"clk {x_mid - (die_x1 + die_x2) / 2:+.2f} um from the centre of the south edge")
            counts["south"] += 1
        else:
            problems.append(f"{name} has no assigned edge")
    if problems:
        return False, f"{len(problems)} faults, such as {problems[0]}"
    return True, f"{counts['west']} west, {counts['east']} east, {counts['south']} south,"\
                 f" {counts['supply']} supply pins on M9"


def signal_pin_layers(design):
    return {name.replace("\\", ""): sorted({layer for layer, _ in pin["layers"]})
            for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}


def check_pin_layers(context):
    path = context["pins_def"]
    try:
        kept = Def(path, {}, {})
    except (OSError, ValueError, IndexError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    before = signal_pin_layers(kept)
    if not before:
        raise CheckError(f"no signal pins in {path}")
    now = signal_pin_layers(context["def"])
    problems = []
    for name in sorted(set(before) | set(now)):
        if name not in now:
            problems.append(f"{name} is missing")
        elif name not in before:
            problems.append(f"{name} is not among the kept pins")
        elif not now[name]:
            problems.append(f"{name} has no shape")
        elif now[name] != before[name]:
            problems.append(f"{name} on {' '.join(now[name])}, kept on {' '.join(before[name])}")
    if problems:
        return False, f"{len(problems)} faults, such as {problems[0]}"
    counts = {}
    for layers in now.values():
        key = " ".join(layers)
        counts[key] = counts.get(key, 0) + 1
    return True, f"{len(now)} signal pins on the layers of {os.path.basename(path)}: " + \
        ", ".join(f"{count} on {layers}" for layers, count in sorted(counts.items()))


def check_layers(context):
    design = context["def"]
    problems = []
    signal_layers, supply_layers = set(), set()
    for layer, x1, y1, x2, y2, special, net in design.shapes:
        if not layer.startswith("M"):
            continue
        if special:
            supply_layers.add(layer)
            if layer in PAD_LAYERS and max(x2 - x1, y2 - y1) > PAD_MAX + 1e-6:
                problems.append(f"supply strap on {layer} at ({x1:.3f}, {y1:.3f}) of {max(x2 - x1, y2 - y1):.3f} um")
        else:
            signal_layers.add(layer)
            if layer not in SIGNAL_LAYERS:
                problems.append(f"signal wire of {net} on {layer}")
    if not design.shapes:
        raise CheckError("the DEF holds no wiring")
    if not SUPPLY_LAYERS <= supply_layers:
        problems.append(f"no supply mesh on {' '.join(sorted(SUPPLY_LAYERS - supply_layers))}")
    if problems:
        return False, f"{len(problems)} faults, such as {problems[0]}"
    return True, f"signal on {' '.join(sorted(signal_layers)) or 'no layer yet'},"\
                 f" supply on {' '.join(sorted(supply_layers))}, only pads on M3 to M7"


def reserved_hits(shapes, offset, pitch, keep):
    """Shapes on M7 that come within a wire's spacing of a kept track."""
    hits = []
    for shape in shapes:
        layer, x1, x2 = shape[0], shape[1], shape[3]
        if layer != "M7":
            continue
        first = math.ceil((x1 - keep - offset) / pitch - 1e-9)
        track = offset + first * pitch
        if track - keep < x2 - 1e-6 and track + keep > x1 + 1e-6:
            hits.append((shape, track))
    return hits


M7_TRACKS_PER_GROUP = 3


def reserved_setup(context):
    settings = context["settings"]
    for name in ("RESERVED_M7_OFFSET", "RESERVED_M7_PITCH"):
        if name not in settings:
            raise CheckError(f"no {name} in the flow settings")
    offset = float(settings["RESERVED_M7_OFFSET"])
    pitch = float(settings["RESERVED_M7_PITCH"])
    width = context["widths"].get("M7")
    if width is None:
        raise CheckError("no M7 width in the technology LEF")
    # A top-level wire of width w on the kept track needs w of spacing on
    # both sides: nothing of the block may come within 1.5 w of its centre.
    return offset, pitch, 1.5 * width


def check_reserved_m7(context):
    offset, pitch, keep = reserved_setup(context)
    design = context["def"]
    shapes = list(design.shapes)
    for name, pin in design.pins.items():
        for layer, rect in pin["layers"]:
            shapes.append((layer, *rect, False, name))
    m7 = [shape for shape in shapes if shape[0] == "M7"]
    hits = reserved_hits(m7, offset, pitch, keep)
    if hits:
        (layer, x1, y1, x2, y2, _, net), track = hits[0]
        return False, f"{len(hits)} M7 shapes on kept tracks, such as {net} at x {x1:.3f}..{x2:.3f}"\
                      f" y {y1:.3f}..{y2:.3f} over the track at {track:.3f}"
    return True, f"{len(m7)} M7 shapes, none within {keep:.3f} um of the kept tracks {pitch} um apart"


def check_lef_m7(context):
    if not context["block_lef"]:
        raise CheckError("no written LEF given (--block-lef)")
    offset, pitch, keep = reserved_setup(context)
    masters, _, _, shapes, _ = read_lef([context["block_lef"]])
    if not shapes:
        raise CheckError(f"no MACRO in {context['block_lef']}")
    m7 = []
    for macro, rects in shapes.items():
        for layer, rect in rects:
            if layer == "M7":
                m7.append((layer, *rect, False, macro))
    hits = reserved_hits(m7, offset, pitch, keep)
    if hits:
        (layer, x1, y1, x2, y2, _, macro), track = hits[0]
        return False, f"{len(hits)} M7 pin or obstruction shapes on kept tracks, such as x {x1:.3f}..{x2:.3f}"\
                      f" over the track at {track:.3f}"

    # The top may route only on the kept tracks, so every other M7 track
    # must be obstructed over the block's whole height.
    width, height, _ = next(iter(masters.values()))
    step = pitch / M7_TRACKS_PER_GROUP
    first = math.ceil(-offset / step - 1e-9)
    last = math.floor((width - offset) / step + 1e-9)
    free_tracks, open_tracks = 0, []
    for index in range(first, last + 1):
        if index % M7_TRACKS_PER_GROUP == 0:
            continue
        x = offset + index * step
        free_tracks += 1
        spans = sorted((y1, y2) for _, x1, y1, x2, y2, _, _ in m7 if x1 < x - 1e-6 and x2 > x + 1e-6)
        reach = 0.0
        for y1, y2 in spans:
            if y1 > reach + 1e-6:
                break
            reach = max(reach, y2)
        if reach < height - 1e-6:
            open_tracks.append((x, reach))
    if free_tracks == 0:
        raise CheckError("no M7 track outside the kept ones lies over the block")
    if open_tracks:
        x, reach = open_tracks[0]
        return False, f"{len(open_tracks)} of {free_tracks} other M7 tracks open to the top, such as x {x:.3f}"\
                      f" above y {reach:.3f}"
    return True, f"{len(m7)} M7 shapes in the LEF, every kept track open and the other {free_tracks} obstructed"


def check_scan(context):
    design = context["def"]
    if "NETS" not in design.sections:
        raise CheckError("the DEF has no NETS section")
    masters = {name: c["master"] for name, c in design.components.items()}
    loads, drivers = {}, {}
    for net, data in design.nets.items():
        if data["special"]:
            continue
        for instance, pin in data["connections"]:
            if instance == "PIN":
                if pin.startswith("scan_in"):
                    drivers[("PIN", pin)] = net
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((instance, pin))
                if pin in ("QN", "Y", "Q"):
                    drivers[(instance, pin)] = net

    def next_scan_flops(net, seen):
        """SI pins and scan outputs reached from a net through buffers."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and BUFFER.match(masters.get(instance, "")):
                    output = drivers.get((instance, "Y"))
                    if output:
                        stack.append(output)
        return found

    # Spare flops have their scan input, scan enable and clock tied, so
    # they belong to no chain until a later change puts one on a chain.
    scan_flops = {name for name, master in masters.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    if not scan_flops:
        raise CheckError("no scan flip-flops in the DEF")
    chains = []
    covered = set()
    problems = []
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        net = drivers.get(("PIN", port)) or drivers.get(("PIN", f"scan_in\\[{chain}\\]"))
        if net is None:
            problems.append(f"{port} drives nothing")
            continue
        length = 0
        end = None
        current = net
        while True:
            reached = next_scan_flops(current, set())
            if len(reached) != 1:
                problems.append(f"chain {chain} branches or breaks after {length} flops ({len(reached)} next)")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                end = pin
                break
            if instance in covered:
                problems.append(f"chain {chain} reaches {instance} twice")
                break
            covered.add(instance)
            length += 1
            current = drivers.get((instance, "QN"))
            if current is None:
                problems.append(f"chain {chain} ends at {instance} with QN open")
                break
        if end is not None and end.replace("\\", "") != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        chains.append(length)
    missing = scan_flops - covered
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if chains and max(chains) - min(chains) > 1:
        problems.append(f"chains of {min(chains)} to {max(chains)} flops")
    if problems:
        return False, f"{len(problems)} faults, such as {problems[0]}"
    return True, f"{len(chains)} chains of {min(chains)} to {max(chains)} flops, {len(covered)} flops in all"


def spare_groups(design):
    """Spare cells by group {number: {role: name}}, and the names that
    keep to no group's naming."""
    groups, strays = {}, []
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        found = SPARE_NAME.match(name)
        if not found or found.group(2) not in SPARE_MASTERS:
            strays.append(name)
            continue
        groups.setdefault(found.group(1), {})[found.group(2)] = name
    return groups, strays


def centre(component, masters):
    x1, y1, x2, y2 = component_box(component, masters)
    return (x1 + x2) / 2, (y1 + y2) / 2


def check_spares(context):
    design = context["def"]
    masters = context["masters"]
    directions = context["directions"]
    if "NETS" not in design.sections:
        raise CheckError("the DEF has no NETS section")
    problems = {"count": [], "spacing": [], "ties": [], "outputs": [], "clock": [], "chain": []}

    # Count and naming
    groups, strays = spare_groups(design)
    for name in strays:
        problems["count"].append(f"{name} keeps to no group's naming")
    spares = sum(len(cells) for cells in groups.values()) + len(strays)
    placed_cells = sum(1 for component in design.components.values()
                       if not PHYSICAL.match(component["master"]) and not TAP.match(component["master"])
                       and masters.get(component["master"], (0, 0, ""))[2] != "BLOCK")
    if not spares:
        return False, f"no spare cells among the {placed_cells} placed cells"
    share = spares / placed_cells
    if not SPARE_SHARE_MIN <= share <= SPARE_SHARE_MAX:
        problems["count"].append(f"{spares} spare cells are {100 * share:.2f} % of {placed_cells},"
                                 f" outside {100 * SPARE_SHARE_MIN:.1f} to {100 * SPARE_SHARE_MAX:.1f} %")
    numbers = sorted(groups)
    if numbers and numbers != [f"{index:02d}" for index in range(len(numbers))]:
        problems["count"].append(f"groups numbered {numbers[0]} to {numbers[-1]} with gaps, {len(numbers)} in all")
    for number in numbers:
        cells = groups[number]
        for role in SPARE_MASTERS:
            if role not in cells:
                problems["count"].append(f"group {number} lacks spare_g{number}_{role}")
        for role, name in cells.items():
            component = design.components[name]
            if component["master"] != SPARE_MASTERS[role]:
                problems["count"].append(f"{name} is {component['master']}, not {SPARE_MASTERS[role]}")
            if component["place"] is None:
                problems["count"].append(f"{name} is not placed")

    # Every register near the centre of a group
    centres = []
    for number in numbers:
        points = [centre(design.components[name], masters) for name in groups[number].values()
                  if design.components[name]["place"] is not None]
        if points:
            centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    registers = [(name, component) for name, component in design.components.items()
                 if FLOP.match(component["master"]) and not name.startswith("spare_")]
    if not registers:
        raise CheckError("no registers in the DEF")
    worst, worst_name = 0.0, None
    far = 0
    for name, component in registers:
        if component["place"] is None:
            problems["spacing"].append(f"register {name} is not placed")
            continue
        x, y = centre(component, masters)
        distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
        if distance > worst:
            worst, worst_name = distance, name
        far += distance > SPARE_REACH
    if not centres:
        problems["spacing"].append("no placed group to measure the registers from")
    elif far:
        problems["spacing"].append(f"{far} of {len(registers)} registers farther than {SPARE_REACH:.0f} um"
                                   f" from every group,"
                                   f" worst {worst_name} at {worst:.1f} um")

    # Connections by pin
    pin_net, connections = {}, {}
    for net, data in design.nets.items():
        if data["special"]:
            continue
        connections[net] = data["connections"]
        for instance, pin in data["connections"]:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        component = design.components.get(instance)
        return directions.get(component["master"], {}).get(pin) if component else None

    def sources(net):
        """Drivers of a net, followed back through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for instance, pin in connections.get(current, []):
                kind = direction(instance, pin)
                if kind == "PORT":
                    found.append(("PIN", pin))
                elif kind == "OUTPUT":
                    master = design.components[instance]["master"]
                    if BUFFER.match(master) and not instance.startswith("spare_"):
                        pending.append(pin_net.get((instance, "A")))
                    else:
                        found.append((instance, pin))
        return found

    for number in numbers:
        cells = groups[number]
        group_cells = set(cells.values())

        # Tie nets and their drivers
        for kind, (role, output) in SPARE_TIES.items():
            net = f"spare_g{number}_{kind}"
            if net not in connections:
                problems["ties"].append(f"no net {net}")
                continue
            drivers = [(instance, pin) for instance, pin in connections[net]
                       if direction(instance, pin) in ("OUTPUT", "PORT")]
            if drivers != [(f"spare_g{number}_{role}", output)]:
                names = " ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
                problems["ties"].append(f"{net} driven by {names}")
            foreign = [f"{instance}/{pin}" for instance, pin in connections[net]
                       if instance not in group_cells]
            if foreign:
                problems["ties"].append(f"{net} also reaches {foreign[0]}")

        # Inputs tied, outputs open
        for role, name in cells.items():
            if role in ("tiehi", "tielo"):
                continue
            flop = role in SPARE_FLOPS
            tie = f"spare_g{number}_{'lo' if flop else 'hi'}"
            pins = directions.get(design.components[name]["master"], {})
            if not pins:
                raise CheckError(f"no LEF pins for {design.components[name]['master']}")
            for pin, kind in sorted(pins.items()):
                net = pin_net.get((name, pin))
                if kind == "INPUT":
                    if net == tie:
                        continue
                    chained = [source for source in sources(net) if source[0] == "PIN"
                               or FLOP.match(design.components[source[0]]["master"])]
                    if flop and pin == "CLK":
                        problems["clock"].append(f"{name}/CLK on {net or 'no net'}, not {tie}")
                    elif flop and pin == "SI" and chained:
                        problems["chain"].append(f"{name}/SI driven by {'/'.join(chained[0])}")
                    else:
                        problems["ties"].append(f"{name}/{pin} on {net or 'no net'}, not {tie}")
                elif kind == "OUTPUT" and net is not None and len(connections[net]) > 1:
                    rule = "chain" if flop else "outputs"
                    load = next(f"{instance}/{other}" for instance, other in connections[net]
                                if (instance, other) != (name, pin))
                    problems[rule].append(f"{name}/{pin} drives {load}")

    shown = [f"{rule} {len(found)} ({found[0]})" for rule, found in problems.items() if found]
    figures = f"{len(groups)} groups, {spares} cells, {100 * share:.2f} % of {placed_cells} placed cells"
    if centres:
        figures += f"; registers within {worst:.1f} um of a group ({worst_name})"
    if shown:
        total = sum(len(found) for found in problems.values())
        return False, f"{total} faults: {'; '.join(shown)}; {figures}"
    return True, f"{figures}; inputs tied, outputs open, no spare flop clocked or on a chain"


def stated_revision(variant):
    """REVISION of the build as the specification states it, which the RTL
    must also state."""
    try:
        with open(REVISION_SPEC) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {REVISION_SPEC}: {error}")
    title = variant["section"]
    if title not in lines:
        raise CheckError(f"{os.path.basename(REVISION_SPEC)} has no section '{title}'")
    start = lines.index(title) + 2
    end = next((index for index in range(start, len(lines) - 1)
                if lines[index + 1] and set(lines[index + 1]) <= set("-=~") and lines[index]), len(lines))
    found = REVISION_READS.findall(" ".join(lines[start:end]))
    if len(found) != 1:
        raise CheckError(f"section '{title}' states {len(found)} values as 'reads 0x....', one required")
    value = int(found[0], 16)

    try:
        with open(REVISION_RTL) as source:
            text = source.read()
    except OSError as error:
        raise CheckError(f"cannot read {REVISION_RTL}: {error}")
    chains = REVISION_CHAIN.findall(text)
    if len(chains) != 1 or len(REVISION_VALUE.findall(text)) != len(REVISION_VALUE.findall(chains[0])):
        raise CheckError(f"{os.path.basename(REVISION_RTL)} must state REVISION in one chain of `ifdef,"
                         " `elsif and `else, and nowhere else")
    branches = [(define, guarded or other) for define, guarded, other in REVISION_BRANCH.findall(chains[0])]
    define, stated = next((define, stated) for define, stated in branches
                          if not define or define in variant["defines"])
    if int(stated.replace("_", ""), 16) != value:
        raise CheckError(f"the RTL's REVISION localparam 0x{stated} under {define or 'the `else'} is not the"
                         f" specification's 0x{value:04X}")
    return value


def netlist_revision(path, directions, problems):
    """The value that the ties on the REVISION nets of a netlist give."""
    instances, assigns = read_revision_netlist(path)
    for statement in assigns:
        problems["value"].append(f"the netlist ties a REVISION net by '{statement}'")
    value = 0
    for bit in range(REVISION_BITS):
        net = REVISION_NET.format(bit)
        drivers, unknown = [], []
        for name, (master, pins) in sorted(instances.items()):
            for pin, other in pins.items():
                if other != net:
                    continue
                kind = directions.get(master, {}).get(pin)
                if kind is None:
                    unknown.append(f"{name}/{pin} ({master})")
                elif kind == "OUTPUT":
                    drivers.append((name, master, pin))
        if unknown:
            problems["value"].append(f"{net} reaches {unknown[0]}, a pin of no LEF master")
        if len(drivers) != 1:
            shown = " ".join(f"{name}/{pin}" for name, _, pin in drivers) or "nothing"
            problems["value"].append(f"{net} driven by {shown} in the netlist, one tie required")
            continue
        name, master, pin = drivers[0]
        cell = REVISION_CELL.match(name)
        if master not in TIE_CELLS or not cell or int(cell.group(1)) != bit:
            problems["value"].append(f"{net} driven by {name} ({master}), not by a tie of bit {bit}")
            continue
        value |= TIE_CELLS[master][1] << bit
    return value


def check_revision(context):
    design = context["def"]
    masters = context["masters"]
    directions = context["directions"]
    if not context.get("netlist"):
        raise CheckError("the REVISION item needs the netlist (--netlist)")
    if "NETS" not in design.sections:
        raise CheckError("the DEF has no NETS section")
    problems = {"value": [], "layout": [], "ties": [], "nets": [], "distance": []}

    # Value of the netlist's ties
    stated = stated_revision(context["variant"])
    value = netlist_revision(context["netlist"], directions, problems)
    if not problems["value"] and value != stated:
        differ = [bit for bit in range(REVISION_BITS) if (value ^ stated) >> bit & 1]
        problems["value"].append(f"the netlist's ties give 0x{value:04X}, the specification's REVISION is"
                                 f" 0x{stated:04X} (bit {' '.join(str(bit) for bit in differ)})")

    # Ties and spares of each bit
    names = {name.replace("\\", ""): name for name in design.components}
    ties = {}
    for name in sorted(names):
        if not name.startswith("u_ingest.u_revision."):
            continue
        found = REVISION_CELL.match(name)
        if not found or int(found.group(1)) >= REVISION_BITS:
            problems["ties"].append(f"{name} is no tie of a REVISION bit")
            continue
        role = "spare" if found.group(2) == "u_spare_tie" else found.group(2).split(".")[0]
        ties.setdefault(int(found.group(1)), {})[role] = name

    pin_net, connections = {}, {}
    for net, data in design.nets.items():
        if data["special"]:
            continue
        net = net.replace("\\", "")
        connections[net] = [(instance.replace("\\", ""), pin) for instance, pin in data["connections"]]
        for instance, pin in connections[net]:
            pin_net[(instance, pin)] = net

    def component(name):
        return design.components[names[name]]

    layout_value, worst, worst_pair = 0, 0.0, None
    for bit in range(REVISION_BITS):
        cells = ties.get(bit, {})
        tie = cells.get("g_high") or cells.get("g_low")
        spare = cells.get("spare")
        if "g_high" in cells and "g_low" in cells:
            problems["ties"].append(f"bit {bit} has both a high and a low tie")
        if tie is None or spare is None:
            problems["ties"].append(f"bit {bit} has no {'tie' if tie is None else 'spare tie'}")
            continue
        kind = "TIEHIx1_ASAP7_75t_R" if "g_high" in cells else "TIELOx1_ASAP7_75t_R"
        other = next(master for master in TIE_CELLS if master != kind)
        for name, wanted in ((tie, kind), (spare, other)):
            if component(name)["master"] != wanted:
                problems["ties"].append(f"{name} is {component(name)['master']}, not {wanted}")
            if component(name)["place"] is None:
                problems["ties"].append(f"{name} is not placed")
        if any(component(name)["master"] not in TIE_CELLS or component(name)["place"] is None
               for name in (tie, spare)):
            continue
        output = TIE_CELLS[component(spare)["master"]][0]
        if (spare, output) in pin_net:
            problems["ties"].append(f"{spare}/{output} drives {pin_net[(spare, output)]}, open required")

        # Driver and readers of the bit's net
        net = REVISION_NET.format(bit)
        if net not in connections:
            problems["nets"].append(f"no net {net} in the DEF")
            continue
        drivers, readers = [], []
        for instance, pin in connections[net]:
            if instance == "PIN":
                problems["nets"].append(f"{net} reaches the port {pin}")
                continue
            pin_kind = directions.get(component(instance)["master"], {}).get(pin) if instance in names else None
            if pin_kind == "OUTPUT":
                drivers.append((instance, pin))
            elif pin_kind == "INPUT":
                readers.append(instance)
            else:
                problems["nets"].append(f"{net} reaches {instance}/{pin}, which is no cell input")
        if drivers != [(tie, TIE_CELLS[component(tie)["master"]][0])]:
            shown = " ".join(f"{instance}/{pin}" for instance, pin in drivers) or "nothing"
            problems["nets"].append(f"{net} driven by {shown}, not by {tie} alone")
        elif TIE_CELLS[component(tie)["master"]][1]:
            layout_value |= 1 << bit
        if not readers:
            problems["nets"].append(f"{net} read by no cell")

        # Distance to every reader
        placed = []
        for reader in sorted(set(readers)):
            if component(reader)["place"] is None:
                problems["distance"].append(f"reader {reader} of {net} is not placed")
            else:
                placed.append((reader, centre(component(reader), masters)))
        for name in (tie, spare):
            x, y = centre(component(name), masters)
            for reader, (rx, ry) in placed:
                distance = abs(x - rx) + abs(y - ry)
                if distance > worst:
                    worst, worst_pair = distance, (name, reader)
                if distance > REVISION_REACH:
                    problems["distance"].append(f"{name} {distance:.1f} um from {reader}, which reads {net}")

    if not any(problems[rule] for rule in ("value", "ties", "nets")) and layout_value != value:
        problems["layout"].append(f"the DEF's ties give 0x{layout_value:04X}, the netlist's 0x{value:04X}")

    shown = [f"{rule} {len(found)} ({found[0]})" for rule, found in problems.items() if found]
    if shown:
        total = sum(len(found) for found in problems.values())
        return False, f"{total} faults: {'; '.join(shown)}"
    return True, f"0x{value:04X} from the netlist's ties, as the specification and RTL state;" \
                 f" {REVISION_BITS} ties and {REVISION_BITS} spares of the other kind with open outputs," \
                 f" all within {worst:.1f} um (Manhattan, centre to centre) of the cells that read their bits," \
                 f" worst {worst_pair[0]} to {worst_pair[1]}"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--config", action="append", default=[], help="flow settings (config.mk, outline.mk)")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--block-lef", help="the block's written LEF")
    parser.add_argument("--pins-def", default=PINS_DEF, help="DEF whose pin layers every signal pin keeps")
    parser.add_argument("--only", help="comma-separated checks: " + ",".join(CHECKS))
    parser.add_argument("--netlist", help="the block's netlist, for the REVISION item")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="default",
                        help="the build: default (release 1.6), wide (the wide-bank derivative) or 1000"
                             " (its 1 GHz grade)")
    args = parser.parse_args()
    variant = VARIANTS[args.variant]

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef"))) + \
            sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) + \
            [os.path.join(platform, name + ".lef") for name in (variant["bank"], "fakeram7_64x256", "fakeram7_128x64")]
    selected = [name for name in CHECKS if name != "revision" or args.netlist]
    if args.only:
        selected = args.only.split(",")
    unknown = [name for name in selected if name not in CHECKS]
    if unknown:
        print(f"check_floorplan.py: FAIL unknown check {unknown[0]}")
        return 1

    try:
        masters, vias, widths, _, directions = read_lef(lefs)
        design = Def(args.def_path, vias, widths)
        settings = read_make_settings(args.config)
    except (OSError, ValueError, IndexError) as error:
        print(f"check_floorplan.py: FAIL cannot read the inputs: {error}")
        return 1
    if design.die is None:
        print(f"check_floorplan.py: FAIL no DIEAREA in {args.def_path}")
        return 1
    context = {"def": design, "masters": masters, "widths": widths, "settings": settings,
               "block_lef": args.block_lef, "pins_def": args.pins_def, "directions": directions,
               "netlist": args.netlist, "variant": variant}

    failed = 0
    for name in selected:
        try:
            ok, detail = globals()["check_" + name](context)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            ok, detail = False, f"cannot run: {error}"
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {detail}")
        failed += not ok
    print(f"check_floorplan.py: {'FAIL' if failed else 'PASS'} ({failed} of {len(selected)} checks failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
