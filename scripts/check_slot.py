#!/usr/bin/env python3
# usage: check_slot.py TABLE DEF LEF...
# Compares the outline, every pin shape and every macro of a layout with the slot table. Exit 1 on
# any difference, each one named, and 2 when the check cannot run.

import re
import sys

SIDES = ("west", "east", "south", "north")


def cannot_run(text):
    print(f"ERROR {text}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        cannot_run(f"reading {path}: {error}")


def block_masters(lef_paths):
    """Masters of class BLOCK in the LEF files."""
    masters = set()
    for path in lef_paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS":
                if words[1] == "BLOCK":
                    masters.add(name)
                name = None
    if not masters:
        cannot_run("no macro of class BLOCK in " + " ".join(lef_paths))
    return masters


def unescape(name):
    return name.replace("\\", "")


# a shape relative to its pin's origin, turned by the pin's orientation
def orient_box(box, orient):
    x1, y1, x2, y2 = box
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turn:
        cannot_run(f"unknown pin orientation {orient}")
    xa, ya = turn[orient](x1, y1)
    xb, yb = turn[orient](x2, y2)
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


def section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not found:
        cannot_run(f"{path} has no {name} section")
    return found.group(1)


def statements(body):
    for statement in body.split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words and words[0] == "-":
            yield words


def read_def(path, macro_masters):
    """Outline, pin shapes and macros of a DEF, in database units."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        cannot_run(f"{path} has no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    outline = tuple(int(value) for value in die.groups())

    pins = {}
    for words in statements(section(text, "PINS", path)):
        name = unescape(words[1])
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT" or (word == "LAYER" and not ports):
                ports.append({"shapes": [], "origin": None})
            if word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                corners = words[start:start + 8]
                if [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                    cannot_run(f"{path}: pin {name} has a shape that is no rectangle")
                numbers = (corners[1], corners[2], corners[5], corners[6])
                ports[-1]["shapes"].append((layer, tuple(int(value) for value in numbers)))
                index = start + 7
            elif word in ("POLYGON", "VIA"):
                cannot_run(f"{path}: pin {name} has a {word} shape, which the check does not read")
            elif word in ("PLACED", "FIXED", "COVER") and ports:
                ports[-1]["origin"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 1
        shapes = []
        for port in ports:
            if port["origin"] is None:
                cannot_run(f"{path}: pin {name} is not placed")
            x, y, orient = port["origin"]
            for layer, box in port["shapes"]:
                x1, y1, x2, y2 = orient_box(box, orient)
                shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
        pins[name] = shapes

    macros = {}
    for words in statements(section(text, "COMPONENTS", path)):
        if len(words) < 3 or words[2] not in macro_masters:
            continue
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place:
            macros[unescape(words[1])] = (words[2], None, None, "unplaced")
            continue
        at = place[0]
        macros[unescape(words[1])] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    return dbu, outline, pins, macros


def side_of(shape, outline):
    _, x1, y1, x2, y2 = shape
    sides = []
    if x1 == outline[0]:
        sides.append("west")
    if x2 == outline[2]:
        sides.append("east")
    if y1 == outline[1]:
        sides.append("south")
    if y2 == outline[3]:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


def um(value, dbu):
    return f"{value / dbu:.3f}"


def pin_rows(dbu, outline, pins):
    """One row a pin shape: name, layer, side, lower-left corner and size in um."""
    rows = []
    for name in sorted(pins, key=natural_key):
        for shape in sorted(pins[name], key=lambda shape: (shape[1], shape[2], shape[0])):
            layer, x1, y1, x2, y2 = shape
            rows.append(("pin", name, layer, side_of(shape, outline),
                         um(x1, dbu), um(y1, dbu), um(x2 - x1, dbu), um(y2 - y1, dbu)))
    return rows


def macro_rows(dbu, macros):
    rows = []
    for name in sorted(macros, key=natural_key):
        master, x, y, orient = macros[name]
        position = ("-", "-") if x is None else (um(x, dbu), um(y, dbu))
        rows.append(("macro", name, master, *position, orient))
    return rows


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layout_rows(path, lef_paths):
    dbu, outline, pins, macros = read_def(path, block_masters(lef_paths))
    rows = [("outline", *(um(value, dbu) for value in outline))]
    return rows + pin_rows(dbu, outline, pins) + macro_rows(dbu, macros)


def read_table(path):
    rows = []
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        rows.append(tuple(line.split()))
    if not rows or rows[0][0] != "outline":
        cannot_run(f"{path} does not begin with the outline")
    return rows


def describe(row):
    if row[0] == "pin":
        return f"{row[2]} {row[3]} at ({row[4]}, {row[5]}) size {row[6]} x {row[7]}"
    if row[0] == "macro":
        return f"{row[2]} at ({row[3]}, {row[4]}) {row[5]}"
    return "(" + ", ".join(row[1:3]) + ") to (" + ", ".join(row[3:5]) + ")"


def sort_key(key):
    if key == "outline":
        return ("", [])
    return (key[0], natural_key(key[1]))


def group(rows):
    grouped = {}
    for row in rows:
        key = row[0] if row[0] == "outline" else (row[0], row[1])
        grouped.setdefault(key, []).append(row)
    return grouped


def main():
    if len(sys.argv) < 4:
        print("usage: check_slot.py TABLE DEF LEF...")
        sys.exit(2)
    table_path, def_path = sys.argv[1:3]
    wanted = group(read_table(table_path))
    found = group(layout_rows(def_path, sys.argv[3:]))

    misses = 0
    for key in sorted(set(wanted) | set(found), key=sort_key):
        kind, name = (key, "") if key == "outline" else key
        want = sorted(wanted.get(key, []))
        have = sorted(found.get(key, []))
        if want == have:
            continue
        misses += 1
        label = f"{kind} {name}".strip()
        if not have:
            print(f"MISS  {label}: in the table, not in the layout")
        elif not want:
            print(f"MISS  {label}: in the layout, not in the table ({describe(have[0])})")
        else:
            lost = [row for row in want if row not in have]
            extra = [row for row in have if row not in want]
            table_text = "; ".join(describe(row) for row in lost[:3]) or "nothing more"
            layout_text = "; ".join(describe(row) for row in extra[:3]) or "nothing more"
            print(f"MISS  {label}: table {table_text}, layout {layout_text}")

    pins = [rows for key, rows in wanted.items() if key != "outline" and key[0] == "pin"]
    edge_pins = sum(1 for rows in pins if rows[0][3] != "inside")
    supply_shapes = sum(len(rows) for rows in pins if rows[0][3] == "inside")
    macros = sum(1 for key in wanted if key != "outline" and key[0] == "macro")
    summary = (f"{edge_pins} edge pins, {supply_shapes} supply pin shapes, {macros} macros "
               f"and the outline of {table_path} against {def_path}")
    if misses:
        print(f"FAIL  slot: {misses} difference{'s' if misses > 1 else ''}; {summary}")
        sys.exit(1)
    print(f"PASS  slot: {summary}")


if __name__ == "__main__":
    main()
