#!/usr/bin/env python3
# ----------------------------------------------------------------------
# case_check.py
# One bench case on RTL or a netlist
# ----------------------------------------------------------------------

"""Run one case of the locked bench on an RTL design or a netlist and judge the bench's verdict.

With --expect fail the design must fail the case on data mismatches of the
kind that --mismatch names, and on nothing else. With --patch the RTL is a
patched copy of the design's files.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
import traceback

from scan_shift_check import (CANNOT_RUN, DEFAULT_CELL_MODELS, DEFAULT_MACRO_MODELS, MISS, PASS, REPO,
                              CannotRun, bind_models, expand_path_pattern, last_lines, read_cell_models,
                              read_macro_models, read_netlist, write_simulation_models)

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

RESPONSE_MISMATCH = re.compile(r"^ERROR cycle \d+: response \d+"
                               r"(: data \S+, expected \S+"
                               r"|: tlast \d+ tdest \d+, expected tlast \d+ tdest \d+"
                               r"| not expected \(tdest \d+, data \S+\))$")
COEFFICIENT_MISMATCH = re.compile(r"^ERROR cycle \d+: coefficient beat \d+"
                                  r"(: tlast \d+ tdest \d+ data \S+, expected tlast \d+ tdest \d+ data \S+"
                                  r"| not expected \(tdest \d+, data \S+\))$")

# kind: the errors that it allows, and its word in the verdict
MISMATCHES = {
    "responses":    ((RESPONSE_MISMATCH,), "response"),
    "coefficients": ((COEFFICIENT_MISMATCH,), "coefficient"),
    "data":         ((RESPONSE_MISMATCH, COEFFICIENT_MISMATCH), "response or coefficient"),
}


class Verdict:
    def __init__(self, passed, errors, counted):
        self.passed  = passed
        self.errors  = errors
        self.counted = counted

    def others(self, kinds):
        return [line for line in self.errors if not any(pattern.match(line) for pattern in kinds)]


def read_verdict(output, code, test):
    """The bench's verdict of one run; anything unclear cannot be judged."""
    lines = [line.rstrip() for line in output.splitlines() if line.strip()]
    starts = [index for index, line in enumerate(lines) if line.startswith(f"NOTE test {test},")]
    if len(starts) != 1:
        raise CannotRun(f"the bench did not start the {test} case: {last_lines(output)}")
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

    match = re.match(rf"^BENCH FAIL: (\d+) errors in test {re.escape(test)}$", lines[end])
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


def run_bench(template, sources, args, test):
    """One run of the case; returns its output, exit status, log and seconds."""
    files, includes, defines = sources
    listing = os.path.join(args.work, "bench.f")
    with open(listing, "w") as handle:
        for define in defines:
            handle.write(f"+define+{define}\n")
        for folder in includes:
            handle.write(f"+incdir+{folder}\n")
        for path in files:
            handle.write(f"{path}\n")

    command = simulator_command(template)
    command = command.replace("{files}", shlex.quote(listing)).replace("{top}", args.bench_top)
    command = command.replace("{seed}", str(args.seed))
    command = shlex.split(command) + [f"+test={test}", f"+cases={args.cases}", f"+period_ns={args.period_ns}"]
    command += shlex.split(args.plusargs or "")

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


def define_words(table, where):
    if not isinstance(table, dict):
        raise CannotRun(f"the defines of {where} are not a table")
    return [name if value is None else f"{name}={value}" for name, value in table.items()]


def patched_copy(files, args):
    """The RTL files copied into the work folder, with the patch applied (-p1)."""
    patch = require_file(os.path.abspath(args.patch), "patch")
    folder = os.path.join(args.work, "source")
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    for path in files:
        relative = os.path.relpath(path, REPO)
        if relative.startswith(".."):
            raise CannotRun(f"{path} lies outside the repository, so the patch cannot name it")
        copy = os.path.join(folder, relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    if not shutil.which("patch"):
        raise CannotRun("the patch program is missing")
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", folder,
                             "-i", patch], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{args.patch} does not apply to the copy of the RTL: {last_lines(result.stdout)}")
    if all(open(copy).read() == open(path).read() for copy, path in zip(copies, files)):
        raise CannotRun(f"{args.patch} changed none of the design's RTL files")
    print(f"applied {args.patch} to a copy of the RTL in {folder}")
    return copies


