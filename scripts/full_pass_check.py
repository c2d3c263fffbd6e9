#!/usr/bin/env python3
# ----------------------------------------------------------------------
# full_pass_check.py
# Throughput of a streamed eight-chain pass
# ----------------------------------------------------------------------

"""Run the bench's full_pass case on the RTL and hold its figures to the limits."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
TEST = "full_pass"

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# An update may take at most 1,024 / LANES cycles (throughput goal of the
# sign-off limits). A pass of N chains makes 256 updates a chain, and its
# time to the first coefficient beat is N x 256 x UPDATE_CYCLES plus an
# overhead of at most 320 cycles (DPD Coefficient Estimator:
# Specification, sections 6.1 and 6.4). The figure is the time of the
# second, streamed pass, which runs no init, so the 256 cycles of init
# are not allowed for.
UPDATE_LANE_CYCLES = 1024
CHAINS             = 8
UPDATES_PER_CHAIN  = 256
OVERHEAD_CYCLES    = 320


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

def read_design(path):
    with open(REPO / path) as handle:
        design = json.load(handle)
    if not isinstance(design.get("macros"), list) or not isinstance(design.get("defines", {}), dict):
        raise CannotRun(f"{path} lacks a list of macros, or its defines are not a table")
    return design


def model_files(design):
    """Models of the listed macros and of the kit cells in models/; another macro's model is left out."""
    macros = [REPO / "models" / f"{name}.v" for name in design["macros"]]
    missing = [str(path) for path in macros if not path.is_file()]
    if missing:
        raise CannotRun(f"no model of a listed macro: {', '.join(missing)}")
    cells = []
    for path in sorted((REPO / "models").glob("*.v")):
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M)
        if path not in macros and names and all(re.fullmatch(r"\w+_ASAP7_\w+", name) for name in names):
            cells.append(path)
    return macros + cells


def define_words(design):
    return [f"+define+{name}" if value is None or value is True else f"+define+{name}={value}"
            for name, value in design.get("defines", {}).items()]


