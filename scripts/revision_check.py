#!/usr/bin/env python3
# ----------------------------------------------------------------------
# revision_check.py
# Bench case of the REVISION register on RTL or a netlist
# ----------------------------------------------------------------------

"""Run the bench's REVISION case of a build variant on an RTL design or a netlist and judge the verdict.

The variant names the case: revision (0x010A) for release 1.10,
revision_wide (0x010B) for the wide-bank derivative, release 1.11, and
revision_1000 (0x010C) for its 1 GHz grade, release 1.12. With --expect fail
the design must fail the case on response mismatches alone, as a release
with another REVISION does.
"""

import argparse
import os
import sys

from case_check import REPO, add_arguments, guarded, run_case

CASES = {
    "default": "revision",
    "wide":    "revision_wide",
    "1000":    "revision_1000",
}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    add_arguments(parser, os.path.join(REPO, "build", "checks", "revision"))
    parser.add_argument("--variant", choices=sorted(CASES), default="default",
                        help="build variant whose REVISION the case expects")
    return parser.parse_args()


def main():
    args = arguments()
    args.patch = None
    args.plusargs = None
    return guarded(lambda: run_case(args, CASES[args.variant], "responses", "revision_check"), "revision_check")


if __name__ == "__main__":
    sys.exit(main())
