#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_patch.py
# Functional ECO patch from register fan-in cones
# ----------------------------------------------------------------------
"""Find the registers whose next value differs between a routed netlist and
a new synthesized netlist, and write the fan-in cones of the changed and
new registers as a patch for the routed database."""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys
import time

import numpy as np

PROGRAM     = "eco_patch.py"
PREFIX      = "eco1_"
SCAN_ENABLE = "scan_en"
CONST0      = "<0>"
CONST1      = "<1>"

# Scan is stitched after synthesis, so the scan outputs of a synthesized
# netlist are tied off and are not compared with the routed ones.
SCAN_PORTS  = ("scan_in", "scan_out")


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

LIBERTY_ITEM = re.compile(r"""
    /\*.*?\*/
  | (?P<group>\w+)\s*\((?P<args>[^(){};]*)\)\s*\{
  | (?P<close>\})
  | (?P<attr>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;
""", re.S | re.X)


class Master:
    def __init__(self, name, path):
        self.name          = name
        self.path          = path
        self.direction     = {}
        self.function      = {}
        self.bus_type      = {}
        self.buses         = {}
        self.clock_pins    = set()
        self.gate_roles    = {}
        self.state         = None
        self.next_state    = None
        self.clocked_on    = None
        self.asynchronous  = False
        self.memory        = False
        self.latch         = False
        self.clock_gate    = False
        self.kind          = None
        self.evaluate      = {}
        self.inputs        = []
        self.outputs       = []
        self.repeater      = None
        self.clock_pin     = None
        self.next_pins     = []
        self.next_function = None
        self.polarity      = None

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f"cannot read Liberty {path}: {error}")

        # Lines with neither a brace nor a colon hold table values, and
        # dropping them makes the scan ten times faster. A quoted string over
        # several lines survives only if each line has a colon, as the rows
        # of a statetable do.
        text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)

        types = {}
        stack = []
        master = None
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
                stack.append((kind, args))
                if kind == "cell" and len(stack) == 2:
                    master = Master(args[0], path)
                    masters[master.name] = master
                elif kind == "type" and len(stack) == 2:
                    types[args[0]] = {}
                elif master is None or len(stack) < 3:
                    continue
                elif kind in ("pin", "bus") and len(stack) == 3:
                    for pin in args:
                        master.direction.setdefault(pin, None)
                        if kind == "bus":
                            master.bus_type[pin] = None
                elif kind == "ff" and len(stack) == 3:
                    master.state = (args[0], args[1] if len(args) > 1 else None)
                elif kind in ("latch", "statetable") and len(stack) == 3:
                    master.latch = True
                elif kind == "memory" and len(stack) == 3:
                    master.memory = True
                continue
            if match.group("close"):
                if not stack:
                    raise EcoError(f"{path}: unbalanced braces")
                if stack.pop()[0] == "cell" and len(stack) == 1:
                    master = None
                continue
            if not match.group("attr") or not stack:
                continue

            name = match.group("attr")
            value = match.group("value").strip()
            if value.startswith('"'):
                value = value[1:-1]
            kind, args = stack[-1]
            if kind == "type" and len(stack) == 2:
                types[args[0]][name] = value
            elif master is None:
                continue
            elif kind == "cell" and len(stack) == 2:
                if name == "clock_gating_integrated_cell":
                    master.clock_gate = True
            elif kind in ("pin", "bus") and len(stack) == 3:
                for pin in args:
                    if name == "direction":
                        master.direction[pin] = value
                    elif name in ("function", "state_function"):
                        master.function[pin] = value
                    elif name == "bus_type":
                        master.bus_type[pin] = value
                    elif name == "clock" and value == "true":
                        master.clock_pins.add(pin)
                    elif name in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                  "clock_gate_test_pin", "clock_gate_out_pin") and value == "true":
                        master.gate_roles[name.split("_")[2]] = pin
            elif kind == "ff" and len(stack) == 3:
                if name == "next_state":
                    master.next_state = value
                elif name == "clocked_on":
                    master.clocked_on = value
                elif name in ("clear", "preset"):
                    master.asynchronous = True
        if stack:
            raise EcoError(f"{path}: {len(stack)} groups left open at the end of the file")

        # bus widths
        for master in masters.values():
            if master.path != path:
                continue
            for bus, type_name in master.bus_type.items():
                bus_type = types.get(type_name)
                if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    raise EcoError(f"{path}: bus {bus} of {master.name} has no usable bus_type {type_name}")
                first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = -1 if first > last else 1
                master.buses[bus] = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
    return masters


