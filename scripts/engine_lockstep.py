#!/usr/bin/env python3
# ----------------------------------------------------------------------
# engine_lockstep.py
# Gated engine against its ungated RTL, register by register
# ----------------------------------------------------------------------

"""Run the locked bench with the gated engine and an ungated reference in lockstep.

The reference is a copy of the same RTL in which every module name takes
the prefix ref_ and DPD_ENGINE_GATE is renamed, so that the one build that
defines it for the design under test leaves the reference without the
gate. tb/tb_engine_lockstep.sv holds both beside the locked bench and
compares the engine's registers at every rising edge.
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import port_compare  # noqa: E402
from port_compare import CannotRun, read_design, run_names, sources, tree_copy  # noqa: E402

REPO = port_compare.REPO
TEMPLATE = "ENGINE_LOCKSTEP_SIM"
BENCH = REPO / "tb" / "tb_engine_lockstep.sv"
TOP = "tb_engine_lockstep"
GATE_DEFINE = "DPD_ENGINE_GATE"
REFERENCE_DEFINE = "DPD_ENGINE_GATE_NOT_IN_REFERENCE"
PREFIX = "ref_"
DEFAULT_DESIGN = "designs/dpd_estimator_1000.json"

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
FAULT_LINE = re.compile(r"^(ERROR|BENCH FAIL|%Error|LOCKSTEP FAIL|LOCKSTEP MISMATCH)|[Aa]ssertion failed|[Ee]rror:")
GROUP_LINE = re.compile(r"^LOCKSTEP GROUP (.+?)\s+((?:(?:held|flags|data|edges) \d+\s*)+)$")
MISMATCH_LINE = re.compile(r"^LOCKSTEP MISMATCH .*")


# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

def simulator_command():
    """Command template with {files}, {top} and {seed}, from the environment or tools/sim.mk."""
    command = os.environ.get(TEMPLATE)
    if not command:
        include = REPO / "tools" / "sim.mk"
        if include.exists():
            for line in include.read_text().splitlines():
                match = re.match(rf"^\s*{TEMPLATE}\s*[:?]?=\s*(.*?)\s*$", line)
                if match:
                    command = match.group(1)
    if not command:
        raise CannotRun(f"no simulator command: set {TEMPLATE} (tools/sim.mk)")
    for field in ("{files}", "{top}", "{seed}"):
        if field not in command:
            raise CannotRun(f"{TEMPLATE} lacks {field}: {command}")
    return command


# ----------------------------------------------------------------------
# Reference copy
# ----------------------------------------------------------------------

def reference_copy(design_copy, folder):
    """The copy's RTL with ref_ module names and the gate's define renamed; returns the files in order."""
    design = read_design(design_copy)
    if GATE_DEFINE not in design.get("defines", {}):
        raise CannotRun(f"the design description does not define {GATE_DEFINE}, so there is no gate to compare")
    texts = {}
    for name in design["files"]:
        texts[name] = (Path(design_copy) / name).read_text()
    modules = sorted({module for text in texts.values() for module in MODULE.findall(text)}, key=len, reverse=True)
    if not modules:
        raise CannotRun("no module in the design's RTL")
    rename = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")

    shutil.rmtree(folder, ignore_errors=True)
    written = []
    for name, text in texts.items():
        # Packages hold no module, stay shared and must not depend on the gate.
        if not MODULE.search(text):
            if re.search(rf"\b{GATE_DEFINE}\b", text):
                raise CannotRun(f"{name} holds no module but reads {GATE_DEFINE}")
            continue
        renamed = rename.sub(lambda match: PREFIX + match.group(1), text)
        renamed = re.sub(rf"\b{GATE_DEFINE}\b", REFERENCE_DEFINE, renamed)
        target = Path(folder) / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(renamed)
        written.append(target)
    if not (Path(folder) / "rtl").exists() or f"module {PREFIX}{design['top']}" not in \
            "".join(path.read_text() for path in written):
        raise CannotRun(f"the reference copy lacks {PREFIX}{design['top']}")
    return written


def listing(work, patch, design_name):
    """Sources of the design under test, the reference and the benches, as one option file."""
    tree_copy(work / "tree", patch, design_name)
    design = read_design(work / "tree")
    reference = reference_copy(work / "tree", work / "reference")
    files, includes, defines = sources(work / "tree")
    bench = design["bench"]
    bench_files = [REPO / name for name in bench["files"]] + [BENCH]
    missing = [str(path) for path in bench_files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing bench files: {', '.join(missing)}")
    rtl_count = len(design["files"])
    words = defines + [f"+incdir+{path}" for path in includes + [REPO / name for name in bench.get("inc", [])]]
    words += [str(path) for path in files[:rtl_count] + reference + files[rtl_count:] + bench_files]
    option_file = work / "lockstep.f"
    option_file.write_text("".join(f"{word}\n" for word in words))
    return option_file, design


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def simulate(run, option_file, seed, period, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "run.log"
    words = shlex.split(simulator_command())
    command = [word.replace("{files}", str(option_file)).replace("{top}", TOP).replace("{seed}", str(seed))
               for word in words]
    command += run.plusargs + [f"+period_ns={period}"]
    started = time.time()
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(command) + "\n")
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
            raise CannotRun(f"{run.name} passed its time-out of {timeout:.0f} s (log {log})")
        handle.write(f"# exit status {code}\n")
    return log, time.time() - started


def verdict(log):
    """(passed, mismatch line or None, group lines, problems) of one run log."""
    lines = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines()]
    statuses = [line for line in lines if line.startswith("# exit status ")]
    if len(statuses) != 1:
        return False, None, [], [f"{len(statuses)} exit status lines in {log}"]
    output = [line.strip() for line in lines[1:] if line.strip() and not line.startswith("# ")]
    problems = []
    if statuses[0] != "# exit status 0":
        problems.append(statuses[0][2:])
    mismatch = next((line for line in output if MISMATCH_LINE.match(line)), None)
    groups = [line for line in output if line.startswith("LOCKSTEP GROUP ")]
    unparsed = [line for line in groups if not GROUP_LINE.match(line)]
    if unparsed:
        problems.append(f"unparsed count line: {unparsed[0]}")
    empty = [f"{match.group(1)} {kind}" for match in map(GROUP_LINE.match, groups) if match
             for kind in re.findall(r"\b(held|flags|data|edges) 0\b", match.group(2))]
    if not groups:
        problems.append("no comparison counts: the run stopped before its end")
    elif empty:
        problems.append(f"groups without a comparison: {', '.join(empty)}")
    closing = [line for line in output if re.match(r"^LOCKSTEP (PASS|FAIL)", line)]
    if len(closing) != 1 or not closing[0].startswith("LOCKSTEP PASS"):
        problems.append(closing[0] if closing else "no LOCKSTEP result line")
    if "BENCH PASS" not in output:
        problems.append("the locked bench did not print BENCH PASS")
    faults = [line for line in output if FAULT_LINE.search(line)]
    if faults and not mismatch and faults[0] not in problems:
        problems.append(faults[0])
    return not problems and mismatch is None, mismatch, groups, problems


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=DEFAULT_DESIGN,
                        help=f"design description, from the repository's root (default {DEFAULT_DESIGN})")
    parser.add_argument("--runs", nargs="+", default=["all"],
                        help="'all' for the bench runs of the design description, or plusargs such as '+test=config'")
    parser.add_argument("--patch", help="patch applied to the copy of the RTL (-p1)")
    parser.add_argument("--expect", choices=["pass", "mismatch"], default="pass",
                        help="mismatch: pass only if every run stops on a differing register")
    parser.add_argument("--work", default=str(REPO / "build" / "checks" / "engine_lockstep"), help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's random stalls")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side (default 4)")
    parser.add_argument("--timeout", type=float, default=1800.0, help="time-out of each simulation in s")
    return parser.parse_args()


def main():
    args = arguments()
    work = Path(args.work).resolve()
    label = "engine-lockstep" + ("-fault" if args.expect == "mismatch" else "")
    started = time.time()
    try:
        work.mkdir(parents=True, exist_ok=True)
        shutil.rmtree(work / "runs", ignore_errors=True)
        option_file, design = listing(work, args.patch, args.design)
        entries = design["bench"]["plusargs"] if args.runs == ["all"] else args.runs
        if args.runs == ["all"]:
            # queue_full starts no pass, so the engine's data registers are
            # never valid in it and its data groups would stay empty
            entries = [entry for entry in entries if "+test=queue_full" not in entry.split()]
            print(f"{label}: queue_full left out, since it starts no pass through the engine")
        if not entries:
            raise CannotRun("no bench run")
        runs = run_names(entries)
        period = design["clocks"][0]["period_ns"]
        simulator_command()
    except CannotRun as error:
        print(f"{label}: FAIL, cannot run: {error}")
        return 1
    except (OSError, KeyError, IndexError, TypeError) as error:
        print(f"{label}: FAIL, cannot run: {type(error).__name__} {error}")
        return 1

    what = f"{args.design}" + (f" with {args.patch}" if args.patch else "")
    print(f"{label}: {what}, seed {args.seed}, {len(runs)} runs, {args.jobs} side by side, work {work}", flush=True)
    results, failures = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(simulate, run, option_file, args.seed, period, work / "runs" / run.name,
                               args.timeout): run.name for run in runs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                results[name] = future.result()
            except CannotRun as error:
                failures[name] = str(error)
            except Exception as error:
                failures[name] = f"the check itself failed: {error!r}"

    passed = 0
    for run in runs:
        if run.name in failures:
            print(f"{label}: {run.name}: FAIL, cannot run: {failures[run.name]}")
            continue
        log, seconds = results[run.name]
        ok, mismatch, groups, problems = verdict(log)
        if args.expect == "mismatch":
            if mismatch:
                passed += 1
                print(f"{label}: {run.name}: stops as expected, {seconds:.0f} s: {mismatch}")
            else:
                print(f"{label}: {run.name}: FAIL, no register differs, {seconds:.0f} s "
                      f"({'; '.join(problems) or 'the lockstep passed'}, log {log})")
            continue
        compared = next((line.split()[2] for line in Path(log).read_text(errors="replace").splitlines()
                         if line.startswith("LOCKSTEP EDGES ")), "no")
        if ok:
            passed += 1
            print(f"{label}: {run.name}: PASS, {compared} edges compared, {seconds:.0f} s")
        else:
            reasons = ([mismatch] if mismatch else []) + problems
            print(f"{label}: {run.name}: FAIL, {seconds:.0f} s: {'; '.join(reasons)} (log {log})")
        for line in groups:
            print(f"{label}:   {line[len('LOCKSTEP GROUP '):]}")

    seconds = time.time() - started
    result = "PASS" if passed == len(runs) else "FAIL"
    print(f"{label}: {result}, {passed} of {len(runs)} runs as expected, {seconds:.0f} s")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
