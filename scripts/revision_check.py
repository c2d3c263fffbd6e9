#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_check.py
# Bench case of the REVISION register on RTL or a netlist
# ----------------------------------------------------------------------

"""Run the bench's revision case on an RTL design or a netlist and judge the bench's verdict.

With --expect fail the design must fail the case on response mismatches
alone, as a release without the register does.
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import traceback

from scan_shift_check import (CANNOT_RUN, DEFAULT_CELL_MODELS, DEFAULT_MACRO_MODELS, MISS, PASS, REPO,
                              CannotRun, bind_models, expand_path_pattern, last_lines, read_cell_models,
                              read_macro_models, read_netlist, write_simulation_models)

TEST = "revision"
CASE_FILES = ("stimulus.hex", "coefficients.hex", "responses.hex")

DEFAULT_CASES = os.path.join(REPO, "tests", "cases")
DEFAULT_BENCH = os.path.join(REPO, "tb", "tb_dpd_estimator.sv")

# A netlist runs with the template of the other netlist checks, which
# turns specify paths off, since the cells are simulated without delays.
RTL_TEMPLATE     = "RTL_BENCH_SIM"
NETLIST_TEMPLATE = "FOUR_STATE_SIM"

# ----------------------------------------------------------------------
# Bench output
# ----------------------------------------------------------------------

BENCH_LINE = re.compile(r"^(NOTE |FIGURE |ERROR cycle \d+: )")
MISMATCH = re.compile(r"^ERROR cycle \d+: response \d+"
                      r"(: data \S+, expected \S+"
                      r"|: tlast \d+ tdest \d+, expected tlast \d+ tdest \d+"
                      r"| not expected \(tdest \d+, data \S+\))$")
FAIL_LINE = re.compile(rf"^BENCH FAIL: (\d+) errors in test {TEST}$")


class Verdict:
    def __init__(self, passed, errors, counted):
        self.passed  = passed
        self.errors  = errors
        self.counted = counted

    def others(self):
        return [line for line in self.errors if not MISMATCH.match(line)]


def read_verdict(output, code):
    """The bench's verdict of one run; anything unclear cannot be judged."""
    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    starts = [index for index, line in enumerate(lines) if line.startswith(f"NOTE test {TEST},")]
    if len(starts) != 1:
        raise CannotRun(f"the bench did not start the {TEST} case: {last_lines(output)}")
    verdicts = [index for index, line in enumerate(lines)
                if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    if not verdicts:
        raise CannotRun(f"no verdict from the bench: {last_lines(output)}")

    # The simulator may repeat a failing verdict in its own words after it.
    start, end = starts[0], verdicts[0]
    body = lines[start + 1:end]
    unknown = [line for line in body if not BENCH_LINE.match(line)]
    if unknown:
        raise CannotRun(f"{len(unknown)} lines of the run are not the bench's, such as: {unknown[0]}")
    errors = [line for line in body if line.startswith("ERROR cycle ")]

    if lines[end] == "BENCH PASS":
        if end != len(lines) - 1:
            raise CannotRun(f"BENCH PASS is not the last line: {last_lines(output)}")
        if code != 0 or errors:
            raise CannotRun(f"BENCH PASS with exit status {code} and {len(errors)} error lines")
        return Verdict(True, [], 0)

    match = FAIL_LINE.match(lines[end])
    if not match:
        raise CannotRun(f"unparsed verdict line: {lines[end]}")
    if code == 0:
        raise CannotRun("BENCH FAIL with exit status 0")
    return Verdict(False, errors, int(match.group(1)))


# ----------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------

def simulator_command(name):
    """Command template with {files} and {top}, from the environment or tools/sim.mk."""
    command = os.environ.get(name)
    if not command:
        include = os.path.join(REPO, "tools", "sim.mk")
        if os.path.exists(include):
            with open(include) as handle:
                for line in handle:
                    match = re.match(rf"^\s*{name}\s*[:?]?=\s*(.*?)\s*$", line)
                    if match:
                        command = match.group(1)
    if not command:
        raise CannotRun(f"no simulator command: set {name} (tools/sim.mk)")
    if "{files}" not in command or "{top}" not in command:
        raise CannotRun(f"{name} lacks {{files}} or {{top}}: {command}")
    return command


def run_bench(template, files, include_folders, args):
    """One run of the case; returns its output, exit status, log and seconds."""
    listing = os.path.join(args.work, "bench.f")
    with open(listing, "w") as handle:
        for folder in include_folders:
            handle.write(f"+incdir+{folder}\n")
        for path in files:
            handle.write(f"{path}\n")

    command = simulator_command(template)
    command = command.replace("{files}", shlex.quote(listing)).replace("{top}", args.bench_top)
    command = command.replace("{seed}", str(args.seed))
    command = shlex.split(command) + [f"+test={TEST}", f"+cases={args.cases}", f"+period_ns={args.period_ns}"]

    log = os.path.join(args.work, "bench.log")
    started = time.time()
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"cannot start the simulator: {error}")
        try:
            output, _ = process.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            raise CannotRun(f"simulation passed its time-out of {args.timeout} s (log {log})")
        handle.write(output)
        handle.write(f"# exit status {process.returncode}\n")
    return output, process.returncode, log, time.time() - started


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def require_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} {path} is missing")
    return path


