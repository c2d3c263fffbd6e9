#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_split.py
# Clock network power by branch and gated domain
# ----------------------------------------------------------------------
"""Walk the clock network of a routed netlist from the clock port through
repeaters and clock gates to the register and SRAM clock pins, and split
its sign-off power, idle and at full activity, by trunk, gated domain and
unit. Sinks are sorted into the engine, whose clock could stop between
passes, and the free-running rest, and the savings of the planned means
are estimated from the idle and full runs.

A gate is open in a cycle when its output rises, so the open fraction is
the output's toggle rate over the clock port's. The clock pin of a
register has no power of its own in the instance table; its internal
power stands for it, which is exact idle and includes the data pins at
full activity.
"""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as netlists  # noqa: E402

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

TOLERANCE_PCT  = 1.0

CLOCK_PORT     = "clk"
REPEATER       = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTER       = re.compile(r"^(INV|CKINV)")
REPEATER_INPUT = "A"
GATE_INPUT     = "CLK"
GATE_OUTPUT    = "GCLK"
REGISTER_CLOCK = netlists.REGISTER_CLOCK
MACRO_CLOCK    = netlists.MACRO_CLOCK
REGISTER_OUT   = "QN"
SPARE          = re.compile(r"^spare_")
TIE_LOW        = re.compile(r"^TIELO")
SYNTHESIZED    = re.compile(r"^clockgate\$_\d+$")
ENABLED        = re.compile(r"\$_[A-Z]*E_[A-Z0-9]+_$")
CELL_SUFFIX    = re.compile(r"_ASAP7_75t_(R|L|SL)$")

ENGINE_UNITS   = {"u_basis", "u_qform", "u_reciprocal", "u_u_file", "u_k_file", "u_g_file",
                  "u_p", "u_regressor"}
ENGINE_LANE    = re.compile(r"^g_lane\[\d+\]$")
SEQUENCER      = "u_sequencer"
SEQUENCER_NAME = re.compile(r"^u_sequencer\.([A-Za-z_][A-Za-z0-9_]*)")
ENGINE_STATE   = ["op_valid", "op_mode", "op_first", "op_last", "op_lower", "op_diag", "p_load",
                  "u_rd_index", "k_rd_index", "g_rd_index", "p_lower", "p_half", "p_returning",
                  "coef_returning", "p_rdata_q", "coef_rdata_q", "exponents", "pending", "forced",
                  "p_ce", "p_we", "p_addr", "p_wdata", "magnitude_bits", "x_sample"]

# Low while no pass runs; its output duty gives the cycles the engine waits
PASS_REGISTER  = "u_sequencer.running"

ENGINE, FREE, MIXED = "engine", "free", "mixed"
TOP            = "(top)"
RUNS           = ("idle", "full")

INTERNAL, SWITCHING, TOTAL = 1, 2, 4


class Failure(Exception):
    pass


# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Run:
    def __init__(self, folder):
        self.folder  = folder
        self.figures = netlists.read_figures(folder)
        self.table   = netlists.read_instances(folder)
        self.workload_ns = self.figure("workload_ns")
        self.activity = read_activity(folder)
        if CLOCK_PORT not in self.activity:
            raise Failure(f"{folder}: no activity for the port {CLOCK_PORT}")
        self.clock_rate = self.activity[CLOCK_PORT][0]
        if self.clock_rate <= 0:
            raise Failure(f"{folder}: the port {CLOCK_PORT} does not toggle")
        self.cycles = self.workload_ns * 1e-9 * self.clock_rate / 2

    def figure(self, key):
        path = os.path.join(self.folder, "report.json")
        with open(path) as handle:
            value = json.load(handle).get("figures", {}).get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path} lacks the figure {key}")
        return float(value)

    def rate(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            raise Failure(f"{self.folder}: no activity for the pin {key}")
        return self.activity[key]


def read_activity(folder):
    path = os.path.join(folder, "activity.tcl")
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                values = (float(match.group(2)), float(match.group(3))) if match else None
            except ValueError:
                values = None
            if values is None or not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            activity[match.group(1).replace("\\", "")] = values
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

class Node:
    def __init__(self, role, depth, domain, parent):
        self.role     = role         # buffer, gate, register, macro
        self.depth    = depth        # repeater levels above, this one included
        self.domain   = domain       # innermost gate above, None on the trunk
        self.parent   = parent
        self.children = []


def trace(graph, kinds):
    if CLOCK_PORT not in graph.drivers or netlists.PORT not in graph.drivers[CLOCK_PORT]:
        raise Failure(f"no input port {CLOCK_PORT} in the netlist")

    nodes = {}
    strays = []
    level = [(CLOCK_PORT, 0, None, None)]
    while level:
        following = []
        for net, depth, domain, parent in level:
            if graph.outputs.get(net):
                strays.append(f"the output port {sorted(graph.outputs[net])[0]}")
            for load in dict.fromkeys(graph.loads.get(net, [])):
                name, cell_type, _ = graph.cells[load]
                pins = sorted(pin for pin, nets in graph.pins[load].items() if net in nets)
                kind = kinds[load]
                if kind == "register" and pins == [REGISTER_CLOCK]:
                    role = "register"
                elif kind == "macro" and pins == [MACRO_CLOCK]:
                    role = "macro"
                elif kind == "gate" and pins == [GATE_INPUT]:
                    role = "gate"
                elif kind == "logic" and REPEATER.match(cell_type) and pins == [REPEATER_INPUT]:
                    role = "buffer"
                else:
                    strays.append(f"{name} pin {'/'.join(pins)} ({cell_type})")
                    continue
                if load in nodes:
                    raise Failure(f"{name} is reached twice from {CLOCK_PORT}")

                node = Node(role, depth + (role == "buffer"), domain, parent)
                nodes[load] = node
                if parent is not None:
                    nodes[parent].children.append(load)
                if role == "buffer":
                    following += [(output, node.depth, domain, load)
                                  for output in graph.output_nets[load]]
                elif role == "gate":
                    following += [(output, node.depth, load, load)
                                  for output in graph.pins[load].get(GATE_OUTPUT, [])]
        level = following

    if strays:
        raise Failure(f"the clock reaches {len(strays)} pins that are not clock inputs "
                      f"(e.g. {strays[0]})")
    return nodes


def sinks_below(nodes, index, cache):
    """Registers, gates and macros of the same domain fed through repeaters."""
    if index in cache:
        return cache[index]
    found = []
    for child in nodes[index].children:
        if nodes[child].role == "buffer":
            found += sinks_below(nodes, child, cache)
        else:
            found.append(child)
    cache[index] = found
    return found


# ----------------------------------------------------------------------
# Engine and free sinks
# ----------------------------------------------------------------------

def unit_of(name):
    return netlists.unit_of(name) or TOP


def engine_unit(unit):
    return unit in ENGINE_UNITS or bool(ENGINE_LANE.match(unit))


def sequencer_state(name):
    match = SEQUENCER_NAME.match(name)
    return match.group(1) if match else None


def register_class(name):
    unit = unit_of(name)
    if engine_unit(unit):
        return ENGINE
    if unit == SEQUENCER and sequencer_state(name) in ENGINE_STATE:
        return ENGINE
    return FREE


def register_base(name):
    return re.sub(r"\[\d+\]|\$_\w+$", "", name)


def merge(classes):
    classes = set(classes)
    if not classes:
        return FREE
    return classes.pop() if len(classes) == 1 else MIXED


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.2f}"


def short(cell_type):
    return CELL_SUFFIX.sub("", cell_type)


