#!/usr/bin/env python3
# usage: eco2_cones.py RELEASE_NETLIST PATCHED_NETLIST
#
# The cones that ECO 3.2 changes, as synthesis of each RTL gives them: per context, the registers
# that the patch adds and the cells in the fan-in of the new bit and of the aborting and aborted
# flags, back to registers and ports, in release 3.1's netlist and in the patched one.

import collections
import re
import sys

CONTEXTS = 4
OUTPUTS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def read(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells:
        sys.exit(f"eco2_cones: no cells in {path}")
    return cells, driver


def cone(cells, driver, register):
    # cells in the fan-in of a register's D pin, up to registers and ports
    seen = set()
    frontier = [cells[register][1]["D"]]
    while frontier:
        net = frontier.pop()
        cell = driver.get(net)
        if cell is None or cell in seen:
            continue
        master, pins = cells[cell]
        if re.match(r"^(S?DFF|SDFH|DFFH)", master):
            continue
        seen.add(cell)
        frontier += [n for p, n in pins.items() if p not in OUTPUTS]
    return seen


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco2_cones.py RELEASE_NETLIST PATCHED_NETLIST")
    netlists = [read(path) for path in sys.argv[1:]]
    print("# cones of ECO 3.2, written by scripts/eco2_cones.py from the synthesized netlists")
    print(f"# {'context':<8} {'register':<20} {'release cells':>13} {'patched cells':>13}  patched kinds")
    totals = [0, 0]
    for context in range(CONTEXTS):
        for register in ("abort_at_deadline", "aborting", "flag_aborted"):
            counts = []
            kinds = ""
            for index, (cells, driver) in enumerate(netlists):
                prefix = f"u_core.u_context[{context}].u_context.{register}$"
                found = [c for c in cells if c.startswith(prefix)]
                if len(found) > 1:
                    sys.exit(f"eco2_cones: {prefix} found {len(found)} times")
                if not found:
                    counts.append(None)
                    continue
                members = cone(cells, driver, found[0])
                counts.append(len(members))
                totals[index] += len(members) + 1
                if index == 1:
                    kind = collections.Counter(re.sub(r"_ASAP7.*", "", cells[c][0]) for c in members)
                    kinds = ", ".join(f"{n} {k}" for k, n in sorted(kind.items()))
            if counts[1] is None:
                sys.exit(f"eco2_cones: no {register} in context {context} of the patched netlist")
            release = "none" if counts[0] is None else str(counts[0])
            print(f"  {context:<8} {register:<20} {release:>13} {counts[1]:>13}  {kinds}")
    print(f"# cells and registers of these cones: release {totals[0]}, patched {totals[1]} "
          "(cones overlap, so a cell that feeds two of them counts twice)")


if __name__ == "__main__":
    main()
