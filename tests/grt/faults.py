#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Global-route overflow check on corrupted copies
# ----------------------------------------------------------------------

"""Run the global-route overflow check on a clean copy of a stage's report
and log, which must pass, and on corrupted copies, each of which must fail
with its own message.

The clean copy is made from the given files: every congestion report that
the log names is emptied, and the log's overflow summaries and congestion
table are set to zero.
"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "grt_overflow_check.py"
TIMEOUT = 120        # s for one check

# The router's own messages, as the check reads them
sys.path.insert(0, str(ROOT / "tools"))
import router_log  # noqa: E402

SUMMARY       = router_log.SUMMARY
NO_MARKERS    = router_log.NO_MARKERS
WROTE         = router_log.WROTE
REPORT_OPTION = re.compile(r"-congestion_report_file\s+(\S+)")
TABLE_TITLE   = re.compile(r"Final congestion report:")
TABLE_ROW     = re.compile(r"^(\s*\w+\s+\d+\s+\d+\s+[\d.]+%\s+)\d+\s*/\s*\d+\s*/\s*\d+\s*$")


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------

def summary(edges, tracks):
    return f"{edges} gcell edges exceed the adjusted capacity by {tracks} tracks"


def no_markers(count):
    return f"This global route stored no congestion markers. The {count} markers in category " \
           f"\"Global route\" are from an earlier global route; its report holds those old markers."


def clean_log(lines):
    """The log with the congestion table at zero and every route that writes a
    report given an overflow summary of zero right after its command, in place
    of the summaries, the no-marker warnings and the report notes that it had."""
    if not any(TABLE_TITLE.search(line) for line in lines):
        raise CannotBuild("the log has no congestion table")
    if not any(REPORT_OPTION.search(line) for line in lines):
        raise CannotBuild("no global route in the log writes a congestion report")
    cleaned, in_table = [], False
    for line in lines:
        if TABLE_TITLE.search(line):
            in_table = True
        elif in_table and line.strip().startswith("Total"):
            in_table = False
        if in_table or line.strip().startswith("Total"):
            line = TABLE_ROW.sub(lambda match: match.group(1) + "0 /  0 /  0", line)
        if SUMMARY.search(line) or NO_MARKERS.search(line) or WROTE.match(line):
            continue
        cleaned.append(line)
        if line.startswith("global_route") and REPORT_OPTION.search(line):
            cleaned.append(summary(0, 0))
    return cleaned


def last_summary_index(lines):
    indices = [index for index, line in enumerate(lines) if SUMMARY.search(line)]
    return indices[-1]


def first_edge(report):
    """The first four-line entry of the real report, the fault to add, or an
    entry of the same form where the layout's report holds none."""
    lines = report.read_text().splitlines() if report.is_file() else []
    if len(lines) >= 4:
        return lines[:4]
    return ["violation type: Horizontal congestion",
            "\tsrcs: net:fault_net",
            "\tcomment: capacity:6 usage:7 congestion:1",
            "\tbbox = (10.0000, 10.0000) - (10.5700, 10.5700) on Layer -"]


def write_case(directory, log_lines, reports, final_name, final_lines):
    directory.mkdir(parents=True, exist_ok=True)
    for name in reports:
        (directory / name).write_text("")
    (directory / final_name).write_text("".join(line + "\n" for line in final_lines))
    log = directory / "5_1_grt.log"
    log.write_text("".join(line + "\n" for line in log_lines))
    return directory / final_name, log


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def build_cases(report, log):
    log_lines = log.read_text().splitlines()
    reports = sorted({os.path.basename(match.group(1)) for line in log_lines
                      for match in [REPORT_OPTION.search(line)] if match})
    if report.name not in reports:
        raise CannotBuild(f"the log writes no report named {report.name}")
    clean = clean_log(log_lines)
    edge = first_edge(report)

    # Log that accounts for one added edge in the last route
    one_edge = list(clean)
    index = last_summary_index(one_edge)
    one_edge[index] = SUMMARY.sub(summary(1, 1), one_edge[index])

    # Log whose last route says that it stored no markers, while its report
    # holds an edge that no earlier report of the stage holds
    stale = list(clean)
    stale[index] = no_markers(1)

    # Log without its congestion table
    title = next(index for index, line in enumerate(clean) if TABLE_TITLE.search(line))
    total = next(index for index in range(title, len(clean)) if clean[index].strip().startswith("Total"))
    no_table = clean[:title] + clean[total + 1:]

    # Edge cut after its capacity line, and an edge with a changed keyword
    garbled = [edge[0], edge[1], edge[2].replace("capacity:", "capacity="), edge[3]]

    return [
        ("clean",           0, None,                          clean,    []),
        ("overflow",        1, "edges over their adjusted",   one_edge, edge),
        ("log disagrees",   1, "the log 0 edges by 0 tracks", clean,    edge),
        ("truncated",       1, "report ends inside an edge",  one_edge, edge[:3]),
        ("unparseable",     1, "cannot parse",                one_edge, garbled),
        ("no table",        1, "no final congestion table",   no_table, []),
        ("earlier report",  1, "stage's last global route",   clean,    []),
        ("stale report",    1, "equals no earlier report",    stale,    edge),
        ("missing report",  1, "no such report",              one_edge, edge),
    ], reports


def run_check(report, log):
    try:
        result = subprocess.run([sys.executable, str(CHECK), "--report", str(report), "--log", str(log)],
                                capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, type=pathlib.Path,
                        help="congestion report of the stage's last global route")
    parser.add_argument("--log", required=True, type=pathlib.Path, help="log of the global route stage")
    parser.add_argument("--work", required=True, type=pathlib.Path, help="folder for the copies")
    arguments = parser.parse_args()

    try:
        cases, reports = build_cases(arguments.report, arguments.log)
    except (CannotBuild, OSError, StopIteration) as error:
        print(f"FAIL: cannot build the cases: {error}")
        return 1

    if arguments.work.exists():
        shutil.rmtree(arguments.work)
    failures = 0
    for name, want_code, want_text, log_lines, final_lines in cases:
        directory = arguments.work / name.replace(" ", "_")
        report, log = write_case(directory, log_lines, reports, arguments.report.name, final_lines)

        # The first route's report must be refused as the final one
        if name == "earlier report":
            report = directory / next(other for other in reports if other != arguments.report.name)
        if name == "missing report":
            # The log's last route gives overflow, so its report must exist
            report.unlink()
        code, output = run_check(report, log)
        (directory / "check.out").write_text(output)
        verdict = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        good = code == want_code and (want_text is None or want_text in output) and "could not run" not in output
        failures += not good
        expected = "pass" if want_code == 0 else f"fail with '{want_text}'"
        print(f"{'ok' if good else 'WRONG':<6}  {name:<14}  expected {expected:<45}  got {code}: {verdict}")

    if failures:
        print(f"FAIL: {failures} of {len(cases)} cases went wrong")
        return 1
    print(f"PASS: {len(cases)} of {len(cases)} cases as required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
