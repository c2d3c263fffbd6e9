#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_wire_split.py
# Clock tree and routed wire split of a layout
# ----------------------------------------------------------------------
"""Split the routed wire of a finished layout between the clock tree and
the signal nets, by unit and by class of net, from its final DEF and cell
LEFs. The clock tree is walked from the clock port level by level, and
the sign-off instance power tables give its power at full activity and
idle. A summary in JSON lets two layouts be set side by side with
--compare.

A flow repeater (a buffer or inverter with no hierarchical name) is
given the unit of the synthesized driver found by walking back through
repeaters. Other cells without a hierarchical name take the most common
unit of the cells they drive, repeaters looked through.
"""

import argparse
import collections
import json
import os
import re
import sys

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

REPEATER    = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATE  = re.compile(r"^ICG")
REGISTER    = re.compile(r"^(SDF|DFF|DHL|DLL)")
PHYSICAL    = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD        = re.compile(r"^hold\d+$")
SPARE       = re.compile(r"^spare_")
SCAN_IN     = "SI"
GATE_CLOCK  = "CLK"

TOP         = "(top)"
PORTS       = "(ports)"
FLOW        = "flow buffers"
SPARES      = "(spare cells)"
UNDRIVEN    = "(undriven)"
UNKNOWN     = "unattributed"

CLASSES     = ["clock", "scan link", "SRAM bus", "hold buffer", "other"]

NET_KEYS    = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}
WIRE_KEYS   = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Library:
    def __init__(self):
        self.macros = {}
        self.vias = {}
        self.routing = []
        self.cuts = set()


def read_lef(path, library):
    if not os.path.isfile(path):
        raise Failure(f"LEF {path} not found")
    macro = pin = block = via = layer = None
    in_obs = False
    in_port = False
    for raw in open(path):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        head = words[0]

        # Blocks skipped whole
        if block is not None:
            if head == "END" and len(words) > 1 and words[1] == block:
                block = None
            continue
        if macro is None and via is None and head in ("PROPERTYDEFINITIONS", "SITE",
                                                      "VIARULE", "NONDEFAULTRULE", "UNITS"):
            block = words[1] if head in ("SITE", "VIARULE", "NONDEFAULTRULE") and len(words) > 1 else head
            continue

        # Layers and vias
        if layer is not None:
            if head == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif head == "TYPE" and words[1].rstrip(";") == "ROUTING":
                library.routing.append(layer)
            elif head == "TYPE" and words[1].rstrip(";") == "CUT":
                library.cuts.add(layer)
            continue
        if macro is None and via is None and head == "LAYER" and not line.endswith(";"):
            layer = words[1]
            continue
        if macro is None and via is None and head == "VIA":
            via = words[1]
            library.vias[via] = []
            continue
        if via is not None:
            if head == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif head == "LAYER":
                library.vias[via].append(words[1].rstrip(";"))
            continue

        # Macros
        if macro is None:
            if head == "MACRO":
                macro = {"name": words[1], "size": None, "class": None, "pins": {}}
                library.macros[words[1]] = macro
            continue
        if pin is not None:
            if head == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif head == "DIRECTION":
                pin["direction"] = words[1]
            elif head == "USE":
                pin["use"] = words[1]
            elif head == "PORT":
                in_port = True
            elif head == "END":
                in_port = False
            elif head == "RECT" and in_port:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            continue
        if in_obs:
            if head == "END":
                in_obs = False
            continue
        if head == "END" and len(words) > 1 and words[1] == macro["name"]:
            if macro["size"] is None:
                raise Failure(f"{path}: macro {macro['name']} has no SIZE")
            macro = None
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "CLASS":
            macro["class"] = words[1].rstrip(";")
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif head == "OBS":
            in_obs = True
    if macro is not None or pin is not None or via is not None or layer is not None:
        raise Failure(f"{path}: file ends inside a block")


def pin_offset(macro, pin_name):
    pin = macro["pins"][pin_name]
    if "offset" not in pin:
        if pin["rects"]:
            low_x = min(rect[0] for rect in pin["rects"])
            low_y = min(rect[1] for rect in pin["rects"])
            high_x = max(rect[2] for rect in pin["rects"])
            high_y = max(rect[3] for rect in pin["rects"])
            pin["offset"] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        else:
            pin["offset"] = (macro["size"][0] / 2, macro["size"][1] / 2)
    return pin["offset"]


def orient(x, y, width, height, orientation):
    if orientation == "N":
        return x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FN":
        return width - x, y
    if orientation == "FS":
        return x, height - y
    if orientation == "W":
        return height - y, x
    if orientation == "E":
        return y, width - x
    if orientation == "FW":
        return y, x
    if orientation == "FE":
        return height - y, width - x
    raise Failure(f"unknown orientation {orientation}")


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.vias = {}
        self.cells = {}
        self.ports = {}
        self.nets = {}


def statements(path):
    """Yield (line number, tokens) per statement; section ends come as ['END', NAME]."""
    tokens = []
    start = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            if "#" in raw:
                raw = raw.split("#", 1)[0]
            for token in raw.split():
                if start is None:
                    start = number
                if token == ";":
                    yield start, tokens
                    tokens, start = [], None
                    continue
                if token.endswith(";") and not token.startswith("("):
                    tokens.append(token[:-1])
                    yield start, tokens
                    tokens, start = [], None
                    continue
                tokens.append(token)
                if tokens[0] == "END" and len(tokens) == 2:
                    yield start, tokens
                    tokens, start = [], None
    if tokens:
        raise Failure(f"{path}: file ends inside a statement from line {start}")


