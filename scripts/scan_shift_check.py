#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_check.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time
import traceback

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PASS       = 0
MISS       = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE)

# Comments, attributes and directives are blanked in place, so that the
# offsets of the remaining text still point into the file.
IGNORED = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)|`[^\n]*", re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0",
                "supply1", "reg", "logic", "wand", "wor"}


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind  = kind
        self.text  = text
        self.start = start
        self.end   = end


class Instance:
    def __init__(self, cell, name):
        self.cell        = cell
        self.name        = name
        self.named       = {}
        self.ordered     = []
        self.spans       = {}


class Module:
    def __init__(self, name):
        self.name       = name
        self.ports      = []
        self.directions = {}
        self.ranges     = {}
        self.assigns    = []
        self.instances  = []


def tokenize(text, path):
    text = IGNORED.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CannotRun(f"{path}:{line}: unexpected text {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(0)
            if kind == "escaped":
                value = value[1:]
            elif kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append(Token(kind, value, match.start(), match.end()))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens   = tokens
        self.path     = path
        self.position = 0

    def error(self, message):
        token = self.tokens[min(self.position, len(self.tokens) - 1)]
        raise CannotRun(f"{self.path}: near offset {token.start} ({token.text!r}): {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        self.position += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text:
            self.position -= 1
            self.error(f"expected {text!r}")
        return token

    def accept(self, text):
        token = self.peek()
        if token is not None and token.text == text and token.kind == "symbol":
            self.position += 1
            return True
        return False

    def identifier(self):
        token = self.next()
        if token.kind not in ("name", "escaped"):
            self.position -= 1
            self.error("expected a name")
        return token.text

    def skip_balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.next()
            if token.text == "(":
                depth += 1
            elif token.text == ")":
                depth -= 1

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.next()
            if token.text in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            else:
                self.position -= 1
                self.error("expected a module")
        return modules

    def number(self):
        token = self.next()
        if token.kind != "number" or "'" in token.text:
            self.position -= 1
            self.error("expected a plain number")
        return int(token.text)

    def range(self):
        if not self.accept("["):
            return None
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.identifier())
        if self.accept("#"):
            self.skip_balanced()
        if self.accept("("):
            if not self.accept(")"):
                if self.peek().text in ("input", "output", "inout"):
                    self.ansi_ports(module)
                else:
                    while True:
                        module.ports.append(self.identifier())
                        if self.accept(")"):
                            break
                        self.expect(",")
        self.expect(";")
        while True:
            token = self.peek()
            if token is None:
                self.error(f"module {module.name} has no endmodule")
            if token.text == "endmodule":
                self.position += 1
                return module
            if token.text in DECLARATIONS:
                self.declaration(module)
            elif token.text == "assign":
                self.position += 1
                self.assignments(module)
            elif token.kind in ("name", "escaped"):
                self.instances(module)
            else:
                self.error("unexpected statement")

    def ansi_ports(self, module):
        direction = None
        width = None
        while True:
            if self.peek().text in ("input", "output", "inout"):
                direction = self.next().text
                while self.peek().text in ("wire", "reg", "logic", "signed"):
                    self.position += 1
                width = self.range()
            name = self.identifier()
            module.ports.append(name)
            module.directions[name] = direction
            if width:
                module.ranges[name] = width
            if self.accept(")"):
                return
            self.expect(",")

    def declaration(self, module):
        kind = self.next().text
        while self.peek().text in ("wire", "reg", "logic", "signed"):
            self.position += 1
        width = self.range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            if self.accept("="):
                module.assigns.append((("net", name, None), self.expression()))
            if self.accept(";"):
                return
            self.expect(",")

    def assignments(self, module):
        while True:
            left = self.expression()
            self.expect("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.accept(";"):
                return
            self.expect(",")

    def expression(self):
        token = self.next()
        if token.text == "{":
            if self.peek().kind == "number" and self.peek(1).text == "{":
                count = self.number()
                inner = self.expression()
                self.expect("}")
                return ("repeat", count, inner)
            items = [self.expression()]
            while self.accept(","):
                items.append(self.expression())
            self.expect("}")
            return ("concat", items)
        if token.kind == "number":
            return ("const", constant_bits(token.text))
        if token.kind in ("name", "escaped"):
            if self.accept("["):
                high = self.number()
                if self.accept(":"):
                    low = self.number()
                    self.expect("]")
                    return ("net", token.text, (high, low))
                self.expect("]")
                return ("net", token.text, high)
            return ("net", token.text, None)
        self.position -= 1
        self.error("expected an expression")

    def instances(self, module):
        cell = self.identifier()
        if self.accept("#"):
            self.skip_balanced()
        while True:
            instance = Instance(cell, self.identifier())
            if self.range():
                self.error("instance arrays are not read")
            self.expect("(")
            if not self.accept(")"):
                while True:
                    if self.accept("."):
                        pin = self.identifier()
                        opening = self.expect("(")
                        if self.accept(")"):
                            instance.named[pin] = None
                            instance.spans[pin] = (opening.end, opening.end)
                        else:
                            start = self.peek().start
                            instance.named[pin] = self.expression()
                            closing = self.expect(")")
                            instance.spans[pin] = (start, closing.start)
                    else:
                        instance.ordered.append(self.expression())
                    if self.accept(")"):
                        break
                    self.expect(",")
            module.instances.append(instance)
            if self.accept(";"):
                return
            self.expect(",")


def constant_bits(text):
    if "'" not in text:
        return format(int(text), "032b")
    size, value = text.split("'", 1)
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else digits
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit[base]
            else:
                bits += format(int(digit, 16), f"0{per_digit[base]}b")
    width = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    return (fill * width + bits)[-width:]


# ----------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------

class Netlist:
    """Flat view: every cell with its pins as lists of net names."""

    def __init__(self):
        self.cells  = []
        self.ports  = {}
        self.parent = {}

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # A constant always stays the name of its class.
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first


class Cell:
    __slots__ = ("path", "type", "pins", "module", "instance", "model")

    def __init__(self, path, cell_type, pins, module, instance):
        self.path     = path
        self.type     = cell_type
        self.pins     = pins
        self.module   = module
        self.instance = instance
        self.model    = None


def expand(expression, module):
    """Bits of an expression, most significant first."""
    kind = expression[0]
    if kind == "const":
        return ["1'b" + bit for bit in expression[1]]
    if kind == "concat":
        bits = []
        for item in expression[1]:
            bits.extend(expand(item, module))
        return bits
    if kind == "repeat":
        return expand(expression[2], module) * expression[1]
    name, select = expression[1], expression[2]
    width = module.ranges.get(name)
    if select is None:
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if isinstance(select, tuple):
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [f"{name}[{select}]"]


def read_netlist(paths, top, models):
    modules = {}
    texts = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        for name, module in Parser(tokenize(text, path), path).parse().items():
            module.path = path
            modules[name] = module
        texts[path] = text
    if top not in modules:
        raise CannotRun(f"no module {top} in {' '.join(paths)}")

    netlist = Netlist()
    netlist.modules = modules
    netlist.texts = texts
    netlist.top = top

    def walk(module, prefix, portmap, depth):
        if depth > 64:
            raise CannotRun(f"module nesting too deep at {prefix}")

        def scoped(bit):
            if bit.startswith("1'b"):
                return bit
            return portmap.get(bit) or prefix + bit

        for left, right in module.assigns:
            left_bits = expand(left, module)
            right_bits = expand(right, module)
            for left_bit, right_bit in zip(reversed(left_bits), reversed(right_bits)):
                netlist.union(scoped(left_bit), scoped(right_bit))

        for instance in module.instances:
            if instance.cell in modules:
                child = modules[instance.cell]
                connections = dict(instance.named)
                for index, expression in enumerate(instance.ordered):
                    connections[child.ports[index]] = expression
                child_map = {}
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    formal = expand(("net", pin, None), child)
                    actual = [scoped(bit) for bit in expand(expression, module)]
                    for formal_bit, actual_bit in zip(reversed(formal), reversed(actual)):
                        child_map[formal_bit] = actual_bit
                walk(child, prefix + instance.name + "/", child_map, depth + 1)
                continue
            pins = {}
            if instance.ordered:
                model = lookup(models, instance.cell)
                if model is None:
                    raise CannotRun(f"{prefix}{instance.name}: ordered pins on {instance.cell}, which has no model")
                for index, expression in enumerate(instance.ordered):
                    pins[model.ports[index]] = [scoped(bit) for bit in expand(expression, module)]
            for pin, expression in instance.named.items():
                if expression is not None:
                    pins[pin] = [scoped(bit) for bit in expand(expression, module)]
            netlist.cells.append(Cell(prefix + instance.name, instance.cell, pins, module, instance))

    walk(modules[top], "", {}, 0)

    top_module = modules[top]
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise CannotRun(f"port {port} of {top} has no direction")
        for bit in expand(("net", port, None), top_module):
            netlist.ports[bit] = direction

    for cell in netlist.cells:
        for pin, bits in cell.pins.items():
            cell.pins[pin] = [netlist.find(bit) for bit in bits]
    netlist.port_nets = {bit: netlist.find(bit) for bit in netlist.ports}
    return netlist


# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

DEFAULT_CELL_MODELS = "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
DEFAULT_MACRO_MODELS = os.path.join(REPO, "models", "*.v")
DEFAULT_DESIGN = "design.json"

# The kit's models exist for RVT alone. The other threshold variants
# have the same function and take the RVT model under their own name.
VARIANT = re.compile(r"^(.*_ASAP7_75t_)(L|SL|SRAM)$")

# Every flop output gets this delay (ns) in simulation. The clock tree
# then settles at zero delay, whatever its depth, before any data moves.
FLOP_DELAY_NS = 0.01

MODULE_TEXT = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
PRIMITIVE_TEXT = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif", re.S | re.M)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;]*);")


class CellModel:
    def __init__(self, name, ports, directions, body, path):
        self.name       = name
        self.ports      = ports
        self.directions = directions
        self.body       = body
        self.path       = path
        function = body.split("// Timing")[0]
        gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor|altos_\w+)\s*\(([^)]*)\)", function, re.M)
        inputs = [pin for pin in ports if directions.get(pin) == "input"]
        outputs = [pin for pin in ports if directions.get(pin) == "output"]
        self.inputs  = inputs
        self.outputs = outputs
        self.kind    = "logic"
        if any(gate.startswith("altos_dff") for gate, _ in gates):
            self.kind = "flop"
        elif any(gate.startswith("altos_latch") for gate, _ in gates):
            self.kind = "latch"
        elif len(gates) == 1 and len(inputs) == 1 and len(outputs) == 1:
            gate, arguments = gates[0]
            arguments = [argument.strip() for argument in arguments.split(",")]
            if arguments == [outputs[0], inputs[0]]:
                self.kind = {"buf": "buffer", "not": "inverter"}.get(gate, "logic")
        self.scan = self.kind == "flop" and "SI" in ports and "SE" in ports


def expand_path_pattern(pattern):
    return sorted(glob.glob(os.path.expandvars(pattern)))


def read_cell_models(pattern):
    models = {}
    primitives = []
    paths = expand_path_pattern(pattern)
    if not paths:
        raise CannotRun(f"no cell models match {pattern}")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        primitives.extend(match.group(0) for match in PRIMITIVE_TEXT.finditer(text))
        for match in MODULE_TEXT.finditer(text):
            name, header, body = match.groups()
            ports = [port.strip() for port in header.split(",")]
            directions = {}
            for direction, _, names in PORT_DECLARATION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name] = CellModel(name, ports, directions, body, path)
    return models, primitives


def read_macro_models(patterns):
    """Files of the project's own macro models, by module name, from a pattern or a list of them."""
    models = {}
    for pattern in [patterns] if isinstance(patterns, str) else patterns:
        for path in expand_path_pattern(pattern):
            with open(path) as handle:
                for match in re.finditer(r"^module\s+(\w+)", handle.read(), re.M):
                    models.setdefault(match.group(1), path)
    return models


def read_design(name):
    """Top module and macro model files of a design description, each macro as models/NAME.v."""
    path = os.path.join(REPO, name)
    try:
        with open(path) as handle:
            design = json.load(handle)
        top = design["top"]
        macros = list(design["macros"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"cannot read the top and macros of {name}: {error}")
    files = [os.path.join(REPO, "models", f"{macro}.v") for macro in macros]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"no model of a macro that {name} lists: {', '.join(missing)}")
    return top, macros, files


def macro_models(args):
    """Macro model files from --macro-models, else from the design description; sets the top if not given."""
    top, macros, files = read_design(args.design)
    args.top = args.top or top
    if args.macro_models:
        return [os.path.abspath(os.path.expandvars(args.macro_models))], None
    return files, macros


def check_macros(netlist, cell_models, macro_files, listed, design):
    """Bind the netlist's cells; every cell must have a model and the macros must be those listed."""
    known = read_macro_models(macro_files)
    missing = bind_models(netlist, cell_models) - set(known)
    if missing:
        unlisted = f" ({design} lists {', '.join(listed)})" if listed is not None else ""
        raise CannotRun(f"no model for {', '.join(sorted(missing))}{unlisted}")
    counts = {}
    for cell in netlist.cells:
        if cell.model is None and cell.type in known:
            counts[cell.type] = counts.get(cell.type, 0) + 1
    if listed is not None:
        absent = [macro for macro in listed if macro not in counts]
        if absent:
            raise CannotRun(f"the netlist has no instance of {', '.join(absent)}, which {design} lists")
    return counts


def lookup(models, cell_type):
    model = models.get(cell_type)
    if model is None:
        match = VARIANT.match(cell_type)
        if match:
            model = models.get(match.group(1) + "R")
    return model


def bind_models(netlist, models):
    """Attach a model to every cell; physical cells without pins get none."""
    missing = set()
    for cell in netlist.cells:
        model = lookup(models, cell.type)
        if model is None and cell.pins:
            missing.add(cell.type)
        cell.model = model
    return missing


def write_simulation_models(netlist, models, macro_pattern, folder):
    """Cell models for the simulator, with the flop delay and variant names."""
    cell_models, primitives = models
    macro_files = read_macro_models(macro_pattern)

    used = sorted({cell.type for cell in netlist.cells})
    pieces = ["`timescale 1ns/10ps", ""]
    pieces.extend(primitives)
    files = set()
    missing = []
    for cell_type in used:
        model = lookup(cell_models, cell_type)
        if model is not None:
            body = model.body
            if model.kind == "flop":
                for output in model.outputs:
                    body = re.sub(rf"^(\s*)buf\s*\(\s*{output}\s*,", rf"\1buf #({FLOP_DELAY_NS}) ({output},", body, flags=re.M)
            pieces.append(f"module {cell_type} ({', '.join(model.ports)});{body}endmodule\n")
        elif cell_type in macro_files:
            files.add(macro_files[cell_type])
        elif all(not cell.pins for cell in netlist.cells if cell.type == cell_type):
            pieces.append(f"module {cell_type};\nendmodule\n")
        else:
            missing.append(cell_type)
    if missing:
        raise CannotRun(f"no simulation model for {', '.join(missing)}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(pieces))
    return [path] + sorted(files)


# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

def simulator_command():
    """Command template with {files} and {top}, from the environment or tools/sim.mk."""
    command = os.environ.get("FOUR_STATE_SIM")
    if not command:
        include = os.path.join(REPO, "tools", "sim.mk")
        if os.path.exists(include):
            with open(include) as handle:
                for line in handle:
                    match = re.match(r"^\s*FOUR_STATE_SIM\s*[:?]?=\s*(.*?)\s*$", line)
                    if match:
                        command = match.group(1)
    if not command:
        raise CannotRun("no simulator command: set FOUR_STATE_SIM (tools/sim.mk)")
    if "{files}" not in command or "{top}" not in command:
        raise CannotRun(f"simulator command lacks {{files}} or {{top}}: {command}")
    return command


def last_lines(output, count=3):
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    return " / ".join(lines[-count:]) or "no output"


def run_simulation(folder, files, include_folders, top, plusargs, timeout, log_name):
    listing = os.path.join(folder, f"{log_name}.f")
    with open(listing, "w") as handle:
        for include in include_folders:
            handle.write(f"+incdir+{include}\n")
        for path in files:
            handle.write(f"{path}\n")
    template = simulator_command()
    command = shlex.split(template.replace("{files}", shlex.quote(listing)).replace("{top}", top))
    command += plusargs
    log = os.path.join(folder, f"{log_name}.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation passed its time-out of {timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"cannot start the simulator: {error}")
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.write(result.stdout)
    return result.returncode, result.stdout, log, time.time() - started


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------

class Connectivity:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads   = {}
        self.drivers = {}
        self.port_loads = {}
        for index, cell in enumerate(netlist.cells):
            model = cell.model
            if model is None:
                continue
            for pin, nets in cell.pins.items():
                direction = model.directions.get(pin)
                table = self.loads if direction == "input" else self.drivers if direction == "output" else None
                if table is None:
                    continue
                for net in nets:
                    table.setdefault(net, []).append((index, pin))
        for bit, direction in netlist.ports.items():
            net = netlist.port_nets[bit]
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", bit))
            else:
                self.port_loads.setdefault(net, []).append(bit)

    def forward(self, net, inverted, ends):
        """Scan inputs and chain outputs reached through buffers and inverters."""
        cells = self.netlist.cells
        reached = []
        stack = [(net, inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            for port in self.port_loads.get(net, ()):
                if port in ends:
                    reached.append(("port", port, inverted))
            for index, pin in self.loads.get(net, ()):
                model = cells[index].model
                if model.kind in ("buffer", "inverter"):
                    output = cells[index].pins.get(model.outputs[0])
                    if output:
                        stack.append((output[0], inverted ^ (model.kind == "inverter")))
                elif model.scan and pin == "SI":
                    reached.append(("cell", index, inverted))
        return reached

    def backward(self, net):
        """Source of a net through buffers and inverters, and the inversion."""
        cells = self.netlist.cells
        inverted = False
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (net if net.startswith("1'b") else None), inverted
            index, pin = drivers[0]
            if index == "port":
                return pin, inverted
            model = cells[index].model
            if model.kind not in ("buffer", "inverter"):
                return cells[index].path, inverted
            inverted ^= model.kind == "inverter"
            net = cells[index].pins[model.inputs[0]][0]
        return None, inverted


def port_name(base, index):
    return f"{base}[{index}]"


def trace_chains(netlist, chain_count, scan_in="scan_in", scan_out="scan_out", scan_en="scan_en"):
    """Follow each chain from its input port; return chains and faults."""
    links = Connectivity(netlist)
    cells = netlist.cells
    chains = []
    faults = []
    on_chain = set()
    ends = {port_name(scan_out, chain) for chain in range(chain_count)}
    for chain in range(chain_count):
        start = port_name(scan_in, chain)
        finish = port_name(scan_out, chain)
        if start not in netlist.port_nets or finish not in netlist.port_nets:
            raise CannotRun(f"the netlist has no port {start} or {finish}")
        net = netlist.port_nets[start]
        inverted = False
        flops = []
        where = start
        fault = None
        while fault is None:
            reached = links.forward(net, inverted, ends)
            if not reached:
                fault = f"chain {chain} breaks after {where}"
                break
            if len(reached) > 1:
                names = ", ".join(port if kind == "port" else cells[port].path for kind, port, _ in reached[:4])
                fault = f"chain {chain} forks after {where} into {names}"
                break
            kind, target, inverted = reached[0]
            if kind == "port":
                if target != finish:
                    fault = f"chain {chain} ends at {target}, not {finish}"
                break
            if target in on_chain:
                fault = f"chain {chain} meets {cells[target].path} a second time"
                break
            on_chain.add(target)
            flops.append(target)
            cell = cells[target]
            output = [pin for pin in cell.model.outputs if cell.pins.get(pin)]
            if len(output) != 1:
                fault = f"chain {chain} stops at {cell.path}, whose output is not connected once"
                break
            inverted ^= output[0] == "QN"
            net = cell.pins[output[0]][0]
            where = cell.path
        if fault:
            faults.append(fault)
        chains.append({"chain": chain, "flops": flops, "length": len(flops),
                       "inverting": inverted, "complete": fault is None})

    # Shift enable of every chain flop
    bad_enable = []
    for index in on_chain:
        cell = cells[index]
        source, inverted = links.backward(cell.pins.get("SE", [None])[0] or "")
        if source != scan_en or inverted:
            bad_enable.append(f"{cell.path} ({source or 'no single driver'}{', inverted' if inverted else ''})")
    if bad_enable:
        faults.append(f"{len(bad_enable)} chain flops have SE not driven by {scan_en}: {'; '.join(sorted(bad_enable)[:3])}")

    # Spare flops have SI, SE and CLK tied, so they join a chain only when
    # a later change uses one
    off_chain = [cell.path for index, cell in enumerate(cells)
                 if cell.model is not None and cell.model.kind == "flop" and index not in on_chain
                 and not cell.path.startswith("spare_")]
    spares = sum(1 for cell in cells
                 if cell.model is not None and cell.model.kind == "flop" and cell.path.startswith("spare_"))
    return chains, faults, off_chain, spares


# ----------------------------------------------------------------------
# Patterns and results
# ----------------------------------------------------------------------

def pattern(chain, cycles):
    """Walking one, then alternating bits, then a 16-bit LFSR sequence."""
    bits = [1] + [0] * 15 + [0, 1] * 16
    state = (0xACE1 ^ (chain * 0x1F35)) & 0xFFFF or 1
    while len(bits) < cycles:
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:cycles]


def write_chain_include(path, patterns, cycles):
    lines = [f"localparam int CHAINS = {len(patterns)};",
             f"localparam int CYCLES = {cycles};",
             "localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{"]
    rows = []
    for bits in patterns:
        rows.append(f"  {cycles}'b" + "".join(str(bit) for bit in reversed(bits)))
    lines.append(",\n".join(rows))
    lines.append("};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def measured_delay(observed, sent):
    """Smallest delay and polarity under which the output repeats the input."""
    cycles = len(observed)
    for delay in range(0, cycles - 32):
        for polarity in (0, 1):
            if all(observed[index] == str(sent[index - delay] ^ polarity) for index in range(delay, cycles)):
                return delay, polarity
    return None, None


def judge_chain(chain, observed, sent):
    length = chain["length"]
    polarity = int(chain["inverting"])
    cycles = len(observed)
    wrong = [index for index in range(length, cycles)
             if observed[index] != str(sent[index - length] ^ polarity)]
    if not wrong:
        return None
    unknown = sum(1 for index in wrong if observed[index] in "xz")
    delay, seen_polarity = measured_delay(observed, sent)
    if delay is None:
        shape = "repeats no shifted copy of its input"
    else:
        shape = f"repeats its input after {delay} cycles, {'inverted' if seen_polarity else 'not inverted'}"
    return (f"chain {chain['chain']}: {len(wrong)} of {cycles - length} samples wrong "
            f"({unknown} unknown) from cycle {wrong[0]}; expected {length} flops "
            f"{'inverting' if polarity else 'not inverting'}, the output {shape}")


def simulate_chains(netlist_paths, netlist, models, args, chains, folder, log_name):
    """Shift the patterns through every chain; return the faults seen."""
    cycles = 2 * max(chain["length"] for chain in chains) + args.margin
    patterns = [pattern(chain["chain"], cycles) for chain in chains]
    write_chain_include(os.path.join(folder, "scan_chains.svh"), patterns, cycles)
    files = write_simulation_models(netlist, models, args.macro_models, folder)
    files += netlist_paths + [args.bench]
    code, output, log, seconds = run_simulation(folder, files, [folder], args.bench_top, [],
                                                args.timeout, log_name)
    observed = {}
    for line in output.splitlines():
        match = re.match(r"^SCAN_OUT\s+(\d+)\s+([01xzXZ]+)\s*$", line)
        if match:
            observed[int(match.group(1))] = match.group(2).lower()
    if "SCAN_DONE" not in output or code != 0:
        raise CannotRun(f"simulation ended with code {code} and no result: {last_lines(output)} (log {log})")
    faults = []
    for chain, sent in zip(chains, patterns):
        seen = observed.get(chain["chain"])
        if seen is None or len(seen) != cycles:
            raise CannotRun(f"no complete output of chain {chain['chain']} in {log}")
        fault = judge_chain(chain, seen, sent)
        if fault:
            faults.append(fault)
    return faults, cycles, seconds, log


# ----------------------------------------------------------------------
# Bad input for the self-test
# ----------------------------------------------------------------------

def cut_link(netlist, cell_index, folder):
    """Copy of the netlist with one chain flop's SI tied low."""
    cell = netlist.cells[cell_index]
    start, end = cell.instance.spans["SI"]
    path = cell.module.path
    text = netlist.texts[path]
    copy = os.path.join(folder, "cut_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    return [copy if name == path else name for name in netlist.texts]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="+", help="netlist files (routed)")
    parser.add_argument("--design", default=DEFAULT_DESIGN,
                        help=f"design description whose top and macros the netlist has (default {DEFAULT_DESIGN})")
    parser.add_argument("--top", help="top module (default the design description's)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--cell-models", default=DEFAULT_CELL_MODELS)
    parser.add_argument("--macro-models", help="pattern of the macro model files (default models/NAME.v "
                        "for each macro of the design description)")
    parser.add_argument("--bench", default=os.path.join(REPO, "tests", "scan", "scan_shift_tb.sv"))
    parser.add_argument("--bench-top", default="scan_shift_tb")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "checks", "scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="cut one link in a copy and require the check to fail on it")
    return parser.parse_args()


def check(args):
    started = time.time()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    netlist_paths = [os.path.abspath(path) for path in args.netlist]
    args.bench = os.path.abspath(args.bench)
    args.macro_models, listed = macro_models(args)
    models = read_cell_models(args.cell_models)
    netlist = read_netlist(netlist_paths, args.top, models[0])
    counts = check_macros(netlist, models[0], args.macro_models, listed, args.design)
    print(f"macros    {', '.join(f'{count} {name}' for name, count in sorted(counts.items())) or 'none'}"
          f" ({args.design})")

    chains, faults, off_chain, spares = trace_chains(netlist, args.chains)
    for chain in chains:
        print(f"chain {chain['chain']:2d}  {chain['length']:5d} flops  "
              f"{'inverting' if chain['inverting'] else 'not inverting':13s}  "
              f"{'complete' if chain['complete'] else 'broken'}")
    print(f"flops     {sum(chain['length'] for chain in chains)} on chains, {len(off_chain)} on none,"
          f" {spares} spare flops skipped")
    if off_chain:
        faults.append(f"{len(off_chain)} flops are on no chain, such as {', '.join(off_chain[:3])}")

    if args.self_test:
        return self_test(args, netlist_paths, netlist, models, chains, faults, started)

    lengths = [chain["length"] for chain in chains]
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than one flop apart")

    if not all(chain["complete"] for chain in chains):
        for fault in faults:
            print(f"fault: {fault}")
        print(f"scan_shift_check: FAIL {len(faults)} faults in the chains of {args.netlist[0]}")
        return MISS

    sim_faults, cycles, seconds, log = simulate_chains(netlist_paths, netlist, models, args, chains,
                                                       args.work, "scan_shift")
    faults += sim_faults
    for fault in faults:
        print(f"fault: {fault}")
    total = sum(lengths)
    elapsed = time.time() - started
    print(f"simulated {cycles} shift cycles in {seconds:.0f} s, log {log}")
    if faults:
        print(f"scan_shift_check: FAIL {len(faults)} faults in {args.chains} chains of {total} flops "
              f"({elapsed:.0f} s)")
        return MISS
    print(f"scan_shift_check: PASS {args.chains} chains of {min(lengths)} to {max(lengths)} flops "
          f"({total} flops) shift and flush ({elapsed:.0f} s)")
    return PASS


def self_test(args, netlist_paths, netlist, models, chains, faults, started):
    if not all(chain["complete"] for chain in chains):
        raise CannotRun("the self-test needs a netlist whose chains trace completely")
    chain = max(chains, key=lambda item: item["length"])
    victim = chain["flops"][chain["length"] // 2]
    folder = os.path.join(args.work, "self_test")
    os.makedirs(folder, exist_ok=True)
    cut_paths = cut_link(netlist, victim, folder)
    cut = read_netlist(cut_paths, args.top, models[0])
    bind_models(cut, models[0])
    _, trace_faults, _, _ = trace_chains(cut, args.chains)

    # The simulation keeps the intact netlist's chains, so that it alone
    # has to find the cut.
    sim_faults, _, _, _ = simulate_chains(cut_paths, cut, models, args, chains, folder, "cut_link")
    where = netlist.cells[victim].path
    print(f"cut: SI of {where} (chain {chain['chain']}) tied low")
    for fault in trace_faults:
        print(f"trace: {fault}")
    for fault in sim_faults:
        print(f"simulation: {fault}")
    elapsed = time.time() - started
    if trace_faults and sim_faults:
        print(f"scan_shift_check: SELF-TEST PASS the trace and the simulation both fail on the cut chain "
              f"({elapsed:.0f} s)")
        return PASS
    print(f"scan_shift_check: SELF-TEST FAIL the cut chain passed the "
          f"{'trace' if not trace_faults else 'simulation'} ({elapsed:.0f} s)")
    return MISS


def main():
    args = arguments()
    try:
        return check(args)
    except CannotRun as error:
        print(f"scan_shift_check: CANNOT RUN {error}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("scan_shift_check: CANNOT RUN the check crashed")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
