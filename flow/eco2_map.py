#!/usr/bin/env python3
# usage: eco2_map.py NETLIST DEF SPARE_MAP ASSIGNMENT EDITS
#
# Maps each context's abort-at-deadline cone onto the free spare cells nearest to the cells whose
# nets it joins, and writes the assignment and the connections to make. Every net that the cone
# reads already exists in the routed netlist; the script finds it by the registers that drive it.

import math
import re
import sys

CONTEXTS = 4


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    loads = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN"):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"eco2_map: no cells in {path}")
    return cells, driver, loads


def read_places(path):
    places = {}
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"eco2_map: no COMPONENTS in {path}")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        name, master, group = words[0], words[1], words[5]
        if group == "clock":
            continue
        kind = name.split("_", 2)[2]
        kind = "flop" if kind.startswith("flop") else kind
        spares.append({"name": name, "master": master, "kind": kind, "group": group,
                       "x": float(words[2]), "y": float(words[3])})
    if not spares:
        sys.exit(f"eco2_map: no spare cells in {path}")
    return spares


class Design:
    def __init__(self, cells, driver, loads):
        self.cells = cells
        self.driver = driver
        self.loads = loads

    def register(self, context, name):
        pattern = f"u_core.u_context[{context}].u_context.{name}$"
        found = [cell for cell in self.cells if cell.startswith(pattern)]
        if len(found) != 1:
            sys.exit(f"eco2_map: register {pattern} found {len(found)} times")
        return found[0]

    def output(self, register):
        return self.cells[register][1]["QN"]

    def true_output(self, register):
        # an inverter on the register's inverted output gives its true value
        inverted = self.output(register)
        for cell, pin in self.loads.get(inverted, []):
            if self.cells[cell][0].startswith("INVx") and pin == "A":
                return self.cells[cell][1]["Y"]
        return None

    def root(self, net):
        # follow buffers and inverter pairs back to the net that they copy, with its polarity
        polarity = True
        while net in self.driver:
            cell, pin = self.driver[net]
            master = self.cells[cell][0]
            if master.startswith(("BUFx", "HB")):
                net = self.cells[cell][1]["A"]
            elif master.startswith("INVx"):
                net = self.cells[cell][1]["A"]
                polarity = not polarity
            else:
                break
        return net, polarity


def budget_nets(design, context):
    # the job group's load and hold terms, as the budget bits' AO32 gates read them:
    # D = A1 & A2 & A3 | B1 & B2 with A2 = A3 = the bit, one B input the command value and A1 = hold
    hold = set()
    load = set()
    clocks = set()
    value_root = None
    for bit in range(32):
        register = design.register(context, f"budget[{bit}]")
        master, pins = design.cells[register]
        clocks.add(pins["CLK"])
        gate, _ = design.driver[pins["D"]]
        gate_master, gate_pins = design.cells[gate]
        if not gate_master.startswith("AO32x"):
            continue
        bit_true = design.true_output(register)
        if not (gate_pins["A2"] == gate_pins["A3"] == bit_true):
            continue
        for value_pin, load_pin in (("B1", "B2"), ("B2", "B1")):
            root, polarity = design.root(gate_pins[value_pin])
            if "u_cmd.ctl_value[" in design.driver.get(root, ("", ""))[0]:
                hold.add(gate_pins["A1"])
                load.add(gate_pins[load_pin])
                break
    roots = {design.root(net) for net in hold}
    if len(roots) != 1 or not hold:
        sys.exit(f"eco2_map: context {context} budget hold terms {sorted(hold)} do not share one source")
    roots = {design.root(net) for net in load}
    if len(roots) != 1 or not load:
        sys.exit(f"eco2_map: context {context} budget load terms {sorted(load)} do not share one source")
    return sorted(hold), sorted(load), sorted(clocks)


def value_bit_32(design):
    # every true copy of command value bit 32, through its buffers and inverters
    register = [cell for cell in design.cells if cell.startswith("u_core.u_cmd.ctl_value[32]$")]
    if len(register) != 1:
        sys.exit("eco2_map: no command value bit 32 register")
    found = []
    frontier = [(design.output(register[0]), False)]
    seen = set()
    while frontier:
        net, polarity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if polarity:
            found.append(net)
        for cell, pin in design.loads.get(net, []):
            master = design.cells[cell][0]
            if master.startswith(("BUFx", "HB")):
                frontier.append((design.cells[cell][1]["Y"], polarity))
            elif master.startswith("INVx"):
                frontier.append((design.cells[cell][1]["Y"], not polarity))
    if not found:
        sys.exit("eco2_map: command value bit 32 has no true copy")
    return sorted(found)


