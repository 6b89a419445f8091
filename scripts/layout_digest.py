#!/usr/bin/env python3
# usage: layout_digest.py [--threads N] [--source TEXT] GDS DEF OUTPUT
#        layout_digest.py [--threads N] --compare COMMITTED GDS DEF [OUTPUT]
# A digest holds one line per GDS layer with the count and a checksum of its shapes over the
# flattened layout, and one line for the DEF's components. Compare exits 1 on any differing line
# and 2 when the digest cannot be made or the committed one cannot be read.

import argparse
import concurrent.futures
import hashlib
import multiprocessing
import os
import sys
import time

import klayout.db as db

GENERATOR = "scripts/layout_digest.py"
MAX_THREADS = 4

layout = None


def cannot_run(text):
    print(f"ERROR {text}")
    sys.exit(2)


def checksum(lines):
    lines.sort()
    hasher = hashlib.sha256()
    for line in lines:
        hasher.update(line.encode())
        hasher.update(b"\n")
    return hasher.hexdigest()


def polygon_line(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return f"B {box.left} {box.bottom} {box.right} {box.top}"
    points = [(point.x, point.y) for point in polygon.each_point_hull()]
    # start at the lowest point and go the way of its lower neighbour, whatever the writer's order
    start = points.index(min(points))
    points = points[start:] + points[:start]
    if points[-1] < points[1]:
        points = points[:1] + points[:0:-1]
    return "P " + " ".join(f"{x} {y}" for x, y in points)


def layer_digest(index):
    """Count and checksum of one layer's shapes, every instance placed into the top cell."""
    top = layout.top_cell()
    lines = [polygon_line(polygon) for polygon in db.Region(top.begin_shapes_rec(index)).each()]
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        place = text.trans
        lines.append(f"T {text.string} {place.disp.x} {place.disp.y} {place.rot}")
    info = layout.get_info(index)
    return (info.layer, info.datatype), len(lines), checksum(lines)


def placement(statement):
    """Name, master, status, x, y and orientation of one DEF component."""
    name, master = statement[1], statement[2]
    status, x, y, orientation = "UNPLACED", "-", "-", "-"
    for position, token in enumerate(statement):
        if token == "+" and statement[position + 1] in ("PLACED", "FIXED", "COVER"):
            status = statement[position + 1]
            if statement[position + 2] != "(" or statement[position + 5] != ")":
                raise ValueError(" ".join(statement))
            x, y = int(statement[position + 3]), int(statement[position + 4])
            orientation = statement[position + 6]
    return f"{name} {master} {status} {x} {y} {orientation}"


def components_digest(path):
    declared = None
    tokens = []
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            tokens.extend(words)
        else:
            raise ValueError("no COMPONENTS section" if declared is None else "no END COMPONENTS")

    lines = []
    statement = []
    for token in tokens:
        if token == ";":
            if len(statement) < 3 or statement[0] != "-":
                raise ValueError(" ".join(statement))
            lines.append(placement(statement))
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ValueError(" ".join(statement))
    if len(lines) != declared:
        raise ValueError(f"{declared} components declared, {len(lines)} read")
    if not lines:
        raise ValueError("no component")
    return len(lines), checksum(lines)


def run_task(task):
    kind, argument = task
    try:
        if kind == "layer":
            return kind, layer_digest(argument)
        return kind, components_digest(argument)
    except (OSError, ValueError, IndexError, RuntimeError) as error:
        return "error", f"reading {kind} {argument}: {error}"


def make_digest(gds, def_file, threads):
    """The digest's lines without the header, keyed by their first words."""
    global layout
    for path in (gds, def_file):
        if not os.path.isfile(path):
            cannot_run(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        cannot_run(f"reading {gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{gds} has {len(tops)} top cells, one wanted")

    top = tops[0]
    indexes = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    if not indexes:
        cannot_run(f"{gds} holds no shape")

    # largest layers first, so that no worker is left with a long one at the end
    weight = {index: sum(cell.shapes(index).size() for cell in layout.each_cell()) for index in indexes}
    tasks = [("components", def_file)] + [("layer", index) for index in sorted(indexes, key=weight.get, reverse=True)]

    # forked workers share the layout already read, and a worker that dies stops the whole run
    if threads > 1:
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(threads, mp_context=context) as pool:
            results = list(pool.map(run_task, tasks))
    else:
        results = [run_task(task) for task in tasks]

    errors = [result for kind, result in results if kind == "error"]
    if errors:
        cannot_run(errors[0])
    lines = {"top": f"top {top.name} unit {layout.dbu:g} um"}
    layers = sorted(result for kind, result in results if kind == "layer")
    for (number, datatype), count, digest in layers:
        lines[f"layer {number}/{datatype}"] = f"layer {number}/{datatype} shapes {count} sha256 {digest}"
    count, digest = next(result for kind, result in results if kind == "components")
    lines["cells"] = f"cells {count} sha256 {digest}"
    return lines


def header(gds, def_file, source):
    if source:
        return f"# generated by {GENERATOR} from {os.path.basename(gds)} and {os.path.basename(def_file)} of {source}"
    return f"# generated by {GENERATOR} from {gds} and {def_file}"


def write_digest(path, head, lines):
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path + ".tmp", "w") as channel:
        channel.write(head + "\n")
        for line in lines.values():
            channel.write(line + "\n")
    os.replace(path + ".tmp", path)


def read_digest(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        cannot_run(f"reading {path}: {error}")
    lines = {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        key = " ".join(words[:2]) if words[0] == "layer" else words[0]
        if key in lines:
            cannot_run(f"{path} has two lines for {key}")
        lines[key] = line
    if not any(key.startswith("layer ") for key in lines) or "cells" not in lines:
        cannot_run(f"{path} holds no layer or no cell line, so it is no digest")
    return lines


def compare(committed, committed_path, lines):
    keys = list(committed) + [key for key in lines if key not in committed]
    differing = 0
    for key in keys:
        if committed.get(key) == lines.get(key):
            continue
        differing += 1
        print(f"DIFF  committed  {committed.get(key, key + ' absent')}")
        print(f"DIFF  layout     {lines.get(key, key + ' absent')}")
    if differing:
        print(f"FAIL  {differing} of {len(keys)} lines differ from {committed_path}")
        return 1
    print(f"PASS  all {len(keys)} lines equal to {committed_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(prog="layout_digest.py")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--source", help="what the layout is, for the header")
    parser.add_argument("--compare", metavar="COMMITTED")
    parser.add_argument("gds")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args()
    if not arguments.compare and not arguments.output:
        cannot_run("an OUTPUT file, or --compare COMMITTED, is wanted")
    if not 1 <= arguments.threads <= MAX_THREADS:
        cannot_run(f"--threads {arguments.threads}, 1 to {MAX_THREADS} allowed")

    committed = read_digest(arguments.compare) if arguments.compare else None
    start = time.monotonic()
    lines = make_digest(arguments.gds, arguments.def_file, arguments.threads)
    print(f"INFO  digest of {arguments.gds} and {arguments.def_file} in {time.monotonic() - start:.0f} s "
          f"with {arguments.threads} threads")
    if arguments.output:
        write_digest(arguments.output, header(arguments.gds, arguments.def_file, arguments.source), lines)
        print(f"INFO  written to {arguments.output}")
    if arguments.compare:
        return compare(committed, arguments.compare, lines)
    return 0


if __name__ == "__main__":
    # a crash exits 2 as well, so that it never reads as a difference
    try:
        sys.exit(main())
    except Exception as error:
        cannot_run(f"{type(error).__name__}: {error}")