# ----------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def compile_function(text, allowed, where):
    """Liberty expression to a callable over a dict of NumPy words."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"{where}: cannot parse function {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if not tokens:
        raise EcoError(f"{where}: empty function")

    used = set()
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        token = peek()
        if token is None:
            raise EcoError(f"{where}: function {text!r} ends early")
        cursor[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise EcoError(f"{where}: unbalanced parentheses in {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = f"p[{token!r}]"
        elif re.match(r"[A-Za-z_]", token):
            if token not in allowed:
                raise EcoError(f"{where}: function {text!r} names {token}, which is not a pin")
            used.add(token)
            result = f"p[{token!r}]"
        else:
            raise EcoError(f"{where}: unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def unary():
        if peek() == "!":
            take()
            return f"(~{unary()})"
        return primary()

    def exclusive():
        result = unary()
        while peek() == "^":
            take()
            result = f"({result} ^ {unary()})"
        return result

    def both():
        result = exclusive()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")"):
                return result
            result = f"({result} & {exclusive()})"

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if peek() is not None:
        raise EcoError(f"{where}: trailing {peek()!r} in function {text!r}")
    return eval("lambda p: " + expression), used


def classify(master):
    """Kind of a master and its compiled functions."""
    where = f"{master.name} ({master.path})"
    for pin in master.direction:
        if master.direction[pin] is None:
            raise EcoError(f"{where}: pin {pin} has no direction")
    bits = {pin: master.pin_bits(pin) for pin in master.direction}
    master.inputs = [bit for pin, direction in master.direction.items()
                     if direction == "input" for bit in bits[pin]]
    master.outputs = [bit for pin, direction in master.direction.items()
                      if direction in ("output", "inout") for bit in bits[pin]]

    if not master.inputs and not master.outputs:
        master.kind = "physical"
    elif master.clock_gate:
        for role in ("clock", "enable", "out"):
            if role not in master.gate_roles:
                raise EcoError(f"{where}: clock gate without a {role} pin")
        master.kind = "gate"
    elif master.state is not None:
        if master.next_state is None or master.clocked_on is None:
            raise EcoError(f"{where}: flip-flop without next_state or clocked_on")
        if master.asynchronous:
            raise EcoError(f"{where}: flip-flops with an asynchronous set or reset are not handled")
        state, complement = master.state
        internal = {state, complement} - {None}
        for pin in master.outputs:
            if pin not in master.function:
                raise EcoError(f"{where}: flip-flop output {pin} has no function")
            master.evaluate[pin] = compile_function(master.function[pin], internal, where)[0]
        master.next_function, used = compile_function(master.next_state, set(master.inputs), where)
        master.clock_pin = master.clocked_on.strip().strip("()")
        if master.clock_pin not in master.inputs:
            raise EcoError(f"{where}: clocked_on {master.clocked_on!r} is not an input pin")
        if "D" not in used:
            raise EcoError(f"{where}: next_state has no D pin")
        master.next_pins = sorted(used)
        master.polarity = flop_polarity(master, where)
        master.kind = "flop"
    elif master.latch:
        raise EcoError(f"{where}: latches are not handled")
    elif master.memory or (master.outputs and all(pin not in master.function for pin in master.outputs)
                           and master.buses):
        master.kind = "macro"
    else:
        for pin in master.outputs:
            if pin not in master.function:
                raise EcoError(f"{where}: output {pin} has no function")
            master.evaluate[pin] = compile_function(master.function[pin], set(master.inputs), where)[0]
        master.kind = "tie" if not master.inputs else "comb"
        if master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1:
            probe = {"0": np.zeros(1, np.uint64), "1": ~np.zeros(1, np.uint64),
                     master.inputs[0]: np.array([0b01], np.uint64)}
            value = int(master.evaluate[master.outputs[0]](probe)[0]) & 0b11
            master.repeater = {0b01: "buffer", 0b10: "inverter"}.get(value)


def flop_polarity(master, where):
    """True when the ff state follows D, False when it holds the complement."""
    pattern = np.array([0b0101], np.uint64)
    probe = {pin: np.zeros(1, np.uint64) for pin in master.inputs}
    probe.update({"0": np.zeros(1, np.uint64), "1": ~np.zeros(1, np.uint64), "D": pattern})
    value = int(master.next_function(probe)[0]) & 0b1111
    if value == 0b0101:
        return True
    if value == 0b1010:
        return False
    raise EcoError(f"{where}: next_state does not pass D with its other inputs at 0")


# ----------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | \(\*.*?\*\)
  | (\\\S+ | [A-Za-z_][\w$]* | \d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+ | \d+ | [()\[\]{},;:.=\#])
  | (.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "logic", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path      = path
        self.module    = None
        self.ports     = {}
        self.ranges    = {}
        self.aliases   = {}
        self.instances = []
        self.port_net  = {}


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise EcoError(f"cannot read netlist {path}: {error}")
    tokens = []
    for token, stray in NETLIST_TOKEN.findall(text):
        if stray:
            raise EcoError(f"{path}: unexpected character {stray!r}")
        if token:
            tokens.append(token)

    netlist = Netlist(path)
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take(expected=None):
        token = peek()
        if token is None:
            raise EcoError(f"{path}: unexpected end of file")
        if expected is not None and token != expected:
            raise EcoError(f"{path}: expected {expected!r}, found {token!r} (token {cursor[0]})")
        cursor[0] += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"{path}: expected a name, found {token!r} (token {cursor[0] - 1})")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise EcoError(f"{path}: expected a number, found {token!r}")
        return int(token)

    def bit_range():
        if peek() != "[":
            return None
        take("[")
        first = number()
        take(":")
        last = number()
        take("]")
        return first, last

    def span(first, last):
        step = -1 if first > last else 1
        return range(first, last + step, step)

    def constant(token):
        match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
        if not match:
            return [CONST1 if int(token) & (1 << bit) else CONST0 for bit in range(31, -1, -1)]
        width = int(match.group(1)) if match.group(1) else 32
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise EcoError(f"{path}: unknown bits in constant {token}")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
        return [CONST1 if value & (1 << bit) else CONST0 for bit in range(width - 1, -1, -1)]

    def expression():
        token = peek()
        if token == "{":
            take("{")
            if re.fullmatch(r"\d+", peek()) and tokens[cursor[0] + 1] == "{":
                count = number()
                take("{")
                inner = expression_list("}")
                take("}")
                return inner * count
            return expression_list("}")
        if token[0].isdigit() or token[0] == "'":
            return constant(take())
        name = identifier()
        if peek() == "[":
            take("[")
            first = number()
            if peek() == ":":
                take(":")
                last = number()
                take("]")
                return [f"{name}[{bit}]" for bit in span(first, last)]
            take("]")
            return [f"{name}[{first}]"]
        if name in netlist.ranges:
            return [f"{name}[{bit}]" for bit in span(*netlist.ranges[name])]
        return [name]

    def expression_list(closing):
        bits = []
        while True:
            bits.extend(expression())
            if peek() == ",":
                take(",")
                continue
            take(closing)
            return bits

    take("module")
    netlist.module = identifier()
    if peek() == "(":
        take("(")
        while peek() != ")":
            if peek() in DECLARATIONS:
                raise EcoError(f"{path}: ANSI port declarations are not handled")
            take()
        take(")")
    take(";")

    while True:
        token = peek()
        if token is None:
            raise EcoError(f"{path}: no endmodule")
        if token == "endmodule":
            take()
            break
        if token in DECLARATIONS:
            kind = take()
            if peek() in ("signed", "wire", "logic", "reg"):
                take()
            declared = bit_range()
            while True:
                name = identifier()
                if declared:
                    netlist.ranges[name] = declared
                if kind in ("input", "output", "inout"):
                    bits = [f"{name}[{bit}]" for bit in span(*declared)] if declared else [name]
                    for bit in bits:
                        netlist.ports[bit] = kind
                elif kind in ("supply0", "supply1"):
                    netlist.aliases[name] = CONST0 if kind == "supply0" else CONST1
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
            continue
        if token == "assign":
            take()
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)} bits at {left[0]}")
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue

        master = identifier()
        if peek() == "#":
            take("#")
            take("(")
            depth = 1
            while depth:
                token = take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = identifier()
        take("(")
        connections = {}
        while peek() != ")":
            if peek() != ".":
                raise EcoError(f"{path}: positional connection on {name}")
            take(".")
            pin = identifier()
            take("(")
            connections[pin] = [] if peek() == ")" else expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((name, master, connections))

    if peek() is not None:
        raise EcoError(f"{path}: more than one module, a flat netlist is expected")

    # assigned nets
    def resolve(net):
        seen = set()
        while net in netlist.aliases:
            if net in seen:
                raise EcoError(f"{path}: assign loop through {net}")
            seen.add(net)
            net = netlist.aliases[net]
        return net

    netlist.instances = [(name, master, {pin: [resolve(bit) for bit in bits]
                                         for pin, bits in connections.items()})
                         for name, master, connections in netlist.instances]
    netlist.port_net = {port: resolve(port) for port in netlist.ports}
    return netlist


# ----------------------------------------------------------------------
# Binding to Liberty
# ----------------------------------------------------------------------

class Design:
    """A netlist with its masters, drivers and readers."""

    def __init__(self, netlist, masters):
        self.path     = netlist.path
        self.netlist  = netlist
        self.names    = []
        self.masters  = []
        self.pins     = []
        self.index    = {}
        self.driver   = {}
        self.readers  = collections.defaultdict(list)
        self.physical = collections.Counter()

        for name, master_name, connections in netlist.instances:
            master = masters.get(master_name)
            if master is None:
                if not any(connections.values()):
                    self.physical[master_name] += 1
                    continue
                raise EcoError(f"{self.path}: cell {name} has master {master_name}, which is missing"
                               f" from Liberty")
            if master.kind is None:
                classify(master)
            if master.kind == "physical":
                self.physical[master_name] += 1
                continue
            if name in self.index:
                raise EcoError(f"{self.path}: two cells named {name}")
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.direction:
                    raise EcoError(f"{self.path}: cell {name} ({master_name}) has no pin {pin}")
                if not bits:
                    continue
                pin_bits = master.pin_bits(pin)
                if len(bits) != len(pin_bits):
                    raise EcoError(f"{self.path}: pin {pin} of {name} takes {len(pin_bits)} bits,"
                                   f" {len(bits)} given")
                pins.update(zip(pin_bits, bits))
            cell = len(self.names)
            self.index[name] = cell
            self.names.append(name)
            self.masters.append(master)
            self.pins.append(pins)

        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[netlist.port_net[port]] = (None, port)
        for cell, pins in enumerate(self.pins):
            master = self.masters[cell]
            for pin, net in pins.items():
                if pin in master.outputs:
                    if net in (CONST0, CONST1):
                        raise EcoError(f"{self.path}: output {pin} of {self.names[cell]} drives a constant")
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net {net} has two drivers, {self.describe(net)}"
                                       f" and {self.names[cell]}/{pin}")
                    self.driver[net] = (cell, pin)
                else:
                    self.readers[net].append((cell, pin))

        self.output_nets = collections.Counter(netlist.port_net[port] for port, direction
                                               in netlist.ports.items() if direction != "input")
        self.clocks = clock_nets(self)

    def describe(self, net):
        cell, pin = self.driver[net]
        return f"port {pin}" if cell is None else f"{self.names[cell]}/{pin}"

    def cells_of(self, kind):
        return [cell for cell, master in enumerate(self.masters) if master.kind == kind]


def register_key(name):
    return re.sub(r"\$_.*$", "", name)


def registers_of(design):
    registers = {}
    for cell in design.cells_of("flop"):
        key = register_key(design.names[cell])
        if key in registers:
            raise EcoError(f"{design.path}: registers {design.names[registers[key]]} and"
                           f" {design.names[cell]} both map to {key}")
        registers[key] = cell
    return registers


# ----------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------

def clock_pin_list(master):
    if master.kind == "flop":
        return [master.clock_pin]
    if master.kind == "gate":
        return [master.gate_roles["clock"]]
    if master.kind == "macro":
        return sorted(master.clock_pins)
    return []


def clock_nets(design):
    """Nets from the clock pins back through repeaters and clock gates."""
    found = set()
    work = []
    for cell, pins in enumerate(design.pins):
        for pin in clock_pin_list(design.masters[cell]):
            if pin in pins:
                work.append(pins[pin])
    while work:
        net = work.pop()
        if net in found:
            continue
        found.add(net)
        if net not in design.driver:
            continue
        cell, _ = design.driver[net]
        if cell is None:
            continue
        master = design.masters[cell]
        if master.kind == "comb" and master.repeater:
            work.append(design.pins[cell][master.inputs[0]])
        elif master.kind == "gate":
            source = design.pins[cell].get(master.gate_roles["clock"])
            if source is not None:
                work.append(source)
    return found


def clock_root(design, cell):
    """Clock gates and port behind a register's clock pin, and the inversion."""
    master = design.masters[cell]
    net = design.pins[cell].get(master.clock_pin)
    gates = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            return ("loop", tuple(gates), inverted)
        seen.add(net)
        if net is None or net not in design.driver:
            return ("undriven", tuple(gates), inverted)
        driver, pin = design.driver[net]
        if driver is None:
            return (pin, tuple(gates), inverted)
        source = design.masters[driver]
        if source.kind == "comb" and source.repeater:
            inverted ^= source.repeater == "inverter"
            net = design.pins[driver].get(source.inputs[0])
        elif source.kind == "gate":
            gates.append(design.names[driver])
            net = design.pins[driver].get(source.gate_roles["clock"])
        else:
            return (f"{design.names[driver]}/{pin}", tuple(gates), inverted)


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Patterns:
    """Values of the free variables, the same in both netlists."""

    def __init__(self, seed, words):
        self.seed      = seed
        self.words     = words
        self.overrides = collections.defaultdict(list)

    def extend(self, assignments, copies):
        """Append copies of each assignment, the other variables random."""
        position = 64 * self.words
        for assignment in assignments:
            for _ in range(copies):
                for key, value in assignment.items():
                    self.overrides[key].append((position, value))
                position += 1
        self.words = (position + 63) // 64

    def variable(self, key):
        digest = hashlib.shake_256(f"{self.seed}/{key}".encode()).digest(8 * self.words)
        value = np.frombuffer(digest, dtype=np.uint64).copy()
        for position, bit in self.overrides.get(key, ()):
            mask = np.uint64(1 << (position % 64))
            value[position // 64] = value[position // 64] | mask if bit else value[position // 64] & ~mask
        return value


def simulate(design, patterns):
    """Signature of every net for one combinational step; clock nets get None."""
    zero = np.zeros(patterns.words, np.uint64)
    one = ~zero
    clocks = design.clocks
    signature = {CONST0: zero, CONST1: one}
    for net in clocks:
        signature[net] = None

    # free variables
    for port, direction in design.netlist.ports.items():
        net = design.netlist.port_net[port]
        if direction != "input" or net in clocks:
            continue
        base = port.split("[")[0]
        signature[net] = zero if base == SCAN_ENABLE else patterns.variable(f"port:{port}")

    for cell, master in enumerate(design.masters):
        pins = design.pins[cell]
        if master.kind == "flop":
            value = patterns.variable(f"register:{register_key(design.names[cell])}")
            held = value if master.polarity else ~value
            name, complement = master.state
            values = {name: held, "0": zero, "1": one}
            if complement:
                values[complement] = ~held
            for pin in master.outputs:
                if pin in pins and pins[pin] not in clocks:
                    signature[pins[pin]] = master.evaluate[pin](values)
        elif master.kind == "macro":
            for pin in master.outputs:
                if pin in pins:
                    signature[pins[pin]] = patterns.variable(f"macro:{design.names[cell]}/{pin}")
        elif master.kind == "gate":
            out = pins.get(master.gate_roles["out"])
            if out is not None:
                signature[out] = None
        elif master.kind == "tie":
            for pin in master.outputs:
                if pin in pins:
                    signature[pins[pin]] = master.evaluate[pin]({"0": zero, "1": one})

    # combinational cells in order of their inputs
    logic = design.cells_of("comb")
    waiting = {}
    ready = collections.deque()
    for cell in logic:
        inputs = {design.pins[cell][pin] for pin in design.masters[cell].inputs if pin in design.pins[cell]}
        missing = len([net for net in inputs if net not in signature])
        waiting[cell] = missing
        if not missing:
            ready.append(cell)
    listeners = collections.defaultdict(list)
    for cell in logic:
        for net in {design.pins[cell][pin] for pin in design.masters[cell].inputs if pin in design.pins[cell]}:
            if net not in signature:
                listeners[net].append(cell)

    done = 0
    while ready:
        cell = ready.popleft()
        done += 1
        master = design.masters[cell]
        pins = design.pins[cell]
        for pin in master.inputs:
            if pin not in pins:
                raise EcoError(f"{design.path}: input {pin} of {design.names[cell]} is unconnected")
        values = {pin: signature[pins[pin]] for pin in master.inputs}
        clocked = any(value is None for value in values.values())
        values["0"], values["1"] = zero, one
        for pin in master.outputs:
            if pin not in pins:
                continue
            net = pins[pin]
            signature[net] = None if clocked or net in clocks else master.evaluate[pin](values)
            for listener in listeners.pop(net, ()):
                waiting[listener] -= 1
                if waiting[listener] == 0:
                    ready.append(listener)

    if done != len(logic):
        stuck = [cell for cell in logic if waiting[cell] > 0]
        undriven = sorted({design.pins[cell][pin] for cell in stuck for pin in design.masters[cell].inputs
                           if pin in design.pins[cell] and design.pins[cell][pin] not in design.driver})
        if undriven:
            raise EcoError(f"{design.path}: {len(undriven)} nets read by logic have no driver,"
                           f" such as {', '.join(undriven[:5])}")
        raise EcoError(f"{design.path}: combinational loop through {len(stuck)} cells, such as"
                       f" {', '.join(design.names[cell] for cell in stuck[:5])}")
    return signature


# ----------------------------------------------------------------------
# Guided patterns
# ----------------------------------------------------------------------

# A net is rare when it takes one of its values in at most 1/256 of the
# random patterns. A decode of a command and an address (2^-18) is never
# hit by 4,096 random patterns, so each rare net is justified back to the
# free variables, and the assignment is added in copies whose other
# variables stay random.
RARE_SHARE  = 256
COPIES      = 8
STEP_BUDGET = 4000
ATTEMPTS    = 4


def cube_cover(master, pin, value):
    """Cubes (care mask, bits) over the inputs that give an output value."""
    count = len(master.inputs)
    size = 1 << count
    index = np.arange(size, dtype=np.int64)
    ones = np.full(size, ~np.uint64(0))
    probe = {"0": np.zeros(size, np.uint64), "1": ones}
    for position, name in enumerate(master.inputs):
        probe[name] = np.where((index >> position) & 1, ones, np.uint64(0))
    table = (master.evaluate[pin](probe) & np.uint64(1)).astype(bool) == bool(value)
    uncovered = table.copy()
    cubes = []
    for row in np.flatnonzero(table):
        if not uncovered[row]:
            continue
        care = size - 1
        for position in range(count):
            trial = care & ~(1 << position)
            if table[(index & trial) == (row & trial)].all():
                care = trial
        cubes.append((care, int(row) & care))
        uncovered[(index & care) == (int(row) & care)] = False
    return cubes


def flop_output_source(master, pin, value):
    """Register value (Q) that puts a value on a flip-flop output."""
    for q in (0, 1):
        held = q if master.polarity else 1 - q
        word = {0: np.zeros(1, np.uint64), 1: np.full(1, ~np.uint64(0))}
        name, complement = master.state
        probe = {name: word[held], "0": word[0], "1": word[1]}
        if complement:
            probe[complement] = word[1 - held]
        if int(master.evaluate[pin](probe)[0]) & 1 == value:
            return q
    return None


class Justifier:
    """Free variables that set a net to a value, found backwards."""

    def __init__(self, design, rng):
        self.design  = design
        self.rng     = rng
        self.cubes   = {}
        self.sources = {}

    def run(self, net, value):
        self.nets      = {}
        self.variables = {}
        self.trail     = []
        self.steps     = STEP_BUDGET
        return dict(self.variables) if self.solve([(net, value)]) else None

    def record(self, table, key, value):
        table[key] = value
        self.trail.append((table, key))

    def undo(self, mark):
        while len(self.trail) > mark:
            table, key = self.trail.pop()
            del table[key]

    def bind(self, net, value, key, setting, goals):
        if self.variables.get(key, setting) != setting:
            return False
        mark = len(self.trail)
        if key not in self.variables:
            self.record(self.variables, key, setting)
        self.record(self.nets, net, value)
        if self.solve(goals):
            return True
        self.undo(mark)
        return False

    def solve(self, goals):
        """Meet every (net, value) goal, backtracking over the cubes."""
        if not goals:
            return True
        self.steps -= 1
        if self.steps < 0:
            return False
        net, value = goals[-1]
        goals = goals[:-1]
        if net in self.nets:
            return self.nets[net] == value and self.solve(goals)
        if net in (CONST0, CONST1):
            return value == (net == CONST1) and self.solve(goals)
        design = self.design
        if net in design.clocks or net not in design.driver:
            return False
        cell, pin = design.driver[net]
        if cell is None:
            if pin.split("[")[0] == SCAN_ENABLE:
                return value == 0 and self.solve(goals)
            return self.bind(net, value, f"port:{pin}", value, goals)
        master = design.masters[cell]
        if master.kind == "flop":
            if (master.name, pin, value) not in self.sources:
                self.sources[(master.name, pin, value)] = flop_output_source(master, pin, value)
            held = self.sources[(master.name, pin, value)]
            key = f"register:{register_key(design.names[cell])}"
            return held is not None and self.bind(net, value, key, held, goals)
        if master.kind == "macro":
            return self.bind(net, value, f"macro:{design.names[cell]}/{pin}", value, goals)
        if master.kind == "tie":
            word = {"0": np.zeros(1, np.uint64), "1": np.full(1, ~np.uint64(0))}
            return int(master.evaluate[pin](word)[0]) & 1 == value and self.solve(goals)
        if master.kind != "comb":
            return False

        key = (master.name, pin, value)
        if key not in self.cubes:
            self.cubes[key] = cube_cover(master, pin, value)
        cubes = list(self.cubes[key])
        self.rng.shuffle(cubes)
        mark = len(self.trail)
        self.record(self.nets, net, value)
        pins = design.pins[cell]
        for care, bits in cubes:
            inputs = [(pins[name], bits >> position & 1)
                      for position, name in enumerate(master.inputs) if care >> position & 1]
            if self.solve(goals + inputs):
                return True
            if self.steps < 0:
                break
        self.undo(mark)
        return False


def guided_assignments(designs, patterns, rng):
    """Assignments that set the rare nets of each netlist to their rare value."""
    total = 64 * patterns.words
    limit = total // RARE_SHARE
    found = {}
    tried = justified = 0
    for design, signature in designs:
        justifier = Justifier(design, rng)
        for net, value in signature.items():
            if value is None or net not in design.driver or design.driver[net][0] is None:
                continue
            if design.masters[design.driver[net][0]].kind != "comb":
                continue
            ones = int(np.bitwise_count(value).sum())
            rare = 1 if ones <= limit else 0 if total - ones <= limit else None
            if rare is None:
                continue
            tried += 1
            for _ in range(ATTEMPTS):
                assignment = justifier.run(net, rare)
                if assignment:
                    break
            if assignment:
                justified += 1
                found.setdefault(frozenset(assignment.items()), assignment)
    return list(found.values()), tried, justified


def next_value(design, signature, cell, zero):
    """Next register value (its Q) from the ff's next_state."""
    master = design.masters[cell]
    pins = design.pins[cell]
    values = {"0": zero, "1": ~zero}
    for pin in master.next_pins:
        net = pins.get(pin)
        if net is None:
            raise EcoError(f"{design.path}: pin {pin} of register {design.names[cell]} is unconnected")
        if signature.get(net) is None:
            raise EcoError(f"{design.path}: pin {pin} of register {design.names[cell]} reads clock net {net}")
        values[pin] = signature[net]
    value = master.next_function(values)
    return value if master.polarity else ~value


def is_constant(value):
    return not value.any() or not (~value).any()


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def match_registers(old, new):
    old_registers = registers_of(old)
    new_registers = registers_of(new)
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        raise EcoError(f"{len(missing)} registers of {old.path} are missing from {new.path},"
                       f" such as {', '.join(missing[:5])}")
    return old_registers, new_registers


def compare(old, new, old_signature, new_signature, zero):
    old_registers, new_registers = match_registers(old, new)

    changed, added = [], []
    for key in sorted(new_registers):
        new_cell = new_registers[key]
        new_master = new.masters[new_cell]
        if new_master.next_pins != ["D"]:
            raise EcoError(f"{new.path}: register {new.names[new_cell]} ({new_master.name}) is not a plain"
                           f" D flip-flop")
        if key not in old_registers:
            root, gates, inverted = clock_root(new, new_cell)
            if gates or inverted or new.netlist.ports.get(root) != "input":
                raise EcoError(f"{new.path}: new register {new.names[new_cell]} is not clocked straight"
                               f" from a clock port")
            added.append(key)
            continue
        old_cell = old_registers[key]
        if old.masters[old_cell].polarity != new_master.polarity:
            raise EcoError(f"register {key} takes D in opposite senses in the two netlists")
        old_value = next_value(old, old_signature, old_cell, zero)
        old_d = old_signature.get(old.pins[old_cell].get("D"))
        if old_d is None or not np.array_equal(old_value, old_d):
            raise EcoError(f"{old.path}: register {old.names[old_cell]} does not take D with scan_en at 0")
        if clock_root(old, old_cell) != clock_root(new, new_cell):
            raise EcoError(f"register {key} is clocked by {clock_root(old, old_cell)} in {old.path} and by"
                           f" {clock_root(new, new_cell)} in {new.path}")
        if not np.array_equal(old_value, next_value(new, new_signature, new_cell, zero)):
            changed.append(key)

    checks = {"registers": len(new_registers) - len(added)}
    checks["clock gates"] = compare_gates(old, new, old_signature, new_signature)
    checks["macro input bits"] = compare_macros(old, new, old_signature, new_signature)
    checks["output port bits"] = compare_outputs(old, new, old_signature, new_signature)
    return old_registers, new_registers, changed, added, checks


def compare_gates(old, new, old_signature, new_signature):
    """Clock gate enables by instance, with the test enable ORed in."""
    def enables(design, signature):
        result = {}
        for cell in design.cells_of("gate"):
            master = design.masters[cell]
            pins = design.pins[cell]
            value = None
            for role in ("enable", "test"):
                pin = master.gate_roles.get(role)
                if pin is None:
                    continue
                net = pins.get(pin)
                if net is None or signature.get(net) is None:
                    raise EcoError(f"{design.path}: clock gate {design.names[cell]} has no data on {pin}")
                value = signature[net] if value is None else value | signature[net]
            result[design.names[cell]] = value
        return result

    old_enables = enables(old, old_signature)
    new_enables = enables(new, new_signature)
    if set(old_enables) != set(new_enables):
        different = sorted(set(old_enables) ^ set(new_enables))
        raise EcoError(f"the clock gates differ between the netlists, such as {', '.join(different[:5])}")
    for name in sorted(old_enables):
        if not np.array_equal(old_enables[name], new_enables[name]):
            raise EcoError(f"the enable of clock gate {name} changed, and the patch carries register"
                           f" cones alone")
    return len(old_enables)


def compare_macros(old, new, old_signature, new_signature):
    """Data inputs of each macro by instance and pin bit."""
    def inputs(design, signature):
        result = {}
        for cell in design.cells_of("macro"):
            master = design.masters[cell]
            for pin in master.inputs:
                net = design.pins[cell].get(pin)
                if net is not None and signature.get(net) is not None:
                    result[(design.names[cell], pin)] = signature[net]
        return result

    old_inputs = inputs(old, old_signature)
    new_inputs = inputs(new, new_signature)
    if set(old_inputs) != set(new_inputs):
        different = sorted(set(old_inputs) ^ set(new_inputs))
        raise EcoError(f"the macro inputs differ between the netlists, such as"
                       f" {', '.join(f'{cell}/{pin}' for cell, pin in different[:5])}")
    for key in sorted(old_inputs):
        if not np.array_equal(old_inputs[key], new_inputs[key]):
            raise EcoError(f"macro input {key[0]}/{key[1]} changed, and the patch carries register"
                           f" cones alone")
    return len(old_inputs)


def compare_outputs(old, new, old_signature, new_signature):
    compared = 0
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "input" or port.split("[")[0] in SCAN_PORTS:
            continue
        if old.netlist.ports.get(port) != direction:
            raise EcoError(f"port {port} is not an {direction} of {old.path}")
        old_value = old_signature.get(old.netlist.port_net[port])
        new_value = new_signature.get(new.netlist.port_net[port])
        if old_value is None or new_value is None:
            continue
        if not np.array_equal(old_value, new_value):
            raise EcoError(f"output {port} changed, and the patch carries register cones alone")
        compared += 1
    return compared


# ----------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------

class Patch:
    def __init__(self, old, new):
        self.old        = old
        self.new        = new
        self.reference  = {}
        self.created    = []
        self.cells      = {}
        self.outputs    = collections.defaultdict(dict)
        self.cuts       = []
        self.registers  = []
        self.rewires    = []
        # Nets and cells share one name space: a Verilog netlist cannot
        # hold a wire and an instance of one name.
        self.net_names  = set(old.driver) | set(old.readers) | set(old.names)
        self.cell_names = self.net_names

    def unique(self, text, taken):
        base = PREFIX + (re.sub(r"[^A-Za-z0-9_]", "_", text).strip("_") or "x")
        name, count = base, 1
        while name in taken:
            count += 1
            name = f"{base}_{count}"
        taken.add(name)
        return name

    def new_net(self, new_net):
        name = self.unique(new_net, self.net_names)
        self.created.append(name)
        return f"new:{name}"


def buffer_depth(design, net, memo):
    """Repeaters between a net and the logic that drives it."""
    chain = []
    while net not in memo:
        driver = design.driver.get(net)
        if driver is None or driver[0] is None:
            memo[net] = 0
            break
        master = design.masters[driver[0]]
        if master.kind != "comb" or master.repeater != "buffer":
            memo[net] = 0
            break
        chain.append(net)
        net = design.pins[driver[0]][master.inputs[0]]
    depth = memo[net]
    for link in reversed(chain):
        depth += 1
        memo[link] = depth
    return memo[chain[0]] if chain else depth


def copy_cones(old, new, old_signature, new_signature, old_registers, new_registers, changed, added):
    patch = Patch(old, new)
    changed = set(changed)

    # OLD nets by signature, the root of a buffer tree first
    index = {}
    depth = {}
    for net, value in old_signature.items():
        if value is None or net not in old.driver or is_constant(value):
            continue
        key = value.tobytes()
        rank = (buffer_depth(old, net, depth), net)
        if key not in index or rank < index[key][0]:
            index[key] = (rank, net)
    changed_d = {}
    for key in changed:
        net = old.pins[old_registers[key]]["D"]
        changed_d.setdefault(old_signature[net].tobytes(), net)

    new_register_of = {new_registers[key]: key for key in added}
    old_output_nets = {}
    for key, cell in old_registers.items():
        for pin in old.masters[cell].outputs:
            if pin in old.pins[cell]:
                old_output_nets.setdefault(key, []).append(old.pins[cell][pin])

    def cut(new_net, old_net, reason):
        patch.cuts.append((new_net, old_net, reason))
        return f"old:{old_net}"

    def by_name(new_net, candidates, reason):
        value = new_signature[new_net].tobytes()
        for old_net in candidates:
            if old_net is not None and old_signature.get(old_net) is not None \
                    and old_signature[old_net].tobytes() == value:
                return cut(new_net, old_net, reason)
        return None

    def resolve(new_net, owner, work):
        if new_net in patch.reference:
            return patch.reference[new_net]
        if new_net in (CONST0, CONST1):
            raise EcoError(f"{new.path}: a cone reads a literal constant, where a tie cell is needed")
        if new_net not in new.driver:
            raise EcoError(f"{new.path}: net {new_net} in a cone has no driver")
        value = new_signature.get(new_net)
        if value is None:
            raise EcoError(f"{new.path}: net {new_net} in a cone is a clock net")
        cell, pin = new.driver[new_net]
        reference = None
        copy = False

        if cell is None:
            old_net = old.netlist.port_net.get(pin)
            reference = by_name(new_net, [old_net], f"port {pin}")
            if reference is None:
                raise EcoError(f"port {pin} has no net of the same value in {old.path}")
        elif cell in new_register_of:
            reference = patch.new_net(new_net)
        elif new.masters[cell].kind == "flop":
            key = register_key(new.names[cell])
            reference = by_name(new_net, old_output_nets.get(key, []), f"register {key}")
        elif new.masters[cell].kind == "macro":
            old_cell = old.index.get(new.names[cell])
            if old_cell is not None:
                reference = by_name(new_net, [old.pins[old_cell].get(pin)], f"macro {new.names[cell]}/{pin}")
        elif new.masters[cell].kind not in ("comb", "tie"):
            raise EcoError(f"{new.path}: a cone reaches {new.names[cell]} ({new.masters[cell].name})")

        if reference is None:
            key = value.tobytes()
            if is_constant(value):
                copy = True
            elif owner in changed and np.array_equal(value, old_signature[old.pins[old_registers[owner]]["D"]]):
                reference = cut(new_net, old.pins[old_registers[owner]]["D"], f"own D of {owner}")
            elif key in changed_d:
                reference = cut(new_net, changed_d[key], "D of a changed register")
            elif key in index:
                reference = cut(new_net, index[key][1], "same value")
            else:
                copy = True

        if copy:
            if new.masters[cell].kind not in ("comb", "tie"):
                raise EcoError(f"{new.path}: net {new_net} from {new.names[cell]} has no counterpart in"
                               f" {old.path}")
            reference = patch.new_net(new_net)
            if cell not in patch.cells:
                patch.cells[cell] = patch.unique(new.names[cell], patch.cell_names)
                for input_pin in new.masters[cell].inputs:
                    if input_pin in new.pins[cell]:
                        work.append((new.pins[cell][input_pin], owner))
            patch.outputs[cell][pin] = reference
        patch.reference[new_net] = reference
        return reference

    def resolve_all(new_net, owner):
        work = []
        reference = resolve(new_net, owner, work)
        while work:
            net, whose = work.pop()
            resolve(net, whose, work)
        return reference

    # new registers first, so that their outputs are known to every cone
    for key in added:
        cell = new_registers[key]
        for pin in new.masters[cell].outputs:
            if pin in new.pins[cell]:
                resolve(new.pins[cell][pin], key, [])
    for key in added:
        cell = new_registers[key]
        master = new.masters[cell]
        pins = []
        for pin, net in new.pins[cell].items():
            if pin == master.clock_pin:
                pins.append((pin, "clock"))
            else:
                pins.append((pin, patch.reference[net] if pin in master.outputs else resolve_all(net, key)))
        patch.registers.append((new.names[cell], master.name, pins))
    for key in sorted(changed):
        reference = resolve_all(new.pins[new_registers[key]]["D"], key)
        patch.rewires.append((old.names[old_registers[key]], "D", reference))
    return patch


def unread_cells(old, patch, old_registers, changed):
    """OLD cells that nothing reads after the rewiring, transitively."""
    count = collections.Counter({net: len(readers) for net, readers in old.readers.items()})
    count.update(old.output_nets)
    for reference in patch_references(patch):
        if reference.startswith("old:"):
            count[reference[4:]] += 1
    work = []
    for key in changed:
        net = old.pins[old_registers[key]]["D"]
        count[net] -= 1
        if count[net] == 0:
            work.append(net)

    removed = []
    gone = set()
    while work:
        net = work.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in gone:
            continue
        cell = driver[0]
        if old.masters[cell].kind not in ("comb", "tie"):
            continue
        if any(count[old.pins[cell][pin]] > 0 for pin in old.masters[cell].outputs if pin in old.pins[cell]):
            continue
        gone.add(cell)
        removed.append(old.names[cell])
        for pin in old.masters[cell].inputs:
            source = old.pins[cell].get(pin)
            if source is None:
                continue
            count[source] -= 1
            if count[source] == 0:
                work.append(source)
    return sorted(removed)


def patch_references(patch):
    for cell in patch.cells:
        for pin in patch.new.masters[cell].inputs:
            net = patch.new.pins[cell].get(pin)
            if net is not None:
                yield patch.reference[net]
    for _, _, pins in patch.registers:
        for _, reference in pins:
            yield reference
    for _, _, reference in patch.rewires:
        yield reference


def patched_netlist(old, new, patch, removed):
    """The OLD netlist with the patch applied, for a second simulation."""
    netlist = Netlist(f"{old.path} with the patch")
    source = old.netlist
    netlist.module   = source.module
    netlist.ports    = source.ports
    netlist.ranges   = source.ranges
    netlist.port_net = source.port_net

    def net(reference):
        return reference.split(":", 1)[1]

    rewires = collections.defaultdict(dict)
    for register, pin, reference in patch.rewires:
        rewires[register][pin] = [net(reference)]
    gone = set(removed)
    for name, master, connections in source.instances:
        if name in gone:
            continue
        if name in rewires:
            connections = dict(connections, **rewires[name])
        netlist.instances.append((name, master, connections))

    for name, master, pins in patch.registers:
        root = clock_root(new, new.index[name])[0]
        connections = {pin: [source.port_net[root] if reference == "clock" else net(reference)]
                       for pin, reference in pins}
        netlist.instances.append((name, master, connections))
    for cell, name in patch.cells.items():
        connections = {}
        for pin, new_net in new.pins[cell].items():
            if pin in new.masters[cell].outputs:
                if pin in patch.outputs[cell]:
                    connections[pin] = [net(patch.outputs[cell][pin])]
            else:
                connections[pin] = [net(patch.reference[new_net])]
        netlist.instances.append((name, new.masters[cell].name, connections))
    return netlist


def check_patch(old, new, patch, removed, masters, assignments, seed, words):
    """Simulate the patched OLD netlist against NEW with other patterns."""
    patched = Design(patched_netlist(old, new, patch, removed), masters)
    patterns = Patterns(seed, words)
    patterns.extend(assignments, COPIES)
    patched_signature = simulate(patched, patterns)
    new_signature = simulate(new, patterns)
    zero = np.zeros(patterns.words, np.uint64)
    _, _, changed, added, checks = compare(patched, new, patched_signature, new_signature, zero)
    if changed or added:
        raise EcoError(f"the patched netlist still differs from {new.path} in {len(changed) + len(added)}"
                       f" registers, such as {', '.join((changed + added)[:5])}")
    return checks["registers"]


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.:/@+-]+", text):
        return text
    if re.search(r"[{}\\\s]", text):
        raise EcoError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_pins(pins):
    return "{" + " ".join(f"{tcl_word(pin)} {tcl_word(reference)}" for pin, reference in pins) + "}"


