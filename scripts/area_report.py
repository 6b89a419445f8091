#!/usr/bin/env python3
"""usage: area_report.py NETLIST --lef LEF... --gates TABLE [--liberty LIB...] [--prefix PATH.]
       [--depth N] [--output FILE]

Area of a synthesized level per unit and per cell class, from LEF sizes (and Liberty areas where
given), and the register groups of its clock gates with the flops that keep a hold path. Exits 1
with an ERROR line on anything it cannot read.
"""

import argparse
import collections
import gzip
import re
import sys
import traceback

CLASSES = ["flop", "clock gate", "complex", "simple", "inv/buf", "adder", "tie", "macro", "other"]
KINDS = ["exact", "wide", "mixed", "macro"]
SHARED = "shared"
UNLOADED = "no load"
CLOCK_PIN = "CLK"
GATED_CLOCK_PIN = "GCLK"
DATA_PIN = "D"


class Refusal(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise Refusal(message)


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise Refusal(f"reading {path}: {error.strerror}")


def read_text(path):
    with open_text(path) as handle:
        try:
            return handle.read()
        except (OSError, EOFError, UnicodeDecodeError) as error:
            raise Refusal(f"reading {path}: {error}")


def cell_class(master, block):
    if block:
        return "macro"
    base = master.split("_")[0]
    for name, pattern in [("flop", r"DFF|SDF|DHL|DLL"), ("clock gate", r"ICG"),
                          ("complex", r"AO|OA|A2O|O2A"), ("adder", r"FA|HA|MAJ|XOR|XNOR"),
                          ("simple", r"AND|OR|NAND|NOR"), ("inv/buf", r"INV|BUF|HB|CKINV"),
                          ("tie", r"TIE")]:
        if re.match(pattern, base):
            return name
    return "other"


# cell views

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open_text(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "size": None, "block": False, "pins": {}}
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Refusal(f"{path}:{number}: SIZE of {macro['name']} does not parse")
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = len(words) > 1 and words[1] == "BLOCK"
                elif words[0] == "PIN" and pin is None:
                    pin = words[1]
                    macro["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise Refusal(f"{path}:{number}: {macro['name']} has no SIZE")
                    masters.setdefault(macro["name"], macro)
                    macro = None
        if macro is not None:
            raise Refusal(f"{path}: MACRO {macro['name']} has no END")
    if not masters:
        raise Refusal("no cell in the LEF files")
    return masters


def read_liberty(paths):
    areas = {}
    pattern = re.compile(r'^\s*(?:cell\s*\(\s*"?([^")\s]+)"?\s*\)|area\s*:\s*([-+0-9.eE]+))', re.M)
    for path in paths:
        current = None
        for match in pattern.finditer(read_text(path)):
            if match.group(1):
                current = match.group(1)
            elif current is not None:
                areas.setdefault(current, float(match.group(2)))
                current = None
    if not areas:
        raise Refusal("no cell area in the Liberty files")
    return areas


def read_gate_kinds(path):
    rules = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            if len(fields) < 3 or fields[1] not in KINDS:
                raise Refusal(f"{path}:{number}: pattern, kind ({', '.join(KINDS)}) and reason wanted")
            regex = re.compile(".*".join(re.escape(part) for part in fields[0].split("*")))
            rules.append({"pattern": fields[0], "regex": regex, "kind": fields[1], "used": 0})
    if not rules:
        raise Refusal(f"{path}: no pattern")
    return rules


# netlist

TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+) | (?P<newline>\n) | (?P<block>/\*.*?\*/) | (?P<line>//[^\n]*)
  | (?P<escaped>\\\S+) | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+) | (?P<number>\d+)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.X | re.S)


