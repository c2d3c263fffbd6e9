#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_clock.py
# Clock tree slew, skew and insertion delay
# ----------------------------------------------------------------------
"""Measure the clock tree of the final layout in one openroad session for
each mode and corner: the slew at every pin of the tree (port, buffers,
gates and the clock pins of registers and SRAMs), the insertion delay and
skew at the registers, and the SRAM clock pins against the registers.

A figure over its target fails, and so does a session that cannot run,
prints no figures or reads a functional period other than the design
description's. The exit code is 1 on any failure.
"""

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
import tempfile

# ----------------------------------------------------------------------
# Targets (ps)
# ----------------------------------------------------------------------

# Skew and SRAM offset are shares of the functional period that the
# sessions read, which must be the period of the design description.
CLOCK_PIN_SLEW_MAX = 60.0                # register and SRAM clock pins
SLEW_CORNERS       = ("SS", "TT")        # corners that the pin slew is judged at
SKEW_SHARE         = 0.05                # spread of register latencies
SRAM_OFFSET_SHARE  = 0.05                # SRAM clock pin from the register mean
INSERTION_MAX      = 400.0               # mean register latency
PERIOD_TOLERANCE   = 0.5                 # constraints against the description

REPO    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"SS": ("SS", "slow"), "TT": ("TT", "typical"), "FF": ("FF", "fast")}
MODES   = {"func": os.path.join(REPO, "constraints", "dpd_estimator_func.sdc"),
           "shift": os.path.join(REPO, "constraints", "dpd_estimator_shift.sdc")}

SESSION = r"""
foreach lef $::env(CLOCK_LEFS) { read_lef $lef }
foreach lib $::env(CLOCK_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set port   [$block findBTerm clk]
set start  [$port getNet]
puts "PERIOD [get_property [get_clocks clk] period]"
puts "PIN clk [get_property [get_ports clk] slew_max]"

# Walk the tree from the port, through buffers, inverters and gates
set pending [list $start]
set seen    {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set name   "[$inst getName]/[[$iterm getMTerm] getName]"
    set master [$inst getMaster]
    set pin    [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set slew [get_property $pin slew_max]
    if {[$iterm isOutputSignal]} {
      puts "PIN $name $slew"
      continue
    }
    if {[$master getType] eq "BLOCK"} {
      puts "SRAM $name $slew [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      puts "REG $name $slew [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    } else {
      puts "PIN $name $slew"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

# Every register and SRAM of the block, reached by the walk or not.
# Spare flops are counted apart by name: their clock pins are tied low by
# design, so they add no clock load and need not be on the tree.
set registers 0
set srams 0
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr srams
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr registers
    }
  }
}
puts "COUNT $registers $srams $spares"
puts "DONE"
"""


def read_design(name):
    """Functional period (ps) and SRAM macros of a design description."""
    with open(os.path.join(REPO, name)) as handle:
        design = json.load(handle)
    return 1000.0 * design["clocks"][0]["period_ns"], list(design["macros"])


