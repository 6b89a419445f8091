#!/usr/bin/env python3
"""usage: endpoint_groups.py PATHS.tsv

Groups the failing endpoints of scripts/path_report.tcl by unit, long-path class and endpoint
register, with bit and context indices folded. Exits 1 on a row that does not parse.
"""

import collections
import re
import sys


def fold(name):
    name = re.sub(r"\$_[A-Z0-9_]+", "", name)
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    rows = []
    classes_worst = []
    with open(sys.argv[1]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 26 and fields[0] == "path":
                rows.append(fields)
            elif len(fields) == 8 and fields[0] == "class":
                classes_worst.append(fields)
            else:
                sys.exit(f"endpoint_groups.py: line {number} of {sys.argv[1]} does not parse")
    if not rows:
        sys.exit(f"endpoint_groups.py: no paths in {sys.argv[1]}")
    failing = [row for row in rows if float(row[5]) < 0]
    if failing and failing[-1] is rows[-1]:
        sys.exit("endpoint_groups.py: every path in the table fails, so the table may not hold them all")

    groups = collections.defaultdict(list)
    for row in failing:
        groups[(fold(row[12]), row[25], fold(row[11]))].append(row)
    units = collections.Counter(fold(row[12]) for row in failing)
    classes = collections.Counter(row[25] for row in failing)
    print(f"{len(failing)} failing endpoints of {len(rows)} read")
    print("by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    print("by class: " + ", ".join(f"{name} {count}" for name, count in classes.most_common()))
    print("worst of each long-path class: " + ", ".join(f"{row[4]} {float(row[5]):.1f}" for row in classes_worst))
    print()
    print(f"{'unit':10} {'class':9} {'endpoint register':48} {'ends':>5} {'worst':>7} {'total':>8}  "
          "worst path: start, cells/logic, data delay, skew")
    for key, members in sorted(groups.items(), key=lambda item: min(float(row[5]) for row in item[1])):
        worst = min(members, key=lambda row: float(row[5]))
        total = sum(float(row[5]) for row in members)
        print(f"{key[0]:10} {key[1]:9} {key[2]:48} {len(members):5} {float(worst[5]):7.1f} {total:8.1f}  "
              f"{fold(worst[9])}, {worst[13]}/{worst[14]}, {worst[15]}, {worst[24]}")


if __name__ == "__main__":
    main()
