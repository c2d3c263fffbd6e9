#!/usr/bin/env python3
# ----------------------------------------------------------------------
# faults.py
# Layout split on corrupted copies of its inputs
# ----------------------------------------------------------------------

"""Run the layout split on the inputs of a finished layout, which must
pass, and on corrupted copies of them. Each copy with more damage than
the split tolerates must fail with its own message, and the copy with a
little must pass with the damage counted."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT    = pathlib.Path(__file__).resolve().parents[2]
CHECK   = ROOT / "scripts" / "layout_split.py"
TIMEOUT = 900        # s for one split
DAMAGED = 12         # cells changed by each fault, over the split's limit

PHYSICAL = re.compile(r"^\s*- \S+ (TAPCELL|FILLER|DECAP)")


class CannotBuild(Exception):
    pass


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def def_copy(source, target, change):
    """Copy a DEF, passing the first DAMAGED cell components through change."""
    changed, inside = 0, False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif (inside and changed < DAMAGED and line.lstrip().startswith("- ")
                  and not PHYSICAL.match(line) and line.rstrip().endswith(";")):
                line = change(line)
                changed += 1
            out.write(line)
    if changed < DAMAGED:
        raise CannotBuild(f"only {changed} cell components found")
    return f"{changed} components changed"


def unknown_master(inputs, work):
    copy = os.path.join(work, "unknown_master.def")
    change = def_copy(inputs["def"], copy,
                      lambda line: re.sub(r"^(\s*- \S+) \S+", r"\1 NOSUCHCELL_ASAP7_75t_R", line))
    return dict(inputs, **{"def": copy}), f"{change} to master NOSUCHCELL_ASAP7_75t_R"


def garbled_component(inputs, work):
    copy = os.path.join(work, "garbled_component.def")
    change = def_copy(inputs["def"], copy, lambda line: re.sub(r"^(\s*- \S+) .*$", r"\1 ;", line))
    return dict(inputs, **{"def": copy}), f"{change} to a bare name"


def missing_power(inputs, work, limit=DAMAGED):
    copy = os.path.join(work, f"missing_power_{limit}.tsv")
    dropped = 0
    with open(inputs["power"]) as text, open(copy, "w") as out:
        for number, line in enumerate(text):
            if (number and dropped < limit and not re.match(r"^\S+\t(TAPCELL|FILLER|DECAP)", line)
                    and re.match(r"^(hold|rebuffer)\d+\t", line)):
                dropped += 1
                continue
            out.write(line)
    if dropped < limit:
        raise CannotBuild(f"only {dropped} repair buffers in {inputs['power']}")
    return dict(inputs, power=copy), f"{dropped} repair buffers left out of the power table"


def few_missing(inputs, work):
    return missing_power(inputs, work, 3)


def missing_lef(inputs, work):
    if len(inputs["lef"]) < 2:
        raise CannotBuild("a single LEF was given")
    return dict(inputs, lef=inputs["lef"][1:]), f"{os.path.basename(inputs['lef'][0])} left out"


# name, fault, exit code, words the output must hold
FAULTS = (
    ("unknown_master",    unknown_master,    1, "master without a LEF size"),
    ("garbled_component", garbled_component, 1, "unparsed DEF component"),
    ("missing_power",     missing_power,     1, "instance missing from the full-activity power table"),
    ("missing_lef",       missing_lef,       1, "master without a LEF size"),
    ("few_missing",       few_missing,       0, "instance missing from the full-activity power table: 3"),
)


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def run_split(inputs, out):
    command = [sys.executable, str(CHECK), "--def", inputs["def"], "--netlist", inputs["netlist"],
               "--power", inputs["power"], "--out", out]
    for lef in inputs["lef"]:
        command += ["--lef", lef]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, (result.stdout + result.stderr).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF (repeatable)")
    parser.add_argument("--work", required=True, help="folder for the corrupted copies and reports")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    inputs = {"def": arguments.definition, "netlist": arguments.netlist, "power": arguments.power,
              "lef": arguments.lef}

    # The clean inputs must pass, or a failure below proves nothing
    code, output = run_split(inputs, os.path.join(arguments.work, "original.txt"))
    print(f"original: exit {code}: {output.splitlines()[-1] if output else 'no output'}")
    if code != 0:
        print("faults.py: FAIL the original inputs do not pass, so the faults show nothing")
        return 1

    wrong = 0
    for name, fault, expected, words in FAULTS:
        try:
            changed, change = fault(inputs, arguments.work)
        except (CannotBuild, OSError) as error:
            print(f"{name}: broken, cannot build the fault: {error}")
            wrong += 1
            continue
        code, output = run_split(changed, os.path.join(arguments.work, f"{name}.txt"))
        last = output.splitlines()[-1] if output else "no output"
        verdict = "FAIL" if expected else "PASS"
        if code == expected and words in output and verdict in last:
            print(f"{name}: {change}; exit {code} as required: {last}")
            for key in ("def", "power"):
                if changed[key] != inputs[key]:
                    os.remove(changed[key])
        else:
            print(f"{name}: {change}; exit {code}: {last}; exit {expected} with '{words}' required")
            wrong += 1
    print(f"faults.py: {'FAIL' if wrong else 'PASS'} ({len(FAULTS) - wrong} of {len(FAULTS)} faults caught)")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
