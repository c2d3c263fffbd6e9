#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_faults.py
# Clock tree and wire split on broken DEFs
# ----------------------------------------------------------------------
"""Run the clock tree and wire split on a small layout written here and on
copies with one broken statement each. The good layout must pass with its
wire length and tree counted exactly, and every broken copy must fail."""

import json
import pathlib
import subprocess
import sys
import tempfile

ROOT    = pathlib.Path(__file__).resolve().parents[2]
SPLIT   = ROOT / "scripts" / "tree_wire_split.py"
TIMEOUT = 120        # s for one run

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
MACRO BUFx2
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.2 0.2 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    PORT
      LAYER M1 ;
        RECT 0.8 0.1 0.9 0.2 ;
    END
  END Y
END BUFx2
MACRO SDFHx1
  CLASS CORE ;
  SIZE 2.0 BY 0.5 ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1
END LIBRARY
"""

WIRING = """      + ROUTED M2 ( 1000 1000 ) ( 21000 * )
      NEW M2 ( 21000 1000 ) ( * 6000 )
      NEW M1 ( 21000 6000 ) VIA12"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 3 ;
    - clkbuf_0_clk BUFx2 + PLACED ( 1000 1000 ) N ;
    - u_a.r0 SDFHx1 + PLACED ( 20000 5000 ) N ;
    - u_a.r1 SDFHx1 + PLACED ( 30000 5000 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -10 -10 ) ( 10 10 )
        + FIXED ( 0 1000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M2 ( 0 1000 ) ( 1100 * ) ;
    - clk_leaf ( clkbuf_0_clk Y ) ( u_a.r0 CLK ) ( u_a.r1 CLK ) + USE CLOCK
@WIRING@ ;
    - scan_link ( u_a.r0 QN ) ( u_a.r1 SI ) + USE SIGNAL
      + ROUTED M2 ( 21500 5200 ) ( 30500 * ) ;
END NETS
END DESIGN
"""

BROKEN = {
    "unknown token in the wiring":  WIRING.replace("( * 6000 )", "( * 6000 ) JUNK"),
    "diagonal segment":             WIRING.replace("( * 6000 )", "( 22000 6000 )"),
    "via defined nowhere":          WIRING.replace("VIA12", "VIA99"),
    "point cut short":              WIRING.replace("( 21000 * )", "( 21000"),
    "repeat before any point":      WIRING.replace("( 1000 1000 )", "( * 1000 )"),
    "unknown routing layer":        WIRING.replace("NEW M2", "NEW M7", 1),
    "net property not understood":  WIRING + "\n      + SHIELDNET VSS",
}


def run(folder, name, wiring):
    lef = folder / "cells.lef"
    lef.write_text(LEF)
    layout = folder / f"{name}.def"
    layout.write_text(DEF.replace("@WIRING@", wiring))
    report = folder / f"{name}.txt"
    result = subprocess.run([sys.executable, str(SPLIT), "--def", str(layout), "--lef", str(lef),
                             "--out", str(report)], capture_output=True, text=True, timeout=TIMEOUT)
    return result, folder / f"{name}.json"


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)

        # Good layout
        result, summary_path = run(folder, "good", WIRING)
        if result.returncode != 0:
            print(f"FAIL good layout: {result.stderr.strip()}")
            failed += 1
        else:
            summary = json.loads(summary_path.read_text())
            tree = summary["tree"]
            checks = [(tree["repeaters"], 1), (tree["sinks"].get("register"), 2),
                      (round(tree["wire"], 3), 26.1), (summary["classes"]["scan link"]["nets"], 1),
                      (round(summary["classes"]["scan link"]["wire"], 3), 9.0), (tree["vias"], 1)]
            wrong = [(found, wanted) for found, wanted in checks if found != wanted]
            if wrong:
                print(f"FAIL good layout: figures {wrong}")
                failed += 1
            else:
                print("pass good layout")
                passed += 1

        # Broken copies
        for name, wiring in BROKEN.items():
            result, _ = run(folder, name.replace(" ", "_"), wiring)
            if result.returncode == 0:
                print(f"FAIL {name}: accepted")
                failed += 1
            elif "FAIL" not in result.stderr or "Traceback" in result.stderr:
                print(f"FAIL {name}: no clean failure: {result.stderr.strip()[-200:]}")
                failed += 1
            else:
                print(f"pass {name}: {result.stderr.strip()}")
                passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