def tokenize(path, text):
    tokens = []
    line = 1
    position = 0
    end = len(text)
    match_at = TOKEN.match
    append = tokens.append
    while position < end:
        match = match_at(text, position)
        if match is None:
            raise Refusal(f"{path}:{line}: cannot read '{text[position:position + 20].split()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "newline":
            line += 1
        elif kind == "block":
            line += value.count("\n")
        elif kind not in ("space", "line"):
            if kind == "escaped":
                append(("name", value[1:], line))
            else:
                append((kind, value, line))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0
        self.current = None

    def fail(self, text):
        if self.index < len(self.tokens):
            line = self.tokens[self.index][2]
        else:
            line = self.tokens[-1][2] if self.tokens else 1
        raise Refusal(f"{self.path}:{line}: {text}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise Refusal(f"{self.path}: the file ends inside module {self.current} before its endmodule, "
                          "so it is cut short")
        return self.tokens[self.index]

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"'{value or kind}' expected, '{token[1]}' found")
        self.index += 1
        return token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("punct", "[")
        high = int(self.take("number"))
        self.take("punct", ":")
        low = int(self.take("number"))
        self.take("punct", "]")
        return (high, low)

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            if self.peek()[1] != "module":
                self.fail(f"'module' expected, '{self.peek()[1]}' found")
            module = self.module()
            if module["name"] in modules:
                self.fail(f"module {module['name']} is defined twice")
            modules[module["name"]] = module
        return modules

    def module(self):
        self.take("name", "module")
        self.current = self.take("name")
        module = {"name": self.current, "ports": [], "directions": {}, "ranges": {},
                  "cells": [], "assigns": []}
        if self.peek()[1] == "(":
            self.take("punct", "(")
            while self.peek()[1] != ")":
                module["ports"].append(self.take("name"))
                if self.peek()[1] != ",":
                    break
                self.take("punct", ",")
            self.take("punct", ")")
        self.take("punct", ";")
        while True:
            token = self.peek()
            if token[0] != "name":
                self.fail(f"statement expected, '{token[1]}' found")
            if token[1] == "endmodule":
                self.take()
                return module
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[1] == "assign":
                self.take()
                left = self.expression()
                self.take("punct", "=")
                right = self.expression()
                self.take("punct", ";")
                module["assigns"].append((left, right, token[2]))
            elif token[1] == "module":
                raise Refusal(f"{self.path}:{token[2]}: module {module['name']} has no endmodule")
            else:
                self.instance(module)

    def declaration(self, module):
        keyword = self.take()
        bits = self.range()
        while True:
            name = self.take("name")
            if keyword != "wire":
                module["directions"][name] = keyword
            if bits:
                module["ranges"][name] = bits
            if self.peek()[1] != ",":
                break
            self.take("punct", ",")
        self.take("punct", ";")

    def instance(self, module):
        master, line = self.peek()[1], self.peek()[2]
        self.take()
        if self.peek()[1] == "#":
            self.fail(f"parameters of {master} are not read")
        name = self.take("name")
        self.take("punct", "(")
        pins = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"{name}: only named pin connections are read")
            self.take("punct", ".")
            pin = self.take("name")
            self.take("punct", "(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take("punct", ")")
            pins.append((pin, expression))
            if self.peek()[1] == ",":
                self.take("punct", ",")
        self.take("punct", ")")
        self.take("punct", ";")
        module["cells"].append({"master": master, "name": name, "pins": pins, "line": line})

    def expression(self):
        """A list of parts, most significant first: (name, bit or range or None) or a constant."""
        token = self.peek()
        if token[1] == "{":
            self.take()
            parts = self.expression()
            while self.peek()[1] == ",":
                self.take()
                parts += self.expression()
            self.take("punct", "}")
            return parts
        if token[0] == "constant":
            size = token[1].partition("'")[0]
            if not size:
                self.fail(f"constant {token[1]} has no size")
            self.take()
            return [("constant", None)] * int(size)
        name = self.take("name")
        if self.peek()[1] != "[":
            return [(name, None)]
        self.take("punct", "[")
        high = int(self.take("number"))
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take("number"))
            self.take("punct", "]")
            return [(name, (high, low))]
        self.take("punct", "]")
        return [(name, high)]


def expand(parts, ranges):
    bits = []
    for name, select in parts:
        if name == "constant":
            bits.append(None)
        elif select is None:
            if name in ranges:
                high, low = ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
        elif isinstance(select, tuple):
            high, low = select
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(f"{name}[{select}]")
    return bits


def pin_bits(pin, count, pins, where):
    if count == 1 and pin in pins:
        return [pin]
    indexed = []
    for name in pins:
        if name.startswith(pin + "[") and name.endswith("]"):
            indexed.append((int(name[len(pin) + 1:-1]), name))
    if len(indexed) != count:
        raise Refusal(f"{where}: pin {pin} has {count} bits in the netlist and {len(indexed)} in the cell view")
    return [name for _, name in sorted(indexed, reverse=True)]


def module_port_bits(module):
    bits = {}
    for port in module["ports"]:
        bits[port] = expand([(port, None)], module["ranges"])
    return bits


