#!/usr/bin/env python3
# usage: eco2_splice.py REWIRED_DEF STUB_ROUTED_DEF STUBS OUTPUT_DEF REPORT
#
# Puts the stub router's wiring into the rewired DEF: a net routed whole takes its new wiring, and
# each stub's wiring joins the net that it lands on, after that net's own wiring. Nothing else of
# the rewired DEF changes.

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_rewire import Net, unescape  # noqa: E402

LAYERS = {"M1", "M2", "M3", "M4"}
VIAS = ("VIA12", "VIA23", "VIA34")


def net_entries(lines):
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if current is None:
            if line.strip().startswith("- "):
                current = [line]
            else:
                entries.append(line)
                continue
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    return start, end, entries


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco2_splice.py REWIRED_DEF STUB_ROUTED_DEF STUBS OUTPUT_DEF REPORT")
    rewired_path, routed_path, stubs_path, output_path, report_path = sys.argv[1:]
    whole = []
    stubs = {}
    for line in open(stubs_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "route":
            whole.append(words[1])
        elif words[0] == "stub":
            stubs[words[1]] = words[2]
    if not whole and not stubs:
        sys.exit(f"eco2_splice: nothing to splice in {stubs_path}")

    routed_lines = open(routed_path).readlines()
    _, _, routed_entries = net_entries(routed_lines)
    wiring = {}
    for entry in routed_entries:
        if isinstance(entry, list):
            name = unescape(re.match(r"\s*-\s+(\S+)", entry[0]).group(1))
            if name in whole or name in stubs:
                wiring[name] = Net(entry).elements
    report = ["# wiring added by the stub router, written by flow/eco2_splice.py"]
    for name in whole + list(stubs):
        elements = wiring.get(name)
        if not elements:
            sys.exit(f"eco2_splice: {name} has no wiring in {routed_path}")
        for element in elements:
            via = element.via or ""
            if element.layer not in LAYERS or (via and not via.startswith(VIAS)):
                sys.exit(f"eco2_splice: {name} has wiring outside M1 to M4: {element.text}")

    lines = open(rewired_path).readlines()
    start, end, entries = net_entries(lines)
    targets = {}
    for stub, target in stubs.items():
        targets.setdefault(target, []).append(stub)
    out = lines[:start + 1]
    done = set()
    for entry in entries:
        if not isinstance(entry, list):
            out.append(entry)
            continue
        name = unescape(re.match(r"\s*-\s+(\S+)", entry[0]).group(1))
        if name in whole or name in targets:
            net = Net(entry)
            added = []
            if name in whole:
                if net.elements:
                    sys.exit(f"eco2_splice: {name} is routed whole but has wiring already")
                added = wiring[name]
            for stub in targets.get(name, []):
                added += wiring[stub]
            net.elements += added
            net.changed = True
            out += net.write()
            done.add(name)
            length = 0
            for element in added:
                if element.kind == "segment":
                    (x1, y1), (x2, y2) = element.points[0], element.points[-1]
                    length += abs(x2 - x1) + abs(y2 - y1)
            vias = sum(1 for e in added if e.kind == "via")
            how = "routed whole" if name in whole else "stubs " + " ".join(targets[name])
            report.append(f"{name}: {how}, {length / 1000:.2f} um of wire, {vias} vias")
        else:
            out += entry
    missing = (set(whole) | set(targets)) - done
    if missing:
        sys.exit(f"eco2_splice: nets not found in {rewired_path}: {' '.join(sorted(missing))}")
    out += lines[end:]
    open(output_path, "w").writelines(out)
    open(report_path, "w").write("\n".join(report) + "\n")
    print(f"eco2_splice: {len(whole)} nets routed whole and {len(stubs)} stubs put into {output_path}")


if __name__ == "__main__":
    main()