def read_lanes(design):
    """LANES as the top module's parameter default."""
    top = design["top"]
    for name in design["files"]:
        text = (REPO / name).read_text()
        if not re.search(rf"^\s*module\s+{top}\b", text, re.M):
            continue
        values = re.findall(r"\bparameter\s+(?:int\s+)?LANES\s*=\s*(\d+)", text)
        if len(values) != 1:
            raise CannotRun(f"{len(values)} LANES parameters in {name}, expected one")
        return int(values[0])
    raise CannotRun(f"no file of the design description holds module {top}")


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulator_command():
    """Command template with {files}, {top} and {seed}, from the environment or tools/sim.mk."""
    command = os.environ.get("RTL_BENCH_SIM")
    if not command:
        include = REPO / "tools" / "sim.mk"
        if include.exists():
            for line in include.read_text().splitlines():
                match = re.match(r"^\s*RTL_BENCH_SIM\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    command = match.group(1)
    if not command:
        raise CannotRun("no simulator command: set RTL_BENCH_SIM (tools/sim.mk)")
    for field in ("{files}", "{top}", "{seed}"):
        if field not in command:
            raise CannotRun(f"simulator command lacks {field}: {command}")
    return command


def run_bench(design, folder, seed, timeout, plusargs):
    """Simulate the case, write the log with the command and exit status, and return its path."""
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    sources = [REPO / name for name in design["files"]]
    sources += model_files(design)
    sources += [REPO / name for name in bench["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise CannotRun(f"missing sources: {', '.join(missing)}")

    listing = folder / "bench.f"
    listing.write_text("".join(f"{word}\n" for word in define_words(design) + sources))
    template = simulator_command()
    command = shlex.split(template.replace("{files}", shlex.quote(str(listing)))
                          .replace("{top}", bench["top"]).replace("{seed}", str(seed)))
    period = design["clocks"][0]["period_ns"]
    command += [f"+test={TEST}"] + plusargs + [f"+period_ns={period}"]

    log = folder / "run.log"
    with open(log, "w") as handle:
        handle.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CannotRun(f"cannot start the simulator: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"simulation passed its time-out of {timeout} s (log {log})")
        handle.write(f"# exit status {code}\n")
    return log


# ----------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------

def read_log(path):
    """Exit status, pass line, figures and the last pass note of a run log."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read the log: {error}")

    problems = []
    statuses = [int(match.group(1)) for line in lines
                if (match := re.match(r"^# exit status (-?\d+)$", line))]
    if len(statuses) != 1:
        raise CannotRun(f"{len(statuses)} exit status lines in {path}, expected one")
    if statuses[0] != 0:
        problems.append(f"bench exit status {statuses[0]}")

    if "BENCH PASS" not in (line.strip() for line in lines):
        problems.append("no BENCH PASS line")
    for line in lines:
        if line.startswith("ERROR") or line.startswith("BENCH FAIL"):
            problems.append(f"bench reported: {line.strip()}")

    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = re.match(r"^FIGURE\s+(\w+)\s+(\d+)\s*$", line)
        if not match:
            problems.append(f"unparsed figure line: {line.strip()}")
            continue
        name, value = match.group(1), int(match.group(2))
        if name in figures:
            problems.append(f"figure {name} printed twice")
        figures[name] = value
    for name in ("update_cycles", "pass_cycles"):
        if name not in figures:
            problems.append(f"no FIGURE {name} line")

    passes = [(int(match.group(1)), int(match.group(2))) for line in lines
              if (match := re.match(r"^NOTE pass of (\d+) chains: (\d+) cycles", line))]
    return problems, figures, passes


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def judge(problems, figures, passes, lanes):
    update_cycles = figures["update_cycles"]
    pass_cycles = figures["pass_cycles"]
    update_limit = UPDATE_LANE_CYCLES / lanes
    pass_limit = CHAINS * UPDATES_PER_CHAIN * UPDATE_LANE_CYCLES / lanes + OVERHEAD_CYCLES

    if not passes:
        problems.append("no pass note in the log")
    elif passes[-1] != (CHAINS, pass_cycles):
        chains, cycles = passes[-1]
        problems.append(f"the measured pass ran {chains} chains in {cycles} cycles, "
                        f"expected {CHAINS} chains and the figure's {pass_cycles}")

    print(f"LANES                 {lanes:>12,}")
    print(f"update_cycles         {update_cycles:>12,}   bound {update_limit:>12,g}"
          f"   (x LANES {update_cycles * lanes:,} against {UPDATE_LANE_CYCLES:,})")
    print(f"pass_cycles           {pass_cycles:>12,}   bound {pass_limit:>12,.0f}"
          f"   ({CHAINS} x {UPDATES_PER_CHAIN} x {UPDATE_LANE_CYCLES:,} / {lanes} + {OVERHEAD_CYCLES})")
    for index, (chains, cycles) in enumerate(passes, 1):
        print(f"pass {index}                {cycles:>12,}   cycles, {chains} chains")

    if update_cycles * lanes > UPDATE_LANE_CYCLES:
        problems.append(f"update_cycles {update_cycles} x LANES {lanes} exceeds {UPDATE_LANE_CYCLES}")
    if pass_cycles > pass_limit:
        problems.append(f"pass_cycles {pass_cycles} exceeds {pass_limit:.0f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=str(REPO / "build" / "full_pass"), help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's random stalls")
    parser.add_argument("--timeout", type=float, default=600.0, help="time-out of the simulation in s")
    parser.add_argument("--log", help="judge this run log instead of running the bench")
    parser.add_argument("--design", default="design.json", help="design description, from the repository's root")
    parser.add_argument("--plusarg", action="append", default=[], help="another plusarg of the bench run")
    arguments = parser.parse_args()

    started = time.time()
    print(f"design                {arguments.design}")
    try:
        design = read_design(arguments.design)
        lanes = read_lanes(design)
        log = arguments.log or run_bench(design, Path(arguments.out), arguments.seed, arguments.timeout,
                                             arguments.plusarg)
        problems, figures, passes = read_log(log)
        if "update_cycles" in figures and "pass_cycles" in figures:
            problems = judge(problems, figures, passes, lanes)
    except CannotRun as error:
        print(f"full-pass: FAIL, cannot run: {error}")
        return 1
    except (OSError, KeyError, ValueError) as error:
        print(f"full-pass: FAIL, cannot run: {type(error).__name__} {error}")
        return 1

    if arguments.log:
        print(f"log                   {log} (saved, not run)")
    else:
        print(f"wall time             {time.time() - started:>12,.1f}   s (log {log})")
    for problem in problems:
        print(f"full-pass: {problem}")
    print("full-pass: FAIL" if problems else "full-pass: PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
