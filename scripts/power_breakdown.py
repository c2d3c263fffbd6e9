#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_breakdown.py
# Sign-off power split by SRAM and by unit
# ----------------------------------------------------------------------
"""Split the power of a sign-off run by SRAM macro and by unit of the
design, from the run's report and instance table and the routed netlist
that the run was made on.

Sign-off adds a fixed allowance to every SRAM for the IR analysis. That
allowance is in the report's totals but not in the instance table, so
both figures are shown. Cells without a hierarchical name are given the
unit of the registers and macros that they feed.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

ALLOWANCE_MW  = 1.5          # added by sign-off to each SRAM
TOLERANCE_PCT = 1.0

FIGURES = [
    ("power_mw",               "Total"),
    ("internal_power_mw",      "Internal"),
    ("switching_power_mw",     "Switching"),
    ("leakage_power_mw",       "Leakage"),
    ("clock_power_mw",         "Clock network"),
    ("sequential_power_mw",    "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw",         "Macros"),
]
WITH_ALLOWANCE = {"power_mw", "macro_power_mw"}

OUTPUT_PINS    = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L", "rd_out"}
PHYSICAL       = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER       = re.compile(r"^(SDF|DFF)")
CLOCK_GATE     = re.compile(r"^ICG")
MACRO          = re.compile(r"^fakeram")
REPEATER       = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER_CLOCK = "CLK"
MACRO_CLOCK    = "clk"

TOP            = "(top)"
CLOCK_TREE     = "(clock tree)"
UNATTRIBUTED   = "unattributed"
PORT           = -1


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------

def read_figures(run):
    path = os.path.join(run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"{path} is not valid JSON: {error}")

    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for key, _ in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path} lacks the figure {key}")
        values[key] = float(value)
    return values


def read_instances(run):
    path = os.path.join(run, "power", "instances.tsv")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Failure(f"{path}:1: expected the header {' '.join(header)}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: the last line is incomplete")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            name, cell = fields[0], fields[1]
            try:
                powers = tuple(float(field) * 1e3 for field in fields[2:])
            except ValueError:
                powers = ()
            if len(powers) != 4 or not all(math.isfinite(power) for power in powers):
                raise Failure(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            if not name or not cell:
                raise Failure(f"{path}:{number}: empty instance or cell name")
            if name in instances:
                raise Failure(f"{path}:{number}: instance {name} is listed twice")
            instances[name] = (cell,) + powers
    if not instances:
        raise Failure(f"{path} lists no instances")
    return instances


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
TOKEN   = re.compile(r"""
    \\(\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|\d+)
  | ([()\[\]{},;:=.])
  | (\S)