def platform_files(flow_home, srams):
    platform = os.path.join(flow_home, "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
    return platform, lefs


def corner_libs(platform, corner, srams):
    # Cell libraries first, so that their picosecond unit holds
    libs = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {vt} {corner} library")
            libs.append(found[0])
    libs += [os.path.join(platform, "lib", "NLDM", f"{sram}.lib") for sram in srams]
    missing = [path for path in libs if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"no library {missing[0]}")
    return libs


def sdc_clock_slew_limit(paths):
    """The clock-path slew limit of the constraints, if they set one."""
    for path in paths:
        with open(path) as text:
            for line in text:
                if re.search(r"set_max_transition\b.*-clock_path", line.split("#")[0]):
                    number = re.search(r"\s(\d+(\.\d+)?)\s", " " + line.split("#")[0] + " ")
                    if number:
                        return float(number.group(1))
    return None


def shown(path):
    """A path as it reads from the repository's root, where it lies there."""
    relative = os.path.relpath(os.path.abspath(path), REPO)
    return path if relative.startswith("..") else relative


def run_session(executable, env, script):
    result = subprocess.run([executable, "-exit", "-no_init", script], env=env,
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout + result.stderr


def session_period(output):
    """The clock period (ps) printed by a session, or None."""
    for line in output.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PERIOD":
            try:
                return float(words[1])
            except ValueError:
                return None
    return None


def judge(mode, corner, output, sdc_limit, period_ps):
    skew_max = SKEW_SHARE * period_ps
    sram_offset_max = SRAM_OFFSET_SHARE * period_ps
    figures = {"PIN": [], "REG": [], "SRAM": []}
    period = session_period(output)
    counts = None
    done = False
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "COUNT":
            if len(words) != 4:
                return [f"{mode} {corner}: unread line: {line.strip()}"], None
            counts = tuple(int(value) for value in words[1:4])
        elif words[0] == "DONE":
            done = True
        elif words[0] in figures and len(words) >= 3:
            try:
                figures[words[0]].append((words[1], *[float(v) for v in words[2:]]))
            except ValueError:
                return [f"{mode} {corner}: unread line: {line.strip()}"], None
    problems = []
    if not done or period is None or counts is None:
        return [f"{mode} {corner}: the session ended early"], None
    if not figures["REG"]:
        return [f"{mode} {corner}: no register clock pin found on the tree"], None

    pins = figures["PIN"] + [(name, slew) for name, slew, *_ in figures["REG"] + figures["SRAM"]]
    sinks = [(name, slew) for name, slew, *_ in figures["REG"] + figures["SRAM"]]
    worst_name, worst_slew = max(pins, key=lambda item: item[1])
    sink_name, sink_slew = max(sinks, key=lambda item: item[1])
    if corner in SLEW_CORNERS:
        over = [(name, slew) for name, slew in sinks if slew > CLOCK_PIN_SLEW_MAX]
        if over:
            problems.append(f"{mode} {corner}: {len(over)} register or SRAM clock pins over"
                            f" {CLOCK_PIN_SLEW_MAX:.0f} ps slew at {corner},"
                            f" worst {sink_name} {sink_slew:.1f} ps")
    if sdc_limit is not None:
        over = [(name, slew) for name, slew in pins if slew > sdc_limit]
        if over:
            problems.append(f"{mode} {corner}: {len(over)} clock tree pins over the constraints'"
                            f" {sdc_limit:.0f} ps, worst {worst_name} {worst_slew:.1f} ps")

    # Every register and SRAM clock pin must be on the tree and have an
    # arrival, in every mode. A spare flop found on the tree is measured
    # like any register.
    spares_on_tree = sum(1 for name, *_ in figures["REG"] if name.startswith("spare_"))
    registers_on_tree = len(figures["REG"]) - spares_on_tree
    skipped = counts[2] - spares_on_tree
    if (registers_on_tree, len(figures["SRAM"])) != counts[:2]:
        problems.append(f"{mode} {corner}: {registers_on_tree} register and {len(figures['SRAM'])}"
                        f" SRAM clock pins on the tree, of {counts[0]} and {counts[1]} in the block")
    unclocked = [item for item in figures["REG"] + figures["SRAM"] if not math.isfinite(item[2])]
    if unclocked:
        problems.append(f"{mode} {corner}: {len(unclocked)} clock pins without an arrival,"
                        f" such as {unclocked[0][0]}")
    figures["REG"] = [item for item in figures["REG"] if math.isfinite(item[2])]
    figures["SRAM"] = [item for item in figures["SRAM"] if math.isfinite(item[2])]
    if not figures["REG"]:
        return problems + [f"{mode} {corner}: no register has a clock arrival"], None

    late = [item[2] for item in figures["REG"]]
    mean = sum(late) / len(late)
    skew = max(late) - min(late)
    if skew > skew_max:
        problems.append(f"{mode} {corner}: register skew {skew:.1f} ps over {skew_max:.1f}")
    if mean > INSERTION_MAX:
        problems.append(f"{mode} {corner}: insertion delay {mean:.1f} ps over {INSERTION_MAX:.0f}")
    sram_offsets = [(name, late_sram - mean) for name, _, late_sram, _ in figures["SRAM"]]
    for name, offset in sram_offsets:
        if abs(offset) > sram_offset_max:
            problems.append(f"{mode} {corner}: {name} clocked {offset:+.1f} ps from the register mean")
    spread = max((abs(offset) for _, offset in sram_offsets), default=0.0)
    summary = (f"{mode:<5} {corner}  {len(pins):>6} pins, slew at most {worst_slew:6.1f} ps"
               f" ({sink_slew:.1f} at a clock pin);"
               f" {len(late)} registers at {min(late):6.1f} to {max(late):6.1f} ps,"
               f" mean {mean:6.1f}, skew {skew:5.1f}; SRAMs within {spread:5.1f} ps of the mean;"
               f" {skipped} spare flops skipped")
    if spares_on_tree:
        summary += f", {spares_on_tree} on the tree measured"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the final layout")
    parser.add_argument("--sdc", nargs="+", metavar="MODE=FILE", default=[],
                        help="constraints of a mode, func or shift, in place of the default file")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES),
                        help="modes to measure")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS),
                        help="corners to measure")
    parser.add_argument("--openroad", default="openroad", help="program for the sessions")
    parser.add_argument("--logs", default=None, help="folder for the session logs")
    parser.add_argument("--design", default="design.json",
                        help="design description with the period and SRAM macros, from the repository's root")
    args = parser.parse_args()

    try:
        design_period, srams = read_design(args.design)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"check_clock.py: FAIL cannot read {args.design}: {error}")
        return 1
    sdcs = dict(MODES)
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if mode not in MODES or not path:
            print(f"check_clock.py: FAIL constraints given as {entry}, expected func=FILE or shift=FILE")
            return 1
        sdcs[mode] = path
    modes = [mode for mode in MODES if mode in args.modes]
    corners = [corner for corner in CORNERS if corner in args.corners]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform, lefs = platform_files(flow_home, srams)
    for path in [args.def_path, args.spef] + lefs + [sdcs[mode] for mode in modes]:
        if not os.path.exists(path):
            print(f"check_clock.py: FAIL missing {path}")
            return 1
    sdc_limit = sdc_clock_slew_limit(sdcs[mode] for mode in modes)

    # Functional mode runs first: the skew and SRAM limits of every mode
    # are shares of the period that its session reads.
    failed = False
    functional = {}
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "clock.tcl")
        with open(script, "w") as out:
            out.write(SESSION)
        for mode in modes:
            for corner in corners:
                library_corner = CORNERS[corner][0]
                try:
                    libs = corner_libs(platform, library_corner, srams)
                except FileNotFoundError as error:
                    print(f"check_clock.py: FAIL {error}")
                    return 1
                env = dict(os.environ, CLOCK_LEFS=" ".join(lefs), CLOCK_LIBS=" ".join(libs),
                           CLOCK_DEF=args.def_path, CLOCK_SPEF=args.spef, CLOCK_SDC=sdcs[mode])
                try:
                    code, output = run_session(args.openroad, env, script)
                except (OSError, subprocess.TimeoutExpired) as error:
                    print(f"FAIL {mode} {corner}: the session did not run: {error}")
                    failed = True
                    continue
                if args.logs:
                    os.makedirs(args.logs, exist_ok=True)
                    with open(os.path.join(args.logs, f"clock_{mode}_{corner}.log"), "w") as log:
                        log.write(output)
                if code != 0:
                    print(f"FAIL {mode} {corner}: the session exited with {code}")
                    failed = True
                    continue

                # Period
                period = session_period(output)
                if period is None:
                    print(f"FAIL {mode} {corner}: the session printed no clock period")
                    failed = True
                    continue
                if mode == "func":
                    functional[corner] = period
                    if abs(period - design_period) > PERIOD_TOLERANCE:
                        print(f"FAIL {mode} {corner}: period {period:.1f} ps in {shown(sdcs[mode])}"
                              f" differs from {design_period:.1f} ps in {shown(os.path.join(REPO, args.design))}")
                        failed = True
                    else:
                        print(f"PASS {mode:<5} {corner}  period {period:.1f} ps in {shown(sdcs[mode])}")
                limit_period = functional.get(corner, next(iter(functional.values()), design_period))

                problems, summary = judge(mode, corner, output, sdc_limit, limit_period)
                if summary:
                    print(f"{'FAIL' if problems else 'PASS'} {summary}")
                for problem in problems:
                    print(f"FAIL {problem}")
                failed = failed or bool(problems)

    # Targets and verdict
    limit_period = next(iter(functional.values()), design_period)
    source = "read in functional mode" if functional else "of the design description"
    limit_text = f"{CLOCK_PIN_SLEW_MAX:.0f} ps at clock pins at {' and '.join(SLEW_CORNERS)}, " + \
        (f"{sdc_limit:.0f} ps at every tree pin and corner" if sdc_limit else
         "no limit on inner tree pins (the constraints set no clock-path limit)")
    print(f"check_clock.py: targets: slew {limit_text}, skew {SKEW_SHARE * limit_period:.1f} ps,"
          f" SRAMs {SRAM_OFFSET_SHARE * limit_period:.1f} ps ({SKEW_SHARE:.0%} of the"
          f" {limit_period:.1f} ps period {source}), insertion {INSERTION_MAX:.0f} ps")
    if (modes, corners) != (list(MODES), list(CORNERS)):
        print(f"check_clock.py: measured {' and '.join(modes)} mode at {', '.join(corners)} only")
    print(f"check_clock.py: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