def read_def(path, library):
    if not os.path.isfile(path):
        raise Failure(f"DEF {path} not found")
    layout = Layout()
    section = None
    declared = {}
    counted = collections.Counter()
    ended = set()
    for line, tokens in statements(path):
        head = tokens[0]
        if section is None:
            if head == "END":
                if tokens[1] == "DESIGN":
                    ended.add("DESIGN")
                    continue
                raise Failure(f"{path}:{line}: END {tokens[1]} outside its section")
            if head == "UNITS":
                layout.units = float(tokens[3])
            elif head == "DIEAREA":
                numbers = [float(token) for token in tokens if re.match(r"^-?\d+(\.\d+)?$", token)]
                layout.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES",
                          "BLOCKAGES", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS", "FILLS",
                          "SCANCHAINS", "PINPROPERTIES", "STYLES"):
                section = head
                if len(tokens) > 1:
                    declared[head] = int(tokens[1])
            continue
        if head == "END":
            if tokens[1] != section:
                raise Failure(f"{path}:{line}: END {tokens[1]} inside section {section}")
            ended.add(section)
            section = None
            continue
        if head != "-" and section in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            raise Failure(f"{path}:{line}: statement in {section} does not start with '-'")
        counted[section] += 1
        if section == "VIAS":
            read_via(layout, tokens, path, line)
        elif section == "COMPONENTS":
            read_component(layout, library, tokens, path, line)
        elif section == "PINS":
            read_port(layout, tokens, path, line)
        elif section == "NETS":
            read_net(layout, library, tokens, path, line)

    for needed in ("COMPONENTS", "PINS", "NETS", "DESIGN"):
        if needed not in ended:
            raise Failure(f"{path}: no complete {needed} section")
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name in declared and declared[name] != counted[name]:
            raise Failure(f"{path}: {name} declares {declared[name]} entries and holds {counted[name]}")
    if layout.units is None or layout.die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    return layout


def read_via(layout, tokens, path, line):
    name = tokens[1]
    layers = []
    if "LAYERS" in tokens:
        index = tokens.index("LAYERS")
        layers = tokens[index + 1:index + 4]
    else:
        for index, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
                layers.append(tokens[index + 1])
    if not layers:
        raise Failure(f"{path}:{line}: via {name} names no layers")
    layout.vias[name] = layers


def read_component(layout, library, tokens, path, line):
    name, master = def_name(tokens[1]), tokens[2]
    if master not in library.macros:
        raise Failure(f"{path}:{line}: master {master} of {name} is in no LEF")
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            place = (float(tokens[index + 2]), float(tokens[index + 3]), tokens[index + 5])
    if place is None:
        raise Failure(f"{path}:{line}: component {name} is not placed")
    layout.cells[name] = (master, place)


def read_port(layout, tokens, path, line):
    name = tokens[1]
    net = direction = None
    rect = (0.0, 0.0, 0.0, 0.0)
    place = None
    for index, token in enumerate(tokens):
        if tokens[index - 1] != "+":
            continue
        if token == "NET":
            net = tokens[index + 1]
        elif token == "DIRECTION":
            direction = tokens[index + 1]
        elif token == "LAYER" and place is None:
            numbers = [float(value) for value in tokens[index + 2:index + 12]
                       if re.match(r"^-?\d+$", value)][:4]
            rect = tuple(numbers)
        elif token in ("PLACED", "FIXED", "COVER"):
            place = (float(tokens[index + 2]), float(tokens[index + 3]))
    if net is None or place is None:
        raise Failure(f"{path}:{line}: pin {name} has no net or no placement")
    scale = layout.units
    center = ((place[0] + (rect[0] + rect[2]) / 2) / scale, (place[1] + (rect[1] + rect[3]) / 2) / scale)
    layout.ports[name] = {"net": net, "direction": direction, "at": center}


def via_layers(layout, library, name, path, line):
    layers = layout.vias.get(name) or library.vias.get(name)
    if not layers:
        raise Failure(f"{path}:{line}: via {name} is defined in no LEF or DEF")
    metals = [layer for layer in layers if layer in library.routing]
    cuts = [layer for layer in layers if layer in library.cuts]
    if len(set(metals)) != 2 or len(set(cuts)) != 1:
        raise Failure(f"{path}:{line}: via {name} does not join two routing layers")
    return sorted(set(metals), key=library.routing.index), cuts[0]


def read_net(layout, library, tokens, path, line):
    name = tokens[1]
    net = {"pins": [], "use": "SIGNAL", "length": collections.Counter(),
           "vias": collections.Counter(), "patches": 0, "routed": False}
    index = 2
    count = len(tokens)

    # Connections
    while index < count and tokens[index] == "(":
        if index + 3 >= count or tokens[index + 3] != ")":
            raise Failure(f"{path}:{line}: net {name} has a malformed connection")
        net["pins"].append((def_name(tokens[index + 1]), tokens[index + 2]))
        index += 4
        if index + 1 < count and tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
            index += 2

    # Properties
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise Failure(f"{path}:{line}: net {name}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key in NET_KEYS:
            if key == "USE":
                net["use"] = tokens[index + 2]
            index += 3
        elif key in WIRE_KEYS:
            index = read_wiring(layout, library, tokens, index + 2, net, name, path, line)
            net["routed"] = True
        else:
            raise Failure(f"{path}:{line}: net {name}: property + {key} not understood")
    layout.nets[name] = net


def read_wiring(layout, library, tokens, index, net, name, path, line):
    count = len(tokens)
    scale = layout.units

    def fail(message):
        raise Failure(f"{path}:{line}: net {name}: wiring {message}")

    def coordinate(position, previous):
        token = tokens[position]
        if token == "*":
            if previous is None:
                fail("repeats a coordinate before any was given")
            return previous
        try:
            return float(token)
        except ValueError:
            fail(f"has '{token}' for a coordinate")

    while True:
        if index >= count:
            fail("is empty")
        layer = tokens[index]
        if layer not in library.routing:
            fail(f"names '{layer}' for a routing layer")
        index += 1
        at = None
        while index < count:
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                if index + 3 >= count:
                    fail("ends inside a point")
                x = coordinate(index + 1, at[0] if at else None)
                y = coordinate(index + 2, at[1] if at else None)
                closing = index + 3
                if tokens[closing] != ")":
                    closing += 1
                    if closing >= count or tokens[closing] != ")" or not re.match(r"^-?\d+$", tokens[index + 3]):
                        fail("has a malformed point")
                if at is not None:
                    if x != at[0] and y != at[1]:
                        fail(f"has a diagonal segment at ( {tokens[index + 1]} {tokens[index + 2]} )")
                    net["length"][layer] += (abs(x - at[0]) + abs(y - at[1])) / scale
                at = (x, y)
                index = closing + 1
            elif token == "RECT":
                if index + 6 >= count or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail("has a malformed RECT")
                net["patches"] += 1
                index += 7
            elif token == "VIRTUAL":
                if index + 4 >= count or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    fail("has a malformed VIRTUAL point")
                at = (coordinate(index + 2, at[0] if at else None), coordinate(index + 3, at[1] if at else None))
                index += 5
            elif token == "NEW":
                index += 1
                break
            elif token == "+":
                return index
            else:
                if at is None:
                    fail(f"places via '{token}' before any point")
                metals, cut = via_layers(layout, library, token, path, line)
                if layer not in metals:
                    fail(f"places via {token} on {layer}")
                net["vias"][cut] += 1
                layer = metals[1] if metals[0] == layer else metals[0]
                index += 1
                if index < count and re.match(r"^F?[NSEW]$", tokens[index]):
                    index += 1
        else:
            return index


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

def read_netlist_cells(path):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} not found")
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for found in pattern.finditer(text):
        if found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = found.group(2)
        if name.startswith("\\"):
            name = name[1:]
        cells.add(name)
    if not cells:
        raise Failure(f"netlist {path} holds no cell instances")
    return cells


