#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_taps.py
# Functions of the REVISION change's taps in 1.4
# ----------------------------------------------------------------------
"""Simulate the combinational logic of the routed 1.4 netlist from its
register outputs and show that every tap of the REVISION change carries
the function that the change's flow script gives it.

Register, port and SRAM outputs are free in the simulation and scan_en is
held at 0, so a net that equals its function only in the states that the
design reaches fails the check.

This is a simulation over a fixed number of patterns (4096 by default),
not a proof. The result of the change is proved by the equivalence checks
of the changed netlist.
"""

import argparse
import collections
import gzip
import hashlib
import os
import re
import sys
import time

import numpy as np

PROGRAM     = "eco_taps.py"
REPO        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_SCRIPT = os.path.join(REPO, "flow", "eco2.tcl")
NETLIST     = os.path.join(REPO, "build", "pnr", "results", "asap7", "dpd_estimator", "base", "6_final.v")
SCAN_ENABLE = "scan_en"
CONST0      = "<0>"
CONST1      = "<1>"

# Signals of the function strings, as registers of the ingest unit
SCOPE       = "u_ingest."
FIELDS      = {
    "address":    ("u_ingest.beat_data", 112, 8),
    "opcode":     ("u_ingest.beat_data", 120, 8),
    "status":     ("u_ingest.status",      0, None),
    "beat_valid": ("u_ingest.beat_valid", None, None),
    "beat_user":  ("u_ingest.beat_user",  None, None),
}
OP_READ     = 2
REVISION    = 0x1F


class TapError(Exception):
    pass


# ----------------------------------------------------------------------
# Taps table
# ----------------------------------------------------------------------

def tcl_words(text, where):
    """Words of a Tcl list, braces and quotes removed."""
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            start = position
            while True:
                if position == len(text):
                    raise TapError(f"{where}: unbalanced braces in the taps table")
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(character, 0)
                position += 1
                if depth == 0:
                    break
            words.append(text[start + 1:position - 1])
        elif text[position] == '"':
            match = re.compile(r'"((?:[^"\\]|\\.)*)"', re.S).match(text, position)
            if not match:
                raise TapError(f"{where}: unclosed quote in the taps table")
            words.append(re.sub(r"\\(.)", r"\1", match.group(1)))
            position = match.end()
        else:
            match = re.compile(r"(?:[^\s\\]|\\.)+", re.S).match(text, position)
            words.append(re.sub(r"\\(.)", r"\1", match.group(0)))
            position = match.end()
        if position < len(text) and not text[position].isspace():
            raise TapError(f"{where}: extra characters after {words[-1]!r} in the taps table")


