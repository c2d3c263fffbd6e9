#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence_registers.py
# Register count of a paired equivalence run
# ----------------------------------------------------------------------
"""Hold a paired eqcheck run to every register of its golden design.

eqcheck passes a paired job whose candidate holds registers that nothing
reads and that have no partner, and names them only in its report's
register counts. Every golden register must therefore be paired, and every
candidate register without a partner must be a clock gate that the run
read as an enable.

With --ladder, the register fates of two gatesyn runs (ladder.txt of their
stages) are compared as well: the same registers must be kept, and the
candidate may remove exactly the registers named by --unread beyond those
that the golden run removes.
"""

import argparse
import json
import sys


def report_faults(path):
    """Faults of one report, and a summary line."""
    with open(path) as handle:
        report = json.load(handle)
    faults = []
    if report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
        faults.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}")
    if "register by register" not in report.get("claim", ""):
        faults.append("the claim is not register by register")

    registers = report.get("registers")
    stores = report.get("counted", {}).get("stores")
    opened = report.get("opened_count")
    if registers is None or stores is None or opened is None:
        return faults + ["no register counts in the report"], ""

    paired = registers["paired"]
    unpaired = registers["unpaired"]
    if paired != stores[0]:
        faults.append(f"{paired} of the golden's {stores[0]} registers are paired")
    if unpaired[0] != 0:
        faults.append(f"{unpaired[0]} golden registers have no partner")
    if unpaired[1] != opened[1]:
        faults.append(f"{unpaired[1] - opened[1]} candidate registers have no partner and are no clock gate")
    for key in ("clones", "renamed_count", "turned_count"):
        if registers.get(key):
            faults.append(f"{key} {registers[key]}")

    summary = (f"{paired} registers and RTL clock gates paired by name, "
               f"{opened[1]} clock gates of the candidate read as enables")
    return faults, summary


def ladder(path):
    """Kept and removed register bits of one run."""
    kept, removed = set(), set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or len(fields) < 6 or fields[0] in ("stage", "array"):
                continue
            (kept if fields[1] == "kept" else removed).add(fields[0])
    return kept, removed


def ladder_faults(golden_path, candidate_path, unread):
    """Faults of the register fates, and a summary line."""
    golden_kept, golden_removed = ladder(golden_path)
    candidate_kept, candidate_removed = ladder(candidate_path)
    faults = []
    if golden_kept != candidate_kept:
        only = sorted(golden_kept ^ candidate_kept)
        faults.append(f"the kept registers differ, such as {', '.join(only[:4])}")
    extra = candidate_removed - golden_removed
    if extra != set(unread):
        faults.append(f"the candidate alone removes {', '.join(sorted(extra)) or 'nothing'}, "
                      f"not {', '.join(sorted(unread)) or 'nothing'}")
    if golden_removed - candidate_removed:
        faults.append(f"the golden alone removes {', '.join(sorted(golden_removed - candidate_removed)[:4])}")
    summary = (f"{len(candidate_kept)} registers kept in both runs, "
               f"removed as unread in the candidate alone: {', '.join(sorted(extra)) or 'none'}")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report_json of the run")
    parser.add_argument("--ladder", nargs=2, metavar=("GOLDEN", "CANDIDATE"),
                        help="ladder.txt of the golden's and the candidate's synthesis")
    parser.add_argument("--unread", nargs="*", default=[], help="registers that the candidate alone may remove")
    arguments = parser.parse_args()

    try:
        faults, summary = report_faults(arguments.report)
        lines = [summary]
        if arguments.ladder:
            more, ladder_summary = ladder_faults(*arguments.ladder, arguments.unread)
            faults += more
            lines.append(ladder_summary)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"equivalence_registers: FAIL, {error}")
        return 1

    for fault in faults:
        print(f"equivalence_registers: FAIL, {fault}")
    if faults:
        return 1
    for line in lines:
        print(f"equivalence_registers: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