def rtl_sources(args):
    """RTL files in compile order, include folders and models of a design description."""
    try:
        with open(args.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {args.design}: {error}")
    # Paths in a design description count from the repository's root, as
    # the sign-off command reads them
    root = REPO

    names = design.get("files", [])
    if not names:
        raise CannotRun(f"{args.design} lists no RTL files")
    files = [require_file(os.path.join(root, name), "RTL file") for name in names]
    includes = [os.path.join(root, name) for name in design.get("inc", [])]
    for folder in includes:
        if not os.path.isdir(folder):
            raise CannotRun(f"include folder {folder} is missing")

    # Every model goes in, since the RTL also instantiates kit cells.
    models = expand_path_pattern(args.macro_models)
    missing = set(design.get("macros", [])) - set(read_macro_models(args.macro_models))
    if missing:
        raise CannotRun(f"no model for the macros {', '.join(sorted(missing))} in {args.macro_models}")

    clocks = design.get("clocks", [])
    if args.period_ns is None and clocks:
        args.period_ns = clocks[0].get("period_ns")
    return files + models, includes


def netlist_sources(args):
    """Cell models, macro models and the netlist files."""
    paths = [require_file(path, "netlist") for path in args.netlist]
    models = read_cell_models(args.cell_models)
    netlist = read_netlist(paths, args.top, models[0])
    missing = bind_models(netlist, models[0]) - set(read_macro_models(args.macro_models))
    if missing:
        raise CannotRun(f"no model for {', '.join(sorted(missing))}")
    print(f"netlist {len(netlist.cells):,} cells")
    return write_simulation_models(netlist, models, args.macro_models, args.work) + paths


def repository_period():
    try:
        with open(os.path.join(REPO, "design.json")) as handle:
            return json.load(handle)["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CannotRun(f"no clock period in the repository's design.json: {error}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description (design.json) whose RTL is simulated")
    source.add_argument("--netlist", nargs="+", help="files of a synthesized or routed netlist")
    parser.add_argument("--cases", default=DEFAULT_CASES, help="folder of the bench cases")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--top", default="dpd_estimator")
    parser.add_argument("--bench", default=DEFAULT_BENCH)
    parser.add_argument("--bench-top", default="tb_dpd_estimator")
    parser.add_argument("--cell-models", default=DEFAULT_CELL_MODELS)
    parser.add_argument("--macro-models", default=DEFAULT_MACRO_MODELS)
    parser.add_argument("--period-ns", type=float, help="clock period (default the design's)")
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the bench's random stalls, where the template takes one")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "checks", "revision"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds of the simulation")
    return parser.parse_args()


def check(args):
    started = time.time()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    args.cases = os.path.abspath(args.cases)
    args.bench = require_file(os.path.abspath(args.bench), "bench")
    args.macro_models = os.path.abspath(os.path.expandvars(args.macro_models))
    for name in CASE_FILES:
        require_file(os.path.join(args.cases, TEST, name), "case file")

    if args.design:
        args.design = os.path.abspath(args.design)
        subject = args.design
        files, includes = rtl_sources(args)
        template = RTL_TEMPLATE
    else:
        args.netlist = [os.path.abspath(path) for path in args.netlist]
        subject = args.netlist[0]
        files, includes = netlist_sources(args), []
        template = NETLIST_TEMPLATE
    if args.period_ns is None:
        args.period_ns = repository_period()

    output, code, log, seconds = run_bench(template, files + [args.bench], includes, args)
    verdict = read_verdict(output, code)
    for line in verdict.errors:
        print(f"bench: {line}")
    print(f"simulated the {TEST} case in {seconds:.1f} s, log {log}")
    elapsed = time.time() - started

    if args.expect == "pass":
        if verdict.passed:
            print(f"revision_check: PASS BENCH PASS on {subject} ({elapsed:.1f} s)")
            return PASS
        print(f"revision_check: FAIL {verdict.counted} bench errors on {subject} ({elapsed:.1f} s)")
        return MISS

    if verdict.passed:
        print(f"revision_check: FAIL {subject} passes the {TEST} case, expected it to fail ({elapsed:.1f} s)")
        return MISS
    others = verdict.others()
    if others or not verdict.errors or verdict.counted != len(verdict.errors):
        reason = others[0] if others else f"{verdict.counted} errors counted, {len(verdict.errors)} printed"
        print(f"revision_check: FAIL {subject} fails other than on responses: {reason} ({elapsed:.1f} s)")
        return MISS
    print(f"revision_check: PASS {subject} fails on {len(verdict.errors)} response mismatches, as expected "
          f"({elapsed:.1f} s)")
    return PASS


def main():
    args = arguments()
    try:
        return check(args)
    except CannotRun as error:
        print(f"revision_check: CANNOT RUN {error}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("revision_check: CANNOT RUN the check crashed")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