def def_name(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Design:
    def __init__(self, layout, library, path):
        self.layout = layout
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)

        for net_name, net in layout.nets.items():
            drivers = []
            for instance, pin in net["pins"]:
                if instance == "PIN":
                    port = layout.ports.get(pin)
                    if port is None:
                        raise Failure(f"{path}: net {net_name} names port {pin}, which is not in PINS")
                    if port["direction"] == "INPUT":
                        drivers.append(("PIN", pin))
                    else:
                        self.loads[net_name].append(("PIN", pin))
                    continue
                cell = layout.cells.get(instance)
                if cell is None:
                    raise Failure(f"{path}: net {net_name} names cell {instance}, which is not in COMPONENTS")
                macro = library.macros[cell[0]]
                if pin not in macro["pins"]:
                    raise Failure(f"{path}: net {net_name} names pin {instance}/{pin}, which {cell[0]} lacks")
                direction = macro["pins"][pin]["direction"]
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                    self.outputs[instance].append((pin, net_name))
                else:
                    self.loads[net_name].append((instance, pin))
                    self.inputs[instance].append((pin, net_name))
            if len(drivers) > 1:
                raise Failure(f"{path}: net {net_name} has {len(drivers)} drivers")
            if drivers:
                self.driver[net_name] = drivers[0]

    def master(self, instance):
        return self.layout.cells[instance][0]

    def kind(self, instance):
        master = self.master(instance)
        if self.library.macros[master]["class"] == "BLOCK":
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        if CLOCK_GATE.match(master):
            return "gate"
        if REGISTER.match(master):
            return "register"
        if REPEATER.match(master):
            return "repeater"
        return "logic"

    def area(self, instance):
        width, height = self.library.macros[self.master(instance)]["size"]
        return width * height

    def pin_at(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports[pin]["at"]
        master, (x, y, orientation) = self.layout.cells[instance]
        macro = self.library.macros[master]
        offset_x, offset_y = pin_offset(macro, pin)
        width, height = macro["size"]
        dx, dy = orient(offset_x, offset_y, width, height, orientation)
        units = self.layout.units
        return x / units + dx, y / units + dy

    def cell_at(self, instance):
        master, (x, y, orientation) = self.layout.cells[instance]
        width, height = self.library.macros[master]["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        units = self.layout.units
        return x / units + width / 2, y / units + height / 2


def wire(net):
    return sum(net["length"].values())


def hpwl(design, net_name):
    points = [design.pin_at(instance, pin) for instance, pin in design.layout.nets[net_name]["pins"]]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

def clock_tree(design, port):
    if port not in design.layout.ports:
        raise Failure(f"clock port {port} is not in the DEF")
    root = design.layout.ports[port]["net"]
    nodes = {}
    parent_gate = {}
    sinks = collections.Counter()
    net_level = {root: 0}
    frontier = [root]
    level = 0
    others = []
    while frontier:
        following = []
        for net_name in frontier:
            for instance, pin in design.loads.get(net_name, []):
                if instance == "PIN":
                    others.append((net_name, "port " + pin))
                    continue
                kind = design.kind(instance)
                driver = design.driver.get(net_name, ("PIN", port))[0]
                above_gate = None
                if driver != "PIN":
                    above_gate = driver if nodes[driver]["kind"] == "gate" else parent_gate.get(driver)
                if kind in ("register", "macro"):
                    sinks[kind] += 1
                    parent_gate[instance] = above_gate
                    continue
                if kind == "gate" and pin != GATE_CLOCK:
                    others.append((net_name, f"{instance}/{pin}"))
                    continue
                if instance in nodes:
                    raise Failure(f"clock tree reaches {instance} twice")
                outputs = [output for _, output in design.outputs.get(instance, [])]
                nodes[instance] = {"level": level + 1, "kind": "repeater" if kind == "repeater" else
                                   ("gate" if kind == "gate" else "logic"),
                                   "master": design.master(instance), "outputs": outputs}
                parent_gate[instance] = above_gate
                for output in outputs:
                    net_level[output] = level + 1
                    following.append(output)
        frontier = following
        level += 1
    return root, nodes, net_level, parent_gate, sinks, others


def tree_tables(design, nodes, net_level):
    levels = collections.defaultdict(lambda: {"count": 0, "masters": collections.Counter(),
                                              "fanouts": [], "wire": 0.0, "area": 0.0,
                                              "registers": 0, "macros": 0, "repeaters": 0, "gates": 0,
                                              "leaves": 0, "leaf_fanouts": []})
    layers = collections.Counter()
    vias = collections.Counter()
    for net_name in net_level:
        net = design.layout.nets[net_name]
        layers.update(net["length"])
        vias.update(net["vias"])
    for instance, node in nodes.items():
        row = levels[node["level"]]
        row["count"] += 1
        row["masters"][node["master"]] += 1
        row["area"] += design.area(instance)
        fanout = 0
        loads = collections.Counter()
        for output in node["outputs"]:
            row["wire"] += wire(design.layout.nets[output])
            for load, _ in design.loads.get(output, []):
                fanout += 1
                loads[design.kind(load) if load != "PIN" else "port"] += 1
        row["fanouts"].append(fanout)
        row["registers"] += loads["register"]
        row["macros"] += loads["macro"]
        row["repeaters"] += loads["repeater"] + loads["logic"]
        row["gates"] += loads["gate"]
        if loads["register"] or loads["macro"]:
            row["leaves"] += 1
            row["leaf_fanouts"].append(loads["register"] + loads["macro"])
    return levels, layers, vias


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

def unit_of(name):
    depth = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:position]
    return None


def flow_repeater(design, instance):
    return (design.kind(instance) == "repeater" and unit_of(instance) is None
            and not instance.startswith("_") and not SPARE.match(instance))


def assign_units(design, tree_nodes):
    units = {}
    methods = collections.Counter()
    unnamed = []
    for instance in design.layout.cells:
        kind = design.kind(instance)
        if kind == "physical":
            continue
        if instance in tree_nodes and design.kind(instance) != "gate":
            continue
        if SPARE.match(instance):
            units[instance] = SPARES
            methods["spare cell"] += 1
        elif unit_of(instance):
            units[instance] = unit_of(instance)
            methods["by name"] += 1
        elif kind in ("register", "macro"):
            units[instance] = TOP
            methods["top-level register"] += 1
        elif not flow_repeater(design, instance):
            unnamed.append(instance)

    # Forward through loads, repeaters looked through
    def load_units(instance, seen):
        found = collections.Counter()
        for _, output in design.outputs.get(instance, []):
            for load, _ in design.loads.get(output, []):
                if load == "PIN" or load in seen:
                    continue
                seen.add(load)
                if load in units:
                    found[units[load]] += 1
                elif flow_repeater(design, load):
                    found.update(load_units(load, seen))
        return found

    pending = unnamed
    while pending:
        left = []
        for instance in pending:
            found = load_units(instance, {instance})
            if found:
                ranked = found.most_common(2)
                units[instance] = ranked[0][0] if len(ranked) == 1 or ranked[0][1] > ranked[1][1] else TOP
                methods["by loads"] += 1
            else:
                left.append(instance)
        if len(left) == len(pending):
            for instance in left:
                units[instance] = UNKNOWN
                methods["reaching nothing"] += 1
            break
        pending = left

    # Flow repeaters walked back to their synthesized driver
    for instance in design.layout.cells:
        if instance in units or design.kind(instance) == "physical" or instance in tree_nodes:
            continue
        current = instance
        seen = set()
        unit = FLOW
        while current not in seen:
            seen.add(current)
            sources = [net for pin, net in design.inputs.get(current, [])]
            if len(sources) != 1 or sources[0] not in design.driver:
                break
            source = design.driver[sources[0]][0]
            if source == "PIN":
                break
            if source in units:
                unit = units[source]
                break
            if not flow_repeater(design, source):
                break
            current = source
        units[instance] = unit
        methods["repeater, walked back" if unit != FLOW else "repeater, no synthesized driver"] += 1
    return units, methods


# ----------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------

def scan_only_nets(design):
    memo = {}

    def scan_only(net_name, depth=0):
        if net_name in memo:
            return memo[net_name]
        memo[net_name] = False
        loads = design.loads.get(net_name, [])
        result = bool(loads)
        for instance, pin in loads:
            if instance == "PIN":
                result = False
            elif design.kind(instance) == "register" and pin == SCAN_IN:
                continue
            elif design.kind(instance) == "repeater" and not SPARE.match(instance) and depth < 50:
                outputs = design.outputs.get(instance, [])
                if not outputs or not all(scan_only(output, depth + 1) for _, output in outputs):
                    result = False
            else:
                result = False
            if not result:
                break
        memo[net_name] = result
        return result

    return {name for name in design.layout.nets if scan_only(name)}


def classify(design, clock_nets, scan_nets):
    classes = {}
    for net_name, net in design.layout.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        instances = [instance for instance, _ in net["pins"]]
        if net_name in clock_nets:
            classes[net_name] = "clock"
        elif net_name in scan_nets:
            classes[net_name] = "scan link"
        elif any(instance != "PIN" and design.kind(instance) == "macro" for instance in instances):
            classes[net_name] = "SRAM bus"
        elif any(HOLD.match(instance) for instance in instances):
            classes[net_name] = "hold buffer"
        else:
            classes[net_name] = "other"
    return classes


def scan_links(design, scan_nets, parent_gate):
    """Every SI pin traced back through repeaters to the register that feeds it."""
    links = []
    for instance in design.layout.cells:
        if design.kind(instance) != "register":
            continue
        nets = [net for pin, net in design.inputs.get(instance, []) if pin == SCAN_IN]
        if not nets:
            continue
        net_name = nets[0]
        path = [net_name]
        source = None
        seen = set()
        while net_name in design.driver and net_name not in seen:
            seen.add(net_name)
            driver, pin = design.driver[net_name]
            if driver == "PIN":
                source = "PIN"
                break
            kind = design.kind(driver)
            if kind == "repeater" and len(design.inputs.get(driver, [])) == 1:
                net_name = design.inputs[driver][0][1]
                path.append(net_name)
                continue
            if kind == "register":
                source = (driver, pin)
            break
        dedicated = sum(wire(design.layout.nets[net]) for net in path if net in scan_nets)
        distance = crossed = None
        if source not in (None, "PIN"):
            a, b = design.pin_at(*source), design.pin_at(instance, SCAN_IN)
            distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
            crossed = parent_gate.get(source[0]) != parent_gate.get(instance)
        links.append({"sink": instance, "source": source[0] if isinstance(source, tuple) else source,
                      "shared": any(net not in scan_nets for net in path), "dedicated": dedicated,
                      "distance": distance, "crossed": crossed, "stages": len(path) - 1})
    return links


# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

def read_power(path, needed):
    if not os.path.isfile(path):
        raise Failure(f"power table {path} not found")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            try:
                table[fields[0]] = (fields[1],) + tuple(float(value) for value in fields[2:6])
            except ValueError:
                raise Failure(f"{path}:{number}: a figure is not a number")
    missing = [name for name in needed if name not in table]
    if missing:
        raise Failure(f"{path}: {len(missing)} clock tree cells are missing (e.g. {missing[0]})")
    return table


def power_sum(table, design, instances):
    total = [0.0, 0.0, 0.0, 0.0]
    for instance in instances:
        cell, *figures = table[instance]
        if cell != design.master(instance):
            raise Failure(f"power table gives {instance} as {cell}, the DEF as {design.master(instance)}")
        for index in range(4):
            total[index] += figures[index] * 1e3
    return total


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def table(title, heads, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heads, *rows)]
    lines = [title, ""]

    def line(cells):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths)))

    lines.append(line(heads))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(row) for row in rows)
    lines.append("")
    return "\n".join(lines)


