#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_faults.py
# REVISION item of the floorplan check on corrupted copies
# ----------------------------------------------------------------------

"""Run the REVISION item of the floorplan check on a layout and its netlist,
which must pass, and on a netlist with one tie swapped and on DEF copies with
one spare tie moved away, one spare tie removed and one bit joined to a port,
each of which must fail with its own message."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from faults import CannotBuild, connect, section, statements  # noqa: E402

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "check_floorplan.py"
ITEM    = "revision"
SHIFT   = 40.0       # um, twice the reach of the rule
TIMEOUT = 600        # s for one check

NETLIST_TIE = re.compile(r"(TIEHIx1_ASAP7_75t_R|TIELOx1_ASAP7_75t_R)(\s+\\u_ingest\.u_revision\.g_bit\[(\d+)\]"
                         r"\.g_(?:high|low)\.u_tie\s+\(\s*\.)([HL])(\s*\()")
DEF_NET     = re.compile(r"^u_ingest\.revision_value\\?\[(\d+)\\?\]$")
DEF_SPARE   = re.compile(r"^u_ingest\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_spare_tie$")
SWAPPED     = {"TIEHIx1_ASAP7_75t_R": ("TIELOx1_ASAP7_75t_R", "L"), "TIELOx1_ASAP7_75t_R": ("TIEHIx1_ASAP7_75t_R", "H")}


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def tie_swapped(netlist):
    found = NETLIST_TIE.search(netlist)
    if not found:
        raise CannotBuild("no REVISION tie in the netlist")
    master, pin = SWAPPED[found.group(1)]
    changed = netlist[:found.start()] + master + found.group(2) + pin + found.group(5) + netlist[found.end():]
    return changed, f"bit {found.group(3)} tie {found.group(1)} made {master}, output {pin}"


def first_spare(lines):
    start, end = section(lines, "COMPONENTS")
    for index in range(start, end):
        words = lines[index].split()
        if len(words) > 2 and DEF_SPARE.match(words[1]):
            return words[1], index
    raise CannotBuild("no REVISION spare tie in the DEF")


def spare_far(lines):
    name, index = first_spare(lines)
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    place = re.search(r"\( (-?\d+) (-?\d+) \)", lines[index])
    if units is None or die is None or place is None:
        raise CannotBuild(f"no units, die or place for {name}")
    x, y = (int(value) for value in place.groups())
    right = max(int(value) for value in re.findall(r"-?\d+", die)[0::2])
    shift = int(SHIFT * units)
    x = x + shift if x + shift < right else x - shift
    lines[index] = lines[index][:place.start()] + f"( {x} {y} )" + lines[index][place.end():]
    return f"{name} moved {SHIFT:.0f} um along x"


def spare_missing(lines):
    name, index = first_spare(lines)
    del lines[index]
    token = re.compile(rf" \( {re.escape(name)} \w+ \)")
    lines[:] = [token.sub("", line) for line in lines]
    return f"{name} removed"


def bit_port(lines):
    net = next((name for name, _, _ in statements(lines, "NETS") if DEF_NET.match(name)), None)
    port = next((name for name, first, last in statements(lines, "PINS")
                 if "USE SIGNAL" in " ".join(lines[first:last + 1])), None)
    if net is None or port is None:
        raise CannotBuild("no REVISION net or no signal port in the DEF")
    connect(lines, "PIN", port, net)
    return f"port {port} joined to {net}"


# name, fault, file it corrupts, words its FAIL line must hold
FAULTS = (
    ("tie_swapped",   tie_swapped,   "netlist", ("value 1 (the netlist's ties give",)),
    ("spare_far",     spare_far,     "def",     ("distance ", ".u_spare_tie ", " um from ")),
    ("spare_missing", spare_missing, "def",     ("ties 1 (bit ", "has no spare tie")),
    ("bit_port",      bit_port,      "def",     ("nets 1 (", "reaches the port")),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_check(def_path, netlist_path, variant):
    """The check's line for the item, or None where it printed none."""
    result = subprocess.run([sys.executable, str(CHECK), "--def", def_path, "--netlist", netlist_path,
                             "--variant", variant, "--only", ITEM], capture_output=True, text=True,
                            timeout=TIMEOUT)
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL") and words[1] == ITEM:
            return line, result
    return None, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--work", required=True, help="folder for the corrupted copies")
    parser.add_argument("--variant", default="default", help="the build, as the floorplan check takes it")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        with open(arguments.def_path) as text:
            design = text.read()
        with open(arguments.netlist) as text:
            netlist = text.read()
    except OSError as error:
        print(f"revision_faults.py: FAIL cannot read the inputs: {error}")
        return 1

    # The clean files must pass, or a failure below proves nothing
    try:
        line, result = run_check(arguments.def_path, arguments.netlist, arguments.variant)
    except subprocess.TimeoutExpired:
        line, result = None, None
    print(f"original: {line or 'no line for ' + ITEM}")
    if not line or not line.startswith("PASS"):
        if result is not None:
            print(result.stderr.strip()[-2000:])
        print("revision_faults.py: FAIL the original files do not pass, so the faults show nothing")
        return 1

    wrong = 0
    for name, fault, kind, words in FAULTS:
        try:
            if kind == "netlist":
                changed, change = fault(netlist)
            else:
                lines = design.split("\n")
                change = fault(lines)
                changed = "\n".join(lines)
        except CannotBuild as error:
            print(f"{name}: broken, cannot build the fault: {error}")
            wrong += 1
            continue
        copy = os.path.join(arguments.work, f"{name}.{'v' if kind == 'netlist' else 'def'}")
        with open(copy, "w") as out:
            out.write(changed)
        paths = (arguments.def_path, copy) if kind == "netlist" else (copy, arguments.netlist)
        try:
            line = run_check(*paths, arguments.variant)[0]
        except subprocess.TimeoutExpired:
            line = None
        if line and line.startswith("FAIL") and all(word in line for word in words):
            print(f"{name}: {change}; fail, fail required: {line}")
            os.remove(copy)
        else:
            wanted = " and ".join(repr(word) for word in words)
            print(f"{name}: {change}; {line or 'no verdict'}, a FAIL with {wanted} required, see {copy}")
            wrong += 1
    print(f"revision_faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} faults caught)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