def set_term(design, context):
    # the ABORT command's set term, read by both the aborting and the aborted flag's next state
    aborting = design.register(context, "aborting")
    aborted = design.register(context, "flag_aborted")
    aborting_gate, _ = design.driver[design.cells[aborting][1]["D"]]
    aborted_gate, _ = design.driver[design.cells[aborted][1]["D"]]
    aborting_true = design.true_output(aborting)
    aborted_true = design.true_output(aborted)
    master, pins = design.cells[aborted_gate]
    if not master.startswith("OA21x"):
        sys.exit(f"eco2_map: context {context} aborted flag's next state is {master}, OA21 expected")
    if pins["A1"] == aborted_true:
        set_net, aborted_pin = pins["A2"], "A2"
    elif pins["A2"] == aborted_true:
        set_net, aborted_pin = pins["A1"], "A1"
    else:
        sys.exit(f"eco2_map: context {context} aborted flag's gate does not read the flag")
    master, pins = design.cells[aborting_gate]
    set_pins = [pin for pin, net in pins.items() if net == set_net and pin != "Y"]
    if master.startswith("OA331x"):
        if not (pins["B2"] == pins["B3"] == aborting_true) or set_pins != ["B1"]:
            sys.exit(f"eco2_map: context {context} aborting's OA331 has an unexpected form")
    elif master.startswith("OA211x"):
        if pins["A2"] != aborting_true or set_pins != ["A1"]:
            sys.exit(f"eco2_map: context {context} aborting's OA211 has an unexpected form")
    else:
        sys.exit(f"eco2_map: context {context} aborting's next state is {master}")
    return set_net, [(aborting_gate, set_pins[0]), (aborted_gate, aborted_pin)]


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco2_map.py NETLIST DEF SPARE_MAP ASSIGNMENT EDITS")
    netlist, layout, spare_map, assignment_path, edits_path = sys.argv[1:]
    design = Design(*read_netlist(netlist))
    places = read_places(layout)
    spares = read_spares(spare_map)
    taken = set()
    value_nets = value_bit_32(design)

    assignment = ["# spare cells taken by the abort-at-deadline cones, written by flow/eco2_map.py",
                  f"# {'instance':<22} {'master':<22} {'group':<5} {'context':<7} {'role':<10} output net"]
    edits = ["# connections of the abort-at-deadline ECO, written by flow/eco2_map.py",
             "# connect INSTANCE PIN NET (the pin leaves its present net)"]
    used = {}

    for context in range(CONTEXTS):
        hold, load, clocks = budget_nets(design, context)
        set_net, set_pins = set_term(design, context)
        truths = {}
        for name in ("flag_missed", "aborting", "job_live", "deadline_due"):
            truths[name] = design.true_output(design.register(context, name))
        anchors = [design.register(context, name) for name in
                   ("aborting", "flag_aborted", "flag_missed", "job_live", "deadline_due", "budget[31]")]
        centre_x = sum(places[a][0] for a in anchors) / len(anchors)
        centre_y = sum(places[a][1] for a in anchors) / len(anchors)

        prefix = f"eco2_ctx{context}"
        net = {role: f"{prefix}_{role}" for role in ("bit", "bit_next", "not_miss", "flags_clear",
                                                     "not_free", "abort", "set")}
        # cone in spare cells: (role, kind, {pin: net}, output pin, output net)
        cone = []
        missed_true = truths["flag_missed"]
        if missed_true is None:
            missed_true = f"{prefix}_missed"
            cone.append(("missed", "inv", {"A": design.output(design.register(context, "flag_missed"))},
                         "Y", missed_true))
        cone += [
            ("bit", "inv", {"A": "@flop_QN"}, "Y", net["bit"]),
            ("bit_next", "ao22", {"A1": "@hold", "A2": net["bit"], "B1": "@load", "B2": "@value"},
             "Y", net["bit_next"]),
            ("not_miss", "nand2", {"A": truths["job_live"], "B": truths["deadline_due"]}, "Y", net["not_miss"]),
            ("clear", "nor2", {"A": missed_true, "B": truths["aborting"]}, "Y", net["flags_clear"]),
            ("not_free", "nand2", {"A": net["flags_clear"], "B": net["bit"]}, "Y", net["not_free"]),
            ("abort", "nor2", {"A": net["not_miss"], "B": net["not_free"]}, "Y", net["abort"]),
            ("set", "ao22", {"A1": set_net, "A2": set_net, "B1": net["abort"], "B2": net["abort"]},
             "Y", net["set"]),
        ]

        def nearest(kind, x, y):
            free = [s for s in spares if s["kind"] == kind and s["name"] not in taken]
            if not free:
                sys.exit(f"eco2_map: no free spare {kind} for context {context}")
            best = min(free, key=lambda s: math.hypot(s["x"] - x, s["y"] - y))
            taken.add(best["name"])
            return best

        def net_place(name, x, y):
            # the driver or load of an existing net nearest to a point
            members = [cell for cell, _ in design.loads.get(name, [])]
            if name in design.driver:
                members.append(design.driver[name][0])
            members = [cell for cell in members if cell in places]
            if not members:
                sys.exit(f"eco2_map: net {name} has no placed cell")
            return min((places[cell] for cell in members), key=lambda p: math.hypot(p[0] - x, p[1] - y))

        def choose(names, x, y):
            return min(names, key=lambda n: math.hypot(net_place(n, x, y)[0] - x, net_place(n, x, y)[1] - y))

        budget_x, budget_y = places[design.register(context, "budget[31]")]
        flop = nearest("flop", budget_x, budget_y)
        flop_cell = flop["name"]
        flop_qn = design.cells[flop_cell][1]["QN"]
        clock = choose(clocks, flop["x"], flop["y"])
        assignment.append(f"  {flop_cell:<22} {flop['master']:<22} {flop['group']:<5} {context:<7} "
                          f"{'bit':<10} {flop_qn}")
        edits.append(f"connect {flop_cell} CLK {clock}")
        edits.append(f"connect {flop_cell} D {net['bit_next']}")

        # each cell goes near the cells that drive its inputs and read its output
        placed = {flop_qn: (flop["x"], flop["y"])}
        readers = {net["set"]: [places[cell] for cell, _ in set_pins]}
        for role, kind, inputs, out_pin, out_net in cone:
            points = []
            for source in inputs.values():
                if source == "@flop_QN":
                    points.append(placed[flop_qn])
                elif source.startswith("@"):
                    points.append((budget_x, budget_y))
                elif source in placed:
                    points.append(placed[source])
                else:
                    points.append(net_place(source, centre_x, centre_y))
            points += readers.get(out_net, [])
            if out_net == net["bit_next"]:
                points.append((flop["x"], flop["y"]))
            anchor_x = sum(p[0] for p in points) / len(points)
            anchor_y = sum(p[1] for p in points) / len(points)
            spare = nearest(kind, anchor_x, anchor_y)
            cell = spare["name"]
            placed[out_net] = (spare["x"], spare["y"])
            assignment.append(f"  {cell:<22} {spare['master']:<22} {spare['group']:<5} {context:<7} "
                              f"{role:<10} {out_net}")
            for pin, source in inputs.items():
                if source == "@flop_QN":
                    source = flop_qn
                elif source == "@hold":
                    source = choose(hold, spare["x"], spare["y"])
                elif source == "@load":
                    source = choose(load, spare["x"], spare["y"])
                elif source == "@value":
                    source = choose(value_nets, spare["x"], spare["y"])
                edits.append(f"connect {cell} {pin} {source}")
            edits.append(f"connect {cell} {out_pin} {out_net}")
            used.setdefault(spare["group"], []).append(cell)

        for cell, pin in set_pins:
            edits.append(f"connect {cell} {pin} {net['set']}")

    groups = sorted({s["group"] for s in spares})
    assignment.append("# spare cells used and left, by group")
    for group in groups:
        members = [s for s in spares if s["group"] == group]
        taken_here = [s["name"] for s in members if s["name"] in taken]
        assignment.append(f"# group {group}: {len(taken_here)} used, {len(members) - len(taken_here)} left")
    assignment.append(f"# total: {len(taken)} used, {len(spares) - len(taken)} left of {len(spares)}")

    with open(assignment_path, "w") as output:
        output.write("\n".join(assignment) + "\n")
    with open(edits_path, "w") as output:
        output.write("\n".join(edits) + "\n")
    print(f"eco2_map: {len(taken)} spare cells taken, {len(edits) - 2} connections")


if __name__ == "__main__":
    main()
