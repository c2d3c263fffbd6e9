#!/usr/bin/env python3
# ----------------------------------------------------------------------
# grt_overflow_check.py
# Global-route edges over their adjusted capacity
# ----------------------------------------------------------------------

"""Hold the global route stage's final congestion report to zero edges over
their adjusted capacity, and cross-check it with the stage's log.

The report lists each overflowed gcell edge in four lines (violation type,
sources, capacity and usage, box and layer). A layer of "-" is the edge of
the two-dimensional grid. Its capacity and usage are summed over the routing
layers of that direction after the layer adjustments, while its congestion
is the sum of each layer's tracks over that layer's adjusted capacity, so an
edge can be over on one layer with free tracks in the sum. An empty report
passes only when the log's summary of the same route gives no overflow.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# The router's own messages are named in tools/
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools"))
import router_log  # noqa: E402

DEFAULT_ADJUSTMENTS = "M2-M6=0.25,M6=0.05"

# ----------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES   = re.compile(r"^\tsrcs:(?: net:\S+)*$")
COMMENT   = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$")
BOX       = re.compile(r"^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$")

# ----------------------------------------------------------------------
# Log lines
# ----------------------------------------------------------------------

ROUTE_COMMAND = re.compile(r"^global_route(?:\s|$)")
REPORT_OPTION = re.compile(r"-congestion_report_file\s+(\S+)")
SUMMARY       = router_log.SUMMARY
ADJUSTMENTS   = router_log.ADJUSTMENTS
NO_MARKERS    = router_log.NO_MARKERS
WROTE         = router_log.WROTE
ADJUSTMENT    = re.compile(r"^(\w+) (\d+(?:\.\d+)?)%$")
TABLE_TITLE   = re.compile(r"Final congestion report:")
TABLE_ROW     = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
RESOURCE_ROW  = re.compile(r"^(\w+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%$")


class CheckFailed(Exception):
    pass


def parse_adjustments(text):
    """Per-layer fractions from 'M2-M6=0.25,M6=0.05'; later items override."""
    layers = {}
    for item in filter(None, (part.strip() for part in text.split(","))):
        match = re.match(r"^M(\d+)(?:-M(\d+))?=(\d*\.?\d+)$", item)
        if not match:
            raise CheckFailed(f"adjustment '{item}' is not of the form M2-M6=0.25")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for number in range(first, last + 1):
            layers[f"M{number}"] = float(match.group(3))
    if not layers:
        raise CheckFailed("no layer adjustment given")
    return layers


# ----------------------------------------------------------------------
# Congestion report
# ----------------------------------------------------------------------

def read_report(path):
    """Overflowed edges of a congestion report; any other line fails."""
    if not os.path.isfile(path):
        raise CheckFailed(f"{path}: no such report")
    with open(path) as handle:
        lines = handle.read().splitlines()

    edges = []
    patterns = (VIOLATION, SOURCES, COMMENT, BOX)
    for start in range(0, len(lines), 4):
        block = lines[start:start + 4]
        fields = []
        for offset, pattern in enumerate(patterns):
            if offset >= len(block):
                raise CheckFailed(f"{path}:{start + offset + 1}: report ends inside an edge")
            match = pattern.match(block[offset])
            if not match:
                raise CheckFailed(f"{path}:{start + offset + 1}: cannot parse '{block[offset][:80]}'")
            fields.append(match)

        capacity, usage, congestion = (int(value) for value in fields[2].groups())
        if congestion < usage - capacity or congestion <= 0:
            raise CheckFailed(f"{path}:{start + 3}: capacity {capacity}, usage {usage} and congestion "
                              f"{congestion} do not agree")
        x1, y1, x2, y2 = (float(value) for value in fields[3].groups()[:4])
        edges.append({"direction": fields[0].group(1), "layer": fields[3].group(5),
                      "capacity": capacity, "usage": usage, "over": congestion,
                      "box": (x1, y1, x2, y2), "line": start + 1})
    return edges


# ----------------------------------------------------------------------
# Stage log
# ----------------------------------------------------------------------

def read_log(path):
    if not os.path.isfile(path):
        raise CheckFailed(f"{path}: no such log")
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Calls of the router, each with the lines up to the next call
    calls = []
    for index, line in enumerate(lines):
        if ROUTE_COMMAND.match(line):
            option = REPORT_OPTION.search(line)
            calls.append({"command": line.strip(), "line": index + 1,
                          "report": os.path.basename(option.group(1)) if option else None,
                          "incremental_start": "-start_incremental" in line,
                          "incremental_end": "-end_incremental" in line})
    if not calls:
        raise CheckFailed(f"{path}: no global route in the log")
    for number, call in enumerate(calls):
        end = calls[number + 1]["line"] - 1 if number + 1 < len(calls) else len(lines)
        call["lines"] = lines[call["line"]:end]
        summaries = [SUMMARY.search(line) for line in call["lines"]]
        summaries = [match for match in summaries if match]
        call["summary"] = (int(summaries[0].group(1)), int(summaries[0].group(2))) if summaries else None
        # A route with no edge over stores no markers; its report then
        # repeats those of an earlier route, which the router says
        stale = [NO_MARKERS.search(line) for line in call["lines"]]
        stale = [match for match in stale if match]
        call["stale"] = int(stale[0].group(1)) if stale else None
        if stale and summaries:
            raise CheckFailed(f"{path}: the route at line {call['line'] + 1} both gives an overflow summary "
                              f"and stores no markers")
        if stale:
            call["summary"] = (0, 0)
        written = [WROTE.match(line) for line in call["lines"]]
        call["wrote"] = {os.path.basename(match.group(1)) for match in written if match}

    adjustments = None
    for line in lines:
        match = ADJUSTMENTS.search(line)
        if match:
            adjustments = {}
            for item in filter(None, (part.strip() for part in match.group(1).split(","))):
                found = ADJUSTMENT.match(item)
                if not found:
                    raise CheckFailed(f"{path}: cannot parse layer adjustment '{item}'")
                adjustments[found.group(1)] = float(found.group(2)) / 100.0

    resources = {}
    for line in lines:
        match = RESOURCE_ROW.match(line.strip())
        if match:
            resources[match.group(1)] = float(match.group(5)) / 100.0

    return {"calls": calls, "adjustments": adjustments, "resources": resources}


def read_table(call, path):
    """Per-layer and total overflow of the congestion table after a full route."""
    lines = call["lines"]
    title = next((index for index, line in enumerate(lines) if TABLE_TITLE.search(line)), None)
    if title is None:
        raise CheckFailed(f"{path}: no final congestion table after '{call['command'][:60]}'")

    layers, total = {}, None
    for line in lines[title + 1:]:
        text = line.strip()
        if not text or text.startswith("Layer") or set(text) == {"-"}:
            if total is not None:
                break
            continue
        match = TABLE_ROW.match(text)
        if not match:
            raise CheckFailed(f"{path}: cannot parse congestion table row '{text[:80]}'")
        row = {"resource": int(match.group(2)), "demand": int(match.group(3)),
               "horizontal": int(match.group(5)), "vertical": int(match.group(6)),
               "overflow": int(match.group(7))}
        if match.group(1) == "Total":
            total = row
            break
        layers[match.group(1)] = row
    if total is None or not layers:
        raise CheckFailed(f"{path}: congestion table has no layers or no Total row")
    if sum(row["overflow"] for row in layers.values()) != total["overflow"]:
        raise CheckFailed(f"{path}: congestion table's layers do not add up to its Total")
    return layers, total


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_adjustments(log, expected, log_path, problems):
    if log["adjustments"] is None:
        problems.append(f"{log_path}: the router's layer adjustments are not in the log")
    else:
        for layer in sorted(set(expected) | set(log["adjustments"])):
            want, got = expected.get(layer, 0.0), log["adjustments"].get(layer, 0.0)
            if abs(want - got) > 1e-6:
                problems.append(f"layer {layer} adjusted by {got:.2f} in the log, {want:.2f} expected")

    # The derated resources include blockages, so they may only exceed the adjustment
    if not log["resources"]:
        problems.append(f"{log_path}: no routing resources table in the log")
    for layer, fraction in sorted(expected.items()):
        reduction = log["resources"].get(layer)
        if reduction is None:
            problems.append(f"{log_path}: layer {layer} missing from the routing resources table")
        elif reduction + 0.005 < fraction:
            problems.append(f"layer {layer} derated by {reduction:.2%}, less than its adjustment {fraction:.0%}")


def route_edges(call, path, problems):
    """Edges of a route's report. The router writes one only for a route that
    stored markers, so an absent report stands for none when the route gave no
    overflow summary and the log names no such file."""
    if os.path.isfile(path):
        return read_report(path)
    name = os.path.basename(path)
    if call["summary"] is None and call["stale"] is None and name not in call["wrote"]:
        call["summary"] = (0, 0)
        call["absent"] = True
        return []
    raise CheckFailed(f"{path}: no such report, while the log gives its route "
                      f"{'an overflow summary' if call['summary'] else 'the file'}")


def total_tracks(edges):
    return sum(edge["over"] for edge in edges)


def agree(edges, summary, name, problems):
    """The report's tracks must equal the log's; a 2-D entry may hold several layer edges."""
    if summary is None:
        problems.append(f"the log gives no overflow summary for the route that wrote {name}")
        return
    edge_count, tracks = summary
    if total_tracks(edges) != tracks or len(edges) > edge_count or (edge_count and not edges):
        problems.append(f"{name} holds {len(edges)} edges over by {total_tracks(edges)} tracks, "
                        f"the log {edge_count} edges by {tracks} tracks")


def describe(edges):
    groups = defaultdict(list)
    for edge in edges:
        groups[(edge["direction"], edge["layer"])].append(edge)
    lines = []
    for (direction, layer), members in sorted(groups.items()):
        worst = max(edge["over"] for edge in members)
        name = "all layers" if layer == "-" else layer
        lines.append(f"  {direction:<10}  {name:<10}  {len(members):>4} edges  {total_tracks(members):>4} tracks  "
                     f"worst +{worst}")
    return lines


def run(arguments):
    expected = parse_adjustments(arguments.adjustments)
    problems = []

    # Final route of the stage
    log = read_log(arguments.log)
    routes = [call for call in log["calls"] if not call["incremental_start"]]
    last = routes[-1]
    report_name = os.path.basename(arguments.report)
    if last["report"] != report_name:
        raise CheckFailed(f"the stage's last global route (log line {last['line']}) writes "
                          f"{last['report'] or 'no report'}, not {report_name}")

    edges = route_edges(last, arguments.report, problems)
    stale_note = None
    if last["stale"] is not None:
        # The report must then equal that of an earlier route of the stage,
        # and hold as many markers as the router says
        folder = os.path.dirname(os.path.abspath(arguments.report))
        earlier = [call["report"] for call in log["calls"] if call["line"] < last["line"] and call["report"]
                   and call["report"] != report_name and call["stale"] is None]
        same = [name for name in earlier if os.path.isfile(os.path.join(folder, name))
                and read_report(os.path.join(folder, name)) == edges]
        if len(edges) != last["stale"] or not same:
            problems.append(f"{report_name} holds {len(edges)} edges, which the router calls {last['stale']} "
                            f"markers of an earlier route, and equals no earlier report of the stage")
        stale_note = f"{report_name} repeats the {len(edges)} markers of {same[-1] if same else '?'}; " \
                     f"the last route stored none"
        edges = []
    agree(edges, last["summary"], report_name, problems)

    # Full route's table against the report it wrote
    full = [call for call in routes if not call["incremental_end"]]
    if not full:
        raise CheckFailed(f"{arguments.log}: no full global route in the log")
    layers, total = read_table(full[-1], arguments.log)
    if full[-1]["report"] is None:
        raise CheckFailed(f"{arguments.log}: the full global route writes no congestion report")
    first_path = os.path.join(os.path.dirname(os.path.abspath(arguments.report)), full[-1]["report"])
    first_edges = route_edges(full[-1], first_path, problems)
    if total_tracks(first_edges) != total["overflow"]:
        problems.append(f"{full[-1]['report']} holds {total_tracks(first_edges)} tracks of overflow, "
                        f"the log's table {total['overflow']}")
    agree(first_edges, full[-1]["summary"], full[-1]["report"], problems)

    check_adjustments(log, expected, arguments.log, problems)

    # Results
    adjusted = ", ".join(f"{layer} {fraction:.2f}" for layer, fraction in sorted(expected.items()))
    print(f"adjustments     {adjusted}")
    by_layer = "".join(f"{name} {row['overflow']}, " for name, row in layers.items() if row["overflow"])
    print(f"full route      {full[-1]['report']}: {len(first_edges)} edges, {total_tracks(first_edges)} tracks "
          f"(log table: {by_layer}total {total['overflow']})")
    print(f"final route     {report_name}: {len(edges)} edges over their adjusted capacity, "
          f"{total_tracks(edges)} tracks")
    if stale_note:
        print(f"                {stale_note}")
    for call in (full[-1], last):
        if call.get("absent"):
            print(f"                {call['report']}: not written, as for a route that stored no markers")
    for line in describe(edges):
        print(line)
    if edges:
        worst = max(edges, key=lambda edge: (edge["over"], -edge["line"]))
        x1, y1, x2, y2 = worst["box"]
        print(f"worst           +{worst['over']} (capacity {worst['capacity']}, usage {worst['usage']}) "
              f"at ({x1:.2f}, {y1:.2f}) - ({x2:.2f}, {y2:.2f}) um, layer {worst['layer']}")
        problems.append(f"{len(edges)} edges over their adjusted capacity by {total_tracks(edges)} tracks")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="congestion report of the stage's last global route")
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--adjustments", default=DEFAULT_ADJUSTMENTS,
                        help=f"expected layer adjustments (default {DEFAULT_ADJUSTMENTS})")
    arguments = parser.parse_args()

    try:
        problems = run(arguments)
    except CheckFailed as error:
        print(f"FAIL: {error}")
        return 1
    except Exception as error:
        print(f"FAIL: check could not run: {type(error).__name__}: {error}")
        return 1

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print("PASS: no edge over its adjusted capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