def read_taps(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise TapError(f"cannot read the flow script {path}: {error}")
    starts = list(re.finditer(r"^[ \t]*set[ \t]+taps[ \t]+\{", text, re.M))
    if len(starts) != 1:
        raise TapError(f"{path}: {len(starts)} taps tables, one expected")

    # table body up to the matching brace
    position = starts[0].end()
    depth = 1
    while depth:
        if position == len(text):
            raise TapError(f"{path}: the taps table is not closed")
        character = text[position]
        if character == "\\":
            position += 2
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        position += 1
    words = tcl_words(text[starts[0].end():position - 1], path)

    if not words or len(words) % 3:
        raise TapError(f"{path}: the taps table holds {len(words)} words, not rows of three")
    taps = [tuple(words[index:index + 3]) for index in range(0, len(words), 3)]
    repeated = [alias for alias, count in collections.Counter(tap[0] for tap in taps).items() if count > 1]
    if repeated:
        raise TapError(f"{path}: taps named more than once: {', '.join(repeated)}")
    return taps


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
        self.name         = name
        self.path         = path
        self.direction    = {}
        self.function     = {}
        self.bus_type     = {}
        self.buses        = {}
        self.clock_pins   = set()
        self.gate_clock   = None
        self.state        = None
        self.next_state   = None
        self.clocked_on   = None
        self.asynchronous = False
        self.memory       = False
        self.latch        = False
        self.clock_gate   = False
        self.kind         = None
        self.evaluate     = {}
        self.inputs       = []
        self.outputs      = []
        self.repeater     = None
        self.clock_pin    = None
        self.polarity     = None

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
            raise TapError(f"cannot read Liberty {path}: {error}")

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
                    raise TapError(f"{path}: unbalanced braces")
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
                    elif name == "clock_gate_clock_pin" and value == "true":
                        master.gate_clock = pin
            elif kind == "ff" and len(stack) == 3:
                if name == "next_state":
                    master.next_state = value
                elif name == "clocked_on":
                    master.clocked_on = value
                elif name in ("clear", "preset"):
                    master.asynchronous = True
        if stack:
            raise TapError(f"{path}: {len(stack)} groups left open at the end of the file")

        # bus widths
        for master in masters.values():
            if master.path != path:
                continue
            for bus, type_name in master.bus_type.items():
                bus_type = types.get(type_name)
                if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    raise TapError(f"{path}: bus {bus} of {master.name} has no usable bus_type {type_name}")
                first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                step = -1 if first > last else 1
                master.buses[bus] = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
    return masters


# ----------------------------------------------------------------------
# Cell functions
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
            raise TapError(f"{where}: cannot parse function {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if not tokens:
        raise TapError(f"{where}: empty function")

    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        token = peek()
        if token is None:
            raise TapError(f"{where}: function {text!r} ends early")
        cursor[0] += 1
        return token

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise TapError(f"{where}: unbalanced parentheses in {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = f"p[{token!r}]"
        elif re.match(r"[A-Za-z_]", token):
            if token not in allowed:
                raise TapError(f"{where}: function {text!r} names {token}, which is not a pin")
            result = f"p[{token!r}]"
        else:
            raise TapError(f"{where}: unexpected {token!r} in {text!r}")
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
        raise TapError(f"{where}: trailing {peek()!r} in function {text!r}")
    return eval("lambda p: " + expression)


def classify(master):
    """Kind of a master and its compiled functions."""
    where = f"{master.name} ({master.path})"
    for pin in master.direction:
        if master.direction[pin] is None:
            raise TapError(f"{where}: pin {pin} has no direction")
    bits = {pin: master.pin_bits(pin) for pin in master.direction}
    master.inputs = [bit for pin, direction in master.direction.items()
                     if direction == "input" for bit in bits[pin]]
    master.outputs = [bit for pin, direction in master.direction.items()
                      if direction in ("output", "inout") for bit in bits[pin]]

    if not master.inputs and not master.outputs:
        master.kind = "physical"
    elif master.clock_gate:
        if master.gate_clock is None:
            raise TapError(f"{where}: clock gate without a clock pin")
        master.kind = "gate"
    elif master.state is not None:
        if master.next_state is None or master.clocked_on is None:
            raise TapError(f"{where}: flip-flop without next_state or clocked_on")
        if master.asynchronous:
            raise TapError(f"{where}: flip-flops with an asynchronous set or reset are not handled")
        state, complement = master.state
        internal = {state, complement} - {None}
        for pin in master.outputs:
            if pin not in master.function:
                raise TapError(f"{where}: flip-flop output {pin} has no function")
            master.evaluate[pin] = compile_function(master.function[pin], internal, where)
        next_function = compile_function(master.next_state, set(master.inputs), where)
        master.clock_pin = master.clocked_on.strip().strip("()")
        if master.clock_pin not in master.inputs:
            raise TapError(f"{where}: clocked_on {master.clocked_on!r} is not an input pin")
        master.polarity = flop_polarity(master, next_function, where)
        master.kind = "flop"
    elif master.latch:
        raise TapError(f"{where}: latches are not handled")
    elif master.memory or (master.outputs and all(pin not in master.function for pin in master.outputs)
                           and master.buses):
        master.kind = "macro"
    else:
        for pin in master.outputs:
            if pin not in master.function:
                raise TapError(f"{where}: output {pin} has no function")
            master.evaluate[pin] = compile_function(master.function[pin], set(master.inputs), where)
        master.kind = "tie" if not master.inputs else "comb"
        if master.kind == "comb" and len(master.inputs) == 1 and len(master.outputs) == 1:
            probe = {"0": np.zeros(1, np.uint64), "1": ~np.zeros(1, np.uint64),
                     master.inputs[0]: np.array([0b01], np.uint64)}
            value = int(master.evaluate[master.outputs[0]](probe)[0]) & 0b11
            master.repeater = {0b01: "buffer", 0b10: "inverter"}.get(value)


def flop_polarity(master, next_function, where):
    """True when the ff state follows D, False when it holds the complement."""
    if "D" not in master.inputs:
        raise TapError(f"{where}: flip-flop without a D pin")
    pattern = np.array([0b0101], np.uint64)
    probe = {pin: np.zeros(1, np.uint64) for pin in master.inputs}
    probe.update({"0": np.zeros(1, np.uint64), "1": ~np.zeros(1, np.uint64), "D": pattern})
    value = int(next_function(probe)[0]) & 0b1111
    if value == 0b0101:
        return True
    if value == 0b1010:
        return False
    raise TapError(f"{where}: next_state does not pass D with its other inputs at 0")


# ----------------------------------------------------------------------
# Netlist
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
        raise TapError(f"cannot read netlist {path}: {error}")
    tokens = []
    for token, stray in NETLIST_TOKEN.findall(text):
        if stray:
            raise TapError(f"{path}: unexpected character {stray!r}")
        if token:
            tokens.append(token)

    netlist = Netlist(path)
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take(expected=None):
        token = peek()
        if token is None:
            raise TapError(f"{path}: unexpected end of file")
        if expected is not None and token != expected:
            raise TapError(f"{path}: expected {expected!r}, found {token!r} (token {cursor[0]})")
        cursor[0] += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise TapError(f"{path}: expected a name, found {token!r} (token {cursor[0] - 1})")
        return token

    def number():
        token = take()
        if not token.isdigit():
            raise TapError(f"{path}: expected a number, found {token!r}")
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
            raise TapError(f"{path}: unknown bits in constant {token}")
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
    identifier()
    if peek() == "(":
        take("(")
        while peek() != ")":
            if peek() in DECLARATIONS:
                raise TapError(f"{path}: ANSI port declarations are not handled")
            take()
        take(")")
    take(";")

    while True:
        token = peek()
        if token is None:
            raise TapError(f"{path}: no endmodule")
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
                raise TapError(f"{path}: assign of {len(right)} bits to {len(left)} bits at {left[0]}")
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
                raise TapError(f"{path}: positional connection on {name}")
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
        raise TapError(f"{path}: more than one module, a flat netlist is expected")

    # assigned nets
    def resolve(net):
        seen = set()
        while net in netlist.aliases:
            if net in seen:
                raise TapError(f"{path}: assign loop through {net}")
            seen.add(net)
            net = netlist.aliases[net]
        return net

    netlist.instances = [(name, master, {pin: [resolve(bit) for bit in bits]
                                         for pin, bits in connections.items()})
                         for name, master, connections in netlist.instances]
    netlist.port_net = {port: resolve(port) for port in netlist.ports}
    return netlist


class Design:
    """A netlist bound to its masters, with the driver of every net."""

    def __init__(self, netlist, masters):
        self.path      = netlist.path
        self.netlist   = netlist
        self.names     = []
        self.masters   = []
        self.pins      = []
        self.index     = {}
        self.driver    = {}
        self.registers = {}

        for name, master_name, connections in netlist.instances:
            master = masters.get(master_name)
            if master is None:
                if not any(connections.values()):
                    continue
                raise TapError(f"{self.path}: cell {name} has master {master_name}, which is missing"
                               f" from Liberty")
            if master.kind is None:
                classify(master)
            if master.kind == "physical":
                continue
            if name in self.index:
                raise TapError(f"{self.path}: two cells named {name}")
            pins = {}
            for pin, bits in connections.items():
                if pin not in master.direction:
                    raise TapError(f"{self.path}: cell {name} ({master_name}) has no pin {pin}")
                if not bits:
                    continue
                pin_bits = master.pin_bits(pin)
                if len(bits) != len(pin_bits):
                    raise TapError(f"{self.path}: pin {pin} of {name} takes {len(pin_bits)} bits,"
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
                if pin not in master.outputs:
                    continue
                if net in (CONST0, CONST1):
                    raise TapError(f"{self.path}: output {pin} of {self.names[cell]} drives a constant")
                if net in self.driver:
                    raise TapError(f"{self.path}: net {net} has two drivers, {self.describe(net)}"
                                   f" and {self.names[cell]}/{pin}")
                self.driver[net] = (cell, pin)

        for cell, master in enumerate(self.masters):
            if master.kind == "flop":
                key = register_key(self.names[cell])
                if key in self.registers:
                    raise TapError(f"{self.path}: registers {self.names[self.registers[key]]} and"
                                   f" {self.names[cell]} both map to {key}")
                self.registers[key] = cell
        self.clocks = clock_nets(self)

    def describe(self, net):
        cell, pin = self.driver[net]
        return f"port {pin}" if cell is None else f"{self.names[cell]}/{pin}"


def register_key(name):
    return re.sub(r"\$_.*$", "", name)


def clock_nets(design):
    """Nets from the clock pins back through repeaters and clock gates."""
    found = set()
    work = []
    for cell, pins in enumerate(design.pins):
        master = design.masters[cell]
        if master.kind == "flop":
            clock_pins = [master.clock_pin]
        elif master.kind == "gate":
            clock_pins = [master.gate_clock]
        else:
            clock_pins = sorted(master.clock_pins)
        work.extend(pins[pin] for pin in clock_pins if pin in pins)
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
        elif master.kind == "gate" and master.gate_clock in design.pins[cell]:
            work.append(design.pins[cell][master.gate_clock])
    return found


# ----------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------

class Patterns:
    """Register, port and macro values, one bit per pattern."""

    def __init__(self, seed, count):
        self.seed   = seed
        self.count  = count
        self.words  = count // 64
        self.values = {}

    def random(self, key):
        if key not in self.values:
            digest = hashlib.shake_256(f"{self.seed}/{key}".encode()).digest(8 * self.words)
            self.values[key] = np.frombuffer(digest, dtype=np.uint64).copy()
        return self.values[key]

    def set_bits(self, key, bits):
        self.values[key] = np.packbits(bits.astype(np.uint8), bitorder="little").view(np.uint64)

    def register(self, key):
        return self.random(f"register:{key}")


def ones(word):
    return int(np.unpackbits(word.view(np.uint8)).sum())


def bit_of(word, pattern):
    return int(word[pattern // 64] >> np.uint64(pattern % 64)) & 1


def field_registers(design, field):
    base, low, width = FIELDS[field]
    keys = [f"{base}[{low + bit}]" for bit in range(width)]
    missing = [key for key in keys if key not in design.registers]
    if missing:
        raise TapError(f"{design.path}: {field} registers missing: {', '.join(missing)}")
    return keys


def draw_patterns(design, seed, count):
    """Random patterns with the command decodes hit often."""
    patterns = Patterns(seed, count)
    generator = np.random.default_rng(seed)

    # A quarter of the addresses are REVISION and a quarter are one bit away
    # from it, and the opcodes are drawn around a read in the same way. Both
    # decodes are then 1 in a good share of the patterns, and every single
    # bit that turns them off is seen.
    def biased(target, width):
        uniform = generator.integers(0, 1 << width, count)
        flipped = target ^ (1 << generator.integers(0, width, count))
        choice = generator.integers(0, 4, count)
        return np.where(choice < 2, uniform, np.where(choice == 2, target, flipped))

    fields = {"address": biased(REVISION, 8), "opcode": biased(OP_READ, 8)}
    for field, values in fields.items():
        for bit, key in enumerate(field_registers(design, field)):
            patterns.set_bits(f"register:{key}", (values >> bit) & 1)
    for field in ("beat_valid", "beat_user"):
        key = FIELDS[field][0]
        if key not in design.registers:
            raise TapError(f"{design.path}: register {key} missing")
        patterns.set_bits(f"register:{key}", generator.integers(0, 4, count) != 0)
    return patterns


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulate(design, patterns, root, value):
    """Adds the values of a net and of its fan-in cone to value."""
    zero = np.zeros(patterns.words, np.uint64)
    one = ~zero
    value.setdefault(CONST0, zero)
    value.setdefault(CONST1, one)

    # cells of the cone in the order of their inputs
    order = []
    state = {}
    stack = [(root, False)]
    while stack:
        net, expanded = stack.pop()
        if net in value or state.get(net) == "done":
            continue
        if net in design.clocks:
            raise TapError(f"{design.path}: the cone of {root} reaches the clock net {net}")
        if net not in design.driver:
            raise TapError(f"{design.path}: the cone of {root} reaches {net}, which has no driver")
        cell, pin = design.driver[net]
        master = None if cell is None else design.masters[cell]
        if master is None or master.kind != "comb":
            order.append(("source", net))
            state[net] = "done"
            continue
        if expanded:
            order.append(("cell", cell))
            state[net] = "done"
            for other in master.outputs:
                if other in design.pins[cell]:
                    state[design.pins[cell][other]] = "done"
            continue
        if state.get(net) == "open":
            raise TapError(f"{design.path}: combinational loop through {design.names[cell]}")
        state[net] = "open"
        stack.append((net, True))
        for input_pin in master.inputs:
            if input_pin not in design.pins[cell]:
                raise TapError(f"{design.path}: input {input_pin} of {design.names[cell]} is unconnected")
            source = design.pins[cell][input_pin]
            if state.get(source) == "open":
                raise TapError(f"{design.path}: combinational loop through {design.names[cell]}")
            stack.append((source, False))

    for kind, item in order:
        if kind == "source":
            value[item] = source_value(design, patterns, item, zero, one)
            continue
        master = design.masters[item]
        pins = design.pins[item]
        inputs = {pin: value[pins[pin]] for pin in master.inputs}
        inputs["0"], inputs["1"] = zero, one
        for pin in master.outputs:
            if pin in pins:
                value[pins[pin]] = master.evaluate[pin](inputs)


def cone_inputs(design, root):
    """Register, port and macro nets that the cone of a net reads."""
    found = set()
    seen = {root}
    work = [root]
    while work:
        net = work.pop()
        if net in (CONST0, CONST1):
            continue
        cell, _ = design.driver[net]
        if cell is None or design.masters[cell].kind != "comb":
            found.add(net)
            continue
        for pin in design.masters[cell].inputs:
            source = design.pins[cell][pin]
            if source not in seen:
                seen.add(source)
                work.append(source)
    return found


def source_value(design, patterns, net, zero, one):
    cell, pin = design.driver[net]
    if cell is None:
        if pin.split("[")[0] == SCAN_ENABLE:
            return zero
        return patterns.random(f"port:{pin}")
    master = design.masters[cell]
    if master.kind == "flop":
        held = patterns.register(register_key(design.names[cell]))
        if not master.polarity:
            held = ~held
        name, complement = master.state
        state = {name: held, "0": zero, "1": one}
        if complement:
            state[complement] = ~held
        return master.evaluate[pin](state)
    if master.kind == "macro":
        return patterns.random(f"macro:{design.names[cell]}/{pin}")
    if master.kind == "tie":
        return master.evaluate[pin]({"0": zero, "1": one})
    raise TapError(f"{design.path}: the cone reaches {design.names[cell]}/{pin} ({master.name}),"
                   f" a {master.kind} cell, which is not simulated")


# ----------------------------------------------------------------------
# Tap functions
# ----------------------------------------------------------------------

TAP_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*(?:\[\d+\])?)|([01])|([~!&|^()]))")


def parse_tap_function(text):
    """Function string to a tree of (operator, operands) and signal names.

    Operators are ~ (or !), &, ^ and |, binding in that order.
    """
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = TAP_TOKEN.match(text, position)
        if not match:
            raise TapError(f"cannot parse {text!r} at {text[position:]!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
    if not tokens:
        raise TapError("empty function")
    cursor = [0]

    def peek():
        return tokens[cursor[0]] if cursor[0] < len(tokens) else None

    def take():
        token = peek()
        if token is None:
            raise TapError(f"{text!r} ends early")
        cursor[0] += 1
        return token

    def unary():
        token = take()
        if token in ("~", "!"):
            return ("~", unary())
        if token == "(":
            inner = either()
            if take() != ")":
                raise TapError(f"unbalanced parentheses in {text!r}")
            return inner
        if token in ("0", "1"):
            return ("constant", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("signal", token)
        raise TapError(f"unexpected {token!r} in {text!r}")

    def binary(operator, operand):
        def level():
            result = operand()
            while peek() == operator:
                take()
                result = (operator, result, operand())
            return result
        return level

    both = binary("&", unary)
    exclusive = binary("^", both)
    either = binary("|", exclusive)
    tree = either()
    if peek() is not None:
        raise TapError(f"trailing {peek()!r} in {text!r}")
    return tree


def signal_value(design, patterns, name):
    """A signal of the function strings over the patterns."""
    if name == "op_read":
        match = signal_value(design, patterns, "beat_valid") & signal_value(design, patterns, "beat_user")
        for bit, key in enumerate(field_registers(design, "opcode")):
            word = patterns.register(key)
            match = match & (word if OP_READ >> bit & 1 else ~word)
        return match
    indexed = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", name)
    field, bit = (indexed.group(1), int(indexed.group(2))) if indexed else (name, None)
    if field not in FIELDS:
        raise TapError(f"unknown signal {name}")
    base, low, width = FIELDS[field]
    if (bit is None) != (low is None) or (width is not None and bit >= width):
        raise TapError(f"signal {name} is out of range or lacks a bit")
    key = base if bit is None else f"{base}[{low + bit}]"
    if key not in design.registers:
        raise TapError(f"register {key} of {name} is missing from the netlist")
    return patterns.register(key)


def evaluate_tree(tree, design, patterns):
    operator = tree[0]
    if operator == "signal":
        return signal_value(design, patterns, tree[1])
    if operator == "constant":
        zero = np.zeros(patterns.words, np.uint64)
        return ~zero if tree[1] else zero
    if operator == "~":
        return ~evaluate_tree(tree[1], design, patterns)
    left = evaluate_tree(tree[1], design, patterns)
    right = evaluate_tree(tree[2], design, patterns)
    return {"&": np.bitwise_and, "^": np.bitwise_xor, "|": np.bitwise_or}[operator](left, right)


# ----------------------------------------------------------------------
# Tap checks
# ----------------------------------------------------------------------

class Tap:
    def __init__(self, alias, pin_name, function):
        self.alias    = alias
        self.pin_name = pin_name
        self.function = function
        self.net      = None
        self.register = None
        self.tree     = None
        self.ones     = None
        self.inputs   = None
        self.verdict  = None


def bind_tap(design, tap):
    """The tap's net, and the register when the function is a next value."""
    cell_name, _, pin = tap.pin_name.rpartition("/")
    if cell_name not in design.index:
        raise TapError(f"no cell {cell_name} in the netlist")
    cell = design.index[cell_name]
    master = design.masters[cell]
    if pin not in master.direction:
        raise TapError(f"{master.name} has no pin {pin}")
    if pin not in design.pins[cell]:
        raise TapError(f"pin {tap.pin_name} is on no net")
    tap.net = design.pins[cell][pin]

    following = re.fullmatch(r"\s*next\s+(\S+)\s*", tap.function)
    if following:
        tap.register = SCOPE + following.group(1)
        if tap.register not in design.registers:
            raise TapError(f"register {tap.register} is missing from the netlist")
        if design.registers[tap.register] != cell or pin != "D":
            raise TapError(f"the pin is not the D pin of {tap.register}")
        return
    if pin not in master.outputs:
        raise TapError(f"pin {tap.pin_name} is an input, not a driver pin")
    tap.tree = parse_tap_function(tap.function)


def check_tap(design, patterns, values, tap):
    net = values[tap.net]
    if tap.register is not None:
        tap.ones = ones(net)
        if tap.ones in (0, patterns.count):
            return f"FAIL the D net of {tap.register} is constant {int(tap.ones > 0)} over the patterns"
        return f"PASS is the D pin of {tap.register}, which carries its next value by definition"

    function = evaluate_tree(tap.tree, design, patterns)
    tap.ones = ones(function)
    if tap.ones in (0, patterns.count):
        return f"FAIL the function is constant {int(tap.ones > 0)} over the patterns"
    differ = net ^ function
    count = ones(differ)
    if not count:
        return "PASS"
    first = int(np.flatnonzero(np.unpackbits(differ.view(np.uint8), bitorder="little"))[0])
    address = sum(bit_of(signal_value(design, patterns, f"address[{bit}]"), first) << bit for bit in range(8))
    opcode = sum(bit_of(signal_value(design, patterns, f"opcode[{bit}]"), first) << bit for bit in range(8))
    valid = bit_of(signal_value(design, patterns, "beat_valid"), first)
    user = bit_of(signal_value(design, patterns, "beat_user"), first)
    return (f"FAIL differs in {count} patterns, first pattern {first}: net {bit_of(net, first)}, function"
            f" {bit_of(function, first)} (address 0x{address:02X}, opcode {opcode}, beat_valid {valid},"
            f" beat_user {user})")


def run(args):
    if args.patterns <= 0 or args.patterns % 64:
        raise TapError(f"--patterns must be a positive multiple of 64, not {args.patterns}")
    taps = [Tap(*row) for row in read_taps(args.flow)]
    masters = read_liberty(args.lib)
    design = Design(read_netlist(args.netlist), masters)
    patterns = draw_patterns(design, args.seed, args.patterns)

    values = {}
    for tap in taps:
        try:
            bind_tap(design, tap)
            simulate(design, patterns, tap.net, values)
            tap.inputs = len(cone_inputs(design, tap.net))
            tap.verdict = check_tap(design, patterns, values, tap)
        except TapError as error:
            tap.verdict = f"FAIL {error}"

    read_hits = ones(signal_value(design, patterns, "op_read"))
    revision = ~np.zeros(patterns.words, np.uint64)
    for bit in range(8):
        word = signal_value(design, patterns, f"address[{bit}]")
        revision &= word if REVISION >> bit & 1 else ~word
    hits = (read_hits, ones(revision), ones(revision & signal_value(design, patterns, "op_read")))
    return taps, patterns, hits


def report(args, taps, patterns, hits):
    read_hits, revision_hits, both_hits = hits
    print(f"Flow script  {args.flow}")
    print(f"Netlist      {args.netlist}")
    print(f"Patterns     {patterns.count}, seed {args.seed}")
    print(f"Decodes      op_read 1 in {read_hits}, address 0x{REVISION:02X} in {revision_hits},"
          f" both in {both_hits}")
    print()
    rows = [("tap", "driver pin", "function", "cone inputs", "ones", "verdict")]
    for tap in taps:
        rows.append((tap.alias, tap.pin_name, tap.function, "-" if tap.inputs is None else str(tap.inputs),
                     "-" if tap.ones is None else str(tap.ones), tap.verdict))
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    for row in rows:
        print(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:<{widths[2]}}"
              f"  {row[3]:>{widths[3]}}  {row[4]:>{widths[4]}}  {row[5]}")
    print()
    print(f"Ones counts the patterns in which the function, or the D net of a next value, is 1. Cone"
          f" inputs counts the register, port and macro bits that the tap's net depends on.")
    print(f"This is a simulation over {patterns.count} patterns, not a proof. The change's result is"
          f" proved by the equivalence checks.")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", default=FLOW_SCRIPT, help="flow script with the taps table")
    parser.add_argument("--netlist", default=NETLIST, help="routed 1.4 netlist")
    parser.add_argument("--lib", required=True, action="append", help="Liberty file (repeat)")
    parser.add_argument("--patterns", type=int, default=4096, help="patterns, a multiple of 64")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    args = parser.parse_args()

    start = time.time()
    try:
        taps, patterns, hits = run(args)
    except TapError as error:
        print(f"{PROGRAM}: FAIL {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"{PROGRAM}: FAIL the check stopped: {type(error).__name__} {error}", flush=True)
        raise

    report(args, taps, patterns, hits)
    failed = [tap.alias for tap in taps if not tap.verdict.startswith("PASS")]
    seconds = time.time() - start
    if failed:
        print(f"{PROGRAM}: FAIL {len(failed)} of {len(taps)} taps ({', '.join(failed)}) ({seconds:.0f} s)")
        return 1
    print(f"{PROGRAM}: PASS {len(taps)} taps over {patterns.count} simulated patterns ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
