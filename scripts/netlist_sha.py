#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_sha.py
# Synthesized netlist held to a released one
# ----------------------------------------------------------------------
"""Compare the SHA-256 of a netlist with the one recorded for a release."""

import argparse
import hashlib
import sys


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--sha256", required=True, help="the release netlist's SHA-256")
    parser.add_argument("--release", required=True, help="name of the release, for the message")
    args = parser.parse_args()

    try:
        with open(args.netlist, "rb") as netlist:
            data = netlist.read()
    except OSError as error:
        print(f"netlist_sha.py: FAIL cannot read the netlist: {error}")
        return 1
    if not data:
        print(f"netlist_sha.py: FAIL {args.netlist} is empty")
        return 1

    found = digest(data)
    if found != args.sha256.lower():
        print(f"netlist_sha.py: FAIL {args.netlist} is {found}, not the netlist of {args.release} ({args.sha256})")
        return 1
    print(f"netlist_sha.py: PASS {args.netlist} is byte for byte the netlist of {args.release} ({found[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
