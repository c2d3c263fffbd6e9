#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_engine.py
# Runs the update engine unit tests
# ----------------------------------------------------------------------

"""Run the lane, quadratic-form and reciprocal unit tests on vectors from the model."""

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

TEMPLATES = {
    "UNIT_SIM":       ("{files}", "{top}", "{seed}", "{vectors}"),
    "UNIT_PARAMETER": ("{name}", "{value}"),
}

TIMEOUT = 300


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# name, lanes, sources, vector file whose first expectation --corrupt changes
BENCHES = (
    ("lane", 2, ["rtl/dpd_pkg.sv", "rtl/clock_gate.sv", "models/ICGx1_ASAP7_75t_R.v", "rtl/dpd_lane.sv"],
     "lane_expect.hex"),
    ("qform", 2, ["rtl/dpd_qform.sv"], "qform_rows.hex"),
    ("qform", 1, ["rtl/dpd_qform.sv"], "qform_rows.hex"),
    ("reciprocal", 2, ["rtl/dpd_reciprocal.sv"], "reciprocal_terms.hex"),
)


# ----------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------

def read_design(name):
    """Defines of the description, after checking that it lists every RTL file of the benches."""
    path = ROOT / name
    try:
        design = json.loads(path.read_text())
        files = set(design["files"])
        defines = dict(design.get("defines", {}))
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CannotRun(f"cannot read {name}: {error}")
    unlisted = sorted({source for _, _, sources, _ in BENCHES for source in sources
                       if not source.startswith("models/") and source not in files})
    if unlisted:
        raise CannotRun(f"{name} does not list {', '.join(unlisted)}")
    return [f"+define+{key}" if value is None or value is True else f"+define+{key}={value}"
            for key, value in defines.items()]


# ----------------------------------------------------------------------
# Simulator commands
# ----------------------------------------------------------------------

def template(name):
    """Command template from the environment, as tools/sim.mk exports it."""
    command = os.environ.get(name, "").strip()
    if not command:
        raise CannotRun(f"{name} is not set: run through make unit-engine, which takes it from tools/sim.mk")
    missing = [field for field in TEMPLATES[name] if field not in command]
    if missing:
        raise CannotRun(f"{name} lacks {', '.join(missing)}: {command}")
    return command


def fill(command, **fields):
    words = shlex.split(command)
    for key, value in fields.items():
        words = [word.replace("{" + key + "}", str(value)) for word in words]
    return words


def run(command, log):
    """Exit code of command, with its output in log; None if it did not start or end."""
    with open(log, "w") as out:
        out.write(shlex.join(command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nno end within {TIMEOUT} s\n")
        except OSError as error:
            out.write(f"\ncannot start: {error}\n")
    return None


# ----------------------------------------------------------------------
# Vectors and verdicts
# ----------------------------------------------------------------------

def corrupt(path):
    """Invert the lowest bit of the first line."""
    lines = path.read_text().splitlines()
    lines[0] = lines[0][:-1] + format(int(lines[0][-1], 16) ^ 1, "x")
    path.write_text("\n".join(lines) + "\n")


def outcome(log, code):
    """'pass', 'fail' or 'broken' from the verdict and count lines and the exit code."""
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("UNIT PASS", "UNIT FAIL")]
    counts = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    if code is None or len(verdicts) != 1 or len(counts) != 1:
        return "broken"
    if verdicts[0] == "UNIT PASS" and counts[0].endswith(" 0 failed"):
        # A clean verdict from a run that the simulator still failed
        return "pass" if code == 0 else "broken"
    return "fail"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "engine")
    parser.add_argument("--design", default="design.json",
                        help="design description whose RTL and defines the benches take, from the repository's root")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected value of each bench, which must then fail")
    arguments = parser.parse_args()

    try:
        simulate = template("UNIT_SIM")
        parameter = template("UNIT_PARAMETER")
        defines = read_design(arguments.design)
    except CannotRun as error:
        print(f"run_engine: CANNOT RUN: {error}")
        print(f"0 passed, {len(BENCHES)} failed")
        return 2

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    wanted = "fail" if arguments.corrupt else "pass"
    print(f"design: {arguments.design}{', ' + ' '.join(defines) if defines else ''}")
    passed = failed = 0

    for name, lanes, sources, target in BENCHES:
        label = f"{name}_lanes{lanes}"
        vectors = build / f"vectors_lanes{lanes}"
        code = run([sys.executable, "tests/unit/engine_vectors.py", str(vectors), "--seed", str(arguments.seed),
                    "--lanes", str(lanes)], build / f"{label}_vectors.log")
        if code != 0:
            print(f"{label}: vector generation failed, see {build / f'{label}_vectors.log'}")
            failed += 1
            continue
        if arguments.corrupt:
            corrupt(vectors / target)

        options = build / f"{label}.f"
        settings = fill(parameter, name="LANES", value=lanes) if name == "qform" else []
        options.write_text("\n".join(settings + defines + sources + [f"tests/unit/tb_{name}.sv"]) + "\n")

        log = build / f"{label}.log"
        code = run(fill(simulate, files=options, top=f"tb_{name}", seed=arguments.seed, vectors=vectors), log)
        result = outcome(log, code)
        if result == wanted:
            passed += 1
            print(f"{label}: {result}, {wanted} required")
        else:
            failed += 1
            print(f"{label}: {result}, {wanted} required, see {log}")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
