#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_starts.py
# Reset run of the RTL bench from random starts
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PASS       = 0
MISS       = 1
CANNOT_RUN = 2

COMMANDS = {
    "RANDOM_START_BUILD": ("{top}", "{folder}", "{files}"),
    "RANDOM_START_RUN":   ("{top}", "{folder}", "{seed}"),
}

FAULT_LINE = re.compile(r"%Error|\bERROR\b|BENCH FAIL|[Aa]ssertion failed")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def simulator_command(name):
    """Command template from the environment or tools/sim.mk."""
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
    missing = [field for field in COMMANDS[name] if field not in command]
    if missing:
        raise CannotRun(f"{name} lacks {', '.join(missing)}: {command}")
    return command


def fill(template, **fields):
    words = shlex.split(template)
    for key, value in fields.items():
        words = [word.replace("{" + key + "}", str(value)) for word in words]
    return words


def model_files(macros):
    """Models of the listed macros and of the kit cells in models/; another macro's model is left out."""
    listed = [os.path.join("models", f"{name}.v") for name in macros]
    cells = []
    for path in sorted(glob.glob("models/*.v", root_dir=REPO)):
        with open(os.path.join(REPO, path), errors="replace") as handle:
            names = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M)
        if path not in listed and names and all(re.fullmatch(r"\w+_ASAP7_\w+", name) for name in names):
            cells.append(path)
    return listed + cells


def read_design(path, run):
    """Defines and sources, bench top and the plusargs of one bench run."""
    try:
        with open(os.path.join(REPO, path)) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = list(design["files"]) + model_files(design["macros"]) + list(bench["files"])
        defines = [f"+define+{name}" if value is None or value is True else f"+define+{name}={value}"
                   for name, value in design.get("defines", {}).items()]
        period = design["clocks"][0]["period_ns"]
        top = bench["top"]
        entries = bench["plusargs"]
    except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    chosen = [entry for entry in entries if f"+test={run}" in entry.split()]
    if len(chosen) != 1:
        raise CannotRun(f"{path} has {len(chosen)} bench runs named {run}, expected one")
    missing = [path for path in files if not os.path.isfile(os.path.join(REPO, path))]
    if missing:
        raise CannotRun(f"missing sources: {', '.join(missing)}")
    plusargs = chosen[0].split() + [f"+period_ns={period}"]
    return defines + files, top, plusargs


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    if not seeds or min(seeds) < 1 or len(set(seeds)) != len(seeds):
        raise argparse.ArgumentTypeError(f"seeds must be distinct and from 1 on: {text}")
    return seeds


# ----------------------------------------------------------------------
# Build and starts
# ----------------------------------------------------------------------

def build(files, top, work, timeout):
    folder = os.path.join(work, "program")
    listing = os.path.join(work, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    command = fill(simulator_command("RANDOM_START_BUILD"), top=top, folder=folder, files=listing)
    log = os.path.join(work, "build.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"build passed its time-out of {timeout} s")
    except OSError as error:
        raise CannotRun(f"cannot start the build: {error}")
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        raise CannotRun(f"build ended with code {result.returncode} (log {log})")
    return folder, time.time() - started


def run_start(seed, top, folder, plusargs, work, timeout):
    """Verdict, message and seconds of one start."""
    command = fill(simulator_command("RANDOM_START_RUN"), top=top, folder=folder, seed=seed) + plusargs
    log = os.path.join(work, f"seed{seed}.log")
    started = time.time()
    try:
        result = subprocess.run(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return CANNOT_RUN, f"passed its time-out of {timeout} s", time.time() - started
    except OSError as error:
        return CANNOT_RUN, f"cannot start: {error}", time.time() - started
    seconds = time.time() - started
    with open(log, "w") as handle:
        handle.write(shlex.join(command) + "\n" + result.stdout)

    lines = [line.strip() for line in result.stdout.splitlines()]
    faults = [line for line in lines if FAULT_LINE.search(line)]
    passed = "BENCH PASS" in lines
    if faults:
        return MISS, f"{faults[0]} (log {log})", seconds
    if result.returncode != 0:
        return CANNOT_RUN, f"ended with code {result.returncode} and no fault line (log {log})", seconds
    if not passed:
        return CANNOT_RUN, f"no BENCH PASS line (log {log})", seconds
    return PASS, "BENCH PASS", seconds


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Run one bench run of the RTL from random start states.")
    parser.add_argument("--design", default="design.json", help="design description, from the repository's root")
    parser.add_argument("--run", default="reset", help="bench run of the design description (default reset)")
    parser.add_argument("--seeds", type=seed_list, default=seed_list("1-24"),
                        help="seeds as a list of numbers and ranges (default 1-24)")
    parser.add_argument("--jobs", type=int, default=4, help="starts side by side (default 4)")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "reset_starts"),
                        help="work folder, emptied of old logs first")
    parser.add_argument("--build-timeout", type=int, default=600, help="seconds for the build")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each start")
    return parser.parse_args()


def main():
    args = arguments()
    labels = {PASS: "PASS", MISS: "FAIL", CANNOT_RUN: "CANNOT RUN"}
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for old in glob.glob(os.path.join(work, "seed*.log")):
        os.remove(old)

    started = time.time()
    try:
        files, top, plusargs = read_design(args.design, args.run)
        folder, seconds = build(files, top, work, args.build_timeout)
        sources = [name for name in files if not name.startswith("+")]
        print(f"build: {top} of {args.design}, {len(sources)} sources, {seconds:.1f} s")
    except CannotRun as error:
        print(f"build: CANNOT RUN: {error}")
        for seed in args.seeds:
            print(f"seed {seed}: CANNOT RUN: no build")
        print(f"reset-starts: CANNOT RUN, 0 of {len(args.seeds)} starts passed")
        return CANNOT_RUN

    print(f"run: {' '.join(plusargs)}, seeds {', '.join(str(seed) for seed in args.seeds)}")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(run_start, seed, top, folder, plusargs, work, args.timeout): seed
                   for seed in args.seeds}
        for future in concurrent.futures.as_completed(futures):
            seed = futures[future]
            try:
                results[seed] = future.result()
            except Exception as error:
                results[seed] = (CANNOT_RUN, f"the check itself failed: {error!r}", 0.0)

    for seed in args.seeds:
        verdict, message, seconds = results[seed]
        print(f"seed {seed}: {labels[verdict]} {seconds:.1f} s: {message}")

    failed = [seed for seed in args.seeds if results[seed][0] != PASS]
    worst = max(verdict for verdict, _, _ in results.values())
    summary = f"{len(args.seeds) - len(failed)} of {len(args.seeds)} starts passed"
    if failed:
        summary += f", seeds {', '.join(str(seed) for seed in failed)} did not"
    print(f"reset-starts: {labels[worst]}, {summary} ({args.run}, {time.time() - started:.0f} s)")
    return worst


if __name__ == "__main__":
    sys.exit(main())
