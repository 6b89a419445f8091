#!/usr/bin/env python3
# usage: eco2_rewire.py START_DEF EDITS OUTPUT_DEF STUBS REPORT LEF...
#
# Applies the ECO's connections to a routed DEF. A pin that leaves its net loses the wiring that
# only it used, below V4: the via on the pin and every M2 to M4 segment and V2 or V3 via left
# hanging by that. The wiring of every other net and of the rest of each changed net is written
# back unchanged. STUBS lists, for the stub router, the new pins of each net that keeps its wiring
# with the pin of that net where the stub lands, and the nets that are routed whole.

import math
import re
import sys

CUT_LAYERS = {"M1", "M2", "M3", "M4"}
CUT_VIAS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4")}
VIA_LAYERS = {"VIA12": ("M1", "M2"), "VIA23": ("M2", "M3"), "VIA34": ("M3", "M4"),
              "VIA45": ("M4", "M5"), "VIA56": ("M5", "M6"), "VIA67": ("M6", "M7")}
# a piece shorter than this under a frozen via keeps the wiring below it (database units)
SHORT_PIECE = 300


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and layer in ("M1", "M2"):
                macros[name]["pins"][pin].append((layer,) + tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif name and words[1] == name:
                    name = None
    return macros


def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    sys.exit(f"eco2_rewire: orientation {orient} not handled")


def unescape(name):
    return name.replace("\\", "")


class Element:
    # one item of a net's regular wiring: a segment, a via or a patch
    def __init__(self, text):
        self.text = text
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = words[0]
        self.points = []
        self.via = None
        self.patch = False
        index = 1
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                x = int(x) if x != "*" else last[0]
                y = int(y) if y != "*" else last[1]
                last = (x, y)
                self.points.append(last)
                close = words.index(")", index)
                index = close + 1
                continue
            if word == "RECT":
                self.patch = True
                break
            if word in ("TAPER",) or word.startswith("TAPERRULE") or word.startswith("MASK"):
                index += 1
                continue
            if word.startswith("VIA") or word.startswith("via"):
                self.via = word
            index += 1
        self.kind = "patch" if self.patch else ("via" if self.via else "segment")

    def nodes(self):
        if self.kind == "via":
            lower, upper = VIA_LAYERS.get(self.via[:5], (self.layer, None))
            point = self.points[0]
            return [(lower, point), (upper, point)]
        if self.kind == "segment":
            return [(self.layer, p) for p in self.points]
        return [(self.layer, self.points[0])]

    def touches(self, layer, point):
        if self.kind == "via":
            return (layer, point) in self.nodes()
        if self.kind == "patch":
            return layer == self.layer and point == self.points[0]
        if layer != self.layer:
            return False
        (x1, y1), (x2, y2) = self.points[0], self.points[-1]
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)

    def removable(self):
        if self.kind == "via":
            return self.via[:5] in CUT_VIAS
        return self.layer in CUT_LAYERS


class Net:
    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        match = re.match(r"-\s+(\S+)\s*(.*)$", text)
        self.name = unescape(match.group(1))
        rest = match.group(2)
        plus = rest.find("+")
        head = rest if plus < 0 else rest[:plus]
        self.pins = [(unescape(i), p) for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        tail = "" if plus < 0 else rest[plus:]
        tail = tail.rstrip().rstrip(";").rstrip()
        routed = re.search(r"\+\s+ROUTED\s+(.*?)(?=\s\+\s(?!ROUTED)|$)", tail)
        self.properties = tail
        self.elements = []
        if routed:
            self.properties = (tail[:routed.start()] + tail[routed.end():]).strip()
            self.elements = [Element(part.strip()) for part in re.split(r"\sNEW\s", " " + routed.group(1))
                             if part.strip()]
        self.changed = False
        self.raw_name = match.group(1)

    def write(self):
        if not self.changed:
            return self.lines
        out = [f"    - {self.raw_name}" + "".join(f" ( {escape(i)} {p} )" for i, p in self.pins)]
        if self.properties:
            out.append(f"      {self.properties}")
        for index, element in enumerate(self.elements):
            out.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text)
        out[-1] += " ;"
        return [line + "\n" for line in out]


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def inside(layer, point, terminals):
    return any(layer == t_layer and x1 <= point[0] <= x2 and y1 <= point[1] <= y2
               for t_layer, x1, y1, x2, y2 in terminals)


