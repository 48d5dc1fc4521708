#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : workload power by class, unit and clock gate
# ==============================================================================
"""Reads the sign-off power check's table of instances and the workload's pin
activity, with the routed netlist for the clock gates' loads, and prints the
tables of a run record. With --base, each table compares two runs."""

import argparse
import collections
import re
import sys
import tomllib

UNITS = ("u_inbuf", "g_pipe[0].u_fwd", "g_pipe[0].u_mirror", "g_pipe[0].u_inv", "u_outbuf", "u_coef",
         "u_ctrl", "u_regs_core", "u_regs", "u_rpt_fifo")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFERING = re.compile(r"^(BUF|HB|INV|CKINV)")
FABRIC_UNITS = ("u_regs.",)
CLOCK_NAME = re.compile(r"(^clkbuf|^clk_root|_clock_buffer$|_clock$)")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL {path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields")
            name, cell = fields[:2]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            rows.append((name, cell, internal + switching, leakage))
    if not rows:
        sys.exit(f"FAIL {path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            # The values end where the loop that applies them begins
            if line.startswith("foreach "):
                break
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"FAIL {path}: no activity")
    return activity


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    body = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
    for match in body.finditer(text):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {p: n.strip().lstrip("\\") for p, n in pin.findall(ports)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    if not instances:
        sys.exit(f"FAIL {path}: no instances read")
    return instances


def fixed_macro_power(limits, cells):
    settings = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    total = 0.0
    for cell in cells:
        if cell not in settings:
            sys.exit(f"FAIL {limits}: no macro_mw for {cell}")
        total += settings[cell]
    return total


# ------------------------------------------------------------------------------
# Classes and units
# ------------------------------------------------------------------------------
def classify(name, cell):
    if cell.startswith("fake"):
        return "macro pins"
    if FLOP.match(cell):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_NAME.search(name):
        return "clock tree buffers"
    return "combinational logic"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def breakdown(rows, limits):
    classes = collections.Counter()
    counts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    macros = {}
    for name, cell, dynamic, leakage in rows:
        kind = classify(name, cell)
        classes[kind] += dynamic
        counts[kind] += 1
        classes["macro leakage" if kind == "macro pins" else "leakage of cells"] += leakage
        unit = unit_of(name)
        if unit and kind in ("macro pins", "flip-flops", "clock gates"):
            units[unit][kind] += dynamic
        if kind == "macro pins":
            macros[name] = (cell, dynamic)
    classes["fixed macro power"] = fixed_macro_power(limits, [cell for cell, _ in macros.values()])
    return classes, counts, units, macros


# ------------------------------------------------------------------------------
# Clock gates and what each one clocks
# ------------------------------------------------------------------------------
def gate_loads(netlist):
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    result = {}
    for name, (cell, pins) in netlist.items():
        if not cell.startswith("ICG"):
            continue
        flops, macro_pins, stack, seen = 0, [], [pins.get("GCLK")], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, load_cell, pin in loads[net]:
                if load == name:
                    continue
                if BUFFERING.match(load_cell) and pin == "A":
                    stack.append(netlist[load][1].get("Y"))
                elif FLOP.match(load_cell) and pin == "CLK":
                    flops += 1
                elif load_cell.startswith("fake") and pin.endswith("clk"):
                    macro_pins.append(pin)
        result[name] = (cell, flops, macro_pins)
    return result


def gate_group(name):
    name = re.sub(r"\.u_icg$", "", name)
    name = re.sub(r"\.g_word\[\d+\]\.u_gate$", ".g_word[*]", name)
    name = re.sub(r"\.g_spare\[\d+\]\.u_gate$", ".g_spare[*]", name)
    return name


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
CLASS_ORDER = ("fixed macro power", "macro pins", "macro leakage", "flip-flops", "clock tree buffers",
               "clock gates", "combinational logic", "leakage of cells")


def rule(widths):
    return "   " + " ".join("=" * width for width in widths)


def table(title, header, lines, widths):
    print(title)
    print()
    print(rule(widths))
    print("   " + " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip())
    print(rule(widths))
    for line in lines:
        print("   " + " ".join(f"{cell:<{width}}" for cell, width in zip(line, widths)).rstrip())
    print(rule(widths))
    print()


def figure(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--base-instances")
    parser.add_argument("--base-activity")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--fabric-clock", default="fab_clk")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    classes, counts, units, macros = breakdown(rows, arguments.limits)
    base = None
    if arguments.base_instances:
        base_rows = read_instances(arguments.base_instances)
        base = breakdown(base_rows, arguments.limits)
        base_activity = read_activity(arguments.base_activity) if arguments.base_activity else {}

    # By class
    lines = []
    for kind in CLASS_ORDER:
        before = base[0][kind] if base else None
        lines.append((kind, figure(before), figure(classes[kind]),
                      figure(classes[kind] - before) if base else "-"))
    total = sum(classes[kind] for kind in CLASS_ORDER)
    base_total = sum(base[0][kind] for kind in CLASS_ORDER) if base else None
    lines.append(("total", figure(base_total), figure(total), figure(total - base_total) if base else "-"))
    table("Workload power by class, mW", ("Class", "Before", "After", "Change"), lines, (24, 8, 8, 8))

    # By unit
    lines = []
    for unit in UNITS:
        entry = [unit]
        for kind in ("macro pins", "flip-flops", "clock gates"):
            before = base[2][unit][kind] if base else None
            entry += [figure(before), figure(units[unit][kind])]
        lines.append(entry)
    table("Macro pins, flip-flops and clock gates by unit, mW, before and after",
          ("Unit", "Macro", "", "Flops", "", "Gates", ""), lines, (20, 6, 6, 6, 6, 6, 6))

    # Macros
    clock_rate = activity.get(arguments.clock)
    if not clock_rate:
        sys.exit(f"FAIL no activity for the clock port {arguments.clock}")
    lines = []
    for name in sorted(macros):
        cell, dynamic = macros[name]
        pins = [pin for pin in ("clk", "wclk", "rclk") if f"{name}.{pin}" in activity]
        if not pins:
            sys.exit(f"FAIL no clock pin activity for {name}")
        share = sum(activity[f"{name}.{pin}"] for pin in pins) / len(pins) / clock_rate
        before = base[3].get(name, (cell, None))[1] if base else None
        base_share = None
        if base and base_activity:
            base_share = sum(base_activity.get(f"{name}.{pin}", 0.0) for pin in pins) / len(pins) / clock_rate
        lines.append((name.replace(".u_macro", ""), figure(before), figure(dynamic),
                      "-" if base_share is None else f"{100 * base_share:.1f}%", f"{100 * share:.1f}%"))
    table("Macros: pin power, mW, and clocked share of workload cycles",
          ("Macro", "Before", "After", "Before", "After"), lines, (34, 6, 6, 7, 6))

    # Clock gates, each against the cycles of its domain's clock
    fabric_rate = activity.get(arguments.fabric_clock)
    if not fabric_rate:
        sys.exit(f"FAIL no activity for the clock port {arguments.fabric_clock}")
    loads = gate_loads(read_netlist(arguments.netlist))
    gate_power = {name: dynamic + leakage for name, cell, dynamic, leakage in rows if cell.startswith("ICG")}
    groups = collections.OrderedDict()
    for name in sorted(loads):
        cell, flops, macro_pins = loads[name]
        rate = activity.get(f"{name}.GCLK")
        if rate is None:
            sys.exit(f"FAIL no activity for {name}.GCLK")
        root = fabric_rate if name.startswith(FABRIC_UNITS) else clock_rate
        group = groups.setdefault(gate_group(name), [0, 0, [], 0.0, 0.0])
        group[0] += 1
        group[1] += flops
        group[2] += macro_pins
        group[3] += rate / root
        group[4] += gate_power.get(f"{name}.u_icg" if f"{name}.u_icg" in gate_power else name, 0.0)
    lines = []
    for group, (gates, flops, macro_pins, shares, power) in groups.items():
        behind = f"{flops} flops" + (f", {'+'.join(sorted(set(macro_pins)))}" if macro_pins else "")
        lines.append((group, str(gates), behind, f"{100 * shares / gates:.1f}%", f"{1000 * power:.0f}"))
    table("Clock gates, the loads behind them, their enabled share of workload cycles "
          "(mean over a group of word gates) and their own power",
          ("Gate", "Gates", "Clocks", "Enabled", "uW"), lines, (64, 5, 22, 7, 5))


if __name__ == "__main__":
    main()
