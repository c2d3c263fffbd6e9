#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pins_def.py
# Die, rows, macros and pins of a layout as a DEF
# ----------------------------------------------------------------------

"""Write the die, rows, macros and pins of a final DEF as a DEF of their own."""

import argparse
import fnmatch
import hashlib
import sys
from pathlib import Path

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def section(lines, index, name):
    end = next((last for last in range(index, len(lines)) if lines[last].startswith(f"END {name}")), None)
    if end is None:
        raise ValueError(f"{name} section has no END {name}")
    return lines[index + 1:end]


def extract(text, macro_patterns):
    """Header statements, the macros' component lines and the PINS section."""
    lines = text.splitlines()
    kept = []
    pins = None
    macros = []
    for index, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if word in KEPT_STATEMENTS:
            kept.append(line)
        elif word == "PINS":
            pins = [line] + section(lines, index, "PINS") + ["END PINS"]
        elif word == "COMPONENTS":
            for entry in section(lines, index, "COMPONENTS"):
                words = entry.split()
                if len(words) > 2 and words[0] == "-" and \
                        any(fnmatch.fnmatchcase(words[2], pattern) for pattern in macro_patterns):
                    macros.append(entry)
    for word in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
        if not any(line.startswith(word) for line in kept):
            raise ValueError(f"no {word} statement")
    if pins is None:
        raise ValueError("no PINS section")
    if not macros:
        raise ValueError(f"no component of the masters {' '.join(macro_patterns)}")
    return kept, macros, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--macro", action="append", required=True, help="master pattern of the macros to keep")
    arguments = parser.parse_args()

    try:
        data = Path(arguments.def_file).read_bytes()
        kept, macros, pins = extract(data.decode(), arguments.macro)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"pins_def: FAIL, {arguments.def_file}: {error}")
        return 1

    digest = hashlib.sha256(data).hexdigest()
    header = [f"# generated-by: scripts/pins_def.py from {arguments.source}",
              f"# source sha256 {digest}"]
    components = [f"COMPONENTS {len(macros)} ;"] + macros + ["END COMPONENTS"]
    Path(arguments.out).write_text("\n".join(header + kept + components + pins + ["END DESIGN", ""]))
    print(f"pins_def: {len(pins) - 2} pin lines, {len(macros)} macros and "
          f"{sum(1 for line in kept if line.startswith('ROW'))} rows written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
