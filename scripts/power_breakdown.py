#!/usr/bin/env python3
# usage: power_breakdown.py SPLIT_DIR [--signoff DIR] [--config TOML] [--instances TSV] [--title TEXT]
#        [--compare DIR]
# Splits a power report into the groups that the power levers act on. With --signoff the figures
# are sign-off's own, checked against its power_mw, and the static drop of each rail is added.
# Without it they are the power session's of SPLIT_DIR, checked against that session's design
# total, and --compare sets them beside the sign-off figures of another run. Exit 1 when the groups
# do not add up within 1%, and 2 when an input is missing or cannot be read.

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

TOLERANCE = 0.01
NEAR_UM = 10.0


def cannot_run(text):
    print(f"ERROR {text}")
    sys.exit(2)


def open_text(path):
    try:
        return open(path, newline="")
    except OSError as error:
        cannot_run(f"reading {path}: {error}")


def read_tsv(path, columns):
    with open_text(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            cannot_run(f"{path} has not the columns {', '.join(columns)}")
        rows = list(reader)
    if not rows:
        cannot_run(f"{path} has no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        cannot_run(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        cannot_run(f"{where}: '{text}' is not finite")
    return value


def load_config(path):
    """The configuration with its includes, as sign-off adds them up."""
    merged = {}
    pending = [path]
    while pending:
        current = pending.pop(0)
        with open_text(current) as handle:
            try:
                data = tomllib.loads(handle.read())
            except tomllib.TOMLDecodeError as error:
                cannot_run(f"{current}: {error}")
        includes = data.pop("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        for key, value in data.items():
            if isinstance(value, dict):
                merged.setdefault(key, {}).update(value)
            elif isinstance(value, list):
                merged.setdefault(key, []).extend(value)
            else:
                merged.setdefault(key, value)
    return merged


# rds_deep holds rds as u_core, so its units are named one level down
def unit_of(name):
    match = re.match(r"^(?:u_core[./])?(u_[A-Za-z0-9_]+(\[\d+\])?)[./]", name)
    return match.group(1) if match else None


def rail_drop(signoff_dir, rail, macros):
    voltage_path = os.path.join(signoff_dir, "ir", f"{rail}.voltage.csv")
    # the drop of either rail is taken against the supply, which the VDD run states
    log_path = os.path.join(signoff_dir, "ir", "VDD.log")
    with open_text(log_path) as handle:
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", handle.read())
    if not match:
        cannot_run(f"{log_path} gives no supply voltage")
    supply = number(match.group(1), log_path)
    points = []
    with open_text(voltage_path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            cannot_run(f"{voltage_path} has an unknown header {header}")
        for index, row in enumerate(reader, start=2):
            if len(row) != 6:
                cannot_run(f"{voltage_path} line {index} has {len(row)} fields")
            where = f"{voltage_path} line {index}"
            points.append((row[0].replace("\\", ""), number(row[3], where), number(row[4], where), number(row[5], where)))
    if not points:
        cannot_run(f"{voltage_path} has no nodes")

    # VDD drops below the supply, VSS rises above ground
    if rail == "VSS":
        worst = max(points, key=lambda point: point[3])
        drop = worst[3]
    else:
        worst = min(points, key=lambda point: point[3])
        drop = supply - worst[3]
    _, x, y, _ = worst

    def distance(macro):
        dx = max(macro["llx"] - x, 0.0, x - macro["urx"])
        dy = max(macro["lly"] - y, 0.0, y - macro["ury"])
        return math.hypot(dx, dy)

    nearest = min(macros, key=distance)
    units = {}
    for name, px, py, _ in points:
        unit = unit_of(name)
        if unit and math.hypot(px - x, py - y) <= NEAR_UM:
            units[unit] = units.get(unit, 0) + 1
    unit = max(units, key=units.get) if units else "none"
    return {
        "rail": rail, "supply": supply, "drop_mv": drop * 1e3, "drop_pct": 100.0 * drop / supply,
        "x": x, "y": y, "instance": worst[0], "macro": nearest["name"], "macro_um": distance(nearest),
        "unit": unit,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("split_dir")
    parser.add_argument("--signoff")
    parser.add_argument("--config")
    parser.add_argument("--instances")
    parser.add_argument("--title", default="")
    parser.add_argument("--compare")
    args = parser.parse_args()
    signoff_dir = args.signoff
    split_dir = args.split_dir

    # the reference total: sign-off's power_mw, or the session's own design power
    figures = {}
    name = ""
    if signoff_dir:
        instances_path = args.instances or os.path.join(signoff_dir, "power", "instances.tsv")
        report_path = os.path.join(signoff_dir, "report.json")
        with open_text(report_path) as handle:
            try:
                report = json.load(handle)
            except json.JSONDecodeError as error:
                cannot_run(f"{report_path}: {error}")
        figures = report.get("figures", {})
        for key in ("power_mw", "macro_power_mw", "workload_ns"):
            if key not in figures:
                cannot_run(f"{report_path} has no figure {key}")
        name = report.get("name", "")
        config_path = args.config or os.path.join("signoff", name.replace("-", "_") + ".toml")
    else:
        instances_path = args.instances or os.path.join(split_dir, "instances.tsv")
        if not args.config:
            cannot_run("without --signoff the configuration must be given with --config")
        config_path = args.config
        design = read_tsv(os.path.join(split_dir, "design.tsv"), ("total_w",))[0]
        session_total = number(design["total_w"], "design.tsv") * 1e3
    config = load_config(config_path)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        cannot_run(f"{config_path} and its includes set no power.macro_mw")
    window = config.get("power", {})

    # the clock network and the quiet pass
    classes = read_tsv(os.path.join(split_dir, "clock_classes.tsv"),
                       ("kind", "instance", "master", "pin", "clock", "gate"))
    quiet_rows = read_tsv(os.path.join(split_dir, "clock_pins.tsv"), ("instance", "internal_w", "clock_pin_w"))
    macro_rows = read_tsv(os.path.join(split_dir, "macros.tsv"),
                          ("instance", "master", "llx_um", "lly_um", "urx_um", "ury_um"))
    tree = {row["instance"] for row in classes if row["kind"] == "tree"}
    registers = {row["instance"]: row["gate"] for row in classes if row["kind"] == "register"}
    macro_pins = [row for row in classes if row["kind"] == "macro"]
    gates = {row["instance"] for row in classes if row["kind"] == "tree" and row["master"].startswith("ICG")}
    quiet = {row["instance"]: (number(row["internal_w"], "clock_pins.tsv"), number(row["clock_pin_w"], "clock_pins.tsv"))
             for row in quiet_rows}
    macros = [{"name": row["instance"], "master": row["master"],
               "llx": number(row["llx_um"], "macros.tsv"), "lly": number(row["lly_um"], "macros.tsv"),
               "urx": number(row["urx_um"], "macros.tsv"), "ury": number(row["ury_um"], "macros.tsv")}
              for row in macro_rows]
    macro_names = {macro["name"] for macro in macros}
    if not registers or not macros:
        cannot_run(f"{split_dir} names {len(registers)} registers and {len(macros)} macros")
    unquiet = [instance for instance in list(registers) + list(macro_names) if instance not in quiet]
    if unquiet:
        cannot_run(f"the quiet pass has no figure for {len(unquiet)} registers and macros, such as {unquiet[0]}")

    # power of each instance
    power = {}
    for row in read_tsv(instances_path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
        where = f"{instances_path}, {row['instance']}"
        power[row["instance"]] = (row["cell"], number(row["internal_w"], where), number(row["switching_w"], where),
                                  number(row["leakage_w"], where), number(row["total_w"], where))
    missing = [instance for instance in sorted(tree | set(registers) | macro_names) if instance not in power]
    if missing:
        print(f"FAIL  {len(missing)} cells of the clock network or macros are not in {instances_path}, "
              f"such as {', '.join(missing[:3])}")
        sys.exit(1)
    unknown_masters = sorted({power[name][0] for name in macro_names} - set(macro_mw))
    if unknown_masters:
        cannot_run(f"{config_path} gives no macro_mw for {', '.join(unknown_masters)}")

    groups = {key: 0.0 for key in ("macro", "macro_clock", "fixed", "tree", "register_clock", "logic", "leakage")}
    session_gap = 0.0
    for instance, (cell, internal, switching, leakage, total) in power.items():
        if instance in macro_names:
            groups["macro"] += internal + switching + leakage
            groups["macro_clock"] += quiet[instance][1]
            groups["fixed"] += macro_mw[cell] * 1e-3
            continue
        groups["leakage"] += leakage
        if instance in tree:
            groups["tree"] += internal + switching
        elif instance in registers:
            full, clock_pin = quiet[instance]
            session_gap += abs(full - internal)
            groups["register_clock"] += clock_pin
            groups["logic"] += internal - clock_pin + switching
        else:
            groups["logic"] += internal + switching
    groups = {key: value * 1e3 for key, value in groups.items()}
    register_internal = sum(power[instance][1] for instance in registers) * 1e3

    # the quiet session must have started from the same register power as the table
    if session_gap * 1e3 > TOLERANCE * register_internal:
        print(f"FAIL  the quiet session's register internal power differs from {instances_path}'s "
              f"by {session_gap * 1e3:.3f} mW")
        sys.exit(1)

    total = sum(groups[key] for key in ("macro", "fixed", "tree", "register_clock", "logic", "leakage"))
    cells = groups["tree"] + groups["register_clock"] + groups["logic"] + groups["leakage"]
    if signoff_dir:
        reference = figures["power_mw"]
        reference_label = "sign-off power_mw"
        # the power mode's own period; the report's period figure is that of the last mode timed,
        # which in a whole run is the shift mode's
        modes = [mode for mode in config.get("mode", []) if mode.get("name") == window.get("mode", "func")]
        if not modes or "CORE_PERIOD_PS" not in modes[0].get("vars", {}):
            cannot_run(f"{config_path} gives no core_clk period for the power mode")
        period = number(modes[0]["vars"]["CORE_PERIOD_PS"], config_path) / 1e3
        if "from_ns" in window:
            span = f"window {window['from_ns']} to {window.get('to_ns', 'end')} ns"
        else:
            span = f"whole run, {figures['workload_ns']:.0f} ns"
        print(f"power breakdown: {name}, core_clk {period:g} ns, TT, workload {span}")
    else:
        reference = session_total + groups["fixed"]
        reference_label = "session total with fixed power"
        print(f"power breakdown: {args.title}")
    print()

    def share(value):
        return f"{100.0 * value / reference:5.1f} %"

    print(f"{'group':<38}{'mW':>9}{'share':>10}")
    lines = [
        ("macro views (Liberty)", groups["macro"]),
        ("  of which clock pins", groups["macro_clock"]),
        ("macro fixed power (specification)", groups["fixed"]),
        ("clock tree (buffers, inverters, gates)", groups["tree"]),
        ("register clock pins", groups["register_clock"]),
        ("other logic", groups["logic"]),
        ("standard-cell leakage", groups["leakage"]),
    ]
    for label, value in lines:
        print(f"{label:<38}{value:9.3f}{share(value):>10}")
    print(f"{'sum of groups':<38}{total:9.3f}{share(total):>10}")
    print(f"{reference_label:<38}{reference:9.3f}")
    print(f"{'standard-cell power':<38}{cells:9.3f}{share(cells):>10}")
    print()
    print("Register clock pins: internal power of the registers in a second power report with the same "
          "activity on the clock network and every other net quiet (density 0, duty kept). "
          f"It is {100.0 * groups['register_clock'] / register_internal:.1f} % of the registers' internal power.")
    print(f"Macro clock pins: the same quiet report, {100.0 * groups['macro_clock'] / groups['macro']:.1f} % "
          "of the macro views' power. Every macro figure rests on the kit's abstract views and is an estimate.")
    print()

    # per macro kind
    print(f"{'macro':<30}{'count':>6}{'clock pins':>11}{'views mW':>10}{'clock mW':>10}{'fixed mW':>10}")
    kinds = {}
    for macro in sorted(macros, key=lambda item: item["name"]):
        kind = re.sub(r"\[\d+\]", "[*]", macro["name"])
        entry = kinds.setdefault(kind, [0, 0, 0.0, 0.0, 0.0])
        cell, internal, switching, leakage, _ = power[macro["name"]]
        entry[0] += 1
        entry[2] += (internal + switching + leakage) * 1e3
        entry[3] += quiet[macro["name"]][1] * 1e3
        entry[4] += macro_mw[cell]
    for row in macro_pins:
        kinds[re.sub(r"\[\d+\]", "[*]", row["instance"])][1] += 1
    for kind, (count, pins, views, clock, fixed) in kinds.items():
        print(f"{kind:<30}{count:6d}{pins:11d}{views:10.3f}{clock:10.3f}{fixed:10.3f}")
    print()

    # clock gating
    gated = sum(1 for gate in registers.values() if gate)
    gated_pins = sum(1 for row in macro_pins if row["gate"])
    print(f"registers on a gated clock: {gated} of {len(registers)} ({100.0 * gated / len(registers):.1f} %), "
          f"behind {len(gates)} clock gates")
    print(f"macro clock pins behind a gate: {gated_pins} of {len(macro_pins)} "
          f"({100.0 * gated_pins / len(macro_pins):.1f} %)")
    print(f"{'gate':<48}{'registers':>10}{'clock pins mW':>15}")
    for gate in sorted(gates):
        members = [instance for instance, above in registers.items() if above == gate]
        print(f"{gate:<48}{len(members):10d}{sum(quiet[m][1] for m in members) * 1e3:15.3f}")
    ungated = [instance for instance, above in registers.items() if not above]
    print(f"{'(no gate)':<48}{len(ungated):10d}{sum(quiet[m][1] for m in ungated) * 1e3:15.3f}")
    print()

    failed = False
    gap = total - reference
    if abs(gap) > TOLERANCE * reference:
        print(f"FAIL  the groups add up to {total:.3f} mW, {100.0 * gap / reference:+.2f} % from the "
              f"{reference_label} of {reference:.3f} mW, more than {100.0 * TOLERANCE:.0f} %")
        failed = True

    # static drop and sign-off's own split
    if signoff_dir:
        drops = [rail_drop(signoff_dir, rail, macros) for rail in ("VDD", "VSS")]
        print(f"{'rail':<6}{'drop mV':>9}{'drop %':>8}{'x um':>9}{'y um':>9}  {'unit':<12}{'nearest macro (um)':<38}worst node")
        for drop in drops:
            nearest = f"{drop['macro']} ({drop['macro_um']:.1f})"
            print(f"{drop['rail']:<6}{drop['drop_mv']:9.2f}{drop['drop_pct']:8.3f}{drop['x']:9.2f}{drop['y']:9.2f}  "
                  f"{drop['unit']:<12}{nearest:<38}{drop['instance']}")
        print()
        signoff_cells = figures["power_mw"] - figures["macro_power_mw"]
        signoff_fixed = figures["macro_power_mw"] - groups["macro"]
        if abs(cells - signoff_cells) > TOLERANCE * reference:
            print(f"FAIL  standard-cell power {cells:.3f} mW against sign-off's {signoff_cells:.3f} mW outside the macros")
            failed = True
        if abs(groups["fixed"] - signoff_fixed) > TOLERANCE * reference:
            print(f"FAIL  macro fixed power {groups['fixed']:.3f} mW against the {signoff_fixed:.3f} mW that sign-off added")
            failed = True
        if "ir_drop_pct" in figures:
            worst = max(drop["drop_pct"] for drop in drops)
            if abs(worst - figures["ir_drop_pct"]) > TOLERANCE * figures["ir_drop_pct"]:
                print(f"FAIL  worst drop {worst:.3f} % against sign-off's ir_drop_pct {figures['ir_drop_pct']:.3f} %")
                failed = True
    if args.compare:
        compare_path = os.path.join(args.compare, "report.json")
        with open_text(compare_path) as handle:
            try:
                other = json.load(handle).get("figures", {})
            except json.JSONDecodeError as error:
                cannot_run(f"{compare_path}: {error}")
        if "power_mw" not in other or "macro_power_mw" not in other:
            cannot_run(f"{compare_path} has no power_mw or macro_power_mw")
        other_cells = other["power_mw"] - other["macro_power_mw"]
        other_macros = other["macro_power_mw"]
        print(f"{'against ' + args.compare:<44}{'this':>9}{'sign-off':>10}{'mW':>9}{'%':>8}")
        for label, mine, theirs in (("power", total, other["power_mw"]),
                                    ("macros with fixed power", groups["macro"] + groups["fixed"], other_macros),
                                    ("standard cells", cells, other_cells)):
            print(f"{label:<44}{mine:9.3f}{theirs:10.3f}{mine - theirs:+9.3f}{100.0 * (mine - theirs) / theirs:+8.2f}")
        print()
    if failed:
        sys.exit(1)
    print(f"PASS  groups within {100.0 * abs(gap) / reference:.3f} % of the {reference_label}")


if __name__ == "__main__":
    main()
