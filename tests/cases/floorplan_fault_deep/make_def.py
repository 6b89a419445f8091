#!/usr/bin/env python3
# usage: make_def.py FLOORPLAN_DEF OUTPUT_DEF
# A copy of rds_deep's floorplan with three faults that the floorplan check must find: the rows of
# the upper half taken off, so the core is 3.2 : 1 and twice as full, reorder macro 5 turned R180,
# and cmd_tdata[7] moved to the north edge.

import re
import sys

MACRO = r"u_core.u_fetch.u_reorder\[5\].u_macro"
PIN = "cmd_tdata[7]"

source, target = sys.argv[1:3]
text = open(source).read()

die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"make_def: {source} has no DIEAREA at the origin")
die_height = int(die.group(2))
rows = re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)
if not rows:
    sys.exit(f"make_def: {source} has no rows")
middle = (min(map(int, rows)) + max(map(int, rows))) // 2
lines = [line for line in text.splitlines(keepends=True)
         if not (line.startswith("ROW ") and int(line.split()[4]) > middle)]
text = "".join(lines)

text, turned = re.subn(r"^(\s+- " + re.escape(MACRO) + r" \S+ \+ \S+ \( \d+ \d+ \) )N ;", r"\1S ;", text,
                       flags=re.M)
if turned != 1:
    sys.exit(f"make_def: {MACRO} is not placed N in {source}")

pin = re.compile(r"(^\s+- " + re.escape(PIN) + r" \+ NET .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)\s*"
                 r"\+ \S+ \( (\d+) )(\d+)( \) )N ;", re.M | re.S)
found = pin.search(text)
if not found:
    sys.exit(f"make_def: {PIN} is not placed in {source}")
north = die_height - int(found.group(3))
text = text[:found.start()] + found.group(1) + str(north) + found.group(6) + "N ;" + text[found.end():]

with open(target, "w") as out:
    out.write(text)
print(f"make_def: {len(rows) - sum(1 for line in lines if line.startswith('ROW '))} rows off, "
      f"{MACRO.replace(chr(92), '')} R180, {PIN} at y {north} of {die_height}")