def prune(net, cut_shapes, terminals):
    # cut_shapes: the M1 and M2 shapes of the pins that leave the net; terminals: those of the pins
    # that stay. The first items removed are the vias and M2 segment ends on the leaving pins.
    removed = []
    for element in net.elements:
        if element.kind == "via" and element.via.startswith("VIA12") and inside("M1", element.points[0], cut_shapes):
            removed.append(element)
        elif element.kind == "segment" and element.layer == "M2":
            ends = [inside("M2", p, cut_shapes) for p in (element.points[0], element.points[-1])]
            if any(ends):
                if any(inside("M2", p, terminals) for p in (element.points[0], element.points[-1])):
                    sys.exit(f"eco2_rewire: net {net.name}: an M2 segment joins a leaving pin to a staying one")
                removed.append(element)
    if not removed:
        sys.exit(f"eco2_rewire: net {net.name}: no wiring found on the pins that leave it")
    first = len(removed)
    remaining = [e for e in net.elements if e not in removed]
    while True:
        hanging = []
        anchors = [e for e in remaining if not e.removable()]
        for element in remaining:
            if not element.removable():
                continue
            # a piece that meets a frozen via stays, so that the via keeps its wire
            if any(element.touches(layer, point) for a in anchors if a.kind == "via" for layer, point in a.nodes()):
                continue
            others = [e for e in remaining if e is not element and e.kind != "patch"]
            if element.kind == "patch":
                layer, point = element.nodes()[0]
                if not any(e.touches(layer, point) for e in others):
                    hanging.append(element)
                continue
            ends = element.nodes() if element.kind == "via" else [(element.layer, element.points[0]),
                                                                   (element.layer, element.points[-1])]
            for layer, point in ends:
                if inside(layer, point, terminals):
                    continue
                if element.kind == "via" and layer == "M1":
                    hanging.append(element)
                    break
                if not any(e.touches(layer, point) for e in others):
                    hanging.append(element)
                    break
        if not hanging:
            break
        remaining = [e for e in remaining if e not in hanging]
        removed += hanging

    # a short piece kept under a frozen via would break the minimum area, so the branch below it
    # stays as it was and loses only its via on the pin
    anchors = [e for e in remaining if not e.removable() and e.kind == "via"]
    short = [e for e in remaining if e.removable() and e.kind != "patch"
             and any(e.touches(layer, point) for a in anchors for layer, point in a.nodes())
             and (e.kind == "via" or abs(e.points[0][0] - e.points[-1][0]) + abs(e.points[0][1] - e.points[-1][1])
                  < SHORT_PIECE)]
    pin_vias = removed[:first]
    back = [e for e in removed[first:]]
    restored = []
    frontier = list(short)
    while frontier:
        element = frontier.pop()
        for layer, point in (element.nodes() if element.kind != "segment"
                             else [(element.layer, element.points[0]), (element.layer, element.points[-1])]):
            for other in back:
                if other not in restored and other.touches(layer, point):
                    restored.append(other)
                    frontier.append(other)
    remaining += restored
    removed = pin_vias + [e for e in back if e not in restored]
    net.elements = [e for e in net.elements if e in remaining]
    net.changed = True
    return removed


