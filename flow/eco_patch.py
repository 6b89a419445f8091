#!/usr/bin/env python3
# usage: eco_patch.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_TCL SUMMARY LEF.. LIBERTY..
#
# The functional patch of an ECO. A register, macro, clock gate or output of the new synthesis is
# a changed sink unless its fan-in cone has the old one's form or the solver proves the two equal,
# with registers, ports and macro pins as shared inputs. Synthesis restructures logic far from the
# RTL change, so most cones differ in form only. Each changed sink gets its new cone in the layout
# netlist, where a net that the old synthesis has, in form or by proof, is taken from the layout
# under its old name, which synthesis and the layout share.

import gzip
import multiprocessing
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
MACRO = re.compile(r"^fake")
# new cells and nets take the ECO's name as a prefix
ECO_NAME = os.environ["ECO_NAME"]
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")
WIDTH = 2048
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


def fail(message):
    sys.exit(f"eco_patch: {message}")


def cell_base(master):
    match = re.match(r"^(.*?)x(p?\d+(?:p\d+)?)f?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def register_name(name):
    return name.split("$")[0]


def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions


def read_functions(paths):
    """{master: {output pin: Python expression over the input pins}} from Liberty"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            master = pin = None
            for line in liberty:
                words = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                if match:
                    master = match.group(1)
                    continue
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', words)
                if match and master and pin:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(master, {})[pin] = expression
    return functions


# netlist reading

def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_modules(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def net_reference():
        nonlocal position
        name = plain(tokens[position])
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = plain(tokens[position + 1])
        position += 2
        ports = []
        while tokens[position] != ";":
            if tokens[position] not in "(),":
                ports.append(plain(tokens[position]))
            position += 1
        position += 1
        module = {"ports": ports, "directions": {}, "buses": {}, "instances": []}
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        declared = plain(tokens[position])
                        if word != "wire":
                            module["directions"][declared] = word
                        if width:
                            module["buses"][declared] = width
                    position += 1
                position += 1
            elif word == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                master = plain(word)
                instance = plain(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            position += 1
                        elif tokens[position] == "{":
                            position += 1
                            bits = []
                            while tokens[position] != "}":
                                if tokens[position] == ",":
                                    position += 1
                                else:
                                    bits.append(net_reference())
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                            position += 2
                        else:
                            pins[pin] = net_reference()
                            position += 1
                    else:
                        position += 1
                position += 2
                module["instances"].append((master, instance, pins))
        modules[name] = module
        position += 1
    return modules


def port_bits(module, port):
    if port in module["buses"]:
        left, right = module["buses"][port]
        step = 1 if right >= left else -1
        return [f"{port}[{bit}]" for bit in range(left, right + step, step)]
    return [port]


def flatten(modules, top):
    """instances {name: (master, {pin: net})} and ports {bit: direction}, hierarchy joined by '/'"""
    instances = {}

    def walk(module_name, prefix, bindings):
        module = modules[module_name]

        def outer(net):
            if net in bindings:
                return bindings[net]
            if net.startswith("1'b"):
                return net
            return prefix + net

        for master, instance, pins in module["instances"]:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, net in pins.items():
                    bits = port_bits(child, pin)
                    if len(bits) != 1:
                        fail(f"bus port {pin} of {master} is not read")
                    inner[bits[0]] = outer(net)
                walk(master, prefix + instance + "/", inner)
            else:
                instances[prefix + instance] = (master, {pin: outer(net) for pin, net in pins.items()})

    walk(top, "", {})
    ports = {}
    for port in modules[top]["ports"]:
        for bit in port_bits(modules[top], port):
            ports[bit] = modules[top]["directions"][port]
    return instances, ports


class Netlist:
    def __init__(self, path, top, directions, functions=None, instances=None):
        if instances is None:
            self.instances, self.ports = flatten(read_modules(path), top)
        else:
            self.instances, self.ports = instances
        self.directions = directions
        self.functions = functions or {}
        self.values = {}
        self.compiled = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                fail(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if REGISTER.match(master):
                key = register_name(name)
                if key in self.registers:
                    fail(f"{path}: two registers named {key}")
                self.registers[key] = name
        self.ids = {}
        self.hashes = {}

    def kind(self, master):
        if REGISTER.match(master):
            return "register"
        if MACRO.match(master):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("TIE"):
            return "tie"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            key, pending = self.leaf_or_inputs(current)
            if pending:
                stack.extend(pending)
                continue
            self.hashes[current] = key[1] if key[0] == "same" else self.intern(key)
            stack.pop()
        return self.hashes[net]

    def leaf_or_inputs(self, net):
        if net.startswith("1'b"):
            return ("const", net[-1]), []
        if net in self.ports and self.ports[net] == "input":
            return ("port", net), []
        if net not in self.driver:
            return ("undriven", net), []
        name, pin = self.driver[net]
        master, pins = self.instances[name]
        kind = self.kind(master)
        if kind == "register":
            return ("register", register_name(name), pin), []
        if kind in ("macro", "gate"):
            return (kind, name, pin), []
        if kind == "tie":
            return ("const", "1" if "HI" in master else "0"), []
        inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                  if self.directions[master].get(input_pin) != "OUTPUT"]
        pending = [input_net for _, input_net in inputs if input_net not in self.hashes]
        if pending:
            return None, pending
        if kind == "buffer":
            return ("same", self.hashes[inputs[0][1]]), []
        base = cell_base(master)
        groups = defaultdict(list)
        for input_pin, input_net in inputs:
            group = "*" if SYMMETRIC.match(base) else re.sub(r"\d+$", "", input_pin) if re.search(r"\d$", input_pin) else input_pin
            groups[group].append(self.hashes[input_net])
        return ("logic", base, pin, tuple(sorted((group, tuple(sorted(values))) for group, values in groups.items()))), []

    def sinks(self):
        """{key: net} for every register, macro and clock gate input and every output"""
        found = {}
        for name, (master, pins) in self.instances.items():
            kind = self.kind(master)
            if kind not in ("register", "macro", "gate"):
                continue
            owner = register_name(name) if kind == "register" else name
            for pin, net in pins.items():
                if self.directions[master].get(pin) != "OUTPUT" and pin not in ("SE", "SI"):
                    found[(kind, owner, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("output", port, "")] = port
        return found


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(WIDTH)


def simulate(netlist, net):
    """the net's values under random leaf values, which depend only on the leaf's name"""
    stack = [net]
    values = netlist.values
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current.startswith("1'b"):
            values[current] = MASK if current.endswith("1") else 0
        elif (current in netlist.ports and netlist.ports[current] == "input") or current not in netlist.driver:
            values[current] = leaf_value(("port", current))
        else:
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            kind = netlist.kind(master)
            if kind == "register":
                values[current] = leaf_value(("register", register_name(name), pin))
            elif kind in ("macro", "gate"):
                values[current] = leaf_value((kind, name, pin))
            elif kind == "tie":
                values[current] = MASK if "HI" in master else 0
            else:
                inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                          if netlist.directions[master].get(input_pin) != "OUTPUT"}
                pending = [input_net for input_net in inputs.values() if input_net not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = netlist.compiled.get((master, pin))
                if function is None:
                    expression = netlist.functions.get(master, {}).get(pin)
                    if expression is None:
                        fail(f"no function for {master}/{pin}")
                    function = eval("lambda " + ", ".join(sorted(inputs)) + ": " + expression)
                    netlist.compiled[(master, pin)] = function
                values[current] = function(**{input_pin: values[input_net] for input_pin, input_net in inputs.items()}) & MASK
        stack.pop()
    return values[net]


# proof that two nets, one in each synthesis, are equal for every value of their leaves

def leaf_key(netlist, net):
    if net.startswith("1'b"):
        return ("const", net[-1])
    if (net in netlist.ports and netlist.ports[net] == "input") or net not in netlist.driver:
        return ("port", net)
    name, pin = netlist.driver[net]
    master = netlist.instances[name][0]
    kind = netlist.kind(master)
    if kind == "register":
        return ("register", register_name(name), pin)
    if kind in ("macro", "gate"):
        return (kind, name, pin)
    if kind == "tie":
        return ("const", "1" if "HI" in master else "0")
    return None


def encode(netlist, net, variables, leaves, clauses, tag):
    """Tseitin clauses of a net's cone; returns the net's variable"""
    stack = [net]
    while stack:
        current = stack[-1]
        if (tag, current) in variables:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            if key not in leaves:
                leaves[key] = next_variable(variables, leaves)
                if key[0] == "const":
                    clauses.append([leaves[key] if key[1] == "1" else -leaves[key]])
            variables[(tag, current)] = leaves[key]
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items()
                        if netlist.directions[master].get(input_pin) != "OUTPUT")
        pending = [input_net for _, input_net in inputs if (tag, input_net) not in variables]
        if pending:
            stack.extend(pending)
            continue
        output = next_variable(variables, leaves)
        variables[(tag, current)] = output
        if netlist.kind(master) == "buffer":
            source = variables[(tag, inputs[0][1])]
            clauses.append([-output, source])
            clauses.append([output, -source])
        else:
            function = compiled_function(netlist, master, pin, [input_pin for input_pin, _ in inputs])
            literals = [variables[(tag, input_net)] for _, input_net in inputs]
            for row in range(1 << len(inputs)):
                bits = [(row >> index) & 1 for index in range(len(inputs))]
                value = function(**{input_pin: bit for (input_pin, _), bit in zip(inputs, bits)}) & 1
                clause = [-literal if bit else literal for literal, bit in zip(literals, bits)]
                clause.append(output if value else -output)
                clauses.append(clause)
        stack.pop()
    return variables[(tag, net)]


def next_variable(variables, leaves):
    next_variable.count += 1
    return next_variable.count


def compiled_function(netlist, master, pin, names):
    function = netlist.compiled.get((master, pin))
    if function is None:
        expression = netlist.functions.get(master, {}).get(pin)
        if expression is None:
            fail(f"no function for {master}/{pin}")
        function = eval("lambda " + ", ".join(sorted(names)) + ": " + expression)
        netlist.compiled[(master, pin)] = function
    return function


def prove_equal(job):
    """True when the miter of the two cones has no solution, False when it has one or time runs out"""
    clauses, count, folder, index = job
    path = os.path.join(folder, f"miter_{index}.cnf")
    with open(path, "w") as cnf:
        cnf.write(f"p cnf {count} {len(clauses)}\n")
        for clause in clauses:
            cnf.write(" ".join(map(str, clause)) + " 0\n")
    try:
        answer = subprocess.run(["z3", "-dimacs", "-T:120", path], capture_output=True, text=True).stdout.split()
    finally:
        os.remove(path)
    return "UNSATISFIABLE" in answer


def miter(old, old_net, new, new_net):
    next_variable.count = 0
    variables, leaves, clauses = {}, {}, []
    left = encode(old, old_net, variables, leaves, clauses, "old")
    right = encode(new, new_net, variables, leaves, clauses, "new")
    difference = next_variable(variables, leaves)
    clauses += [[-difference, left, right], [-difference, -left, -right], [difference]]
    return clauses, next_variable.count


def main():
    if len(sys.argv) < 7:
        fail("usage: eco_patch.py OLD_SYNTH NEW_SYNTH LAYOUT_NETLIST PATCH_TCL SUMMARY LEF.. LIBERTY..")
    old_path, new_path, layout_path, patch_path, summary_path = sys.argv[1:6]
    views = sys.argv[6:]
    directions = read_directions([path for path in views if path.endswith(".lef")])
    functions = read_functions([path for path in views if ".lib" in path])
    old = Netlist(old_path, "rds", directions, functions)
    new = Netlist(new_path, "rds", directions, functions)
    layout = Netlist(layout_path, "rds", directions, functions)

    # one table of hashes for both syntheses
    new.ids = old.ids
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    layout_nets = set(layout.driver) | set(layout.loads)

    # A sink is kept where its cone is the same or is proved equal. Random values that tell the
    # two apart show a change at once; the rest go to the solver, and a time-out counts as a change.
    changed = []
    to_prove = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks or old.hash(old_sinks[key]) == new.hash(net):
            continue
        if simulate(old, old_sinks[key]) != simulate(new, net):
            changed.append(key)
        else:
            to_prove.append(key)
    folder = os.path.dirname(os.path.abspath(patch_path))
    global sink_job
    def sink_job(index):
        key = to_prove[index]
        return prove_equal((*miter(old, old_sinks[key], new, new_sinks[key]), folder, index))
    # the workers are forked, so they share both netlists
    with multiprocessing.get_context("fork").Pool(int(os.environ.get("THREADS", "4"))) as pool:
        proved = list(pool.imap(sink_job, range(len(to_prove)), chunksize=16))
    changed += [key for key, equal in zip(to_prove, proved) if not equal]
    changed.sort()
    print(f"eco_patch: {len(to_prove)} sinks went to the solver, {proved.count(True)} proved equal")
    added = sorted(key for key in new_sinks if key not in old_sinks)
    removed = sorted(key for key in old_sinks if key not in new_sinks)
    removed_registers = sorted({key[1] for key in removed if key[0] == "register"})
    if removed_registers:
        fail(f"registers without a successor: {' '.join(removed_registers)}")
    if any(key[0] != "register" for key in added + removed):
        fail(f"a macro, clock gate or port was added or removed: {[key for key in added + removed if key[0] != 'register']}")

    # inputs reach the logic through the port buffers
    port_nets = {}
    for port, direction in layout.ports.items():
        if direction != "input":
            continue
        readers = layout.loads.get(port, [])
        if len(readers) == 1 and BUFFER.match(layout.instances[readers[0][0]][0]):
            buffer_name = readers[0][0]
            port_nets[port] = layout.instances[buffer_name][1][
                next(pin for pin in layout.instances[buffer_name][1] if directions[layout.instances[buffer_name][0]].get(pin) == "OUTPUT")]
        else:
            port_nets[port] = port

    # layout nets by hash
    # The layout's own cones are hashed, not the old synthesis's: repair with inverter pairs can leave
    # a net name of the old synthesis on the complement of its old function.
    layout.ids = old.ids
    reusable = {layout.hash(port): port_nets[port] for port in sorted(port_nets)}
    for net in sorted(layout.driver):
        if layout.kind(layout.instances[layout.driver[net][0]][0]) in ("logic", "buffer", "register"):
            reusable.setdefault(layout.hash(net), net)

    commands = []
    created = {}
    new_nets = {}
    new_registers = sorted({key[1] for key in added})
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"{ECO_NAME}_{prefix}{counter[0]}"

    for register in new_registers:
        new_nets[("register", register, "QN")] = fresh("n")

    # a layout net with the same random values, once the solver has proved the two equal
    by_value = defaultdict(list)
    for layout_net_name in sorted(layout.driver):
        if layout.kind(layout.instances[layout.driver[layout_net_name][0]][0]) in ("logic", "buffer", "register"):
            by_value[simulate(layout, layout_net_name)].append(layout_net_name)
    proofs = [0, 0]

    def proved_twin(net):
        value = simulate(new, net)
        if value in (0, MASK):
            return None
        for candidate in by_value.get(value, [])[:3]:
            proofs[0] += 1
            clauses, count = miter(layout, candidate, new, net)
            if prove_equal((clauses, count, folder, "twin")):
                proofs[1] += 1
                return candidate
        return None

    def layout_net(net):
        """the layout's net for a net of the new synthesis, creating its cone where needed"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets:
                stack.pop()
                continue
            result, pending = place_net(current)
            if pending:
                stack.extend(pending)
                continue
            new_nets[current] = result
            stack.pop()
        return new_nets[net]

    def place_net(net):
        if net.startswith("1'b"):
            fail(f"literal constant {net} in the new synthesis")
        if net in new.ports and new.ports[net] == "input":
            return port_nets[net], []
        digest = new.hash(net)
        if digest in reusable:
            return reusable[digest], []
        equal = proved_twin(net)
        if equal:
            return equal, []
        if net not in new.driver:
            fail(f"net {net} of the new synthesis has no driver")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        kind = new.kind(master)
        if kind == "register":
            key = ("register", register_name(name), "QN")
            if key in new_nets:
                return new_nets[key], []
            if register_name(name) not in layout.registers:
                fail(f"register {name} is in neither layout nor patch")
            return layout.instances[layout.registers[register_name(name)]][1][pin], []
        if kind in ("macro", "gate"):
            return layout.instances[name][1][pin], []
        inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                  if directions[master].get(input_pin) != "OUTPUT"]
        if kind == "buffer":
            source = inputs[0][1]
            if source not in new_nets:
                return None, [source]
            return new_nets[source], []
        pending = [input_net for _, input_net in inputs if input_net not in new_nets]
        if pending:
            return None, pending
        if name not in created:
            instance = fresh("g")
            outputs = {output_pin: fresh("n") for output_pin in pins
                       if directions[master].get(output_pin) == "OUTPUT"}
            created[name] = (instance, outputs)
            commands.append(["cell", master, instance])
            for output_pin, output_net in outputs.items():
                commands.append(["net", output_net])
                commands.append(["connect", instance, output_pin, output_net])
            for input_pin, input_net in inputs:
                commands.append(["connect", instance, input_pin, new_nets[input_net]])
        return created[name][1][pin], []

    # new registers, as scan flops of the layout
    for register in new_registers:
        name = new.registers[register]
        master, pins = new.instances[name]
        if not master.startswith("DFFHQN"):
            fail(f"new register {name} is a {master}, which has no scan flop here")
        commands.append(["register", "SDFHx1_ASAP7_75t_R", name])
        commands.append(["net", new_nets[("register", register, "QN")]])
        commands.append(["connect", name, "QN", new_nets[("register", register, "QN")]])
        clock = pins["CLK"]
        peers = sorted(register_name(other) for other, (other_master, other_pins) in new.instances.items()
                       if new.kind(other_master) == "register" and other_pins.get("CLK") == clock
                       and register_name(other) in layout.registers)
        if not peers:
            fail(f"no register of the layout shares the clock {clock} of {name}")
        commands.append(["clock", name, *[layout.registers[peer] for peer in peers[:64]]])

    # inputs of changed and new sinks
    rewired = []
    for key in changed + added:
        kind, owner, pin = key
        target = layout_net(new_sinks[key])
        if kind == "register":
            instance = new.registers[owner] if key in added else layout.registers[owner]
        elif kind in ("macro", "gate"):
            instance = owner
        else:
            readers = [driver for driver in [layout.driver.get(owner)] if driver]
            if not readers or not BUFFER.match(layout.instances[readers[0][0]][0]):
                fail(f"output {owner} has no port buffer")
            buffer_name = readers[0][0]
            instance, pin = buffer_name, next(input_pin for input_pin in layout.instances[buffer_name][1]
                                              if directions[layout.instances[buffer_name][0]].get(input_pin) != "OUTPUT")
        commands.append(["rewire", instance, pin, target])
        rewired.append(f"{instance}/{pin}")

    print(f"eco_patch: {proofs[1]} of {proofs[0]} nets with the values of an old net proved equal to it")
    # the trial synthesis's estimate of the removed cells: old gates that feed changed sinks alone
    changed_pins = set()
    for kind, owner, pin in changed:
        if kind == "register":
            changed_pins.add((old.registers[owner], pin))
        elif kind in ("macro", "gate"):
            changed_pins.add((owner, pin))
    exclusive = set()
    gates = [name for name, (master, _) in old.instances.items() if old.kind(master) in ("logic", "buffer")]
    growing = True
    while growing:
        growing = False
        for name in gates:
            if name in exclusive:
                continue
            master, pins = old.instances[name]
            outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
            readers = [reader for net in outputs for reader in old.loads.get(net, [])]
            if any(net in old.ports for net in outputs) or not readers:
                continue
            if all(reader in changed_pins or reader[0] in exclusive for reader in readers):
                exclusive.add(name)
                growing = True

    # the patch applied here to the layout netlist must give every changed or new sink the new
    # synthesis's values
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}
    for command in commands:
        if command[0] in ("cell", "register"):
            instances[command[2]] = (command[1], {})
        elif command[0] in ("connect", "rewire"):
            instances[command[1]][1][command[2]] = command[3]
    patched = Netlist(None, "rds", directions, functions, (instances, layout.ports))
    wrong = []
    for key in changed + added:
        kind, owner, pin = key
        if kind == "register":
            name = new.registers[owner] if key in added else layout.registers[owner]
            net = instances[name][1].get(pin)
        elif kind == "output":
            net = owner
        else:
            net = instances[owner][1].get(pin)
        if net is None or simulate(patched, net) != simulate(new, new_sinks[key]):
            wrong.append(key)
    if wrong and os.environ.get("ECO_DEBUG"):
        for net, mapped in sorted(new_nets.items(), key=str):
            if isinstance(net, tuple):
                continue
            if simulate(patched, mapped) != simulate(new, net):
                origin = new.driver.get(net)
                how = "reused" if not mapped.startswith(f"{ECO_NAME}_") else "built"
                print(f"eco_patch: {net} ({origin}) maps to {mapped} ({how}), values differ")
    if wrong:
        fail(f"{len(wrong)} sinks of the patched layout netlist differ from the new synthesis: {wrong[:8]}")

    with open(patch_path, "w") as patch:
        patch.write(f"# generated by flow/eco_patch.py from {old_path}, {new_path} and {layout_path}\n")
        for command in commands:
            patch.write("eco_" + command[0] + " " + " ".join("{" + word + "}" for word in command[1:]) + "\n")

    with open(summary_path, "w") as summary:
        summary.write(f"# generated by flow/eco_patch.py from {old_path}, {new_path} and {layout_path}\n")
        summary.write(f"changed sinks        {len(changed)}\n")
        summary.write(f"new registers        {len(new_registers)}\n")
        summary.write(f"new logic cells      {len(created)}\n")
        summary.write(f"reused layout nets   {sum(1 for value in new_nets.values() if not value.startswith(f"{ECO_NAME}_"))}\n")
        summary.write(f"old exclusive cells  {len(exclusive)}\n")
        for key in changed:
            summary.write(f"changed  {key[0]:<9} {key[1]} {key[2]}\n")
        for register in new_registers:
            summary.write(f"new      register  {register}\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(new_registers)} new registers, {len(created)} new logic cells")


if __name__ == "__main__":
    main()
