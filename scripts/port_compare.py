#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_compare.py
# Functional ports of the RTL against release 1.2
# with the readout's boundary rule
# ----------------------------------------------------------------------

"""Compare every functional port of the tree's RTL with a reference release, edge by edge.

Each bench run is simulated twice with the same seed: on the RTL of the
reference commit, with --reference-patch applied, and on a copy of the
tree's RTL, as a design description
of the tree lists it (design.json, or a derivative's with --design). A
probe bound into the top records the ports at every rising edge, and the
two records must be equal from the first edge to the last.
"""

import argparse
import bisect
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PROBE = REPO / "tests" / "ports" / "port_probe.sv"
TEMPLATE = "PORT_COMPARE_SIM"
DEFAULT_REFERENCE = "6a1507d"
DEFAULT_REFERENCE_PATCH = "tests/ports/readout_boundary.patch"
DEFAULT_DESIGN = "design.json"

# Functional ports in the probe's order. The scan ports are left out,
# since the layout holds or inserts them.
PORTS = ["clk", "rst_n", "s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready",
         "m_axis_tdata", "m_axis_tdest", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
OUTPUTS = {"s_axis_tready", "m_axis_tdata", "m_axis_tdest", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"}

KIT_CELL = re.compile(r"\b(\w+_ASAP7_\w+)(?:\s+|\s*#\s*\([^;]*?\)\s*)\w+\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
KIT_NAME = re.compile(r"\w+_ASAP7_\w+")
FAULT_LINE = re.compile(r"^(ERROR|BENCH FAIL|%Error)|[Aa]ssertion failed")


class CannotRun(Exception):
    pass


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


def read_design(root, name=DEFAULT_DESIGN):
    path = Path(root) / name
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if not isinstance(design.get("macros"), list) or not isinstance(design.get("defines", {}), dict):
        raise CannotRun(f"{path} lacks a list of macros, or its defines are not a table")
    return design


# ----------------------------------------------------------------------
# RTL copies
# ----------------------------------------------------------------------

def git(*words):
    return subprocess.run(["git", "-C", str(REPO)] + list(words), stdout=subprocess.PIPE,
                          stderr=subprocess.PIPE)


def apply_patch(folder, patch, side):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(folder), "-i", str((REPO / patch).resolve())],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise CannotRun(f"{patch} does not apply to the copy of the {side}: {result.stdout.strip()}")


def reference_copy(commit, folder, patch):
    """rtl/, design.json and models/ of the reference commit, unpacked into folder and patched."""
    if git("cat-file", "-e", f"{commit}^{{commit}}").returncode != 0:
        shallow = git("rev-parse", "--is-shallow-repository").stdout.decode().strip() == "true"
        reason = "this clone is shallow and lacks it" if shallow else "no such commit in this clone"
        raise CannotRun(f"reference commit {commit} is missing: {reason}; fetch it, or give --reference")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    archive = subprocess.Popen(["git", "-C", str(REPO), "archive", "--format=tar", commit,
                                "rtl", "design.json", "models"],
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", str(folder)], stdin=archive.stdout,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    archive.stdout.close()
    error = archive.stderr.read().decode().strip()
    if archive.wait() != 0 or unpack.returncode != 0:
        detail = error or unpack.stdout.decode().strip()
        raise CannotRun(f"cannot unpack rtl, design.json and models of {commit}: {detail}")
    if patch:
        apply_patch(folder, patch, "reference")


def tree_copy(folder, patch, design_name):
    """The tree's listed RTL, include folders and models, with the description as design.json, in folder."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    design = read_design(REPO, design_name)
    names = list(design.get("files", []))
    names += [str(path.relative_to(REPO)) for path in sorted((REPO / "models").glob("*.v"))]
    for name in names:
        source = REPO / name
        if not source.is_file():
            raise CannotRun(f"the tree lacks {name}, which {design_name} lists")
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, folder / name)
    shutil.copy2(REPO / design_name, folder / DEFAULT_DESIGN)
    for name in design.get("inc", []):
        shutil.copytree(REPO / name, folder / name, dirs_exist_ok=True)

    if patch:
        apply_patch(folder, patch, "tree")


def model_files(root, design):
    """Models of the listed macros and of the kit cells in models/; another macro's model is left out."""
    folder = Path(root) / "models"
    macros = [folder / f"{name}.v" for name in design["macros"]]
    missing = [str(path) for path in macros if not path.is_file()]
    if missing:
        raise CannotRun(f"no model of a listed macro: {', '.join(missing)}")
    cells = []
    for path in sorted(folder.glob("*.v")):
        names = MODULE.findall(path.read_text(errors="replace"))
        if path not in macros and names and all(KIT_NAME.fullmatch(name) for name in names):
            cells.append(path)
    return macros + cells


def sources(root):
    """RTL files, include folders, models and defines of one copy, with every kit cell modelled."""
    design = read_design(root)
    files = [Path(root) / name for name in design.get("files", [])]
    if not files:
        raise CannotRun(f"{root}/design.json lists no RTL files")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing RTL files: {', '.join(missing)}")
    models = model_files(root, design)

    defined = set()
    for path in models:
        defined.update(MODULE.findall(path.read_text(errors="replace")))
    unmodelled = []
    for path in files:
        text = path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for cell in sorted(set(KIT_CELL.findall(text))):
            if cell not in defined:
                unmodelled.append(f"{cell} ({path.relative_to(root)})")
    if unmodelled:
        raise CannotRun(f"kit cells without a model in {root}/models: {', '.join(unmodelled)}")
    includes = [Path(root) / name for name in design.get("inc", [])]
    defines = [f"+define+{name}" if value is None or value is True else f"+define+{name}={value}"
               for name, value in design.get("defines", {}).items()]
    return files + models, includes, defines


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Run:
    def __init__(self, plusargs, name):
        self.plusargs = plusargs
        self.name = name


def run_names(entries):
    runs, seen = [], {}
    for entry in entries:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        base = re.sub(r"\W+", "_", tests[0] if tests else entry).strip("_") or "run"
        seen[base] = seen.get(base, 0) + 1
        runs.append(Run(words, base if seen[base] == 1 else f"{base}_{seen[base]}"))
    return runs


def simulate(side, run, listing, bench_top, seed, period, folder, timeout):
    """One bench run; returns the log and the probe's record."""
    folder.mkdir(parents=True, exist_ok=True)
    record = folder / "ports.txt"
    log = folder / "run.log"
    record.unlink(missing_ok=True)
    words = shlex.split(simulator_command())
    command = [word.replace("{files}", str(listing)).replace("{top}", bench_top).replace("{seed}", str(seed))
               for word in words]
    command += run.plusargs + [f"+port_record={record}", f"+period_ns={period}"]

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
            raise CannotRun(f"{side} simulation of {run.name} passed its time-out of {timeout} s (log {log})")
        handle.write(f"# exit status {code}\n")
    return log, record


def bench_verdict(log):
    """Problems of a run log: exit status, BENCH PASS as the last line, no fault line."""
    lines = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines()]
    problems = []
    statuses = [line for line in lines if line.startswith("# exit status ")]
    if len(statuses) != 1:
        return [f"{len(statuses)} exit status lines in {log}"]
    if statuses[0] != "# exit status 0":
        problems.append(statuses[0][2:])
    output = [line for line in lines[1:-1] if line.strip()]
    faults = [line.strip() for line in output if FAULT_LINE.search(line.strip())]
    if faults:
        problems.append(faults[0])
    if not output or output[-1].strip() != "BENCH PASS":
        problems.append("the last line is not BENCH PASS")
    return problems


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

class Record:
    """Changes of each port as (edge, value), the first edge's time and the edge count."""

    def __init__(self, path):
        self.path = path
        self.changes = {port: [] for port in PORTS}
        self.first_ns = None
        self.edges = None
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise CannotRun(f"no record {path}: {error}")
        if not lines or lines[0].split() != ["ports"] + PORTS:
            raise CannotRun(f"{path} does not begin with the port list of the probe")
        last_edge = 0
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if self.edges is not None:
                raise CannotRun(f"{path}:{number}: a line after the end line")
            if len(words) == 2 and words[0] == "first" and re.fullmatch(r"\d+(\.\d*)?", words[1]):
                self.first_ns = float(words[1])
            elif len(words) == 2 and words[0] == "end" and words[1].isdigit():
                self.edges = int(words[1])
            elif len(words) == 3 and words[0].isdigit() and words[1] in self.changes:
                edge = int(words[0])
                if edge < last_edge or edge < 1:
                    raise CannotRun(f"{path}:{number}: edge {edge} out of order")
                last_edge = edge
                self.changes[words[1]].append((edge, words[2].lower()))
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {line.strip()}")
        if self.edges is None:
            raise CannotRun(f"{path} has no end line: the run stopped before its end")
        if self.first_ns is None:
            raise CannotRun(f"{path} has no time of the first edge")
        if last_edge > self.edges:
            raise CannotRun(f"{path}: a change at edge {last_edge}, beyond the {self.edges} edges")
        for port, changes in self.changes.items():
            if self.edges and (not changes or changes[0][0] != 1):
                raise CannotRun(f"{path}: no value of {port} at edge 1")

    def value(self, port, edge):
        changes = self.changes[port]
        index = bisect.bisect_right(changes, (edge, "\uffff")) - 1
        return changes[index][1] if index >= 0 else "none"


def first_difference(reference, tree, edges):
    """Earliest edge up to `edges` at which some port differs, and the ports that differ there."""
    found = []
    for port in PORTS:
        ours = [change for change in reference.changes[port] if change[0] <= edges]
        theirs = [change for change in tree.changes[port] if change[0] <= edges]
        index = next((position for position, (one, other) in enumerate(zip(ours, theirs)) if one != other),
                     min(len(ours), len(theirs)))
        if index == len(ours) == len(theirs):
            continue
        candidates = [changes[index][0] for changes in (ours, theirs) if index < len(changes)]
        found.append((min(candidates), port))
    if not found:
        return None, []
    edge = min(edge for edge, _ in found)
    return edge, [port for candidate, port in found if candidate == edge]


def edge_time(record, edge, period):
    return record.first_ns + (edge - 1) * period


# ----------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------

def events(record):
    """Edges of the transfers on both ports, for power windows.

    The record of edge n holds the inputs that edge n samples and the
    outputs that it drives, so a transfer at edge n pairs the valid or
    ready input of record n with the output of record n - 1.
    """
    found = {"configuration": [], "capture_end": [], "coefficient": [], "response": []}
    starts = sorted({edge for changes in record.changes.values() for edge, _ in changes})
    bounds = starts[1:] + [record.edges + 1]
    position = {port: 0 for port in PORTS}
    state = {port: "none" for port in PORTS}

    def transfers(before):
        if state["s_axis_tvalid"] == "1" and before["s_axis_tready"] == "1":
            if state["s_axis_tuser"] == "1":
                yield "configuration"
            elif state["s_axis_tlast"] == "1":
                yield "capture_end"
        if before["m_axis_tvalid"] == "1" and state["m_axis_tready"] == "1":
            yield "response" if before["m_axis_tuser"] == "1" else "coefficient"

    # Ports hold from one change to the next, so past its first edge a span
    # repeats the same transfers at every edge.
    for start, bound in zip(starts, bounds):
        before = dict(state)
        for port in PORTS:
            changes = record.changes[port]
            while position[port] < len(changes) and changes[position[port]][0] <= start:
                state[port] = changes[position[port]][1]
                position[port] += 1
        for kind in transfers(before):
            found[kind].append(start)
        for kind in transfers(state):
            found[kind].extend(range(start + 1, bound))
    return found


def print_events(name, record, period):
    found = events(record)
    print(f"  events of {name} (rising edges from time 0, edge 1 at {record.first_ns:.3f} ns, "
          f"period {period} ns)")
    rows = [("first capture set ends", found["capture_end"][:1]),
            ("last capture set ends", found["capture_end"][-1:]),
            ("last configuration beat", found["configuration"][-1:]),
            ("first coefficient beat", found["coefficient"][:1]),
            ("last coefficient beat", found["coefficient"][-1:]),
            ("last response", found["response"][-1:]),
            ("last edge", [record.edges])]
    for label, chosen in rows:
        if chosen:
            print(f"    {label:26s} edge {chosen[0]:>10,}   {edge_time(record, chosen[0], period):>14,.3f} ns")
        else:
            print(f"    {label:26s} none")
    print(f"    {'transfers':26s} {len(found['configuration'])} configuration, {len(found['capture_end'])} "
          f"capture ends, {len(found['coefficient'])} coefficient beats, {len(found['response'])} responses")


# ----------------------------------------------------------------------
# Verdict of one run
# ----------------------------------------------------------------------

def judge(run, results, period, expect):
    lines, passed = [], True
    records = {}
    for side, (log, record) in results.items():
        problems = bench_verdict(log)
        if problems and not (expect and side == "tree"):
            lines.append(f"{run.name}: {side} run: {'; '.join(problems)} (log {log})")
            passed = False
        elif problems:
            lines.append(f"{run.name}: {side} run: {'; '.join(problems)} (expected of a faulty copy)")
        try:
            records[side] = Record(record)
        except CannotRun as error:
            lines.append(f"{run.name}: {side} record: {error}")
    if len(records) != 2:
        return lines, False, records

    reference, tree = records["reference"], records["tree"]
    edges = min(reference.edges, tree.edges)
    edge, ports = first_difference(reference, tree, edges)
    if edge is not None:
        lines.append(f"{run.name}: first difference at rising edge {edge:,} counted from time 0 "
                     f"({edge_time(tree, edge, period):,.3f} ns)")
        for port in ports:
            kind = "output after the edge" if port in OUTPUTS else "input at the edge"
            lines.append(f"{run.name}:   {port:14s} reference {reference.value(port, edge)}, "
                         f"tree {tree.value(port, edge)} ({kind})")
        if expect:
            if expect in ports:
                lines.append(f"{run.name}: the difference is in {expect}, as the patch intends")
            else:
                lines.append(f"{run.name}: the first difference is not in {expect}")
                passed = False
        else:
            passed = False
    elif expect:
        lines.append(f"{run.name}: no difference in {edges:,} edges, while the patch must make one in {expect}")
        passed = False
    if reference.edges != tree.edges and not expect:
        lines.append(f"{run.name}: {reference.edges:,} edges in the reference run, {tree.edges:,} in the tree's")
        passed = False
    if edges < 1:
        lines.append(f"{run.name}: no edge compared")
        passed = False
    if passed and not expect:
        lines.append(f"{run.name}: equal at all {edges:,} edges")
    return lines, passed, records


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=DEFAULT_DESIGN,
                        help=f"design description of the tree, from the repository's root (default {DEFAULT_DESIGN})")
    parser.add_argument("--runs", nargs="+", default=["all"],
                        help="'all' for the bench runs of the design description, or plusargs such as '+test=idle'")
    parser.add_argument("--reference", default=DEFAULT_REFERENCE, help=f"reference commit (default {DEFAULT_REFERENCE})")
    parser.add_argument("--reference-patch", default=DEFAULT_REFERENCE_PATCH,
                        help=f"patch applied to the reference's RTL (-p1), '' for none (default {DEFAULT_REFERENCE_PATCH})")
    parser.add_argument("--work", default=str(REPO / "build" / "checks" / "port_compare"), help="work folder")
    parser.add_argument("--patch", help="patch applied to the copy of the tree's RTL (-p1)")
    parser.add_argument("--expect-difference", metavar="PORT", choices=PORTS,
                        help="pass only if the first difference of every run is in PORT")
    parser.add_argument("--events", action="store_true", help="print the transfer times of each run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's random stalls, both sides")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side (default 4)")
    parser.add_argument("--timeout", type=float, default=600.0, help="time-out of each simulation in s")
    arguments = parser.parse_args()
    if arguments.expect_difference and not arguments.patch:
        parser.error("--expect-difference needs --patch")
    return arguments


def prepare(args, work):
    design = read_design(REPO, args.design)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    entries = bench["plusargs"] if args.runs == ["all"] else args.runs
    if not entries:
        raise CannotRun("no bench run to compare")
    runs = run_names(entries)

    reference_copy(args.reference, work / "reference", args.reference_patch)
    tree_copy(work / "tree", args.patch, args.design)
    bench_files = [REPO / name for name in bench["files"]] + [PROBE]
    missing = [str(path) for path in bench_files if not path.is_file()]
    if missing:
        raise CannotRun(f"missing bench files: {', '.join(missing)}")
    bench_includes = [REPO / name for name in bench.get("inc", [])]

    listings = {}
    for side in ("reference", "tree"):
        files, includes, defines = sources(work / side)
        listing = work / f"{side}.f"
        words = defines + [f"+incdir+{path}" for path in includes + bench_includes]
        words += [str(path) for path in files + bench_files]
        listing.write_text("".join(f"{word}\n" for word in words))
        listings[side] = listing
    return runs, listings, bench["top"], period


def main():
    args = arguments()
    work = Path(args.work).resolve()
    label = "port-compare-fault" if args.expect_difference else "port-compare"
    started = time.time()
    try:
        work.mkdir(parents=True, exist_ok=True)
        shutil.rmtree(work / "runs", ignore_errors=True)
        runs, listings, bench_top, period = prepare(args, work)
        simulator_command()
    except CannotRun as error:
        print(f"{label}: FAIL, cannot run: {error}")
        return 1
    except (OSError, KeyError, IndexError, TypeError) as error:
        print(f"{label}: FAIL, cannot run: {type(error).__name__} {error}")
        return 1

    tree_label = f"tree ({args.design})" + (f" with {args.patch}" if args.patch else "")
    reference_label = args.reference + (f" with {args.reference_patch}" if args.reference_patch else "")
    print(f"{label}: reference {reference_label}, {tree_label}, seed {args.seed}, {len(runs)} runs, "
          f"work {work}")
    jobs = [(run, side) for run in runs for side in listings]
    results, failures = {}, {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {pool.submit(simulate, side, run, listings[side], bench_top, args.seed, period,
                               work / "runs" / run.name / side, args.timeout): (run.name, side)
                   for run, side in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, side = futures[future]
            try:
                results.setdefault(name, {})[side] = future.result()
            except CannotRun as error:
                failures.setdefault(name, []).append(str(error))
            except Exception as error:
                failures.setdefault(name, []).append(f"the check itself failed: {error!r}")

    passed, total_edges = 0, 0
    for run in runs:
        if run.name in failures:
            for text in failures[run.name]:
                print(f"{label}: {run.name}: cannot run: {text}")
            continue
        try:
            lines, ok, records = judge(run, results[run.name], period, args.expect_difference)
        except (CannotRun, OSError) as error:
            print(f"{label}: {run.name}: cannot run: {error}")
            continue
        for line in lines:
            print(f"{label}: {line}")
        if args.events and "tree" in records:
            print_events(run.name, records["tree"], period)
        if ok:
            passed += 1
            total_edges += min(record.edges for record in records.values())

    seconds = time.time() - started
    if passed == len(runs):
        what = f"differ in {args.expect_difference} as expected" if args.expect_difference else "equal"
        print(f"{label}: PASS, {passed} of {len(runs)} runs {what}, {total_edges:,} edges, {seconds:.0f} s")
        return 0
    print(f"{label}: FAIL, {passed} of {len(runs)} runs passed, {seconds:.0f} s")
    return 1


if __name__ == "__main__":
    sys.exit(main())
