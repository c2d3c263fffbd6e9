#!/usr/bin/env python3
# ----------------------------------------------------------------------
# m7_coupling.py
# Timing with wires on the reserved M7 tracks
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time
import traceback

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PASS       = 0
MISS       = 1
CANNOT_RUN = 2

AGGRESSOR = "m7_aggressor_"


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------

PLATFORM = "$FLOW_HOME/platforms/asap7"
MACROS   = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"]

def default_lefs(macros):
    return ([f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
            + [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
            + [f"{PLATFORM}/lef/{macro}.lef" for macro in macros])


def default_libraries(corner, macros):
    cells = [f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_*.lib*"
             for vt in ("R", "L", "SL") for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")]
    return cells + [f"{PLATFORM}/lib/NLDM/{macro}.lib" for macro in macros]


def resolve(patterns, what):
    """Every pattern must match at least one file."""
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.expandvars(pattern)))
        matches = [path for path in matches if "ccs" not in os.path.basename(path)]
        if not matches:
            raise CannotRun(f"no {what} matches {pattern}")
        paths.extend(matches)
    return paths


# ----------------------------------------------------------------------
# OpenROAD sessions
# ----------------------------------------------------------------------

def run_openroad(args, variables, folder, log_name, threads):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ)
    environment.update(variables)
    environment["M7C_OUT"] = folder
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", args.script]
    log = os.path.join(folder, f"{log_name}.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=folder, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{log_name} passed its time-out of {args.timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"cannot start {args.openroad}: {error}")
    with open(log) as handle:
        output = handle.read()
    errors = [line for line in output.splitlines() if re.match(r"^(\[ERROR|Error|M7C_ERROR)", line)]
    if result.returncode != 0 or errors:
        raise CannotRun(f"{log_name} ended with code {result.returncode}: "
                        f"{errors[0] if errors else 'no error line'} (log {log})")
    return output, log


def extract(args):
    variables = {
        "M7C_STEP":      "extract",
        "M7C_LEFS":      " ".join(args.lefs),
        "M7C_DEF":       args.def_file,
        "M7C_LAYER":     args.layer,
        "M7C_PITCH_UM":  str(args.pitch),
        "M7C_OFFSET_UM": str(args.offset),
        "M7C_RCX_RULES": args.rcx_rules,
    }
    output, log = run_openroad(args, variables, args.work, "extract", args.threads)
    if "M7C_DONE" not in output:
        raise CannotRun(f"extraction did not finish (log {log})")
    tracks = re.search(r"^M7C_TRACKS (\d+) of (\d+)", output, re.M)
    overlaps = re.search(r"^M7C_OVERLAPS (\d+)", output, re.M)
    if not tracks or not overlaps:
        raise CannotRun(f"no track count in {log}")
    examples = re.findall(r"^M7C_OVERLAP (.*)$", output, re.M)
    return int(tracks.group(1)), int(tracks.group(2)), int(overlaps.group(1)), examples


# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

def scale_coupling(source, late_path, early_path, late_factor, early_factor):
    """Ground each coupling to an aggressor at a factor of its value.

    The aggressor nets themselves are left out, since the layout that is
    timed does not hold them. Returns the aggressor count, the coupling
    of each victim net to the aggressors in fF, and the net names.
    """
    names = {}
    aggressors = set()
    coupled = {}
    femtofarads = None

    def is_aggressor(net):
        return net in aggressors or net.startswith(AGGRESSOR)

    def write_net(lines, late, early):
        net = lines[0].split()[1]
        if is_aggressor(net):
            return
        totals = [0.0, 0.0]
        bodies = [[], []]
        section = None
        for line in lines[1:]:
            fields = line.split()
            if line.startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                first, second = fields[1], fields[2]
                own = first if is_aggressor(node_net(second)) else second if is_aggressor(node_net(first)) else None
                if own is not None:
                    value = float(fields[3])
                    coupled[net] = coupled.get(net, 0.0) + value * femtofarads
                    for side, factor in enumerate((late_factor, early_factor)):
                        bodies[side].append(f"{fields[0]} {own} {value * factor:.6g}\n")
                        totals[side] += value * factor
                    continue
                totals[0] += float(fields[3])
                totals[1] += float(fields[3])
            elif section == "*CAP" and len(fields) == 3:
                totals[0] += float(fields[2])
                totals[1] += float(fields[2])
            bodies[0].append(line)
            bodies[1].append(line)
        for handle, total, body in ((late, totals[0], bodies[0]), (early, totals[1], bodies[1])):
            handle.write(f"*D_NET {net} {total:.6g}\n")
            handle.writelines(body)

    with open(source) as handle, open(late_path, "w") as late, open(early_path, "w") as early:
        held = None
        for line in handle:
            if held is not None:
                held.append(line)
                if line.startswith("*END"):
                    write_net(held, late, early)
                    held = None
                continue
            if line.startswith("*D_NET"):
                if femtofarads is None:
                    raise CannotRun(f"{source} has no *C_UNIT")
                held = [line]
                continue
            fields = line.split()
            if line.startswith("*C_UNIT") and len(fields) == 3:
                femtofarads = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
                if fields[1].startswith(AGGRESSOR):
                    aggressors.add(fields[0])
            late.write(line)
            early.write(line)
        if held is not None:
            raise CannotRun(f"{source} ends inside a net")
    return len(aggressors) or len({net for net in names.values() if net.startswith(AGGRESSOR)}), coupled, names


def node_net(node):
    """Net part of a SPEF node name (*12:3 gives *12)."""
    return node.split(":", 1)[0]


# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

def time_case(args, mode, sdc, corner, libraries, late, early, label):
    folder = os.path.join(args.work, f"{label}_{mode}_{corner}")
    variables = {
        "M7C_STEP":       "time",
        "M7C_LEFS":       " ".join(args.lefs),
        "M7C_LIBS":       " ".join(libraries),
        "M7C_DEF":        args.def_file,
        "M7C_SDC":        sdc,
        "M7C_SPEF_LATE":  late,
        "M7C_SPEF_EARLY": early,
    }
    output, log = run_openroad(args, variables, folder, "time", 1)
    results = {}
    for check, slack, total, count in re.findall(r"^M7C_RESULT (\w+) (\S+) (\S+) (\d+)", output, re.M):
        results[check] = (float(slack), float(total), int(count))
    if set(results) != {"setup", "hold"}:
        raise CannotRun(f"no slack in {log}")
    return (label, mode, corner), results, folder


def worst_endpoints(folder, check, count=3):
    path = os.path.join(folder, f"{check}_violations.rpt")
    rows = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^(\S+) .*\s(-?\d+\.?\d*) \(VIOLATED\)", line)
                if match:
                    rows.append((float(match.group(2)), match.group(1)))
    return [f"{name} {slack:.1f} ps" for slack, name in sorted(rows)[:count]]


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Time a routed layout with aggressor wires on the reserved M7 tracks.")
    parser.add_argument("def_file", metavar="DEF", help="routed layout")
    parser.add_argument("--offset", type=float, default=os.environ.get("RESERVED_M7_OFFSET"),
                        help="x of one reserved track in um (default: $RESERVED_M7_OFFSET)")
    parser.add_argument("--pitch", type=float, default=os.environ.get("RESERVED_M7_PITCH", 0.192),
                        help="distance of reserved tracks in um (default: $RESERVED_M7_PITCH or 0.192)")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE",
                        default=[f"func={REPO}/constraints/dpd_estimator_func.sdc",
                                 f"shift={REPO}/constraints/dpd_estimator_shift.sdc"])
    parser.add_argument("--macros", nargs="+", default=MACROS, help="SRAM masters of the layout")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--slow-lib", nargs="+")
    parser.add_argument("--fast-lib", nargs="+")
    parser.add_argument("--rcx-rules", default=f"{PLATFORM}/rcx_patterns.rules")
    parser.add_argument("--late-factor", type=float, default=2.0)
    parser.add_argument("--early-factor", type=float, default=0.0)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(REPO, "flow", "m7_coupling.tcl"))
    parser.add_argument("--work", default=os.path.join(REPO, "build", "checks", "m7_coupling"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    args = parser.parse_args()
    args.lef = args.lef or default_lefs(args.macros)
    args.slow_lib = args.slow_lib or default_libraries("SS", args.macros)
    args.fast_lib = args.fast_lib or default_libraries("FF", args.macros)
    return args


def check(args):
    started = time.time()
    if args.offset is None:
        raise CannotRun("no reserved track offset: give --offset or set RESERVED_M7_OFFSET")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    args.def_file = os.path.abspath(args.def_file)
    if not os.path.exists(args.def_file):
        raise CannotRun(f"no layout {args.def_file}")
    args.script = os.path.abspath(args.script)
    args.lefs = resolve(args.lef, "LEF")
    libraries = {"slow": resolve(args.slow_lib, "Liberty"), "fast": resolve(args.fast_lib, "Liberty")}
    args.rcx_rules = resolve([args.rcx_rules], "extraction rules")[0]
    modes = []
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not path or not os.path.exists(path):
            raise CannotRun(f"no constraints for {entry}")
        modes.append((mode, os.path.abspath(path)))

    # Extraction, without and with the aggressors
    reserved, total, overlaps, examples = extract(args)
    baseline = os.path.join(args.work, "baseline.spef")
    coupled = os.path.join(args.work, "coupled.spef")
    late = os.path.join(args.work, "coupled_late.spef")
    early = os.path.join(args.work, "coupled_early.spef")
    aggressor_count, victims, names = scale_coupling(coupled, late, early, args.late_factor, args.early_factor)
    if aggressor_count != reserved:
        raise CannotRun(f"{aggressor_count} aggressor nets in {coupled}, expected {reserved}")
    print(f"reserved tracks  {reserved} of {total} {args.layer} tracks, block wires on them at {overlaps} places")
    print(f"coupled nets     {len(victims)}, {sum(victims.values()):.1f} fF to the aggressors in all")
    for net, value in sorted(victims.items(), key=lambda item: -item[1])[:5]:
        print(f"                 {names.get(net, net)} {value:.2f} fF")

    # Timing of every mode and corner, before and after
    cases = []
    for mode, sdc in modes:
        for corner in ("slow", "fast"):
            cases.append((mode, sdc, corner, libraries[corner], baseline, baseline, "baseline"))
            cases.append((mode, sdc, corner, libraries[corner], late, early, "coupled"))
    results = {}
    folders = {}
    workers = max(1, min(args.threads, len(cases)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(time_case, args, *case) for case in cases]
        for future in futures:
            key, result, folder = future.result()
            results[key] = result
            folders[key] = folder

    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'baseline ps':>12s} {'coupled ps':>12s} "
          f"{'change ps':>10s} {'failing':>8s}")
    faults = []
    for mode, _ in modes:
        for corner in ("slow", "fast"):
            for check_name in ("setup", "hold"):
                before = results[("baseline", mode, corner)][check_name][0]
                after, _, failing = results[("coupled", mode, corner)][check_name]
                print(f"{mode:6s} {corner:6s} {check_name:6s} {before:12.1f} {after:12.1f} "
                      f"{after - before:10.1f} {failing:8d}")
                if after < 0:
                    worst = worst_endpoints(folders[("coupled", mode, corner)], check_name)
                    faults.append(f"{check_name} in {mode} at {corner}: {after:.1f} ps at {failing} endpoints"
                                  + (f" ({'; '.join(worst)})" if worst else ""))
    if overlaps:
        faults.append(f"block wires lie on reserved tracks at {overlaps} places, such as {'; '.join(examples[:3])}")
    for fault in faults:
        print(f"fault: {fault}")

    elapsed = time.time() - started
    if faults:
        print(f"m7_coupling: FAIL {len(faults)} negative slacks or blocked tracks with aggressors on "
              f"{reserved} reserved tracks ({elapsed:.0f} s)")
        return MISS
    print(f"m7_coupling: PASS setup and hold met in {len(modes)} modes at both corners with aggressors on "
          f"{reserved} reserved tracks ({elapsed:.0f} s)")
    return PASS


def main():
    args = arguments()
    try:
        return check(args)
    except CannotRun as error:
        print(f"m7_coupling: CANNOT RUN {error}")
        return CANNOT_RUN
    except Exception:
        traceback.print_exc()
        print("m7_coupling: CANNOT RUN the check crashed")
        return CANNOT_RUN


if __name__ == "__main__":
    sys.exit(main())
