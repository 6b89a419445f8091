#!/usr/bin/env python3
# usage: make_def.py TABLE OUTPUT_DEF
# A DEF of the slot as the table gives it, but with isp_tready 0.96 um further north, which the
# slot check must refuse.

import sys

MOVED_PIN = "isp_tready"
MOVE_NORTH = 960

table_path, def_path = sys.argv[1:3]
rows = [line.split() for line in open(table_path) if line.strip() and not line.startswith("#")]


def dbu(value):
    return round(float(value) * 1000)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


outline = [dbu(value) for value in rows[0][1:5]]
pins = [row for row in rows if row[0] == "pin"]
macros = [row for row in rows if row[0] == "macro"]
moved = 0

with open(def_path, "w") as out:
    out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN rds ;\n")
    out.write("UNITS DISTANCE MICRONS 1000 ;\n")
    out.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*outline))
    out.write(f"COMPONENTS {len(macros)} ;\n")
    for _, name, master, x, y, orient in macros:
        out.write(f"    - {escape(name)} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;\n")
    out.write("END COMPONENTS\n")
    names = sorted({row[1] for row in pins})
    out.write(f"PINS {len(names)} ;\n")
    for name in names:
        out.write(f"    - {name} + NET {name}\n")
        for _, _, layer, _, x, y, width, height in (row for row in pins if row[1] == name):
            x, y, width, height = dbu(x), dbu(y), dbu(width), dbu(height)
            if name == MOVED_PIN:
                y += MOVE_NORTH
                moved += 1
            out.write(f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {width} {height} )\n")
            out.write(f"        + FIXED ( {x} {y} ) N\n")
        out.write("      ;\n")
    out.write("END PINS\nEND DESIGN\n")

if moved != 1:
    sys.exit(f"make_def: {MOVED_PIN} has {moved} shapes in {table_path}, 1 expected")
