#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pins_def.py
# Die, rows and pins of a layout as a DEF
# ----------------------------------------------------------------------

"""Write the die, rows and pins of a final DEF as a DEF of their own."""

import argparse
import hashlib
import sys
from pathlib import Path

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def extract(text):
    lines = text.splitlines()
    kept = []
    pins = None
    for index, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if word in KEPT_STATEMENTS:
            kept.append(line)
        elif word == "PINS":
            end = next((last for last in range(index, len(lines)) if lines[last].startswith("END PINS")), None)
            if end is None:
                raise ValueError("PINS section has no END PINS")
            pins = lines[index:end + 1]
    for word in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
        if not any(line.startswith(word) for line in kept):
            raise ValueError(f"no {word} statement")
    if pins is None:
        raise ValueError("no PINS section")
    return kept, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the layout")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True, help="DEF to write")
    arguments = parser.parse_args()

    try:
        data = Path(arguments.def_file).read_bytes()
        kept, pins = extract(data.decode())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"pins_def: FAIL, {arguments.def_file}: {error}")
        return 1

    digest = hashlib.sha256(data).hexdigest()
    header = [f"# generated-by: scripts/pins_def.py from {arguments.source}",
              f"# source sha256 {digest}"]
    Path(arguments.out).write_text("\n".join(header + kept + pins + ["END DESIGN", ""]))
    print(f"pins_def: {len(pins) - 2} pin lines and {sum(1 for line in kept if line.startswith('ROW'))} rows "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
