#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_engine.py
# Runs the update engine unit tests
# ----------------------------------------------------------------------

"""Build and run the lane, quadratic-form and reciprocal unit tests with
Verilator on vectors from the model.

    run_engine.py [--build build/unit/engine] [--seed N] [--corrupt]

With --corrupt one expected value of each bench is changed first, and
every bench must then fail. The exit status is 0 only when all runs end
as required.
"""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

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


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def corrupt(path):
    """Invert the lowest bit of the first line."""
    lines = path.read_text().splitlines()
    lines[0] = lines[0][:-1] + format(int(lines[0][-1], 16) ^ 1, "x")
    path.write_text("\n".join(lines) + "\n")


def outcome(log):
    """'pass', 'fail' or 'broken' from the last lines of a run."""
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    verdicts = [line for line in lines if line in ("UNIT PASS", "UNIT FAIL")]
    counts = [line for line in lines if line.endswith(" failed") and " passed, " in line]
    if len(verdicts) != 1 or len(counts) != 1:
        return "broken"
    return "pass" if verdicts[0] == "UNIT PASS" and counts[0].endswith(" 0 failed") else "fail"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit" / "engine")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    arguments = parser.parse_args()

    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    wanted = "fail" if arguments.corrupt else "pass"
    passed = failed = 0

    for name, lanes, sources, target in BENCHES:
        label = f"{name}_lanes{lanes}"
        vectors = build / f"vectors_lanes{lanes}"
        if run([sys.executable, "tests/unit/engine_vectors.py", str(vectors), "--seed", str(arguments.seed),
                "--lanes", str(lanes)], build / f"{label}_vectors.log"):
            print(f"{label}: vector generation failed")
            failed += 1
            continue
        if arguments.corrupt:
            corrupt(vectors / target)

        objects = build / f"obj_{label}"
        parameters = [f"-GLANES={lanes}"] if name == "qform" else []
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", f"tb_{name}", *parameters, "-Mdir", str(objects),
                   "-j", os.environ.get("UNIT_THREADS", "4"), *sources, f"tests/unit/tb_{name}.sv"]
        if run(command, build / f"{label}_build.log"):
            print(f"{label}: build failed, see {build / f'{label}_build.log'}")
            failed += 1
            continue

        log = build / f"{label}.log"
        run([str(objects / f"Vtb_{name}"), f"+vectors={vectors}"], log)
        result = outcome(log)
        if result == wanted:
            passed += 1
        else:
            failed += 1
        print(f"{label}: {result}, {wanted} required")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
