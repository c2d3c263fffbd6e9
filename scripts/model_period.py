#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_period.py
# Timing models' minimum period against sign-off's least period
# ----------------------------------------------------------------------
"""Compare the minimum period of clk in each committed timing model with
the least register-to-register period of sign-off's parasitics of the
same layout, build by build and corner by corner. A model may differ from
that figure by the bound at most, in either direction."""

import argparse
import csv
import re
import sys

CORNERS = ("SS", "TT", "FF")
PERIOD = re.compile(r'timing_type\s*:\s*minimum_period\s*;\s*'
                    r'rise_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"\s*\)\s*;\s*\}\s*'
                    r'fall_constraint\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"\s*\)\s*;\s*\}')


def model_period(path):
    with open(path) as text:
        found = PERIOD.findall(text.read())
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} minimum periods of clk, expected 1")
    return max(float(value) for value in found[0])


def figures(path):
    with open(path) as text:
        rows = [line for line in text if not line.startswith("#")]
    table = {}
    for row in csv.DictReader(rows):
        table[row["corner"]] = float(row["least_ps"])
    missing = [corner for corner in CORNERS if corner not in table]
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(missing)}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", action="append", required=True, metavar="NAME=VIEWS,FIGURES",
                        help="a build's views folder and its file of sign-off figures")
    parser.add_argument("--model", action="append", default=[], metavar="NAME:CORNER=LIB",
                        help="read this model in place of the committed one")
    parser.add_argument("--bound", type=float, default=8.0, help="largest difference (ps)")
    args = parser.parse_args()

    replaced = {}
    for item in args.model:
        key, path = item.split("=", 1)
        replaced[key] = path

    failures = 0
    for item in args.build:
        name, paths = item.split("=", 1)
        views, figure_file = paths.split(",", 1)
        try:
            table = figures(figure_file)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        for corner in CORNERS:
            path = replaced.get(f"{name}:{corner}", f"{views}/dpd_estimator_{corner}.lib")
            try:
                model = model_period(path)
            except (OSError, ValueError) as error:
                print(f"FAIL {name:8s} {corner}  {error}")
                failures += 1
                continue
            difference = model - table[corner]
            verdict = "PASS" if abs(difference) <= args.bound else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name:8s} {corner}  model {model:8.2f} ps  sign-off {table[corner]:8.2f} ps  "
                  f"difference {difference:+6.2f} ps (bound {args.bound:.1f})  {path}")

    print(f"model_period.py: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