def split(graph, kinds, runs):
    names = [name for name, _, _ in graph.cells]
    for run in runs.values():
        missing = [name for name, cell_type, _ in graph.cells
                   if name not in run.table and not netlists.PHYSICAL.match(cell_type)]
        if missing:
            raise Failure(f"{len(missing)} cells of the netlist are not in the instance table of "
                          f"{run.folder} (e.g. {missing[0]}); the run was not made on this netlist")

    def power(indices, run, field=TOTAL):
        table = runs[run].table
        return sum(table[names[index]][field] for index in indices)

    def dynamic(indices, run):
        return power(indices, run, INTERNAL) + power(indices, run, SWITCHING)

    def pair(indices, field=TOTAL):
        return [mw(power(indices, run, field)) for run in RUNS]

    nodes = trace(graph, kinds)
    cache = {}

    # Unreached sinks
    registers = [index for index, kind in enumerate(kinds) if kind == "register"]
    unreached = [index for index in registers if index not in nodes]
    tied = []
    for index in unreached:
        clock = graph.pins[index].get(REGISTER_CLOCK, [])
        drivers = [driver for net in clock for driver in graph.drivers.get(net, [])]
        if (SPARE.match(names[index]) and len(drivers) == 1 and drivers[0] != netlists.PORT
                and TIE_LOW.match(graph.cells[drivers[0]][1])):
            tied.append(index)
    untraced = [index for index in unreached if index not in tied]
    lost = [index for index, kind in enumerate(kinds)
            if kind in ("gate", "macro") and index not in nodes]

    # Gates and their domains
    gates = sorted((index for index, node in nodes.items() if node.role == "gate"),
                   key=lambda index: names[index])
    domain_members = collections.defaultdict(list)
    for index, node in nodes.items():
        if node.domain is not None:
            domain_members[node.domain].append(index)
    gate_info = {}
    for gate in gates:
        members = domain_members[gate]
        behind = [index for index in members if nodes[index].role == "register"]
        macros = [index for index in members if nodes[index].role == "macro"]
        buffers = [index for index in members if nodes[index].role == "buffer"]
        name = names[gate]
        if macros:
            kind = "SRAM"
        elif SYNTHESIZED.match(name):
            kind = "synthesized"
        else:
            kind = "RTL"
        if kind == "synthesized":
            units = {unit_of(names[index]) for index in behind}
            unit = units.pop() if len(units) == 1 else MIXED
            classification = merge(register_class(names[index]) for index in behind)
        else:
            unit = unit_of(name)
            classification = ENGINE if engine_unit(unit) else FREE
        opened = {run: runs[run].rate(name, GATE_OUTPUT)[0] / runs[run].clock_rate for run in RUNS}
        gate_info[gate] = dict(kind=kind, unit=unit, cls=classification, registers=behind,
                               macros=macros, buffers=buffers, open=opened)

    def sink_class(index):
        if nodes[index].role == "gate":
            return gate_info[index]["cls"]
        if nodes[index].role == "register":
            return register_class(names[index])
        return ENGINE if engine_unit(unit_of(names[index])) else FREE

    # Trunk
    trunk = sorted((index for index, node in nodes.items()
                    if node.role == "buffer" and node.domain is None), key=lambda index: names[index])
    trunk_class = {index: merge(sink_class(sink) for sink in sinks_below(nodes, index, cache))
                   for index in trunk}
    ungated = [index for index in registers if index in nodes and nodes[index].domain is None]
    gated_buffers = [index for index, node in nodes.items()
                     if node.role == "buffer" and node.domain is not None]

    sections = []
    totals = {run: runs[run].figures["power_mw"] - runs[run].figures["macro_power_mw"] for run in RUNS}
    cycles = {run: runs[run].cycles for run in RUNS}

    # Network totals
    clock_registers = [index for index in registers if index in nodes]
    network = [
        ("Trunk repeaters", trunk),
        ("Clock gates", gates),
        ("Repeaters behind gates", gated_buffers),
        ("Registers on the clock", clock_registers),
    ]
    in_network = set(trunk) | set(gates) | set(gated_buffers) | set(clock_registers)
    others = [index for index in range(len(graph.cells))
              if index not in in_network and kinds[index] not in ("physical", "macro")]
    rows = [(label, len(indices), *pair(indices)) for label, indices in network]
    rows.append(("Other standard cells", len(others), *pair(others)))
    netlist_names = set(names)
    strays = {run: sum(entry[TOTAL] for name, entry in runs[run].table.items()
                       if name not in netlist_names and not netlists.PHYSICAL.match(entry[0]))
              for run in RUNS}
    rows.append(("In the table, not the netlist", "", *(mw(strays[run]) for run in RUNS)))
    summed = {run: sum(power(indices, run) for _, indices in network) + power(others, run) + strays[run]
              for run in RUNS}
    rows.append(("Sum", "", *(mw(summed[run]) for run in RUNS)))
    rows.append(("Standard cells (sign-off)", "", *(mw(totals[run]) for run in RUNS)))
    sections.append(netlists.layout(
        "Clock network and the rest", ("Item", "Cells", "Idle (mW)", "Full (mW)"), rows,
        f"Every standard cell once, the registers with their whole power. Standard cells are "
        f"sign-off's power_mw less macro_power_mw. The idle window is {cycles['idle']:,.0f} cycles, "
        f"the full one {cycles['full']:,.0f} cycles."))

    # Trunk by cell
    by_cell = collections.defaultdict(list)
    for index in trunk:
        by_cell[short(graph.cells[index][1])].append(index)
    rows = [(cell, len(indices), *pair(indices)) for cell, indices in sorted(by_cell.items())]
    rows.append(("Trunk", len(trunk), *pair(trunk)))
    sections.append(netlists.layout(
        "Trunk by cell", ("Cell", "Count", "Idle (mW)", "Full (mW)"), rows,
        f"Repeaters between the port {CLOCK_PORT} and the first gate or register, "
        f"{sum(1 for index in trunk if INVERTER.match(graph.cells[index][1]))} of them inverters."))

    # Trunk by fan-out
    rows = []
    for classification in (ENGINE, FREE, MIXED):
        indices = [index for index in trunk if trunk_class[index] == classification]
        rows.append((classification, len(indices), *pair(indices),
                     mw(dynamic(indices, "idle")), mw(dynamic(indices, "full"))))
    sections.append(netlists.layout(
        "Trunk by fan-out", ("Fan-out", "Repeaters", "Idle (mW)", "Full (mW)", "Idle dynamic (mW)",
                             "Full dynamic (mW)"), rows,
        "Trunk repeaters whose whole fan-out (gates and ungated registers) is engine, free, or "
        "both. Dynamic power is internal and switching, without leakage."))

    # Trunk by level
    by_level = collections.defaultdict(list)
    for index in trunk:
        by_level[nodes[index].depth].append(index)
    rows = []
    for depth, indices in sorted(by_level.items()):
        cells = collections.Counter(short(graph.cells[index][1]) for index in indices)
        mix = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
        rows.append((depth, len(indices), mix, *pair(indices)))
    sections.append(netlists.layout(
        "Trunk by level", ("Level", "Repeaters", "Cells", "Idle (mW)", "Full (mW)"), rows,
        f"Level 1 is driven by the port {CLOCK_PORT}."))

    # Gated domains by unit
    by_unit = collections.defaultdict(list)
    for gate in gates:
        by_unit[gate_info[gate]["unit"]].append(gate)
    count_rows, power_rows = [], []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        info = [gate_info[gate] for gate in members]
        kinds_count = collections.Counter(item["kind"] for item in info)
        behind = [index for item in info for index in item["registers"]]
        buffers = [index for item in info for index in item["buffers"]]
        classification = merge(item["cls"] for item in info)
        means = [sum(item["open"][run] for item in info) / len(info) for run in RUNS]
        count_rows.append((unit, classification, kinds_count["RTL"], kinds_count["SRAM"],
                           kinds_count["synthesized"], len(behind), len(buffers),
                           *(percent(mean) for mean in means)))
        power_rows.append((unit, *pair(members), *pair(behind, INTERNAL), *pair(behind),
                           *pair(buffers)))
    every = [index for gate in gates for index in gate_info[gate]["registers"]]
    behind_buffers = [index for gate in gates for index in gate_info[gate]["buffers"]]
    kinds_count = collections.Counter(gate_info[gate]["kind"] for gate in gates)
    count_rows.append(("Sum", "", kinds_count["RTL"], kinds_count["SRAM"], kinds_count["synthesized"],
                       len(every), len(behind_buffers), "", ""))
    power_rows.append(("Sum", *pair(gates), *pair(every, INTERNAL), *pair(every),
                       *pair(behind_buffers)))
    sections.append(netlists.layout(
        "Gated domains by unit", ("Unit", "Class", "RTL gates", "SRAM gates", "Synthesized gates",
                                  "Registers", "Repeaters", "Open idle (%)", "Open full (%)"),
        count_rows,
        "Gates by the unit of their name, or for a synthesized gate of the registers behind it. "
        "Open is the mean over the unit's gates of the cycles in which the gate's output rises."))
    sections.append(netlists.layout(
        "Gated domain power by unit", ("Unit", "Gates idle", "Gates full", "Register internal idle",
                                       "Register internal full", "Registers idle", "Registers full",
                                       "Repeaters idle", "Repeaters full"),
        power_rows,
        "Power in mW of the gates themselves, of the registers behind them (internal, then whole) "
        "and of the repeaters between gate and register."))

    # Gates open while idle
    rows = []
    for gate in gates:
        info = gate_info[gate]
        if info["open"]["idle"] > 0:
            held = sorted({register_base(names[index]) for index in info["registers"]})
            rows.append((names[gate], info["kind"], ", ".join(held[:2]) + (", ..." if held[2:] else ""),
                         len(info["registers"]), f"{info['open']['idle'] * cycles['idle']:,.0f}",
                         percent(info["open"]["idle"]), percent(info["open"]["full"])))
    rows = rows or [("none", "", "", "", "", "", "")]
    sections.append(netlists.layout(
        "Gates open in the idle run", ("Gate", "Kind", "Registers held", "Registers",
                                       "Idle cycles open", "Idle (%)", "Full (%)"), rows,
        f"Gates whose output rises at least once in the {cycles['idle']:,.0f} idle cycles."))

    # Ungated registers
    by_unit = collections.defaultdict(list)
    for index in ungated:
        by_unit[(unit_of(names[index]), register_class(names[index]))].append(index)
    rows = []
    for unit, classification in sorted(by_unit):
        members = by_unit[(unit, classification)]
        enabled = sum(1 for index in members if ENABLED.search(names[index]))
        rows.append((unit, classification, len(members), enabled, len(members) - enabled,
                     *pair(members, INTERNAL), *pair(members)))
    enabled = sum(1 for index in ungated if ENABLED.search(names[index]))
    rows.append(("Sum", "", len(ungated), enabled, len(ungated) - enabled, *pair(ungated, INTERNAL),
                 *pair(ungated)))
    sections.append(netlists.layout(
        "Ungated registers", ("Unit", "Class", "Registers", "With enable", "Without",
                              "Internal idle", "Internal full", "Whole idle", "Whole full"), rows,
        "Registers clocked from the trunk, power in mW. A register has an enable when synthesis "
        "named it an enabled flop, which then holds its value through a feedback mux."))

    # SRAM gate feeds
    feed_rows, path_rows = [], []
    for gate in gates:
        info = gate_info[gate]
        if info["kind"] != "SRAM":
            continue
        path = []
        above = nodes[gate].parent
        while above is not None:
            path.append(above)
            above = nodes[above].parent
        path.reverse()
        feed = graph.pins[gate][GATE_INPUT][0]
        behind = "direct" if not info["buffers"] else f"{len(info['buffers'])} repeaters"
        feed_rows.append((names[gate], "/".join(names[index] for index in info["macros"]), feed,
                          len(path), behind, *pair(path)))
        for index in path:
            sinks = sinks_below(nodes, index, cache)
            path_rows.append((names[gate], names[index], short(graph.cells[index][1]),
                              nodes[index].depth, len(sinks), trunk_class.get(index, "gated"),
                              *pair([index])))
    sections.append(netlists.layout(
        "SRAM gate feeds", ("Gate", "Macro", "Clock net", "Repeaters above", "Gate to macro",
                            "Path idle (mW)", "Path full (mW)"), feed_rows,
        "The trunk net into each SRAM gate and the power of the repeaters from the port to it."))
    sections.append(netlists.layout(
        "SRAM gate paths", ("Gate", "Repeater", "Cell", "Level", "Sinks below", "Fan-out",
                            "Idle (mW)", "Full (mW)"), path_rows,
        "Each repeater on the path, with the gates and ungated registers below it."))

    # Engine membership
    counts = collections.Counter(sequencer_state(names[index]) for index in registers
                                 if unit_of(names[index]) == SEQUENCER)
    rows = [(state, counts.get(state, 0)) for state in ENGINE_STATE]
    rows.append(("Sum", sum(counts.get(state, 0) for state in ENGINE_STATE)))
    sections.append(netlists.layout(
        "Engine registers of the sequencer", ("Register", "Matched"), rows,
        f"Registers of {SEQUENCER} counted with the engine, by name. Engine units: "
        f"g_lane[*], {', '.join(sorted(ENGINE_UNITS))}."))

    # Engine and free sinks
    engine_registers = [index for index in clock_registers if register_class(names[index]) == ENGINE]
    free_registers = [index for index in clock_registers if register_class(names[index]) == FREE]
    engine_gates = [gate for gate in gates if gate_info[gate]["cls"] == ENGINE]
    mixed_gates = [gate for gate in gates if gate_info[gate]["cls"] == MIXED]
    engine_ungated = [index for index in engine_registers if nodes[index].domain is None]
    engine_gated = [index for index in engine_registers if nodes[index].domain is not None]
    free_ungated = [index for index in free_registers if nodes[index].domain is None]
    free_gated = [index for index in free_registers if nodes[index].domain is not None]
    engine_trunk = [index for index in trunk if trunk_class[index] == ENGINE]
    mixed_trunk = [index for index in trunk if trunk_class[index] == MIXED]
    engine_behind = [index for gate in engine_gates for index in gate_info[gate]["buffers"]]
    roots = [index for index in engine_trunk
             if nodes[index].parent is None or trunk_class[nodes[index].parent] != ENGINE]
    rows = [
        ("Engine registers, ungated", len(engine_ungated), *pair(engine_ungated, INTERNAL)),
        ("Engine registers, gated", len(engine_gated), *pair(engine_gated, INTERNAL)),
        ("Free registers, ungated", len(free_ungated), *pair(free_ungated, INTERNAL)),
        ("Free registers, gated", len(free_gated), *pair(free_gated, INTERNAL)),
    ]
    sections.append(netlists.layout(
        "Register clock pins", ("Registers", "Count", "Idle (mW)", "Full (mW)"), rows,
        "Internal power of the registers on the clock (their clock pins, and at full activity "
        "their data pins too)."))

    # Engine gate
    quiet = runs["idle"]
    toggling = [index for index in engine_registers
                if quiet.rate(names[index], REGISTER_OUT)[0] > 0]
    register = [name for name in names if name == PASS_REGISTER or name.startswith(PASS_REGISTER + "$")]
    if len(register) != 1:
        raise Failure(f"{len(register)} registers named {PASS_REGISTER}, one wanted")
    waiting = {run: runs[run].rate(register[0], REGISTER_OUT)[1] for run in RUNS}
    new_gate = [gate for gate in gates if gate_info[gate]["kind"] == "SRAM"]
    gate_cost = power(new_gate, "idle") / len(new_gate) if new_gate else 0.0
    stopped = [
        ("Engine-only trunk repeaters", len(engine_trunk), dynamic(engine_trunk, "idle")),
        ("Engine gates, clock pins", len(engine_gates), dynamic(engine_gates, "idle")),
        ("Repeaters behind engine gates", len(engine_behind), dynamic(engine_behind, "idle")),
        ("Engine register clock pins, ungated", len(engine_ungated), power(engine_ungated, "idle", INTERNAL)),
        ("Engine register clock pins, gated", len(engine_gated), power(engine_gated, "idle", INTERNAL)),
    ]
    idle_saving = sum(item[2] for item in stopped)
    cost = len(roots) * gate_cost
    rows = [(label, count, mw(value), mw(value * waiting["full"])) for label, count, value in stopped]
    rows.append(("Stopped in all", "", mw(idle_saving), mw(idle_saving * waiting["full"])))
    rows.append((f"New gates at the engine-only roots, {mw(gate_cost)} mW each", len(roots),
                 mw(-cost), mw(-cost)))
    rows.append(("Saving", "", mw(idle_saving - cost), mw(idle_saving * waiting["full"] - cost)))
    sections.append(netlists.layout(
        "Engine gate", ("Item", "Cells", "Idle (mW)", "Full (mW)"), rows,
        f"Dynamic power that an engine gate stops while no pass runs. The engine waits in "
        f"{percent(waiting['idle'])}% of the idle cycles and {percent(waiting['full'])}% of the "
        f"full ones ({PASS_REGISTER} low); the full column is the idle power times that share, "
        f"since a free-running clock draws the same in both runs. Each new gate is costed as the "
        f"mean idle power of the SRAM gates. {len(toggling)} engine registers toggle in the idle "
        f"run. Leakage stays."))

    # Planned trunk
    share = {}
    for index in mixed_trunk:
        below = sinks_below(nodes, index, cache)
        share[index] = sum(1 for sink in below if sink_class(sink) == ENGINE) / len(below)
    moved = {run: sum(dynamic([index], run) * share[index] for index in mixed_trunk) for run in RUNS}
    rows = [("Trunk", len(trunk), *pair(trunk)),
            ("Engine and free fan-out", len(mixed_trunk), *pair(mixed_trunk)),
            ("Engine fan-out only", len(engine_trunk), *pair(engine_trunk)),
            ("Engine-only roots", len(roots), *pair(roots)),
            ("Saving, engine share of the mixed repeaters", "", mw(moved["idle"]),
             mw(moved["idle"] * waiting["full"]))]
    sections.append(netlists.layout(
        "Planned trunk", ("Repeaters", "Count", "Idle (mW)", "Full (mW)"), rows,
        "The trunk and its repeaters that feed both engine and free sinks, which a split trunk "
        "would have to copy or move. The engine share is each mixed repeater's dynamic power "
        "times the engine part of the gates and registers below it, which a split trunk would "
        "stop with the engine gate if its repeaters drew in proportion to their sinks; the full "
        "column is again the idle share times the cycles that the engine waits."))

    # Synthesized gates
    by_unit = collections.defaultdict(list)
    for gate in gates:
        if gate_info[gate]["kind"] == "synthesized":
            by_unit[gate_info[gate]["unit"]].append(gate)
    rows = []
    for unit in sorted(by_unit):
        members = by_unit[unit]
        behind = [index for gate in members for index in gate_info[gate]["registers"]]
        classes = collections.Counter(gate_info[gate]["cls"] for gate in members)
        rows.append((unit, classes[ENGINE], classes[FREE], classes[MIXED], len(behind),
                     *pair(members, INTERNAL), *pair(members)))
    members = [gate for unit in by_unit for gate in by_unit[unit]]
    classes = collections.Counter(gate_info[gate]["cls"] for gate in members)
    rows.append(("Sum", classes[ENGINE], classes[FREE], classes[MIXED],
                 sum(len(gate_info[gate]["registers"]) for gate in members),
                 *pair(members, INTERNAL), *pair(members)))
    sections.append(netlists.layout(
        "Synthesized gates", ("Unit", "Engine", "Free", "Mixed", "Registers", "Internal idle",
                              "Internal full", "Whole idle", "Whole full"), rows,
        "Gates that synthesis made from register enables, by the unit of their registers, "
        "power in mW. Under an engine gate the engine ones stop with it."))

    # Leaf sizing
    leaves = [index for index, node in nodes.items() if node.role == "buffer"
              and any(nodes[child].role == "register" for child in node.children)]
    groups = collections.defaultdict(list)
    for index in leaves:
        below = [child for child in nodes[index].children if nodes[child].role == "register"]
        classification = merge(register_class(names[child]) for child in below)
        place = "trunk" if nodes[index].domain is None else "gated"
        groups[(short(graph.cells[index][1]), classification, place)].append((index, len(below)))
    rows = []
    for (cell, classification, place), members in sorted(groups.items()):
        indices = [index for index, _ in members]
        driven = sum(count for _, count in members)
        rows.append((cell, classification, place, len(members), driven, f"{driven / len(members):.1f}",
                     *pair(indices)))
    driven = sum(count for members in groups.values() for _, count in members)
    rows.append(("Sum", "", "", len(leaves), driven, f"{driven / max(len(leaves), 1):.1f}",
                 *pair(leaves)))
    sections.append(netlists.layout(
        "Leaf repeaters", ("Cell", "Class", "Place", "Leaves", "Registers", "Per leaf",
                           "Idle (mW)", "Full (mW)"), rows,
        "Repeaters that drive register clock pins, by cell, by the class of those registers and "
        "by whether they sit on the trunk or behind a gate."))

    # Check
    problems = []
    for run in RUNS:
        if abs(summed[run] - totals[run]) > TOLERANCE_PCT / 100 * abs(totals[run]):
            problems.append(f"the {run} split sums to {summed[run]:.3f} mW, sign-off's standard "
                            f"cells to {totals[run]:.3f} mW, over {TOLERANCE_PCT:g}% apart")
    if untraced:
        problems.append(f"{len(untraced)} register clock pins are not reached from {CLOCK_PORT} "
                        f"(e.g. {names[untraced[0]]})")
    if lost:
        problems.append(f"{len(lost)} gates or SRAMs are not reached from {CLOCK_PORT} "
                        f"(e.g. {names[lost[0]]})")
    rows = [
        ("Registers reached", len(clock_registers)),
        ("Spare registers with the clock tied low", len(tied)),
        ("Registers not reached", len(untraced)),
        ("Gates and SRAMs not reached", len(lost)),
        ("Gates with engine and free registers", len(mixed_gates)),
    ]
    rows += [(f"Split less sign-off, {run} (mW)", f"{summed[run] - totals[run]:+.4f}") for run in RUNS]
    sections.append(netlists.layout(
        "Check", ("Check", "Value"), rows,
        f"Every register clock pin must be reached but those of spare flops tied low, and the "
        f"split must sum to sign-off's standard cells within {TOLERANCE_PCT:g}%."))
    return "\n".join(sections), problems


def main():
    parser = argparse.ArgumentParser(description="Split the clock network power by branch and gated domain.")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist that both runs were made on")
    parser.add_argument("--idle", required=True, help="sign-off run folder of the idle power")
    parser.add_argument("--full", required=True, help="sign-off run folder at full activity")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()

    try:
        runs = {"idle": Run(args.idle), "full": Run(args.full)}
        graph = netlists.Graph(netlists.read_netlist(args.netlist))
        kinds = [netlists.kind_of(cell_type) for _, cell_type, _ in graph.cells]
        text, problems = split(graph, kinds, runs)
    except (Failure, netlists.Failure) as failure:
        print(f"clock_split: FAIL: {failure}", file=sys.stderr)
        return 1

    print(text, end="")
    if args.out:
        folder = os.path.dirname(args.out)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    for problem in problems:
        print(f"clock_split: FAIL: {problem}", file=sys.stderr)
    if problems:
        return 1
    print("clock_split: PASS", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