class Design:
    def __init__(self):
        self.cells = []
        self.inputs = []
        self.outputs = []
        self.alias = {}

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root


def flatten(path, modules, masters):
    instantiated = {cell["master"] for module in modules.values() for cell in module["cells"]}
    tops = [name for name in modules if name not in instantiated]
    if not modules:
        raise Refusal(f"{path}: no module")
    if len(tops) != 1:
        raise Refusal(f"{path}: {len(tops)} top modules ({', '.join(tops) or 'none'}), one wanted")
    top = modules[tops[0]]
    design = Design()
    design.top = top["name"]

    def walk(module, prefix, outer):
        def net(bit):
            if bit is None:
                return None
            if bit in outer:
                return outer[bit]
            return prefix + bit

        for left, right, line in module["assigns"]:
            left_bits = expand(left, module["ranges"])
            right_bits = expand(right, module["ranges"])
            if len(left_bits) != len(right_bits):
                raise Refusal(f"{path}:{line}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                if target is None:
                    raise Refusal(f"{path}:{line}: assign to a constant")
                if net(target) is not None and net(source) is not None:
                    first, second = design.find(net(target)), design.find(net(source))
                    if first != second:
                        design.alias[first] = second
        for cell in module["cells"]:
            where = f"{path}:{cell['line']} {cell['name']}"
            name = prefix + cell["name"]
            if cell["master"] in modules:
                child = modules[cell["master"]]
                port_bits = module_port_bits(child)
                inner = {}
                for pin, expression in cell["pins"]:
                    if pin not in port_bits:
                        raise Refusal(f"{where}: {cell['master']} has no port {pin}")
                    bits = expand(expression, module["ranges"])
                    if bits and len(bits) != len(port_bits[pin]):
                        raise Refusal(f"{where}: port {pin} takes {len(port_bits[pin])} bits, {len(bits)} given")
                    for inner_bit, bit in zip(port_bits[pin], bits):
                        inner[inner_bit] = net(bit)
                for port, bits in port_bits.items():
                    for bit in bits:
                        inner.setdefault(bit, None)
                walk(child, name + ".", inner)
                continue
            master = masters.get(cell["master"])
            if master is None:
                raise Refusal(f"{where}: cell {cell['master']} is in no LEF file")
            pins = {}
            for pin, expression in cell["pins"]:
                bits = expand(expression, module["ranges"])
                if not bits:
                    continue
                for view_pin, bit in zip(pin_bits(pin, len(bits), master["pins"], where), bits):
                    pins[view_pin] = net(bit)
            design.cells.append({"name": name, "master": cell["master"], "pins": pins})

    walk(top, "", {})
    for port in top["ports"]:
        direction = top["directions"].get(port)
        if direction is None:
            raise Refusal(f"{path}: port {port} of {top['name']} has no direction")
        for bit in expand([(port, None)], top["ranges"]):
            (design.inputs if direction == "input" else design.outputs).append(bit)
    return design


def read_netlist(path, masters):
    text = read_text(path)
    parser = Parser(path, tokenize(path, text))
    return flatten(path, parser.modules(), masters)


# units

ANONYMOUS = re.compile(r"_\d+_")


def unit_of_name(name, prefix, top):
    if ANONYMOUS.fullmatch(name):
        return None
    if not name.startswith(prefix):
        return f"{top} own"
    parts = re.split(r"[./]", name[len(prefix):], maxsplit=1)
    if len(parts) == 1:
        return f"{top} own"
    return prefix + parts[0]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def analyse(design, masters, prefix, depth):
    cells = design.cells
    for cell in cells:
        master = masters[cell["master"]]
        cell["class"] = cell_class(cell["master"], master["block"])
        cell["area"] = master["size"][0] * master["size"][1]
        cell["pins"] = {pin: design.find(net) for pin, net in cell["pins"].items() if net is not None}
        cell["outputs"] = [net for pin, net in cell["pins"].items() if master["pins"].get(pin) == "OUTPUT"]
        cell["inputs"] = [net for pin, net in cell["pins"].items() if master["pins"].get(pin) != "OUTPUT"]
        cell["combinational"] = cell["class"] not in ("flop", "clock gate", "macro")

    drivers = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell["outputs"]:
            if net in drivers:
                other = drivers[net]
                raise Refusal(f"net {net} is driven by {cells[other]['name'] if other >= 0 else 'a port'} "
                              f"and {cell['name']}")
            drivers[net] = index
        for pin, net in cell["pins"].items():
            if net not in cell["outputs"]:
                loads[net].append((index, pin))
    for net in design.inputs:
        drivers.setdefault(design.find(net), -1)

    # units of named cells, then of output ports by their fan-in
    unit_names = []
    unit_bits = {}

    def bit_of(unit):
        if unit not in unit_bits:
            unit_bits[unit] = 1 << len(unit_names)
            unit_names.append(unit)
        return unit_bits[unit]

    named_mask = [0] * len(cells)
    for index, cell in enumerate(cells):
        unit = unit_of_name(cell["name"], prefix, design.top)
        if unit is not None:
            named_mask[index] = bit_of(unit)
        elif not cell["combinational"]:
            raise Refusal(f"{cell['name']} ({cell['master']}) has no unit in its name")

    def fan_in_units(net):
        mask = 0
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = drivers.get(current, -1)
            if driver < 0:
                continue
            if named_mask[driver]:
                mask |= named_mask[driver]
            elif cells[driver]["combinational"]:
                stack.extend(cells[driver]["inputs"])
        return mask

    output_mask = {}
    for bit in design.outputs:
        net = design.find(bit)
        mask = fan_in_units(net)
        if mask & (mask - 1):
            mask = bit_of(SHARED)
        elif mask == 0:
            mask = bit_of(f"{design.top} own")
        output_mask[net] = output_mask.get(net, 0) | mask

    # endpoint units, carried backward through the combinational cells until nothing changes
    reach = collections.defaultdict(int)
    for net, mask in output_mask.items():
        reach[net] |= mask
    for net, users in loads.items():
        for user, _ in users:
            if not cells[user]["combinational"] or named_mask[user]:
                reach[net] |= named_mask[user]
    cell_reach = [0] * len(cells)
    pending = list(reach)
    while pending:
        net = pending.pop()
        driver = drivers.get(net, -1)
        if driver < 0 or not cells[driver]["combinational"] or named_mask[driver]:
            continue
        mask = cell_reach[driver] | reach[net]
        if mask == cell_reach[driver]:
            continue
        cell_reach[driver] = mask
        for source in cells[driver]["inputs"]:
            if reach[source] | mask != reach[source]:
                reach[source] |= mask
                pending.append(source)

    shared_sets = collections.Counter()
    for index, cell in enumerate(cells):
        if named_mask[index]:
            cell["unit"] = unit_names[named_mask[index].bit_length() - 1]
            continue
        mask = cell_reach[index]
        if mask == 0:
            cell["unit"] = UNLOADED
        elif mask & (mask - 1):
            cell["unit"] = SHARED
            shared_sets[bin(mask).count("1")] += 1
        else:
            cell["unit"] = unit_names[mask.bit_length() - 1]

    # clock gates and the flops on their clocks
    def clock_loads(net):
        flops, macros, others = [], [], []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for user, pin in loads.get(current, []):
                cell = cells[user]
                if cell["class"] == "inv/buf" and len(cell["outputs"]) == 1:
                    stack.extend(cell["outputs"])
                elif cell["class"] == "flop" and pin == CLOCK_PIN:
                    flops.append(user)
                elif cell["class"] == "macro":
                    macros.append(user)
                else:
                    others.append(user)
        return flops, sorted(set(macros)), others

    def holds(index):
        cell = cells[index]
        own = set(cell["outputs"])
        data = cell["pins"].get(DATA_PIN)
        if data is None:
            return False
        frontier = [data]
        seen = {data}
        for _ in range(depth + 1):
            following = []
            for net in frontier:
                if net in own:
                    return True
                driver = drivers.get(net, -1)
                if driver < 0 or not cells[driver]["combinational"]:
                    continue
                for source in cells[driver]["inputs"]:
                    if source not in seen:
                        seen.add(source)
                        following.append(source)
            frontier = following
        return False

    groups = []
    gated = set()
    for index, cell in enumerate(cells):
        if cell["class"] != "clock gate":
            continue
        gated_clock = cell["pins"].get(GATED_CLOCK_PIN)
        flops, macros, others = clock_loads(gated_clock) if gated_clock else ([], [], [])
        gated.update(flops)
        groups.append({"name": cell["name"], "unit": cell["unit"], "flops": len(flops),
                       "holding": sum(1 for flop in flops if holds(flop)),
                       "macros": len(macros), "others": len(others)})
    flop_count = sum(1 for cell in cells if cell["class"] == "flop")
    return groups, flop_count, len(gated), shared_sets


# report

def table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def report(path, design, liberty, rules, groups, flop_count, gated_count, shared_sets, depth):
    cells = design.cells
    lines = [f"area of {design.top} from {path}", ""]
    lines += [
        "note: areas are LEF width x height in um2, as the floorplan check counts them. A register, clock gate",
        "note: or macro is in the unit of its instance path. Any other cell goes to the unit of the registers,",
        "note: clock gates, macros and output ports that its output reaches through combinational cells, and an",
        "note: output port to the unit of the registers and macros behind it. A cell that reaches several units",
        "note: is counted in the shared row rather than in the unit with most endpoints, so that a unit's figure",
        f"note: moves only with that unit's own logic. The {design.top} own row holds the level's own cells, such",
        "note: as ties and buffers of constant ports.",
        "",
    ]

    # totals
    standard = [cell for cell in cells if cell["class"] != "macro"]
    blocks = [cell for cell in cells if cell["class"] == "macro"]
    standard_area = sum(cell["area"] for cell in standard)
    block_area = sum(cell["area"] for cell in blocks)
    lines.append(f"standard cells  {len(standard):7d}  {standard_area:10.3f} um2 (LEF)"
                 + (f"  {sum(liberty[c['master']] for c in standard):10.3f} um2 (Liberty)" if liberty else ""))
    lines.append(f"macros          {len(blocks):7d}  {block_area:10.3f} um2 (LEF)"
                 + (f"  {sum(liberty[c['master']] for c in blocks):10.3f} um2 (Liberty)" if liberty else ""))
    lines.append(f"total           {len(cells):7d}  {standard_area + block_area:10.3f} um2 (LEF)"
                 + (f"  {sum(liberty[c['master']] for c in cells):10.3f} um2 (Liberty)" if liberty else ""))
    lines.append("")

    # per unit
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for cell in standard:
        units[cell["unit"]][cell["class"]] += cell["area"]
        counts[cell["unit"]] += 1
    for cell in blocks:
        units[cell["unit"]]["macro"] += cell["area"]
    special = [SHARED, UNLOADED]
    order = sorted((unit for unit in units if unit not in special and not unit.endswith(" own")), key=natural)
    order += sorted(unit for unit in units if unit.endswith(" own")) + [unit for unit in special if unit in units]
    header = ["unit", "cells", "area", "share"] + [name for name in CLASSES if name != "macro"] + ["macros"]
    rows = []
    for unit in order:
        area = sum(value for name, value in units[unit].items() if name != "macro")
        rows.append([unit, counts[unit], f"{area:.3f}", f"{100 * area / standard_area:.1f}%"]
                    + [f"{units[unit][name]:.3f}" for name in CLASSES if name != "macro"]
                    + [f"{units[unit]['macro']:.3f}"])
    rows.append(["total", len(standard), f"{standard_area:.3f}", "100.0%"]
                + [f"{sum(units[unit][name] for unit in units):.3f}" for name in CLASSES if name != "macro"]
                + [f"{block_area:.3f}"])
    lines.append("area per unit, standard cells by class (um2); macros apart")
    lines += table(header, rows, "<" + ">" * (len(header) - 1))
    if shared_sets:
        lines.append("shared cells by the number of units they reach: "
                     + ", ".join(f"{size} units {count}" for size, count in sorted(shared_sets.items())))
    lines.append("")

    # per class
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for cell in cells:
        key = f"flop {cell['master']}" if cell["class"] == "flop" else cell["class"]
        if cell["class"] == "macro":
            key = f"macro {cell['master']}"
        entry = by_class[key]
        entry[0] += 1
        entry[1] += cell["area"]
        if liberty:
            entry[2] += liberty[cell["master"]]
    keys = sorted((key for key in by_class if key.startswith("flop ")), key=natural)
    keys += [name for name in CLASSES if name in by_class]
    keys += sorted(key for key in by_class if key.startswith("macro "))
    header = ["class", "cells", "area", "share"] + (["Liberty area"] if liberty else [])
    rows = []
    for key in keys:
        count, area, liberty_area = by_class[key]
        share = f"{100 * area / standard_area:.1f}%" if not key.startswith("macro ") else ""
        rows.append([key, count, f"{area:.3f}", share] + ([f"{liberty_area:.3f}"] if liberty else []))
    lines.append("area per cell class over the level (um2); shares of the standard cells")
    lines += table(header, rows, "<>>>>")
    lines.append("")

    # gated groups
    lines.append("gated register groups: flops reached from each gate's output through buffers and inverters;")
    lines.append(f"a flop holds when a path of at most {depth} combinational cells runs from its own output back to its D pin")
    header = ["clock gate", "unit", "kind", "flops", "holding", "macros", "flag"]
    rows = []
    totals = collections.defaultdict(lambda: [0, 0, 0])
    flags = 0
    for group in sorted(groups, key=lambda group: natural(group["name"])):
        flag = []
        kind = group["kind"]
        if kind == "exact" and group["holding"]:
            flag.append("exact gate with hold paths")
        if kind == "wide" and group["flops"] and not group["holding"]:
            flag.append("wide gate without a hold path")
        if kind == "macro" and not group["macros"]:
            flag.append("macro gate reaches no macro")
        if kind != "macro" and not group["flops"]:
            flag.append("gate reaches no flop")
        if group["others"]:
            flag.append(f"{group['others']} other loads")
        flags += bool(flag)
        rows.append([group["name"], group["unit"], kind, group["flops"], group["holding"], group["macros"],
                     "; ".join(flag)])
        totals[kind][0] += 1
        totals[kind][1] += group["flops"]
        totals[kind][2] += group["holding"]
    lines += table(header, rows, "<<<>>><")
    lines.append("")
    lines.append("summary of the gated groups")
    header = ["kind", "gates", "flops", "holding", "not holding"]
    rows = [[kind, totals[kind][0], totals[kind][1], totals[kind][2], totals[kind][1] - totals[kind][2]]
            for kind in KINDS if kind in totals]
    rows.append(["total", sum(entry[0] for entry in totals.values()), sum(entry[1] for entry in totals.values()),
                 sum(entry[2] for entry in totals.values()),
                 sum(entry[1] - entry[2] for entry in totals.values())])
    lines += table(header, rows, "<>>>>")
    lines.append(f"flops {flop_count}, under gates {gated_count}, on the root clocks {flop_count - gated_count}")
    lines.append(f"flagged gates {flags}")
    unused = [rule["pattern"] for rule in rules if not rule["used"]]
    if unused:
        lines.append("gate patterns that match no gate here: " + ", ".join(unused))
    return lines


def main():
    arguments = Arguments(usage=__doc__.split("\n\n")[0].replace("usage: ", ""))
    arguments.add_argument("netlist")
    arguments.add_argument("--lef", nargs="+", required=True)
    arguments.add_argument("--gates", required=True)
    arguments.add_argument("--liberty", nargs="*", default=[])
    arguments.add_argument("--prefix", default="")
    arguments.add_argument("--depth", type=int, default=8)
    arguments.add_argument("--output")
    options = arguments.parse_args()
    if options.depth < 1:
        raise Refusal("--depth must be at least 1")

    masters = read_lef(options.lef)
    liberty = read_liberty(options.liberty) if options.liberty else {}
    rules = read_gate_kinds(options.gates)
    design = read_netlist(options.netlist, masters)
    if not design.cells:
        raise Refusal(f"{options.netlist}: {design.top} has no cells")
    if liberty:
        missing = sorted({cell["master"] for cell in design.cells} - set(liberty))
        if missing:
            raise Refusal(f"no Liberty area for {', '.join(missing[:5])}")

    groups, flop_count, gated_count, shared_sets = analyse(design, masters, options.prefix, options.depth)
    for group in groups:
        for rule in rules:
            if rule["regex"].fullmatch(group["name"]):
                group["kind"] = rule["kind"]
                rule["used"] += 1
                break
        else:
            raise Refusal(f"clock gate {group['name']} matches no pattern of {options.gates}")

    lines = report(options.netlist, design, liberty, rules, groups, flop_count, gated_count,
                   shared_sets, options.depth)
    text = "\n".join(lines) + "\n"
    if options.output:
        try:
            with open(options.output, "w") as handle:
                handle.write(text)
        except OSError as error:
            raise Refusal(f"writing {options.output}: {error.strerror}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except Refusal as error:
        print(f"ERROR area_report.py: {error}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"ERROR area_report.py: stopped by {error!r}", file=sys.stderr)
        sys.exit(2)