def main():
    if len(sys.argv) < 7:
        sys.exit("usage: eco2_rewire.py START_DEF EDITS OUTPUT_DEF STUBS REPORT LEF...")
    start_path, edits_path, output_path, stubs_path, report_path = sys.argv[1:6]
    macros = read_lef(sys.argv[6:])
    lines = open(start_path).readlines()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(lines[:100])).group(1))

    # placements
    places = {}
    start = next(i for i, l in enumerate(lines) if l.startswith("COMPONENTS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END COMPONENTS"))
    for line in lines[start + 1:end]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            places[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                 match.group(5))

    def pin_shapes(instance, pin):
        master, x, y, orient = places[instance]
        if master not in macros:
            sys.exit(f"eco2_rewire: no LEF for {master} ({instance})")
        width, height = macros[master]["size"]
        shapes = []
        for layer, *rect in macros[master]["pins"].get(pin, []):
            x1, y1, x2, y2 = transform(rect, orient, width, height)
            shapes.append((layer, x + round(x1 * units), y + round(y1 * units), x + round(x2 * units),
                           y + round(y2 * units)))
        if not shapes:
            sys.exit(f"eco2_rewire: no M1 or M2 shape for {instance}/{pin} ({master})")
        return shapes

    def pin_rects(instance, pin):
        return [shape[1:] for shape in pin_shapes(instance, pin)]

    # nets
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
    nets = {}
    owner = {}
    order = []
    for entry in entries:
        if isinstance(entry, list):
            first = re.match(r"\s*-\s+(\S+)", entry[0]).group(1)
            nets[unescape(first)] = entry
            order.append(unescape(first))
    parsed = {}

    def net(name):
        if name not in parsed:
            parsed[name] = Net(nets[name])
        return parsed[name]

    edits = []
    for line in open(edits_path):
        words = line.split()
        if words and words[0] == "connect":
            edits.append((words[1], words[2], words[3]))
    if not edits:
        sys.exit(f"eco2_rewire: no connections in {edits_path}")
    touched_instances = {instance for instance, _, _ in edits}
    for name, entry in nets.items():
        head = " ".join(entry[:3])
        for instance in touched_instances:
            if escape(instance) in head or instance in head:
                for i, p in net(name).pins:
                    owner[(i, p)] = name

    report = ["# wiring cut and stubs of the abort-at-deadline ECO, written by flow/eco2_rewire.py"]
    created = []
    cuts = {}
    for instance, pin, target in edits:
        present = owner.get((instance, pin))
        if present == target:
            sys.exit(f"eco2_rewire: {instance}/{pin} is on {target} already")
        if present:
            old = net(present)
            old.pins = [(i, p) for i, p in old.pins if (i, p) != (instance, pin)]
            old.changed = True
            if old.elements:
                cuts.setdefault(present, []).extend(pin_shapes(instance, pin))
        if target not in nets and target not in parsed:
            parsed[target] = Net([f"    - {target} + USE SIGNAL ;\n"])
            parsed[target].pins = []
            parsed[target].properties = "+ USE SIGNAL"
            created.append(target)
        new = net(target) if target in nets else parsed[target]
        new.pins.append((instance, pin))
        new.changed = True
        owner[(instance, pin)] = target

    for name, shapes in sorted(cuts.items()):
        terminals = [shape for i, p in net(name).pins if i != "PIN" for shape in pin_shapes(i, p)]
        removed = prune(net(name), shapes, terminals)
        report.append(f"cut {name}: {len(removed)} items removed: " + "; ".join(e.text for e in removed))

    # a net left with no wiring is routed whole, like a new one
    whole = list(created) + sorted(name for name in cuts if not net(name).elements and len(net(name).pins) > 1)
    stubs = {}
    for instance, pin, target in edits:
        if target in whole:
            continue
        stubs.setdefault(target, []).append((instance, pin))
    # each stub ends on the nearest pin that stays on its net, where the stub router lands a via of
    # its own beside the one already there
    edited = {(instance, pin) for instance, pin, _ in edits}
    stub_lines = ["# stubs of nets that keep their wiring, written by flow/eco2_rewire.py",
                  "# stub NAME NET LANDING_INSTANCE LANDING_PIN INSTANCE PIN ...", "# route NET"]
    for index, (target, pins) in enumerate(sorted(stubs.items())):
        rects = [r for i, p in pins for r in pin_rects(i, p)]
        centre_x = sum((r[0] + r[2]) / 2 for r in rects) / len(rects)
        centre_y = sum((r[1] + r[3]) / 2 for r in rects) / len(rects)
        best = None
        for other, other_pin in net(target).pins:
            if (other, other_pin) in edited or other not in places or other == "PIN":
                continue
            # a small input pin of a gate has its one via already, so only drivers' outputs and the
            # pins of registers, inverters and buffers take a second via
            master = places[other][0]
            if not (other_pin in ("Y", "QN") or master.startswith(("SDF", "DFF", "INV", "BUF"))):
                continue
            if not macros[places[other][0]]["pins"].get(other_pin):
                continue
            others = pin_rects(other, other_pin)
            x = sum((r[0] + r[2]) / 2 for r in others) / len(others)
            y = sum((r[1] + r[3]) / 2 for r in others) / len(others)
            distance = abs(x - centre_x) + abs(y - centre_y)
            if best is None or distance < best[0]:
                best = (distance, other, other_pin)
        if best is None:
            sys.exit(f"eco2_rewire: no landing pin on {target}")
        distance, other, other_pin = best
        joined = ", ".join(f"{i}/{p}" for i, p in pins)
        stub_lines.append(f"stub eco2_stub{index} {target} {other} {other_pin} " + " ".join(f"{i} {p}" for i, p in pins))
        report.append(f"eco2_stub{index} {joined} to {target} at {other}/{other_pin}, "
                      f"{distance / units:.2f} um from their middle")

    out = lines[:start]
    count = len(order) + len(created)
    out.append(f"NETS {count} ;\n")
    for entry in entries:
        if isinstance(entry, list):
            name = unescape(re.match(r"\s*-\s+(\S+)", entry[0]).group(1))
            out += parsed[name].write() if name in parsed else entry
        else:
            out.append(entry)
    for name in created:
        out += parsed[name].write()
    out += lines[end:]
    open(output_path, "w").writelines(out)
    stub_lines += [f"route {name}" for name in whole]
    open(stubs_path, "w").write("\n".join(stub_lines) + "\n")
    report.append(f"nets created: {' '.join(created)}")
    report.append(f"nets routed whole: {' '.join(whole)}")
    open(report_path, "w").write("\n".join(report) + "\n")
    print(f"eco2_rewire: {len(edits)} connections, {len(cuts)} nets cut, {len(stubs)} stubs, {len(created)} nets created")


if __name__ == "__main__":
    main()
