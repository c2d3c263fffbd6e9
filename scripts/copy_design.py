#!/usr/bin/env python3
# ----------------------------------------------------------------------
# copy_design.py
# Design description of a patched source copy
# ----------------------------------------------------------------------
"""Write the design description of a patched copy of the sources, with every
path that the copy holds moved into it.

Sign-off and the project's checks read paths from the repository's root, so
the copy's description names the copy's files. Paths of files that the copy
does not hold (the layout settings and constraints) stay as they are. A path
that exists in neither place is an error.
"""

import argparse
import json
import os
import sys


def moved(path, prefix):
    """The path inside the copy where the copy holds it, else the path."""
    inside = os.path.join(prefix, path)
    if os.path.exists(inside):
        return inside
    if os.path.exists(path):
        return path
    raise FileNotFoundError(f"{path} is neither in {prefix} nor in the repository")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="the copy's design.json")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the repository's root")
    parser.add_argument("--out", required=True, help="design description to write")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    try:
        design["files"] = [moved(path, arguments.prefix) for path in design["files"]]
        design["inc"] = [moved(path, arguments.prefix) for path in design["inc"]]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path, arguments.prefix) for path in bench[key]]
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = moved(design[key], arguments.prefix)
    except (KeyError, TypeError) as error:
        print(f"copy_design: {arguments.design} lacks a field: {error}", file=sys.stderr)
        return 1
    except FileNotFoundError as error:
        print(f"copy_design: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