def rtl_sources(args):
    """RTL files in compile order, include folders, defines and models of a design description."""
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
    if args.patch:
        files = patched_copy(files, args)
    includes = [os.path.join(root, name) for name in design.get("inc", [])]
    for folder in includes:
        if not os.path.isdir(folder):
            raise CannotRun(f"include folder {folder} is missing")
    defines = define_words(design.get("defines", {}), args.design)
    defines += define_words(design.get("bench", {}).get("defines", {}), f"the bench of {args.design}")

    # Every model goes in, since the RTL also instantiates kit cells.
    models = expand_path_pattern(args.macro_models)
    missing = set(design.get("macros", [])) - set(read_macro_models(args.macro_models))
    if missing:
        raise CannotRun(f"no model for the macros {', '.join(sorted(missing))} in {args.macro_models}")

    clocks = design.get("clocks", [])
    if args.period_ns is None and clocks:
        args.period_ns = clocks[0].get("period_ns")
    return files + models, includes, defines


def netlist_sources(args):
    """Cell models, macro models and the netlist files."""
    paths = [require_file(path, "netlist") for path in args.netlist]
    models = read_cell_models(args.cell_models)
    netlist = read_netlist(paths, args.top, models[0])
    missing = bind_models(netlist, models[0]) - set(read_macro_models(args.macro_models))
    if missing:
        raise CannotRun(f"no model for {', '.join(sorted(missing))}")
    print(f"netlist {len(netlist.cells):,} cells")
    return write_simulation_models(netlist, models, args.macro_models, args.work) + paths, [], []


def repository_period():
    try:
        with open(os.path.join(REPO, "design.json")) as handle:
            return json.load(handle)["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        raise CannotRun(f"no clock period in the repository's design.json: {error}")


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def add_arguments(parser, work):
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
    parser.add_argument("--work", default=work)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds of the simulation")


def run_case(args, test, mismatch, name):
    """PASS or MISS for one case, as --expect asks; CannotRun where it can't be judged."""
    started = time.time()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    args.cases = os.path.abspath(args.cases)
    args.bench = require_file(os.path.abspath(args.bench), "bench")
    args.macro_models = os.path.abspath(os.path.expandvars(args.macro_models))
    for file_name in CASE_FILES:
        require_file(os.path.join(args.cases, test, file_name), "case file")
    if args.patch and not args.design:
        raise CannotRun("--patch applies to the RTL of a design description only")

    if args.design:
        args.design = os.path.abspath(args.design)
        subject = args.design
        sources = rtl_sources(args)
        template = RTL_TEMPLATE
    else:
        args.netlist = [os.path.abspath(path) for path in args.netlist]
        subject = args.netlist[0]
        sources = netlist_sources(args)
        template = NETLIST_TEMPLATE
    if args.patch:
        subject += f" with {args.patch}"
    if args.period_ns is None:
        args.period_ns = repository_period()

    files, includes, defines = sources
    output, code, log, seconds = run_bench(template, (files + [args.bench], includes, defines), args, test)
    verdict = read_verdict(output, code, test)
    for line in verdict.errors:
        print(f"bench: {line}")
    print(f"simulated the {test} case in {seconds:.1f} s, log {log}")
    elapsed = time.time() - started

    if args.expect == "pass":
        if verdict.passed:
            print(f"{name}: PASS {test}: BENCH PASS on {subject} ({elapsed:.1f} s)")
            return PASS
        print(f"{name}: FAIL {test}: {verdict.counted} bench errors on {subject} ({elapsed:.1f} s)")
        return MISS

    if verdict.passed:
        print(f"{name}: FAIL {subject} passes the {test} case, expected it to fail ({elapsed:.1f} s)")
        return MISS
    kinds, word = MISMATCHES[mismatch]
    others = verdict.others(kinds)
    if others or not verdict.errors or verdict.counted != len(verdict.errors):
        reason = others[0] if others else f"{verdict.counted} errors counted, {len(verdict.errors)} printed"
        print(f"{name}: FAIL {subject} fails the {test} case other than on {word} mismatches: {reason} "
              f"({elapsed:.1f} s)")
        return MISS
    print(f"{name}: PASS {subject} fails the {test} case on {len(verdict.errors)} {word} mismatches, "
          f"as expected ({elapsed:.1f} s)")
    return PASS


def guarded(check, name):
    try:
        return check()
    except CannotRun as error:
        print(f"{name}: CANNOT RUN {error}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print(f"{name}: CANNOT RUN the check crashed")
        return CANNOT_RUN


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", required=True, help="case folder under --cases, run as +test=CASE")
    add_arguments(parser, None)
    parser.add_argument("--mismatch", choices=sorted(MISMATCHES), default="data",
                        help="with --expect fail, the only errors allowed")
    parser.add_argument("--patch", help="patch applied (-p1) to a copy of the design's RTL files")
    parser.add_argument("--plusargs", help="more plusargs of the run, as one string")
    return parser.parse_args()


def main():
    args = arguments()
    if args.work is None:
        args.work = os.path.join(REPO, "build", "checks", "case", args.case)
    return guarded(lambda: run_case(args, args.case, args.mismatch, "case_check"), "case_check")


if __name__ == "__main__":
    sys.exit(main())
