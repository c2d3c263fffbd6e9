#!/usr/bin/env python3
# ----------------------------------------------------------------------
# xprop_check.py
# Four-state reset simulation of a netlist
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
import time
import traceback

from scan_shift_check import (CANNOT_RUN, DEFAULT_CELL_MODELS, DEFAULT_DESIGN, MISS, PASS, REPO, CannotRun,
                              Connectivity, bind_models, check_macros, last_lines, macro_models, read_cell_models,
                              read_netlist, run_simulation, write_simulation_models)

# scan_out is left out: outside scan shift it shows the last flop of each
# chain, which the stitch takes by location, so it can be a datapath flop
# without reset whose value is undefined until data reaches it.
CONTROL_OUTPUTS = ["s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tdest"]


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulate(netlist_paths, netlist, models, args, folder, log_name):
    """Unknown samples of each watched output after reset."""
    files = write_simulation_models(netlist, models, args.macro_models, folder)
    files += netlist_paths + [args.bench]
    plusargs = [f"+reset_cycles={args.reset_cycles}", f"+run_cycles={args.run_cycles}"]
    code, output, log, seconds = run_simulation(folder, files, [folder], args.bench_top, plusargs,
                                                args.timeout, log_name)
    if code != 0 or "XPROP_DONE" not in output:
        raise CannotRun(f"simulation ended with code {code} and no result: {last_lines(output)} (log {log})")

    samples = {name: 0 for name in args.outputs}
    unknown = {}
    for line in output.splitlines():
        match = re.match(r"^SAMPLE\s+(\d+)\s+(\w+)\s+([01xzXZ]+)\s*$", line)
        if not match or match.group(2) not in samples:
            continue
        index, name, value = int(match.group(1)), match.group(2), match.group(3).lower()
        samples[name] += 1
        if re.search("[xz]", value) and name not in unknown:
            unknown[name] = (index, value)
    expected = 2 * args.run_cycles
    for name, count in samples.items():
        if count != expected:
            raise CannotRun(f"{count} samples of {name} in {log}, expected {expected}")
    return unknown, seconds, log


def describe(name, first):
    index, value = first
    return f"{name} is {value} in cycle {index // 2} after reset ({'before the rising edge' if index % 2 else 'after the falling edge'})"


# ----------------------------------------------------------------------
# Bad input for the self-test
# ----------------------------------------------------------------------

def drop_reset(netlist, outputs, folder):
    """Copy of the netlist in which the flop behind one output holds itself."""
    links = Connectivity(netlist)
    cells = netlist.cells
    for name in outputs:
        bits = sorted(bit for bit in netlist.port_nets if bit == name or bit.startswith(name + "["))
        for bit in bits:
            net = netlist.port_nets[bit]
            for _ in range(64):
                drivers = links.drivers.get(net, [])
                if len(drivers) != 1 or drivers[0][0] == "port":
                    break
                index, pin = drivers[0]
                model = cells[index].model
                if model.kind in ("buffer", "inverter"):
                    net = cells[index].pins[model.inputs[0]][0]
                    continue
                if model.kind != "flop" or "D" not in cells[index].instance.spans:
                    break
                cell = cells[index]
                start, end = cell.instance.spans["D"]
                output_start, output_end = cell.instance.spans[pin]
                text = netlist.texts[cell.module.path]
                held = text[output_start:output_end]
                copy = os.path.join(folder, "held_" + os.path.basename(cell.module.path))
                with open(copy, "w") as handle:
                    handle.write(text[:start] + held + text[end:])
                paths = [copy if path == cell.module.path else path for path in netlist.texts]
                return paths, bit, cell.path
    raise CannotRun("no control output is driven by a flop through buffers alone")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Reset a netlist from an unknown state and look for unknown control outputs.")
    parser.add_argument("netlist", nargs="+", help="files of one netlist (synthesized or routed)")
    parser.add_argument("--design", default=DEFAULT_DESIGN,
                        help=f"design description whose top and macros the netlist has (default {DEFAULT_DESIGN})")
    parser.add_argument("--top", help="top module (default the design description's)")
    parser.add_argument("--outputs", nargs="+", default=CONTROL_OUTPUTS)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--run-cycles", type=int, default=64)
    parser.add_argument("--cell-models", default=DEFAULT_CELL_MODELS)
    parser.add_argument("--macro-models", help="pattern of the macro model files (default models/NAME.v "
                        "for each macro of the design description)")
    parser.add_argument("--bench", default=os.path.join(REPO, "tests", "xprop", "xprop_tb.sv"))
    parser.add_argument("--bench-top", default="xprop_tb")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "checks", "xprop"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per simulation")
    parser.add_argument("--self-test", action="store_true",
                        help="take the reset from one output flop in a copy and require the check to fail")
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
    print(f"macros           {', '.join(f'{count} {name}' for name, count in sorted(counts.items())) or 'none'}"
          f" ({args.design})")
    for name in args.outputs:
        if not any(bit == name or bit.startswith(name + "[") for bit in netlist.ports):
            raise CannotRun(f"the netlist has no output {name}")

    if args.self_test:
        folder = os.path.join(args.work, "self_test")
        os.makedirs(folder, exist_ok=True)
        held_paths, bit, where = drop_reset(netlist, args.outputs, folder)
        held = read_netlist(held_paths, args.top, models[0])
        bind_models(held, models[0])
        unknown, _, _ = simulate(held_paths, held, models, args, folder, "held_flop")
        print(f"copy: {where}, which drives {bit}, holds its own state and ignores reset")
        for name, first in unknown.items():
            print(f"unknown: {describe(name, first)}")
        elapsed = time.time() - started
        if unknown:
            print(f"xprop_check: SELF-TEST PASS the copy without reset on {bit} fails ({elapsed:.0f} s)")
            return PASS
        print(f"xprop_check: SELF-TEST FAIL the copy without reset on {bit} passed ({elapsed:.0f} s)")
        return MISS

    unknown, seconds, log = simulate(netlist_paths, netlist, models, args, args.work, "xprop")
    for name in args.outputs:
        print(f"{name:15s}  {describe(name, unknown[name]) if name in unknown else 'defined in every sample'}")
    elapsed = time.time() - started
    print(f"simulated {args.reset_cycles} reset and {args.run_cycles} idle cycles in {seconds:.0f} s, log {log}")
    if unknown:
        print(f"xprop_check: FAIL {len(unknown)} control outputs unknown after reset: "
              f"{', '.join(unknown)} ({elapsed:.0f} s)")
        return MISS
    print(f"xprop_check: PASS {len(args.outputs)} control outputs defined for {args.run_cycles} cycles "
          f"after a reset of {args.reset_cycles} cycles from an unknown state ({elapsed:.0f} s)")
    return PASS


def main():
    args = arguments()
    try:
        return check(args)
    except CannotRun as error:
        print(f"xprop_check: CANNOT RUN {error}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("xprop_check: CANNOT RUN the check crashed")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
