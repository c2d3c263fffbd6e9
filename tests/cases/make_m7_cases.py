#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_m7_cases.py
# DEF cases for the kept M7 track check
# ----------------------------------------------------------------------
"""Write good_m7.def, with M7 wires on free tracks only, and bad_m7.def,
which adds one wire on a kept track. Tracks are those of flow/config.mk:
every third M7 track from 0.016 um, 0.192 um apart."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
KEPT = 16 + 192 * 10           # database units, a kept track
FREE = [KEPT + 64, KEPT + 128]


def write(name, tracks):
    lines = [
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        f"DESIGN {name} ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
        f"NETS {len(tracks)} ;",
    ]
    for number, x in enumerate(tracks):
        lines.append(f"    - wire{number} + USE SIGNAL")
        lines.append(f"      + ROUTED M7 ( {x} 1000 ) ( * 9000 ) ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(os.path.join(HERE, name + ".def"), "w") as out:
        out.write("\n".join(lines))


write("good_m7", FREE)
write("bad_m7", FREE + [KEPT])