def write_patch(path, args, patch, removed):
    new = patch.new
    lines = [f"# Generated by scripts/eco_patch.py from {args.old} (old) and {args.new} (new),"
             f" Liberty of {len(args.lib)} files, {args.patterns} random patterns, seed {args.seed}"]

    sections = {}
    sections["Nets"] = [f"eco_net {tcl_word(name)}" for name in patch.created]
    sections["Registers"] = [f"eco_register {tcl_word(name)} {master} {tcl_pins(pins)}"
                             for name, master, pins in patch.registers]
    sections["Cells"] = []
    for cell, name in sorted(patch.cells.items(), key=lambda item: item[1]):
        pins = []
        for pin, net in new.pins[cell].items():
            if pin in new.masters[cell].outputs:
                if pin in patch.outputs[cell]:
                    pins.append((pin, patch.outputs[cell][pin]))
            else:
                pins.append((pin, patch.reference[net]))
        sections["Cells"].append(f"eco_cell {tcl_word(name)} {new.masters[cell].name} {tcl_pins(pins)}")
    sections["Rewiring"] = [f"eco_rewire {tcl_word(register)} {pin} {tcl_word(reference)}"
                            for register, pin, reference in patch.rewires]
    sections["Removal"] = [f"eco_remove {tcl_word(name)}" for name in removed]
    for title, commands in sections.items():
        if commands:
            lines += ["", f"# {title}"] + commands
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_report(path, args, old, new, patch, changed, added, checks, figures, removed, seconds):
    copied = collections.Counter(new.masters[cell].name for cell in patch.cells)
    width = max([len(net) for net, _, _ in patch.cuts] + [16])
    lines = ["ECO patch", "=========", ""]
    lines.append(f"{'old netlist':<20} {args.old}")
    lines.append(f"{'new netlist':<20} {args.new}")
    for number, library in enumerate(args.lib):
        lines.append(f"{'Liberty' if number == 0 else '':<20} {library}")
    lines.append(f"{'patterns':<20} {args.patterns} random and {figures['patterns'] - args.patterns} guided,"
                 f" seed {args.seed}")
    lines.append(f"{'rare nets':<20} {figures['rare nets']}, {figures['justified']} set by justification,"
                 f" {figures['assignments']} distinct assignments in {COPIES} copies each")
    lines.append(f"{'run time':<20} {seconds:.1f} s")

    lines += ["", "Counts", "------"]
    counts = [("registers compared", checks["registers"]), ("registers changed", len(changed)),
              ("registers new", len(added)), ("cells copied", len(patch.cells)),
              ("nets created", len(patch.created)), ("cut points", len(patch.cuts)),
              ("cells removed", len(removed)), ("clock gates compared", checks["clock gates"]),
              ("macro input bits", checks["macro input bits"]),
              ("output port bits", checks["output port bits"])]
    if old.physical or new.physical:
        counts.append(("physical cells", sum(old.physical.values()) + sum(new.physical.values())))
    lines += [f"{label:<24} {value:>7}" for label, value in counts]
    lines += ["", f"The old netlist with the patch applied was simulated against the new netlist with seed"
                  f" {args.seed + 1}, and all {figures['agreed']} registers agree."]

    lines += ["", "Changed registers", "-----------------"]
    lines += changed or ["none"]
    lines += ["", "New registers", "-------------"]
    lines += added or ["none"]

    lines += ["", "Cells copied by master", "----------------------"]
    lines += [f"{master:<28} {number:>5}" for master, number in sorted(copied.items())] or ["none"]

    lines += ["", "Cut points", "----------"]
    lines.append(f"{'new net':<{width}}  {'old net':<{width}}  reason")
    lines += [f"{net:<{width}}  {old_net:<{width}}  {reason}"
              for net, old_net, reason in sorted(patch.cuts)] or ["none"]

    lines += ["", "Removed cells", "-------------"]
    lines += removed or ["none"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def run(args):
    start = time.time()
    if args.patterns <= 0 or args.patterns % 64:
        raise EcoError(f"--patterns must be a positive multiple of 64, not {args.patterns}")
    words = args.patterns // 64

    masters = read_liberty(args.lib)
    old = Design(read_netlist(args.old), masters)
    new = Design(read_netlist(args.new), masters)
    match_registers(old, new)
    patterns = Patterns(args.seed, words)
    old_signature = simulate(old, patterns)
    new_signature = simulate(new, patterns)

    # guided patterns
    designs = [(old, old_signature), (new, new_signature)]
    assignments, tried, justified = guided_assignments(designs, patterns, random.Random(args.seed))
    patterns.extend(assignments, COPIES)
    old_signature = simulate(old, patterns)
    new_signature = simulate(new, patterns)
    zero = np.zeros(patterns.words, np.uint64)
    figures = {"rare nets": tried, "justified": justified, "assignments": len(assignments),
               "patterns": 64 * patterns.words}

    old_registers, new_registers, changed, added, checks = compare(old, new, old_signature, new_signature, zero)
    patch = copy_cones(old, new, old_signature, new_signature, old_registers, new_registers, changed, added)
    removed = unread_cells(old, patch, old_registers, changed)
    figures["agreed"] = check_patch(old, new, patch, removed, masters, assignments, args.seed + 1, words)

    seconds = time.time() - start
    write_patch(args.out, args, patch, removed)
    write_report(args.report, args, old, new, patch, changed, added, checks, figures, removed, seconds)
    print(f"{PROGRAM}: {checks['registers']} registers compared, {len(changed)} changed, {len(added)} new,"
          f" {len(patch.cells)} cells copied, {len(patch.cuts)} cut points, {len(removed)} cells removed"
          f" ({seconds:.1f} s)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the released database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", required=True, action="append", help="Liberty file (repeat)")
    parser.add_argument("--out", required=True, help="patch to write (Tcl)")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    args = parser.parse_args()
    # Justification recurses once per goal, up to its step budget.
    sys.setrecursionlimit(2 * STEP_BUDGET + 1000)
    try:
        run(args)
    except (EcoError, OSError) as error:
        print(f"{PROGRAM}: ERROR {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
