#!/usr/bin/env python3
"""usage: netlist_fault.py scan|xcheck|gate NETLIST OUTPUT

scan ties SI of the middle flop of chain 4 low, xcheck ties D of the flop behind isp_tvalid to x,
gate inverts SE of context 0's clock gate and prints the chains whose flops that gate clocks.
"""

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402

SCAN_CHAIN = 4
X_OUTPUT = "isp_tvalid"
# rds_deep holds rds as u_core
CLOCK_GATE = os.environ.get("INSTANCE_PREFIX", "") + "u_context[0].u_context.u_clock_gate.u_icg"
INVERTER = "INVx1_ASAP7_75t_R"


def reconnect(text, instance, pin, net):
    for match in scan_chains.INSTANCE.finditer(text):
        if scan_chains.plain_name(match.group(2)) != instance:
            continue
        start, end = match.span(3)
        body, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({net})", match.group(3))
        if count != 1:
            raise SystemExit(f"{instance} has no single pin {pin}")
        return text[:start] + body + text[end:]
    raise SystemExit(f"no instance {instance}")


def flop_behind(netlist, net):
    for _ in range(16):
        if net not in netlist.drivers:
            raise SystemExit(f"nothing drives {net}")
        name, _pin = netlist.drivers[net]
        if netlist.masters[name].startswith(scan_chains.SCAN_FLOP):
            return name
        if netlist.kind(name) not in ("buffer", "inverter"):
            raise SystemExit(f"{net} comes from {netlist.masters[name]} {name}, not from a flop")
        net = netlist.pins[name]["A"]
    raise SystemExit(f"no flop within 16 buffers of {net}")


def add_inverter(text, name, source, target):
    # the new net is declared ahead of every use
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    if first_wire is None:
        raise SystemExit("no wire declarations")
    end = text.rindex("endmodule")
    instance = f" {INVERTER} {name} (.A({source}),\n    .Y({target}));\n"
    text = text[:end] + instance + text[end:]
    return text[:first_wire.start()] + f" wire {target};\n" + text[first_wire.start():]


def gated_chains(netlist, gate):
    # flops clocked through the gate, over the clock tree's buffers
    flops = set()
    frontier = [netlist.pins[gate]["GCLK"]]
    reached = set()
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in netlist.loads.get(net, []):
            if netlist.kind(name) in ("buffer", "inverter") and pin == "A":
                frontier.append(netlist.output_net(name))
            elif netlist.masters[name].startswith(scan_chains.SCAN_FLOP) and pin == "CLK":
                flops.add(name)
    if not flops:
        raise SystemExit(f"{gate} clocks no scan flop")

    chains = []
    index = 0
    while f"scan_in[{index}]" in netlist.loads:
        chain_flops, _inverters, note = scan_chains.trace(netlist, index)
        if note:
            raise SystemExit(f"chain {index} is broken already: {note}")
        if flops.intersection(chain_flops):
            chains.append(index)
        index += 1
    return flops, chains


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("scan", "xcheck", "gate"):
        raise SystemExit(__doc__.strip())
    mode, source, output = sys.argv[1:]
    netlist = scan_chains.Netlist(source)
    with open(source) as handle:
        text = handle.read()

    if mode == "scan":
        flops, _inverters, note = scan_chains.trace(netlist, SCAN_CHAIN)
        if note:
            raise SystemExit(f"chain {SCAN_CHAIN} is broken already: {note}")
        position = len(flops) // 2
        victim = flops[position]
        text = reconnect(text, victim, "SI", "1'b0")
        print(f"SI of {victim} (chain {SCAN_CHAIN}, flop {position + 1} of {len(flops)}) tied low")
    elif mode == "gate":
        if not netlist.masters.get(CLOCK_GATE, "").startswith("ICG"):
            raise SystemExit(f"no clock gate {CLOCK_GATE}")
        flops, chains = gated_chains(netlist, CLOCK_GATE)
        scan_enable = netlist.pins[CLOCK_GATE]["SE"]
        inverted = "scan_fault_se_inverted"
        text = reconnect(text, CLOCK_GATE, "SE", inverted)
        text = add_inverter(text, "scan_fault_se_inverter", scan_enable, inverted)
        print(f"SE of {CLOCK_GATE} inverted from {scan_enable}, the gate clocks {len(flops)} scan flops")
        print("chains behind the gate: " + " ".join(str(chain) for chain in chains))
    else:
        victim = flop_behind(netlist, X_OUTPUT)
        text = reconnect(text, victim, "D", "1'bx")
        print(f"D of {victim}, which drives {X_OUTPUT}, tied to x")

    with open(output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