def short(master):
    return master.replace("_ASAP7_75t", "")


def split(arguments):
    library = Library()
    for path in arguments.lef:
        read_lef(path, library)
    if not library.routing:
        raise Failure("no routing layers in the LEFs (the technology LEF is needed)")
    layout = read_def(arguments.def_file, library)
    design = Design(layout, library, arguments.def_file)

    if arguments.netlist:
        listed = read_netlist_cells(arguments.netlist)
        placed = {name for name in layout.cells if design.kind(name) != "physical"}
        missing = placed - listed
        extra = listed - set(layout.cells)
        if missing or extra:
            sample = sorted(missing or extra)[0]
            raise Failure(f"netlist and DEF differ: {len(missing)} placed cells not in the netlist, "
                          f"{len(extra)} netlist cells not placed (e.g. {sample})")

    unrouted = [name for name, net in layout.nets.items()
                if not net["routed"] and len(net["pins"]) > 1 and net["use"] not in ("POWER", "GROUND")]

    # Clock tree
    root, nodes, net_level, parent_gate, sinks, others = clock_tree(design, arguments.clock)
    levels, tree_layers, tree_vias = tree_tables(design, nodes, net_level)
    clock_nets = set(net_level)
    repeaters = [name for name, node in nodes.items() if node["kind"] == "repeater"]
    gates = [name for name, node in nodes.items() if node["kind"] == "gate"]
    logic = [name for name, node in nodes.items() if node["kind"] == "logic"]
    summary = {"def": arguments.def_file, "cells": sum(1 for name in layout.cells
                                                       if design.kind(name) != "physical"),
               "tree": {}, "levels": {}, "classes": {}, "units": {}, "layers": {}, "scan": {}}

    tree = summary["tree"]
    tree["repeaters"] = len(repeaters)
    tree["gates"] = len(gates)
    tree["logic"] = len(logic)
    tree["depth"] = max((node["level"] for node in nodes.values()), default=0)
    tree["sinks"] = dict(sinks)
    tree["masters"] = dict(collections.Counter(short(nodes[name]["master"]) for name in repeaters))
    tree["gate_masters"] = dict(collections.Counter(short(nodes[name]["master"]) for name in gates))
    tree["wire"] = sum(tree_layers.values())
    tree["port_wire"] = wire(layout.nets[root])
    tree["layers"] = dict(tree_layers)
    tree["vias"] = sum(tree_vias.values())
    tree["repeater_area"] = sum(design.area(name) for name in repeaters)
    tree["gate_area"] = sum(design.area(name) for name in gates)
    leaf_fanouts = []
    for name in repeaters + gates:
        registers = 0
        for output in nodes[name]["outputs"]:
            registers += sum(1 for load, _ in design.loads.get(output, [])
                             if load != "PIN" and design.kind(load) in ("register", "macro"))
        if registers:
            leaf_fanouts.append(registers)
    tree["single_load"] = sum(1 for name in repeaters
                              if sum(len(design.loads.get(output, [])) for output in nodes[name]["outputs"]) == 1)
    tree["leaf_repeaters"] = sum(1 for name in repeaters if any(
        load != "PIN" and design.kind(load) in ("register", "macro")
        for output in nodes[name]["outputs"] for load, _ in design.loads.get(output, [])))
    tree["gate_levels"] = dict(collections.Counter(str(nodes[name]["level"]) for name in gates))
    tree["leaves"] = len(leaf_fanouts)
    tree["leaf_fanout_mean"] = sum(leaf_fanouts) / len(leaf_fanouts) if leaf_fanouts else 0.0
    tree["leaf_fanout_max"] = max(leaf_fanouts, default=0)
    tree["leaf_fanout_histogram"] = dict(sorted(collections.Counter(
        min(value // 4 * 4, 40) for value in leaf_fanouts).items()))
    gate_outputs = collections.Counter()
    for name in gates:
        for output in nodes[name]["outputs"]:
            gate_outputs["behind gates"] += sum(1 for load, _ in design.loads.get(output, []))
    levels_behind = collections.Counter()
    for name in repeaters:
        levels_behind["behind a gate" if parent_gate.get(name) else "ungated"] += 1
    tree["repeaters_by_gating"] = dict(levels_behind)

    for level in sorted(levels):
        row = levels[level]
        summary["levels"][str(level)] = {
            "count": row["count"], "masters": {short(key): value for key, value in row["masters"].items()},
            "fanout_mean": sum(row["fanouts"]) / row["count"], "fanout_max": max(row["fanouts"]),
            "wire": row["wire"], "area": row["area"], "registers": row["registers"],
            "macros": row["macros"], "repeaters": row["repeaters"], "gates": row["gates"],
            "leaves": row["leaves"]}

    # Tree power
    if arguments.power or arguments.idle_power:
        tree["power"] = {}
        for label, path in (("full", arguments.power), ("idle", arguments.idle_power)):
            if not path:
                continue
            power = read_power(path, list(nodes))
            figures = {"repeaters": power_sum(power, design, repeaters),
                       "gates": power_sum(power, design, gates),
                       "logic": power_sum(power, design, logic)}
            registers = [name for name in layout.cells if design.kind(name) == "register"]
            figures["registers (all internal power)"] = power_sum(power, design, registers)
            figures["design"] = [sum(entry[index + 1] for entry in power.values()) * 1e3 for index in range(4)]
            tree["power"][label] = figures

    # Units and classes
    units, methods = assign_units(design, nodes)
    scan_nets = scan_only_nets(design) - clock_nets
    classes = classify(design, clock_nets, scan_nets)
    unit_rows = collections.defaultdict(lambda: {"nets": 0, "wire": 0.0, "hpwl": 0.0, "vias": 0})
    class_rows = {name: {"nets": 0, "wire": 0.0, "hpwl": 0.0, "vias": 0, "patches": 0} for name in CLASSES}
    layer_rows = collections.defaultdict(lambda: collections.Counter())
    unit_class = collections.defaultdict(lambda: collections.Counter())
    for net_name, net_class in classes.items():
        net = layout.nets[net_name]
        length = wire(net)
        half = hpwl(design, net_name)
        via_count = sum(net["vias"].values())
        row = class_rows[net_class]
        row["nets"] += 1
        row["wire"] += length
        row["hpwl"] += half
        row["vias"] += via_count
        row["patches"] += net["patches"]
        for layer, value in net["length"].items():
            layer_rows[net_class][layer] += value
        if net_class == "clock":
            continue
        driver = design.driver.get(net_name)
        if driver is None:
            unit = UNDRIVEN
        elif driver[0] == "PIN":
            unit = PORTS
        else:
            unit = units.get(driver[0], UNKNOWN)
        row = unit_rows[unit]
        row["nets"] += 1
        row["wire"] += length
        row["hpwl"] += half
        row["vias"] += via_count
        unit_class[unit][net_class] += length
    summary["classes"] = class_rows
    summary["units"] = {unit: dict(row, classes=dict(unit_class[unit])) for unit, row in unit_rows.items()}
    summary["layers"] = {name: dict(value) for name, value in layer_rows.items()}
    summary["methods"] = dict(methods)
    summary["unrouted"] = len(unrouted)

    # Scan links
    links = scan_links(design, scan_nets, parent_gate)
    joined = [link for link in links if link["distance"] is not None]
    with_wire = [link for link in links if link["dedicated"] > 0]
    scan = summary["scan"]
    scan["si_pins"] = len(links)
    scan["from_registers"] = len(joined)
    scan["shared"] = sum(1 for link in links if link["shared"])
    scan["with_dedicated_wire"] = len(with_wire)
    scan["from_port"] = sum(1 for link in links if link["source"] == "PIN")
    scan["dedicated_wire"] = sum(link["dedicated"] for link in links)
    scan["dedicated_mean"] = scan["dedicated_wire"] / len(with_wire) if with_wire else 0.0
    scan["dedicated_max"] = max((link["dedicated"] for link in links), default=0.0)
    scan["distance_sum"] = sum(link["distance"] for link in joined)
    scan["distance_mean"] = scan["distance_sum"] / len(joined) if joined else 0.0
    scan["distance_max"] = max((link["distance"] for link in joined), default=0.0)
    scan["over_50um"] = sum(1 for link in joined if link["distance"] > 50)
    scan["distance_over_50um"] = sum(link["distance"] for link in joined if link["distance"] > 50)
    scan["through_repeaters"] = sum(1 for link in links if link["stages"])
    scan["crossed"] = sum(1 for link in joined if link["crossed"])
    scan["crossed_distance"] = sum(link["distance"] for link in joined if link["crossed"])
    longest = sorted(joined, key=lambda link: -link["distance"])[:8]
    scan["longest"] = [(link["source"], link["sink"], round(link["distance"], 1), round(link["dedicated"], 1),
                        "yes" if link["crossed"] else "no") for link in longest]
    summary["tree_others"] = [list(entry) for entry in others[:20]]
    summary["tree_other_count"] = len(others)
    return summary


def write_report(summary, handle):
    tree = summary["tree"]
    out = handle.write
    out(f"Layout {summary['def']}\n")
    out(f"{summary['cells']} placed cells (fillers, decaps and taps left out), "
        f"{summary['unrouted']} multi-pin signal nets without routing.\n\n")

    rows = []
    for level, row in summary["levels"].items():
        masters = " ".join(f"{master}:{count}" for master, count in sorted(row["masters"].items()))
        rows.append((level, row["count"], masters, f"{row['fanout_mean']:.1f}", row["fanout_max"],
                     row["repeaters"], row["gates"], row["registers"], row["macros"], row["leaves"],
                     f"{row['wire']:.0f}", f"{row['area']:.2f}"))
    out(f"The clock tree from the port is {tree['depth']} levels deep ({tree['repeaters']} buffers and "
        f"inverters, {tree['gates']} clock gates, {tree['logic']} other cells). The port net itself "
        f"carries {tree['port_wire']:.0f} um.\n\n")
    out(table("1. Clock tree by level (fanout = loads of the driven net; wire in um, area in um2)",
              ("Level", "Cells", "Masters", "Fanout", "Max", "To rep.", "To gates", "To regs", "To SRAM",
               "Leaves", "Wire", "Area"), rows))

    rows = [(layer, f"{value:.0f}") for layer, value in sorted(tree["layers"].items())]
    rows.append(("Sum", f"{tree['wire']:.0f}"))
    out(table(f"2. Clock net wire by layer (um, {tree['vias']} vias)", ("Layer", "Wire"), rows))

    out(f"Clock buffer area {tree['repeater_area']:.2f} um2, clock gate area {tree['gate_area']:.2f} um2. "
        f"Sinks: {tree['sinks'].get('register', 0)} register clock pins, {tree['sinks'].get('macro', 0)} "
        f"SRAM clock pins. Leaf cells (driving registers or SRAMs): {tree['leaves']}, "
        f"fanout mean {tree['leaf_fanout_mean']:.1f}, max {tree['leaf_fanout_max']}. "
        f"Buffers: {tree['repeaters_by_gating']}, {tree['leaf_repeaters']} of them leaves and "
        f"{tree['single_load']} with a single load. Clock gates by level: {tree['gate_levels']}.\n\n")
    rows = [(f"{low}-{low + 3}" if low < 40 else "40+", count)
            for low, count in sorted((int(key), value) for key, value in tree["leaf_fanout_histogram"].items())]
    out(table("3. Leaf fanout (register and SRAM loads per leaf cell)", ("Fanout", "Leaves"), rows))
    if summary["tree_other_count"]:
        out(f"Clock nets also reach {summary['tree_other_count']} other pins, "
            f"e.g. {summary['tree_others'][:3]}.\n\n")

    if "power" in tree:
        rows = []
        for label, figures in tree["power"].items():
            for part in ("repeaters", "gates", "logic", "registers (all internal power)", "design"):
                values = figures[part]
                rows.append((label, part, f"{values[0]:.3f}", f"{values[1]:.3f}", f"{values[2]:.4f}",
                             f"{values[3]:.3f}"))
        out(table("4. Clock tree power from the sign-off instance tables (mW). The switching power of a "
                  "tree cell charges its net, so the wire and the register and SRAM clock pin capacitance "
                  "are in it. The registers' internal clock power is not separable from their other "
                  "internal power and is only shown with it. The port net has no driving cell and is not "
                  "counted.",
                  ("Activity", "Cells", "Internal", "Switching", "Leakage", "Total"), rows))

    rows = []
    total = {"nets": 0, "wire": 0.0, "hpwl": 0.0, "vias": 0}
    for name in CLASSES:
        row = summary["classes"][name]
        rows.append((name, row["nets"], f"{row['wire']:.0f}", row["vias"], f"{row['hpwl']:.0f}",
                     f"{row['wire'] / row['hpwl']:.3f}" if row["hpwl"] else "-"))
        for key in total:
            total[key] += row[key]
    rows.append(("Sum", total["nets"], f"{total['wire']:.0f}", total["vias"], f"{total['hpwl']:.0f}",
                 f"{total['wire'] / total['hpwl']:.3f}"))
    out(table("5. Routed wire and half-perimeter by class of net (um)",
              ("Class", "Nets", "Wire", "Vias", "HPWL", "Wire/HPWL"), rows))

    layers = sorted({layer for value in summary["layers"].values() for layer in value},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    rows = [(name,) + tuple(f"{summary['layers'].get(name, {}).get(layer, 0):.0f}" for layer in layers)
            for name in CLASSES]
    out(table("6. Routed wire by class and layer (um)", ("Class",) + tuple(layers), rows))

    rows = []
    for unit, row in sorted(summary["units"].items(), key=lambda item: -item[1]["wire"]):
        rows.append((unit, row["nets"], f"{row['wire']:.0f}", row["vias"], f"{row['hpwl']:.0f}",
                     f"{row['wire'] / row['hpwl']:.3f}" if row["hpwl"] else "-",
                     f"{row['classes'].get('scan link', 0):.0f}", f"{row['classes'].get('SRAM bus', 0):.0f}",
                     f"{row['classes'].get('hold buffer', 0):.0f}"))
    out(table("7. Signal wire by unit of the driving cell (um, clock nets left out)",
              ("Unit", "Nets", "Wire", "Vias", "HPWL", "Wire/HPWL", "Scan", "SRAM", "Hold"), rows))
    out(f"Units were given by: {summary['methods']}.\n\n")

    scan = summary["scan"]
    out(f"Scan links: {scan['si_pins']} SI pins, {scan['from_registers']} fed by a register "
        f"({scan['through_repeaters']} through repeaters), {scan['from_port']} from ports. "
        f"{scan['shared']} links start on a net shared with logic, so only the wire of nets that drive "
        f"nothing but scan inputs is counted as scan wire: {scan['dedicated_wire']:.0f} um on "
        f"{scan['with_dedicated_wire']} links, mean {scan['dedicated_mean']:.1f} um, max "
        f"{scan['dedicated_max']:.1f} um. Pin to pin distance of the register links: sum "
        f"{scan['distance_sum']:.0f} um, mean {scan['distance_mean']:.1f} um, max {scan['distance_max']:.1f} um; "
        f"{scan['over_50um']} links are over 50 um ({scan['distance_over_50um']:.0f} um). "
        f"{scan['crossed']} links join registers under different clock gates "
        f"({scan['crossed_distance']:.0f} um of distance).\n\n")
    out(table("8. Longest scan links by pin distance (um)",
              ("From", "To", "Distance", "Scan-only wire", "Across gates"), scan["longest"]))


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def ratio(new, old):
    return f"{new / old:.3f}" if old else "-"


def compare(paths, labels, handle):
    new, old = [json.load(open(path)) for path in paths]
    out = handle.write
    a, b = labels
    out(f"{a}: {new['def']}\n{b}: {old['def']}\n\n")

    tree_new, tree_old = new["tree"], old["tree"]
    rows = [("Levels", tree_new["depth"], tree_old["depth"], ""),
            ("Buffers", tree_new["repeaters"], tree_old["repeaters"], tree_new["repeaters"] - tree_old["repeaters"]),
            ("Clock gates", tree_new["gates"], tree_old["gates"], tree_new["gates"] - tree_old["gates"]),
            ("Leaf cells", tree_new["leaves"], tree_old["leaves"], tree_new["leaves"] - tree_old["leaves"]),
            ("Leaf buffers", tree_new["leaf_repeaters"], tree_old["leaf_repeaters"],
             tree_new["leaf_repeaters"] - tree_old["leaf_repeaters"]),
            ("Single-load buffers", tree_new["single_load"], tree_old["single_load"],
             tree_new["single_load"] - tree_old["single_load"]),
            ("Clock gates by level", " ".join(f"{key}:{value}" for key, value in sorted(tree_new["gate_levels"].items())),
             " ".join(f"{key}:{value}" for key, value in sorted(tree_old["gate_levels"].items())), ""),
            ("Leaf fanout mean", f"{tree_new['leaf_fanout_mean']:.1f}", f"{tree_old['leaf_fanout_mean']:.1f}", ""),
            ("Leaf fanout max", tree_new["leaf_fanout_max"], tree_old["leaf_fanout_max"], ""),
            ("Clock wire (um)", f"{tree_new['wire']:.0f}", f"{tree_old['wire']:.0f}",
             ratio(tree_new["wire"], tree_old["wire"])),
            ("Buffer area (um2)", f"{tree_new['repeater_area']:.2f}", f"{tree_old['repeater_area']:.2f}",
             ratio(tree_new["repeater_area"], tree_old["repeater_area"]))]
    for key in sorted(set(tree_new["masters"]) | set(tree_old["masters"])):
        count_new, count_old = tree_new["masters"].get(key, 0), tree_old["masters"].get(key, 0)
        rows.append((f"  {key}", count_new, count_old, count_new - count_old))
    for key in sorted(set(tree_new["repeaters_by_gating"]) | set(tree_old["repeaters_by_gating"])):
        count_new = tree_new["repeaters_by_gating"].get(key, 0)
        count_old = tree_old["repeaters_by_gating"].get(key, 0)
        rows.append((f"  buffers {key}", count_new, count_old, count_new - count_old))
    out(table("1. Clock tree", ("Figure", a, b, "Change"), rows))

    rows = []
    for level in sorted(set(new["levels"]) | set(old["levels"]), key=int):
        row_new = new["levels"].get(level, {"count": 0, "fanout_mean": 0, "wire": 0, "leaves": 0})
        row_old = old["levels"].get(level, {"count": 0, "fanout_mean": 0, "wire": 0, "leaves": 0})
        rows.append((level, row_new["count"], row_old["count"], row_new["count"] - row_old["count"],
                     row_new["leaves"], row_old["leaves"],
                     f"{row_new['fanout_mean']:.1f}", f"{row_old['fanout_mean']:.1f}",
                     f"{row_new['wire']:.0f}", f"{row_old['wire']:.0f}"))
    out(table("2. Clock tree by level", ("Level", f"Cells {a}", f"Cells {b}", "Change", f"Leaves {a}",
                                         f"Leaves {b}", f"Fanout {a}", f"Fanout {b}", f"Wire {a}", f"Wire {b}"),
              rows))

    histogram = sorted(set(tree_new["leaf_fanout_histogram"]) | set(tree_old["leaf_fanout_histogram"]), key=int)
    rows = [(f"{int(low)}-{int(low) + 3}" if int(low) < 40 else "40+",
             tree_new["leaf_fanout_histogram"].get(low, 0), tree_old["leaf_fanout_histogram"].get(low, 0))
            for low in histogram]
    out(table("3. Leaf fanout", ("Fanout", a, b), rows))

    if "power" in tree_new and "power" in tree_old:
        rows = []
        for label in tree_new["power"]:
            if label not in tree_old["power"]:
                continue
            for part in ("repeaters", "gates", "design"):
                value_new = tree_new["power"][label][part][3]
                value_old = tree_old["power"][label][part][3]
                rows.append((label, part, f"{value_new:.3f}", f"{value_old:.3f}", ratio(value_new, value_old)))
        out(table("4. Clock tree power (mW)", ("Activity", "Cells", a, b, "Ratio"), rows))

    rows = []
    sums = {a: [0.0, 0.0], b: [0.0, 0.0]}
    for name in CLASSES:
        row_new, row_old = new["classes"][name], old["classes"][name]
        rows.append((name, row_new["nets"], row_old["nets"], f"{row_new['wire']:.0f}", f"{row_old['wire']:.0f}",
                     ratio(row_new["wire"], row_old["wire"]), f"{row_new['wire'] - row_old['wire']:+.0f}",
                     f"{row_new['hpwl']:.0f}", f"{row_old['hpwl']:.0f}", ratio(row_new["hpwl"], row_old["hpwl"])))
        sums[a][0] += row_new["wire"]
        sums[a][1] += row_new["hpwl"]
        sums[b][0] += row_old["wire"]
        sums[b][1] += row_old["hpwl"]
    signal_new = sums[a][0] - new["classes"]["clock"]["wire"]
    signal_old = sums[b][0] - old["classes"]["clock"]["wire"]
    hpwl_new = sums[a][1] - new["classes"]["clock"]["hpwl"]
    hpwl_old = sums[b][1] - old["classes"]["clock"]["hpwl"]
    rows.append(("Signal (no clock)", "", "", f"{signal_new:.0f}", f"{signal_old:.0f}", ratio(signal_new, signal_old),
                 f"{signal_new - signal_old:+.0f}", f"{hpwl_new:.0f}", f"{hpwl_old:.0f}", ratio(hpwl_new, hpwl_old)))
    rows.append(("All", "", "", f"{sums[a][0]:.0f}", f"{sums[b][0]:.0f}", ratio(sums[a][0], sums[b][0]),
                 f"{sums[a][0] - sums[b][0]:+.0f}", f"{sums[a][1]:.0f}", f"{sums[b][1]:.0f}",
                 ratio(sums[a][1], sums[b][1])))
    out(table("5. Wire and half-perimeter by class (um)",
              ("Class", f"Nets {a}", f"Nets {b}", f"Wire {a}", f"Wire {b}", "Ratio", "Change",
               f"HPWL {a}", f"HPWL {b}", "Ratio"), rows))

    rows = []
    for unit in sorted(set(new["units"]) | set(old["units"]),
                       key=lambda name: -new["units"].get(name, {"wire": 0})["wire"]):
        empty = {"nets": 0, "wire": 0.0, "hpwl": 0.0}
        row_new, row_old = new["units"].get(unit, empty), old["units"].get(unit, empty)
        rows.append((unit, row_new["nets"], row_old["nets"], f"{row_new['wire']:.0f}", f"{row_old['wire']:.0f}",
                     ratio(row_new["wire"], row_old["wire"]), f"{row_new['wire'] - row_old['wire']:+.0f}",
                     f"{row_new['hpwl']:.0f}", f"{row_old['hpwl']:.0f}", ratio(row_new["hpwl"], row_old["hpwl"])))
    out(table("6. Signal wire and half-perimeter by unit (um)",
              ("Unit", f"Nets {a}", f"Nets {b}", f"Wire {a}", f"Wire {b}", "Ratio", "Change",
               f"HPWL {a}", f"HPWL {b}", "Ratio"), rows))

    scan_new, scan_old = new["scan"], old["scan"]
    rows = [(key, f"{scan_new[key]:.1f}" if isinstance(scan_new[key], float) else scan_new[key],
             f"{scan_old[key]:.1f}" if isinstance(scan_old[key], float) else scan_old[key])
            for key in ("si_pins", "from_registers", "through_repeaters", "shared", "with_dedicated_wire",
                        "dedicated_wire", "dedicated_mean", "dedicated_max", "distance_sum", "distance_mean",
                        "distance_max", "over_50um", "distance_over_50um", "crossed", "crossed_distance")]
    out(table("7. Scan links (um)", ("Figure", a, b), rows))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Clock tree and routed wire split of a layout")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power")
    parser.add_argument("--idle-power")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", nargs=2, metavar="SUMMARY")
    parser.add_argument("--labels", nargs=2, default=["new", "old"])
    arguments = parser.parse_args()
    sys.setrecursionlimit(10000)
    try:
        if arguments.compare:
            with open(arguments.out, "w") as handle:
                compare(arguments.compare, arguments.labels, handle)
            return 0
        if not arguments.def_file or not arguments.lef:
            raise Failure("--def and --lef are needed")
        summary = split(arguments)
        with open(arguments.out, "w") as handle:
            write_report(summary, handle)
        with open(os.path.splitext(arguments.out)[0] + ".json", "w") as handle:
            json.dump(summary, handle, indent=1)
    except (Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"tree_wire_split: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"tree_wire_split: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