""", re.VERBOSE)

ESCAPED, NAME, NUMBER, SYMBOL, OTHER = 1, 2, 3, 4, 5
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self):
        self.cells   = []        # (name, type, {pin: [bits]})
        self.ports   = {}        # bit to direction
        self.ranges  = {}
        self.aliases = []


class Reader:
    def __init__(self, path, text):
        self.path   = path
        self.text   = text
        blanked = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
        self.tokens = [(match.lastindex, match.group(match.lastindex), match.start())
                       for match in TOKEN.finditer(blanked)]
        self.index  = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)

    def take(self):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if token[0] == OTHER:
            self.fail(f"cannot parse {token[1]!r}")
        self.index += 1
        return token

    def expect(self, text):
        kind, value, _ = self.take()
        if value != text or kind != SYMBOL:
            self.index -= 1
            self.fail(f"expected {text!r}, found {value!r}")

    def accept(self, text):
        kind, value, _ = self.peek()
        if kind == SYMBOL and value == text:
            self.index += 1
            return True
        return False

    def identifier(self):
        kind, value, _ = self.take()
        if kind not in (ESCAPED, NAME):
            self.index -= 1
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != NUMBER or "'" in value:
            self.index -= 1
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def range(self):
        if not self.accept("["):
            return None
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return high, low

    # Bits of an expression, None for a constant bit
    def expression(self, netlist):
        kind, value, _ = self.take()
        if kind == SYMBOL and value == "{":
            bits = self.expression(netlist)
            while self.accept(","):
                bits += self.expression(netlist)
            self.expect("}")
            return bits
        if kind == NUMBER:
            if "'" not in value:
                return [None] * 32
            width = value.split("'")[0]
            return [None] * (int(width) if width else 32)
        if kind not in (ESCAPED, NAME):
            self.index -= 1
            self.fail(f"expected a net, found {value!r}")
        if self.accept("["):
            high = self.number()
            low = high
            if self.accept(":"):
                low = self.number()
            self.expect("]")
            return bit_names(value, high, low)
        if value in netlist.ranges:
            return bit_names(value, *netlist.ranges[value])
        return [value]

    def read(self):
        netlist = Netlist()
        modules = 0
        while self.peek()[0] is not None:
            if self.identifier() != "module":
                self.index -= 1
                self.fail("expected a module")
            modules += 1
            if modules > 1:
                self.fail("a second module: the netlist must be flat")
            self.module(netlist)
        if not modules:
            raise Failure(f"{self.path} holds no module")
        return netlist

    def module(self, netlist):
        self.identifier()
        if self.accept("("):
            while not self.accept(")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
                self.identifier()
                self.accept(",")
        self.expect(";")

        while True:
            word = self.identifier()
            if word == "endmodule":
                return
            if word in DECLARATIONS:
                self.declaration(netlist, word)
            elif word == "assign":
                self.assignment(netlist)
            else:
                self.instance(netlist, word)

    def declaration(self, netlist, kind):
        width = self.range()
        while True:
            name = self.identifier()
            if width:
                netlist.ranges[name] = width
            if kind in ("input", "output", "inout"):
                bits = bit_names(name, *width) if width else [name]
                for bit in bits:
                    netlist.ports[bit] = kind
            if self.accept(";"):
                return
            self.expect(",")

    def assignment(self, netlist):
        while True:
            left = self.expression(netlist)
            self.expect("=")
            right = self.expression(netlist)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            netlist.aliases.extend(zip(left, right))
            if self.accept(";"):
                return
            self.expect(",")

    def instance(self, netlist, cell_type):
        name = self.identifier()
        pins = {}
        self.expect("(")
        while not self.accept(")"):
            if self.peek()[0] is None:
                self.fail("unexpected end of file")
            if not self.accept("."):
                self.fail("connections by position are not read")
            pin = self.identifier()
            self.expect("(")
            pins[pin] = [] if self.accept(")") else self.connection(netlist)
            self.accept(",")
        self.expect(";")
        netlist.cells.append((name, cell_type, pins))

    def connection(self, netlist):
        bits = self.expression(netlist)
        self.expect(")")
        return [bit for bit in bits if bit is not None]


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return Reader(path, text).read()


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Graph:
    def __init__(self, netlist):
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for left, right in netlist.aliases:
            if left is not None and right is not None:
                left, right = find(left), find(right)
                if left != right:
                    parent[left] = right

        self.cells   = netlist.cells
        self.drivers = collections.defaultdict(list)
        self.loads   = collections.defaultdict(list)
        self.outputs = collections.defaultdict(set)

        for bit, direction in netlist.ports.items():
            net = find(bit)
            if direction == "input":
                self.drivers[net].append(PORT)
            else:
                self.outputs[net].add(bit)

        self.pins        = []
        self.output_nets = []
        self.input_nets  = []
        for index, (_, _, pins) in enumerate(netlist.cells):
            driven, read = [], []
            connected = {}
            for pin, bits in pins.items():
                nets = [find(bit) for bit in bits]
                connected[pin] = nets
                if pin in OUTPUT_PINS:
                    driven.extend(nets)
                    for net in nets:
                        self.drivers[net].append(index)
                else:
                    read.extend((pin, net) for net in nets)
                    for net in nets:
                        self.loads[net].append(index)
            self.pins.append(connected)
            self.output_nets.append(driven)
            self.input_nets.append(read)

        pins_by_type = collections.defaultdict(set)
        for _, cell_type, pins in netlist.cells:
            pins_by_type[cell_type].update(pins)
        blind = sorted(cell_type for cell_type, names in pins_by_type.items()
                       if names and not names & OUTPUT_PINS and not PHYSICAL.match(cell_type))
        if blind:
            raise Failure(f"no known output pin on {len(blind)} cell types (e.g. {blind[0]} with "
                          f"{' '.join(sorted(pins_by_type[blind[0]]))})")

        doubled = [net for net, drivers in self.drivers.items() if len(drivers) > 1]
        if doubled:
            raise Failure(f"{len(doubled)} nets have more than one driver (e.g. {doubled[0]}); "
                          "an output pin is missing from the pin table")


# ----------------------------------------------------------------------
# Attribution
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


def kind_of(cell_type):
    if PHYSICAL.match(cell_type):
        return "physical"
    if MACRO.match(cell_type):
        return "macro"
    if REGISTER.match(cell_type):
        return "register"
    if CLOCK_GATE.match(cell_type):
        return "gate"
    return "logic"


def clock_tree(graph, kinds):
    """Repeaters found walking back from every register, gate and macro clock pin."""
    seen = set()
    for index, pins in enumerate(graph.pins):
        clock = MACRO_CLOCK if kinds[index] == "macro" else REGISTER_CLOCK
        if kinds[index] in ("macro", "register", "gate"):
            seen.update(pins.get(clock, []))

    members = set()
    stack = list(seen)
    while stack:
        net = stack.pop()
        for driver in graph.drivers.get(net, []):
            if driver == PORT or driver in members:
                continue
            if kinds[driver] != "logic" or not REPEATER.match(graph.cells[driver][1]):
                continue
            members.add(driver)
            for _, source in graph.input_nets[driver]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
    return members


def reached_endpoints(graph, kinds, walked):
    """First registers, gates and macros (and PORT) reached from each walked cell."""
    direct = {}
    children = {}
    for index in walked:
        found, following = set(), []
        for net in graph.output_nets[index]:
            if graph.outputs.get(net):
                found.add(PORT)
            for load in graph.loads.get(net, []):
                if kinds[load] in ("register", "gate", "macro"):
                    found.add(load)
                elif load in walked:
                    following.append(load)
        direct[index] = found
        children[index] = list(dict.fromkeys(following))

    reached = {}
    state = {}
    for root in walked:
        if root in reached:
            continue
        stack = [(root, 0)]
        state[root] = 1
        while stack:
            index, position = stack[-1]
            pending = children[index]
            if position < len(pending):
                stack[-1] = (index, position + 1)
                child = pending[position]
                if child in reached:
                    continue
                if state.get(child) == 1:
                    raise Failure(f"combinational loop through {graph.cells[child][0]}")
                state[child] = 1
                stack.append((child, 0))
                continue
            stack.pop()
            if not direct[index] and len(pending) == 1:
                reached[index] = reached[pending[0]]
            else:
                union = set(direct[index])
                for child in pending:
                    union |= reached[child]
                reached[index] = frozenset(union)
    return reached


def attribute(graph, table):
    missing = [name for name, _, _ in graph.cells if name not in table]
    if missing:
        raise Failure(f"{len(missing)} cells of the netlist are not in the instance table "
                      f"(e.g. {missing[0]}); the run was not made on this netlist")

    kinds = [kind_of(cell_type) for _, cell_type, _ in graph.cells]
    units = [None] * len(graph.cells)
    methods = collections.Counter()

    # Named cells
    for index, (name, _, _) in enumerate(graph.cells):
        if kinds[index] in ("register", "gate", "macro"):
            units[index] = unit_of(name) or TOP
            methods["by name"] += 1

    # Clock tree
    tree = clock_tree(graph, kinds)
    for index in tree:
        units[index] = CLOCK_TREE
    methods["clock tree"] = len(tree)

    # Other cells with a hierarchical name
    for index, (name, _, _) in enumerate(graph.cells):
        if units[index] is None and kinds[index] == "logic" and unit_of(name):
            units[index] = unit_of(name)
            methods["by name"] += 1

    # Forward walk for the rest
    walked = {index for index in range(len(graph.cells))
              if kinds[index] == "logic" and index not in tree}
    reached = reached_endpoints(graph, kinds, walked)
    tallies = {}
    for index in walked:
        if units[index] is not None:
            continue
        endpoints = reached[index]
        key = id(endpoints)
        if key not in tallies:
            tallies[key] = collections.Counter(units[endpoint] for endpoint in endpoints
                                               if endpoint != PORT)
        counts = tallies[key].most_common(2)
        if not counts:
            if PORT in endpoints:
                units[index] = TOP
                methods["ports only, to (top)"] += 1
            else:
                methods["reaching nothing"] += 1
            continue
        if len(counts) == 2 and counts[0][1] == counts[1][1]:
            units[index] = TOP
            methods["tie, to (top)"] += 1
        else:
            units[index] = counts[0][0]
            methods["by connectivity"] += 1

    # Table rows
    rows = collections.defaultdict(collections.Counter)
    netlist_names = set()
    for index, (name, cell_type, _) in enumerate(graph.cells):
        netlist_names.add(name)
        if kinds[index] == "physical":
            continue
        entry = table[name]
        unit = units[index] or UNATTRIBUTED
        column = {"register": "registers", "gate": "gates", "macro": "macros"}.get(kinds[index], "logic")
        rows[unit][column] += entry[4]
        rows[unit]["total"] += entry[4]
        rows[unit]["cells"] += 1

    strays = 0
    for name, entry in table.items():
        if name in netlist_names or PHYSICAL.match(entry[0]):
            continue
        strays += 1
        rows[UNATTRIBUTED]["logic"] += entry[4]
        rows[UNATTRIBUTED]["total"] += entry[4]
        rows[UNATTRIBUTED]["cells"] += 1
    if strays:
        methods["not in the netlist"] = strays
    return rows, methods


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def numeric(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def layout(title, heads, rows, intro):
    columns = list(zip(heads, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    right = [all(numeric(str(cell)) for cell in column[1:] if cell != "") for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = [str(cell).rjust(width) if flush else str(cell).ljust(width)
                 for cell, width, flush in zip(cells, widths, right)]
        return "  ".join(parts).rstrip()

    text = [title, "-" * len(title), "", intro, "", rule, line(heads), rule]
    text += [line(row) for row in rows]
    text += [rule, ""]
    return "\n".join(text)


def unit_order(unit):
    special = {TOP: 1, CLOCK_TREE: 2, UNATTRIBUTED: 3}
    return (special.get(unit, 0), unit)


def breakdown(run, netlist_path):
    figures = read_figures(run)
    table = read_instances(run)

    macros = sorted((name, entry) for name, entry in table.items() if MACRO.match(entry[0]))
    allowance = ALLOWANCE_MW * len(macros)
    table_total = sum(entry[4] for entry in table.values())
    expected = figures["power_mw"] - allowance
    if abs(table_total - expected) > TOLERANCE_PCT / 100 * abs(expected):
        raise Failure(f"the instance table sums to {table_total:.3f} mW, but power_mw less "
                      f"the allowance is {expected:.3f} mW ({figures['power_mw']:.3f} - "
                      f"{len(macros)} x {ALLOWANCE_MW:g}), more than {TOLERANCE_PCT:g}% apart")

    graph = Graph(read_netlist(netlist_path))
    rows, methods = attribute(graph, table)

    left = rows.get(UNATTRIBUTED, {}).get("total", 0.0)
    if left > TOLERANCE_PCT / 100 * table_total:
        raise Failure(f"{left:.3f} mW of {table_total:.3f} mW ({100 * left / table_total:.1f}%) "
                      f"is unattributed, over {TOLERANCE_PCT:g}%")

    sections = []

    # Totals
    totals = []
    for key, label in FIGURES:
        value = figures[key]
        if key in WITH_ALLOWANCE:
            totals.append((label, f"{value:.3f}", f"{value - allowance:.3f}"))
        else:
            totals.append((label, f"{value:.3f}", f"{value:.3f}"))
    cells_only = figures["power_mw"] - figures["macro_power_mw"]
    totals.append(("Standard cells", f"{cells_only:.3f}", f"{cells_only:.3f}"))
    sections.append(layout(
        "Totals", ("Figure", "With allowance (mW)", "Net (mW)"), totals,
        f"The sign-off totals of {run}, with and without the IR allowance of "
        f"{ALLOWANCE_MW:g} mW on each of the {len(macros)} SRAM macros ({allowance:.1f} mW). "
        f"The instance table sums to {table_total:.3f} mW."))

    # SRAM macros
    macro_rows = [(name, entry[0], f"{entry[4]:.3f}", f"{entry[4] + ALLOWANCE_MW:.3f}")
                  for name, entry in macros]
    macro_net = sum(entry[4] for _, entry in macros)
    macro_rows.append(("Sum", "", f"{macro_net:.3f}", f"{macro_net + allowance:.3f}"))
    sections.append(layout(
        "SRAM macros", ("Instance", "Cell", "Net (mW)", "With allowance (mW)"), macro_rows,
        "Each SRAM macro from the instance table, alone and with its allowance."))

    # Units
    unit_rows = []
    sums = collections.Counter()
    for unit in sorted(rows, key=unit_order):
        row = rows[unit]
        sums.update(row)
        unit_rows.append((unit, row["cells"], f"{row['registers']:.3f}", f"{row['gates']:.3f}",
                          f"{row['logic']:.3f}", f"{row['macros']:.3f}", f"{row['total']:.3f}"))
    unit_rows.append(("Sum", sums["cells"], f"{sums['registers']:.3f}", f"{sums['gates']:.3f}",
                      f"{sums['logic']:.3f}", f"{sums['macros']:.3f}", f"{sums['total']:.3f}"))
    sections.append(layout(
        "Units", ("Unit", "Cells", "Registers (mW)", "Clock gates (mW)", "Combinational (mW)",
                  "Macros (mW)", "Total (mW)"), unit_rows,
        "Power by first level of the hierarchy, net of the allowance, without fillers, "
        "decaps and taps. Clock gates count in the unit total."))

    # Methods
    order = ["by name", "clock tree", "by connectivity", "tie, to (top)", "ports only, to (top)",
             "reaching nothing", "not in the netlist"]
    method_rows = [(method, methods[method]) for method in order if method in methods]
    sections.append(layout(
        "Attribution", ("Method", "Cells"), method_rows,
        f"How the cells of {netlist_path} were given their unit."))

    return "\n".join(sections)


def main():
    parser = argparse.ArgumentParser(description="Split the power of a sign-off run by SRAM and unit.")
    parser.add_argument("--run", required=True, help="sign-off run folder (report.json, power/instances.tsv)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist that the run was made on")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()

    try:
        text = breakdown(args.run, args.netlist)
    except Failure as failure:
        if args.out and os.path.exists(args.out):
            os.remove(args.out)
        print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        return 1

    print(text, end="")
    if args.out:
        folder = os.path.dirname(args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
