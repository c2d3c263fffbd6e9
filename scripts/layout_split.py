#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_split.py
# Placed cells of a finished layout split by cause
# ----------------------------------------------------------------------
"""Split the placed cells of a finished layout by the step that put them
there, with their area and sign-off power, and look into the hold
buffers, the buffer trees of the synthesized nets and the power of each
unit. Writes a text report and a table of every cell that synthesis did
not make."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as netlists  # noqa: E402

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

MISSING_LIMIT = 5            # problems of one kind tolerated
CONE_LIMIT    = 4000         # cells walked back from one hold endpoint
TREES_SHOWN   = 30

PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO      = re.compile(r"^fake(ram|regfile)")
REGISTER   = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE        = re.compile(r"^TIE(HI|LO)")
REPEATER   = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
SPARE      = re.compile(r"^spare_g\d+_")

# Name of a flow cell and its class
FLOW_NAMES = [
    (re.compile(r"^clk(buf|inv|load)_"),   "clock_tree"),
    (re.compile(r"^hold\d+$"),              "hold"),
    (re.compile(r"^scan_hold_\d+$"),        "scan_hold"),
    (re.compile(r"^load_slew\d+$"),         "load_slew"),
    (re.compile(r"^(max_cap|max_length|wire|fanout|split)\d+$"), "design_other"),
    (re.compile(r"^rebuffer\d+$"),          "rebuffer"),
    (re.compile(r"^remap\d+$"),             "remap"),
    (re.compile(r"^clone\d+$"),             "clone"),
    (re.compile(r"^input\d+$"),             "input"),
    (re.compile(r"^output\d+$"),            "output"),
    (re.compile(r"^scan_out_buffer_\d+$"),  "scan_out"),
]

# Class, label, group of the report
CLASSES = [
    ("synthesis",       "Synthesized cells",                          "synthesis"),
    ("clock_gate",      "Clock gates",                                "synthesis"),
    ("macro",           "SRAM macros",                                "synthesis"),
    ("spare",           "Spare cells",                                "spare cells"),
    ("clock_tree",      "Clock tree buffers (clkbuf_*)",              "clock tree"),
    ("tie",             "Tie cells (tie fanout repair)",              "design repair"),
    ("rebuffer_design", "rebuffer*, numbered before post-tree repair", "design repair"),
    ("load_slew",       "load_slew*",                                 "design repair"),
    ("design_other",    "max_cap*, max_length*, wire*, split*",       "design repair"),
    ("rebuffer_setup",  "rebuffer*, numbered after post-tree repair began", "setup repair"),
    ("rebuffer",        "rebuffer*, stage unknown",                   "setup repair"),
    ("remap",           "remap* (logic rebuilt)",                     "setup repair"),
    ("clone",           "clone*",                                     "setup repair"),
    ("hold",            "hold*",                                      "hold repair"),
    ("scan_hold",       "scan_hold_* (scan input delay)",             "hold repair"),
    ("input",           "input* port buffers",                        "port buffers"),
    ("output",          "output* port buffers",                       "port buffers"),
    ("scan_out",        "scan_out_buffer_*",                          "port buffers"),
    ("unattributed",    "Not attributed",                             "unattributed"),
]
LABELS = {key: label for key, label, _ in CLASSES}
GROUPS = {key: group for key, _, group in CLASSES}
SYNTHESIZED = {"synthesis", "clock_gate", "macro"}
HOLD = {"hold", "scan_hold"}
FLOW_REPEATERS = {"rebuffer_design", "load_slew", "design_other", "rebuffer_setup", "rebuffer",
                  "hold", "scan_hold", "input", "output", "scan_out"}

FLOP_KINDS = ("scan link (SI)", "functional into flop D", "flop other pin")
RELATIONS  = ["same leaf clock net", "same clock gate, other leaf", "neither", "input port",
              "no register launches"]

SRAM_PINS = [
    (re.compile(r"^addr"),           "address"),
    (re.compile(r"^(wd|din|data)"),  "data"),
    (re.compile(r"^(we|w_mask|wm)"), "write enable/mask"),
    (re.compile(r"^(ce|csb|cs)"),    "chip enable"),
]

HOLD_KINDS = [
    "scan link (SI)",
    "SRAM address",
    "SRAM data",
    "SRAM write enable/mask",
    "SRAM chip enable",
    "SRAM other input",
    "to output port",
    "out of SRAM",
    "from input port",
    "functional into flop D",
    "flop other pin",
    "clock gate input",
    "no endpoint found",
]


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_lefs(paths):
    """Master to (area in um2, {pin base name: direction})."""
    masters = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        macro, pin, size, pins = None, None, None, {}
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin, size, pins = words[1], None, None, {}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                try:
                    size = float(words[1]) * float(words[3])
                except ValueError:
                    raise Failure(f"{path}: SIZE of {macro} is not a number")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                pins[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    masters[macro] = (size, pins)
                    macro = None
                elif pin is not None and words[1].split("[")[0] == pin:
                    pin = None
    if not masters:
        raise Failure("the LEF files hold no MACRO")
    return masters


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?)\s*;$", re.S)


def read_def(path, problems):
    """Placed components as {name: master}, fillers, decaps and taps left out."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    components, declared, inside, pending, first = {}, None, False, [], 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    try:
                        declared = int(words[1])
                    except (IndexError, ValueError):
                        raise Failure(f"{path}:{number}: COMPONENTS without a count")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if not pending:
                first = number
            pending.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            found = COMPONENT.match(statement)
            if not found:
                problems["unparsed DEF component"].append(f"{path}:{first}: {statement[:80]}")
                continue
            name, master, rest = found.group(1).replace("\\", ""), found.group(2), found.group(3)
            if PHYSICAL.match(master):
                continue
            if not re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(", rest):
                problems["unplaced DEF component"].append(name)
            if name in components:
                problems["DEF component listed twice"].append(name)
            components[name] = master
    if not inside:
        raise Failure(f"{path} has no COMPONENTS section")
    if pending:
        problems["unparsed DEF component"].append(f"{path}:{first}: statement left open")
    return components, declared


def read_power(path, problems, label):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        if handle.readline().rstrip("\n").split("\t") != header:
            raise Failure(f"{path}:1: expected the header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total = float(fields[5]) * 1e3
            except (IndexError, ValueError):
                total = math.nan
            if len(fields) != 6 or not math.isfinite(total):
                problems[f"unparsed line of the {label} power table"].append(f"{path}:{number}")
                continue
            table[fields[0]] = (fields[1], total)
    if not table:
        raise Failure(f"{path} lists no instances")
    return table


# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

def number_of(name):
    found = re.search(r"(\d+)$", name)
    return int(found.group(1)) if found else None


def classify(components):
    classes = {}
    for name, master in components.items():
        if MACRO.match(master):
            classes[name] = "macro"
        elif SPARE.match(name):
            classes[name] = "spare"
        elif CLOCK_GATE.match(master):
            classes[name] = "clock_gate"
        else:
            for pattern, key in FLOW_NAMES:
                if pattern.match(name):
                    classes[name] = key
                    break
            else:
                if TIE.match(master):
                    classes[name] = "tie"
                elif "." in name or "$" in name or "[" in name or name.startswith("_"):
                    classes[name] = "synthesis"
                else:
                    classes[name] = "unattributed"

    # The flow numbers its cells from one counter, so the first hold or
    # remap cell marks the start of repair after the clock tree.
    later = [number_of(name) for name, key in classes.items() if key in ("hold", "remap")]
    border = min(later) if later else None
    for name, key in classes.items():
        if key == "rebuffer" and border is not None:
            classes[name] = "rebuffer_design" if number_of(name) < border else "rebuffer_setup"
    return classes, border


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Design:
    def __init__(self, graph, classes):
        self.graph   = graph
        self.names   = [name for name, _, _ in graph.cells]
        self.types   = [cell_type for _, cell_type, _ in graph.cells]
        self.classes = [classes.get(name, "unattributed") for name in self.names]
        self.inputs    = []
        self.load_pins = collections.defaultdict(list)
        for index, pins in enumerate(graph.pins):
            read = []
            for pin, nets in pins.items():
                if pin in netlists.OUTPUT_PINS:
                    continue
                for position, net in enumerate(nets):
                    name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    read.append((name, net))
                    self.load_pins[net].append((index, name))
            self.inputs.append(read)
        self.repeaters = {index for index in range(len(self.names))
                          if self.classes[index] in FLOW_REPEATERS and REPEATER.match(self.types[index])
                          and len(graph.input_nets[index]) == 1 and len(graph.output_nets[index]) == 1}
        self.gates = {}

    def kind(self, index):
        cell_type = self.types[index]
        if MACRO.match(cell_type):
            return "macro"
        if REGISTER.match(cell_type):
            return "register"
        if CLOCK_GATE.match(cell_type):
            return "gate"
        return "logic"

    def source(self, net):
        """Non-repeater driver of a net and the hold cells passed: (driver, holds, net at driver)."""
        holds = 0
        seen = set()
        while True:
            drivers = self.graph.drivers.get(net, [])
            if not drivers:
                return None, holds, net
            driver = drivers[0]
            if driver == netlists.PORT or driver not in self.repeaters or driver in seen:
                return driver, holds, net
            seen.add(driver)
            if self.classes[driver] in HOLD:
                holds += 1
            net = self.graph.input_nets[driver][0][1]

    def sinks(self, index):
        """Non-repeater load pins and output ports reached forward through repeaters."""
        found, ports = [], []
        stack, seen = [index], {index}
        while stack:
            current = stack.pop()
            for net in self.graph.output_nets[current]:
                ports.extend(self.graph.outputs.get(net, ()))
                for load, pin in self.load_pins.get(net, ()):
                    if load in self.repeaters:
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    else:
                        found.append((load, pin))
        return found, ports, seen

    def ends_through_logic(self, index):
        """Register, gate and macro pins and output ports first reached through logic."""
        found, ports = [], []
        frontier, seen = [index], {index}
        while frontier and len(seen) < CONE_LIMIT:
            following = []
            for current in frontier:
                for net in self.graph.output_nets[current]:
                    ports.extend(self.graph.outputs.get(net, ()))
                    for load, pin in self.load_pins.get(net, ()):
                        if self.kind(load) != "logic":
                            found.append((load, pin))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return found, ports

    def clock_gate(self, register):
        """Name of the clock gate above a register, or the clock port."""
        nets = self.graph.pins[register].get("CLK") or self.graph.pins[register].get("clk") or []
        if not nets:
            return None, None
        leaf = nets[0]
        if leaf in self.gates:
            return leaf, self.gates[leaf]
        net, steps = leaf, 0
        gate = "(clock port)"
        while steps < 64:
            drivers = self.graph.drivers.get(net, [])
            if not drivers or drivers[0] == netlists.PORT:
                break
            driver = drivers[0]
            if self.kind(driver) == "gate":
                gate = self.names[driver]
                break
            if not REPEATER.match(self.types[driver]) or not self.graph.input_nets[driver]:
                gate = f"(driven by {self.names[driver]})"
                break
            net = self.graph.input_nets[driver][0][1]
            steps += 1
        self.gates[leaf] = gate
        return leaf, gate

    def launchers(self, net):
        """Registers nearest to a net, walking back through logic."""
        frontier, seen, depth = [net], {net}, 0
        walked = 0
        while frontier and walked < CONE_LIMIT:
            found, following = [], []
            for current in frontier:
                for driver in self.graph.drivers.get(current, []):
                    if driver == netlists.PORT:
                        continue
                    kind = self.kind(driver)
                    if kind == "register":
                        found.append(driver)
                    elif kind == "logic":
                        walked += 1
                        for _, source in self.graph.input_nets[driver]:
                            if source not in seen:
                                seen.add(source)
                                following.append(source)
            if found:
                return found, depth
            frontier, depth = following, depth + 1
        return [], depth


def kind_rank(kind):
    return next(position for position, prefix in enumerate(HOLD_KINDS) if kind.startswith(prefix))


def sram_kind(pin):
    for pattern, label in SRAM_PINS:
        if pattern.match(pin):
            return f"SRAM {label}"
    return "SRAM other input"


def endpoint_kind(design, load, pin, start, root):
    kind = design.kind(load)
    if kind == "register" and pin == "SI":
        return "scan link (SI)"
    if kind == "macro":
        return sram_kind(pin)
    if start is not None and start != netlists.PORT and design.kind(start) == "macro":
        return "out of SRAM"
    if start == netlists.PORT:
        return f"from input port {root.split('[')[0]}"
    if kind == "register":
        return "functional into flop D" if pin == "D" else "flop other pin"
    if kind == "gate":
        return "clock gate input"
    return None


def hold_paths(design):
    """Kinds of hold buffers and the endpoints that they pad."""
    endpoints = {}
    buffer_kind = {}
    buffer_ends = {}
    through_logic = set()
    for index in range(len(design.names)):
        if design.classes[index] not in HOLD:
            continue
        loads, ports, _ = design.sinks(index)
        kinds = []
        buffer_ends[index] = [(load, pin) for load, pin in loads]
        for load, pin in loads:
            key = (load, pin)
            if key not in endpoints:
                net = next(net for name, net in design.inputs[load] if name == pin)
                start, holds, root = design.source(net)
                endpoints[key] = {"kind": endpoint_kind(design, load, pin, start, root), "holds": holds,
                                  "start": start, "net": net, "root": root}
            if endpoints[key]["kind"]:
                kinds.append(endpoints[key]["kind"])
        if ports:
            kinds.append("to output port")
            for port in ports:
                if ("port", port) not in endpoints:
                    net = next(iter(design.graph.output_nets[index]))
                    start, holds, root = design.source(net)
                    endpoints[("port", port)] = {"kind": "to output port", "holds": holds,
                                                 "start": start, "net": net, "root": root}
        if not kinds:
            start, _, root = design.source(design.graph.input_nets[index][0][1])
            loads, ports = design.ends_through_logic(index)
            kinds = [kind for kind in (endpoint_kind(design, load, pin, start, root) for load, pin in loads) if kind]
            kinds += ["to output port"] * bool(ports)
            through_logic.add(index)
        buffer_kind[index] = min(kinds, key=kind_rank) if kinds else "no endpoint found"

    # Clocking of the flop-to-flop ends
    for (load, pin), entry in endpoints.items():
        entry["clocking"] = None
        if load != "port" and entry["kind"] in FLOP_KINDS:
            entry["clocking"] = clocking(design, load, entry["start"], entry["net"])
    buffer_clocking = {}
    for index, kind in buffer_kind.items():
        found = [endpoints[key]["clocking"] for key in buffer_ends.get(index, ())
                 if key in endpoints and endpoints[key]["kind"] == kind and endpoints[key]["clocking"]]
        if found:
            buffer_clocking[index] = min(found, key=RELATIONS.index)
    return buffer_kind, endpoints, through_logic, buffer_clocking


def clocking(design, register, start, net):
    """How the nearest launching registers are clocked against a capturing one."""
    if start == netlists.PORT:
        return "input port"
    if start is not None and design.kind(start) == "register":
        launch = [start]
    else:
        launch, _ = design.launchers(net)
    if not launch:
        return "no register launches"
    leaf, gate = design.clock_gate(register)
    pairs = [design.clock_gate(other) for other in launch]
    if any(other_leaf == leaf for other_leaf, _ in pairs):
        return "same leaf clock net"
    if any(other_gate == gate for _, other_gate in pairs):
        return "same clock gate, other leaf"
    return "neither"


def scan_links(design):
    """Clocking and padding of every scan link."""
    links = []
    for index in range(len(design.names)):
        if design.kind(index) != "register" or design.classes[index] == "spare":
            continue
        net = next((net for name, net in design.inputs[index] if name == "SI"), None)
        if net is None:
            continue
        start, holds, _ = design.source(net)
        links.append((clocking(design, index, start, net), holds))
    return links


def buffer_trees(design):
    """Flow repeaters grouped by the synthesized driver above them."""
    trees = collections.defaultdict(list)
    for index in design.repeaters:
        net = design.graph.input_nets[index][0][1]
        driver, _, root = design.source(net)
        trees[(driver, root)].append(index)
    return trees


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def numeric(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def table(title, intro, heads, rows):
    columns = list(zip(heads, *rows)) if rows else [(head,) for head in heads]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    right = [all(numeric(str(cell)) for cell in column[1:] if cell != "") for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if flush else str(cell).ljust(width)
                         for cell, width, flush in zip(cells, widths, right)).rstrip()

    return "\n".join([title, "-" * len(title), "", intro, "", rule, line(heads), rule]
                     + [line(row) for row in rows] + [rule, ""])


def figures(names, area, full, idle):
    cells = len(names)
    total_area = sum(area.get(name, 0.0) for name in names)
    total_full = sum(full.get(name, 0.0) for name in names)
    row = [cells, f"{total_area:.1f}", f"{total_full:.3f}"]
    if idle is not None:
        row.append(f"{sum(idle.get(name, 0.0) for name in names):.3f}")
    return row


def unit_of(name):
    return netlists.unit_of(name) or ("(unnamed)" if name.startswith("_") else "(top)")


def units(design):
    """Unit of every synthesized cell, unnamed ones by the registers that they feed."""
    kinds = [design.kind(index) if not PHYSICAL.match(design.types[index]) else "physical"
             for index in range(len(design.names))]
    result = {}
    for index, name in enumerate(design.names):
        if design.classes[index] in SYNTHESIZED and netlists.unit_of(name):
            result[index] = netlists.unit_of(name)
        elif design.classes[index] in SYNTHESIZED and kinds[index] != "logic":
            result[index] = "(top)"
    walked = {index for index in range(len(design.names))
              if kinds[index] == "logic" and design.classes[index] != "clock_tree"}
    reached = netlists.reached_endpoints(design.graph, kinds, walked)
    by_connection = 0
    for index in walked:
        if index in result or design.classes[index] not in SYNTHESIZED:
            continue
        votes = collections.Counter(result.get(end, "(top)") for end in reached[index]
                                    if end != netlists.PORT)
        best = votes.most_common(2)
        if not best:
            result[index] = "(top)"
        elif len(best) == 2 and best[0][1] == best[1][1]:
            result[index] = "(top)"
        else:
            result[index] = best[0][0]
            by_connection += 1
    return result, by_connection


def split(arguments):
    problems = collections.defaultdict(list)
    masters = read_lefs(arguments.lef)
    components, declared = read_def(arguments.definition, problems)
    full_table = read_power(arguments.power, problems, "full-activity")
    idle_table = read_power(arguments.idle_power, problems, "idle") if arguments.idle_power else None
    graph = netlists.Graph(netlists.read_netlist(arguments.netlist))

    # Cross checks
    for master in set(components.values()):
        for pin, direction in masters.get(master, (None, {}))[1].items():
            if (direction == "OUTPUT") != (pin in netlists.OUTPUT_PINS) and direction in ("INPUT", "OUTPUT"):
                problems["pin direction unknown to the netlist reader"].append(f"{master}/{pin}")
    area, full, idle = {}, {}, {} if idle_table is not None else None
    for name, master in components.items():
        if master not in masters or masters[master][0] is None:
            problems["master without a LEF size"].append(f"{name} ({master})")
        else:
            area[name] = masters[master][0]
        if name not in full_table:
            problems["instance missing from the full-activity power table"].append(name)
        else:
            full[name] = full_table[name][1]
            if full_table[name][0] != master:
                problems["master differs between DEF and power table"].append(name)
        if idle_table is not None:
            if name not in idle_table:
                problems["instance missing from the idle power table"].append(name)
            else:
                idle[name] = idle_table[name][1]
    netlist_cells = {name: cell_type for name, cell_type, _ in graph.cells if not PHYSICAL.match(cell_type)}
    for name in components.keys() - netlist_cells.keys():
        problems["DEF component missing from the netlist"].append(name)
    for name in netlist_cells.keys() - components.keys():
        problems["netlist cell missing from the DEF"].append(name)
    for name in components.keys() & netlist_cells.keys():
        if components[name] != netlist_cells[name]:
            problems["master differs between DEF and netlist"].append(name)

    classes, border = classify(components)
    for name, key in classes.items():
        if key == "unattributed":
            problems["cell whose name no step accounts for"].append(f"{name} ({components[name]})")

    design = Design(graph, classes)
    unit_map, by_connection = units(design)
    sections = []
    idle_head = ["Idle (mW)"] if idle is not None else []
    heads = ["Cells", "Area (um2)", "Full (mW)"] + idle_head

    # Classes
    members = collections.defaultdict(list)
    for name, key in classes.items():
        members[key].append(name)
    rows = []
    for key, label, group in CLASSES:
        if members.get(key):
            rows.append([group, label] + figures(members[key], area, full, idle))
    standard = [name for name, key in classes.items() if key != "macro"]
    added = [name for name, key in classes.items() if key not in SYNTHESIZED]
    rows.append(["sum", "Placed standard cells"] + figures(standard, area, full, idle))
    rows.append(["sum", "Cells that synthesis did not make"] + figures(added, area, full, idle))
    rows.append(["sum", "All placed cells and macros"] + figures(list(classes), area, full, idle))
    note = "" if border is None else (f" Cells named rebuffer* numbered below {border}, the first "
                                      "hold or remap cell, were placed before the repair that "
                                      "follows the clock tree.")
    sections.append(table(
        "Cells by origin", f"Every placed cell of {arguments.definition} ({declared} components "
        f"declared) apart from fillers, decaps and taps, by the step that made it. Power is the "
        f"sum of total_w in the sign-off instance tables.{note}",
        ["Step", "Class"] + heads, rows))

    # Hold buffers by kind
    buffer_kind, endpoints, through_logic, buffer_clocking = hold_paths(design)
    by_kind = collections.defaultdict(list)
    for index, kind in buffer_kind.items():
        by_kind[kind].append(index)
    padded = collections.defaultdict(list)
    for key, entry in endpoints.items():
        if entry["kind"] and entry["holds"]:
            padded[entry["kind"]].append(entry)
    kinds = sorted(set(by_kind) | set(padded), key=lambda kind: (kind_rank(kind), kind))
    rows = []
    for kind in kinds:
        indices = by_kind.get(kind, [])
        names = [design.names[index] for index in indices]
        scan = sum(1 for name in names if classes[name] == "scan_hold")
        logic = sum(1 for index in indices if index in through_logic)
        rows.append([kind, len(names) - scan, scan, logic] + figures(names, area, full, idle)[1:]
                    + [len(padded.get(kind, []))])
    every = [design.names[index] for index in buffer_kind]
    rows.append(["sum", sum(1 for name in every if classes[name] == "hold"),
                 sum(1 for name in every if classes[name] == "scan_hold"), len(through_logic)]
                + figures(every, area, full, idle)[1:] + [sum(len(value) for value in padded.values())])
    sections.append(table(
        "Hold buffers by path", "Each hold* and scan_hold_* cell by the kind of path that it pads. "
        "Its chain is traced forward through flow-added buffers to the endpoints and back to the "
        "start. A buffer that feeds logic alone is traced on through that logic to the first "
        "registers, macros or ports (column via logic). A buffer that reaches endpoints of several "
        "kinds counts under the first kind of this table. A padded endpoint has at least one hold "
        "buffer between it and the start with no logic between, so a buffer high in a tree "
        "pads every pin below it.",
        ["Kind", "hold*", "scan_hold_*", "Via logic", "Area (um2)", "Full (mW)"] + idle_head
        + ["Padded endpoints"], rows))

    # Hold buffers per endpoint
    limits = [1, 2, 3, 4, 5, 6, 8, 12, 16]
    labels = [str(limit) if limit == 1 or limits[position - 1] == limit - 1
              else f"{limits[position - 1] + 1}-{limit}" for position, limit in enumerate(limits)]
    labels.append(f">{limits[-1]}")
    rows = []
    for kind in kinds:
        entries = padded.get(kind)
        if not entries:
            continue
        counts = [0] * len(labels)
        for entry in entries:
            position = next((slot for slot, limit in enumerate(limits) if entry["holds"] <= limit),
                            len(limits))
            counts[position] += 1
        mean = sum(entry["holds"] for entry in entries) / len(entries)
        rows.append([kind, len(entries), f"{mean:.2f}", max(entry["holds"] for entry in entries)] + counts)
    sections.append(table(
        "Hold buffers per padded endpoint", "Endpoints by the number of hold buffers between their "
        "start and their pin.", ["Kind", "Endpoints", "Mean", "Most"] + labels, rows))

    # Clocking of flop-to-flop ends
    rows = []
    for kind in FLOP_KINDS:
        for relation in RELATIONS:
            entries = [entry for entry in padded.get(kind, ()) if entry["clocking"] == relation]
            names = [design.names[index] for index in by_kind.get(kind, ())
                     if buffer_clocking.get(index) == relation]
            if entries or names:
                rows.append([kind, relation, len(entries)] + figures(names, area, full, idle))
    sections.append(table(
        "Clocking of padded flop endpoints", "Padded register endpoints and their hold buffers by "
        "how the launching register is clocked against the capturing one. The launchers are the "
        "registers nearest to the endpoint through logic, and one of them matching is enough. "
        "A leaf clock net is the net at the CLK pin, and the clock gate is the first gate found "
        "walking up the tree from it. A buffer that pads several endpoints goes with the first "
        "relation of the table.", ["Kind", "Launch against capture", "Endpoints", "Buffers",
                                   "Area (um2)", "Full (mW)"] + idle_head, rows))

    links = scan_links(design)
    rows = []
    for relation in RELATIONS:
        chosen = [holds for other, holds in links if other == relation]
        if chosen:
            with_holds = sum(1 for holds in chosen if holds)
            rows.append([relation, len(chosen), with_holds, f"{100.0 * with_holds / len(chosen):.1f}",
                         sum(chosen)])
    sections.append(table(
        "Scan links by clocking", f"Every one of the {len(links)} scan links (SI pins, spare "
        "registers left out) by how its "
        "two registers are clocked, and how many carry hold buffers with no logic between.",
        ["Launch against capture", "Links", "Padded", "Padded (%)", "Hold buffers on them"], rows))

    # Buffer trees
    trees = buffer_trees(design)
    rows = []
    ranked = sorted(trees.items(), key=lambda item: (-len(item[1]), str(item[0][1])))
    for (driver, root), indices in ranked[:TREES_SHOWN]:
        names = [design.names[index] for index in indices]
        if driver == netlists.PORT:
            source, unit = f"port {root}", "(port)"
        elif driver is None:
            source, unit = "(undriven)", ""
        else:
            source, unit = design.names[driver], unit_map.get(driver, unit_of(design.names[driver]))
        split_counts = collections.Counter(GROUPS[design.classes[index]] for index in indices)
        sinks = set()
        for load, pin in design.load_pins.get(root, ()):
            if load in design.repeaters:
                found, outs, _ = design.sinks(load)
                sinks.update(found)
                sinks.update(("port", out) for out in outs)
            else:
                sinks.add((load, pin))
        sinks.update(("port", out) for out in design.graph.outputs.get(root, ()))
        rows.append([source, unit, root] + figures(names, area, full, idle)
                    + [split_counts["design repair"], split_counts["setup repair"],
                       split_counts["hold repair"], split_counts["port buffers"], len(sinks)])
    sections.append(table(
        "Largest buffer trees", f"The {TREES_SHOWN} nets with the most flow-added buffers and "
        "inverters between their driver and their loads, with the split of those buffers by step "
        "and the number of load pins at the leaves.",
        ["Driver", "Unit", "Net"] + heads + ["Design", "Setup", "Hold", "Port", "Loads"], rows))
    rows = []
    powered = sorted(trees.items(), key=lambda item: -sum(full.get(design.names[index], 0.0)
                                                          for index in item[1]))
    for (driver, root), indices in powered[:TREES_SHOWN]:
        names = [design.names[index] for index in indices]
        if driver == netlists.PORT:
            source, unit = f"port {root}", "(port)"
        elif driver is None:
            source, unit = "(undriven)", ""
        else:
            source, unit = design.names[driver], unit_map.get(driver, unit_of(design.names[driver]))
        split_counts = collections.Counter(GROUPS[design.classes[index]] for index in indices)
        rows.append([source, unit, root] + figures(names, area, full, idle)
                    + [split_counts["design repair"], split_counts["setup repair"],
                       split_counts["hold repair"], split_counts["port buffers"]])
    sections.append(table(
        "Buffer trees by power", f"The {TREES_SHOWN} buffer trees of the most power at full activity.",
        ["Driver", "Unit", "Net"] + heads + ["Design", "Setup", "Hold", "Port"], rows))
    tree_total = sum(len(indices) for indices in trees.values())
    sizes = collections.Counter(min(len(indices), 33) for indices in trees.values())
    rows = []
    for low, high in ((1, 1), (2, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, 33)):
        nets = sum(sizes[size] for size in range(low, high + 1))
        buffers = sum(len(indices) for indices in trees.values() if low <= min(len(indices), 33) <= high)
        label = f"{low}" if low == high and low < 33 else (">32" if low == 33 else f"{low}-{high}")
        rows.append([label, nets, buffers])
    sections.append(table(
        "Buffer tree sizes", f"Nets by the number of flow-added buffers under their driver "
        f"({len(trees)} nets, {tree_total} buffers).", ["Buffers", "Nets", "Buffers in all"], rows))

    # Units
    groups = collections.defaultdict(list)
    for index, name in enumerate(design.names):
        if PHYSICAL.match(design.types[index]) or name not in classes:
            continue
        key = classes[name]
        if key in SYNTHESIZED:
            groups[("unit", unit_map.get(index, "(top)"))].append(name)
        else:
            groups[("flow", LABELS[key])].append(name)
    rows = []
    for kind, label in sorted(groups, key=lambda item: (item[0] != "unit", item[1])):
        rows.append([label if kind == "unit" else f"[{label}]"] + figures(groups[(kind, label)], area, full, idle))
    rows.append(["sum"] + figures([name for names in groups.values() for name in names], area, full, idle))
    sections.append(table(
        "Power by unit", f"Synthesized cells, SRAM macros and clock gates by the first level of their "
        f"name. {by_connection} cells without a hierarchical name take the unit of the registers "
        "that they feed, and the flow's cells stand in rows of their own (in brackets).",
        ["Unit"] + heads, rows))

    # Flow buffers by unit of their driver
    owners = collections.defaultdict(list)
    for (driver, root), indices in trees.items():
        if driver == netlists.PORT:
            owner = f"port {root.split('[')[0]}"
        elif driver is None:
            owner = "(undriven)"
        elif design.classes[driver] in SYNTHESIZED:
            owner = unit_map.get(driver, "(top)")
        else:
            owner = f"[{LABELS[design.classes[driver]]}]"
        owners[owner].extend(indices)
    rows = []
    for owner in sorted(owners, key=lambda item: -sum(full.get(design.names[index], 0.0)
                                                      for index in owners[item])):
        indices = owners[owner]
        row = [owner]
        for group in ("design repair", "setup repair", "hold repair", "port buffers"):
            chosen = [design.names[index] for index in indices if GROUPS[design.classes[index]] == group]
            row += [len(chosen), f"{sum(full.get(name, 0.0) for name in chosen):.3f}"]
        rows.append(row + figures([design.names[index] for index in indices], area, full, idle)[1:])
    sections.append(table(
        "Flow buffers by unit of their driver", "The flow-added buffers and inverters of each "
        "buffer tree by the unit of the cell that drives the tree (cells and mW at full activity "
        "for each step).", ["Driver unit", "Design", "mW", "Setup", "mW", "Hold", "mW", "Port", "mW",
                            "Area (um2)", "Full (mW)"] + idle_head, rows))

    # Problems
    rows = [[kind, len(items), items[0]] for kind, items in sorted(problems.items())]
    sections.append(table(
        "Problems", f"Inputs that could not be matched. More than {MISSING_LIMIT} of one kind fails "
        "the split.", ["Problem", "Count", "First"], rows or [["none", 0, ""]]))

    # Table of added cells
    tsv = ["instance\tmaster\tclass\tstep\tarea_um2\tfull_mw\tidle_mw\thold_kind\tendpoints\tnet_driver"]
    tree_of = {}
    for (driver, root), indices in trees.items():
        source = "port" if driver == netlists.PORT else (design.names[driver] if driver is not None else "")
        for index in indices:
            tree_of[index] = f"{source}:{root}"
    for index, name in enumerate(design.names):
        key = classes.get(name)
        if key is None or key in SYNTHESIZED:
            continue
        hold_kind = buffer_kind.get(index, "")
        reached = ""
        if index in buffer_kind:
            loads, ports, _ = design.sinks(index)
            reached = ",".join([f"{design.names[load]}/{pin}" for load, pin in loads][:4] + list(ports)[:2])
        tsv.append("\t".join([name, components[name], key, GROUPS[key], f"{area.get(name, 0.0):.4f}",
                              f"{full.get(name, 0.0):.6f}",
                              f"{idle.get(name, 0.0):.6f}" if idle is not None else "",
                              hold_kind, reached, tree_of.get(index, "")]))
    return "\n".join(sections), "\n".join(tsv) + "\n", problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run at full activity")
    parser.add_argument("--idle-power", help="instances.tsv of the idle run")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeatable)")
    parser.add_argument("--out", required=True, help="report path; the table goes beside it as .tsv")
    arguments = parser.parse_args()

    try:
        report, tsv, problems = split(arguments)
    except (Failure, netlists.Failure) as error:
        print(f"layout_split.py: FAIL {error}")
        return 1
    base = arguments.out[:-4] if arguments.out.endswith(".txt") else arguments.out
    with open(base + ".txt", "w") as handle:
        handle.write(report)
    with open(base + ".tsv", "w") as handle:
        handle.write(tsv)

    over = {kind: len(items) for kind, items in problems.items() if len(items) > MISSING_LIMIT}
    for kind, items in sorted(problems.items()):
        print(f"{kind}: {len(items)} (first {items[0]})")
    if over:
        listed = ", ".join(f"{count} x {kind}" for kind, count in sorted(over.items()))
        print(f"layout_split.py: FAIL {listed}, over {MISSING_LIMIT}; see {base}.txt")
        return 1
    print(f"layout_split.py: PASS report {base}.txt, table {base}.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
