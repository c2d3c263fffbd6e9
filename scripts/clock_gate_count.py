#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_gate_count.py
# Load-enable clock gates of a synthesized netlist
# ----------------------------------------------------------------------
"""Count the clock gates that synthesis made from register load enables
(instances named clockgate), beside those of the RTL, and fail when
fewer than a floor remain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(ICG\w+)\s+(\\?\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--at-least", type=int, required=True, help="fewest load-enable gates")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"clock_gate_count: FAIL, cannot read {args.netlist}: {error}")
        return 1
    gates = [name.lstrip("\\") for cell, name in INSTANCE.findall(text)]
    if not gates:
        print(f"clock_gate_count: FAIL, no clock gate in {args.netlist}")
        return 1
    made = [name for name in gates if name.startswith("clockgate")]
    verdict = "PASS" if len(made) >= args.at_least else "FAIL"
    print(f"clock_gate_count: {verdict} {args.netlist}: {len(made)} load-enable gates of synthesis "
          f"(at least {args.at_least}), {len(gates) - len(made)} of the RTL")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
