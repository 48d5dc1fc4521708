#!/usr/bin/env python3
# =============================================================================
# eco_cones.py : changed fan-in cones as database edits
# =============================================================================
"""Compare the patched synthesis with the base synthesis and write the edits
that bring the changed cones into the base's routed database.

Synthesis does not keep the structure of unchanged logic, so endpoints
(register and macro inputs, output ports) are compared by function: both
netlists are simulated on the same random values of registers, macros and
ports, with the cells' Liberty functions. An endpoint whose values differ is
changed. A change that the random values miss is left to the equivalence
checks of sign-off, which compare the result with the patched synthesis.

The new cone of a changed endpoint is copied gate by gate from the patched
netlist. A gate's structural signature is its function, the pin it drives
and the signatures of its inputs, down to registers, macros and ports; where
the base netlist has a net of the same signature, the copy stops there and
takes that net from the database by the base gate's name.
"""

import argparse
import collections
import glob
import gzip
import json
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|DLH|fake)")
FAMILY = re.compile(r"^(.+?)(x\d+|xp\d+)f?_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    """An escaped identifier without its backslash and closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


# -----------------------------------------------------------------------------
# Pin directions from the LEF views
# -----------------------------------------------------------------------------
def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# -----------------------------------------------------------------------------
# Cell functions from the Liberty views
# -----------------------------------------------------------------------------
def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', words)
                if match and cell and pin:
                    expression = match.group(1)
                    for old, new in (("!", "~"), ("*", "&"), ("+", "|")):
                        expression = expression.replace(old, new)
                    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
                    functions[(cell, pin)] = (names, eval("lambda " + ", ".join(names) + ": " + expression))
    return functions


def rvt_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def bus_width(pins, name):
    return sum(1 for pin in pins if pin.startswith(name + "["))


# -----------------------------------------------------------------------------
# Structural netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        module = text[text.index("module "):]
        header = module[:module.index(";")]
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        body = module[len(header):]
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, pins_text in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module", "endmodule", "assign"):
                continue
            name = plain(name)
            pins = directions.get(master)
            if pins is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({name})")
            connections = {}
            for pin, net in CONNECTION.findall(pins_text):
                net = plain(net)
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    width = bus_width(pins, pin)
                    if width != len(bits):
                        sys.exit(f"eco_cones: {name}.{pin} has {len(bits)} bits, the view {width}")
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
                elif pin in pins:
                    connections[pin] = net
                elif net == "":
                    continue
                else:
                    sys.exit(f"eco_cones: {name}.{pin} is not a pin of {master}")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if net == "":
                    continue
                if pins[pin] == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.signature_of = {}
        self.value_of = {}
        self.table = {}

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def input_pins(self, name):
        master, connections = self.cells[name]
        return sorted(pin for pin in connections if self.directions[master][pin] != "OUTPUT")

    # Signatures are interned as small integers; a net's signature names its
    # function, not the net.
    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def signature(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signature_of:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                self.signature_of[top] = self.intern(key)
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            master, connections = self.cells[name]
            missing = [connections[pin] for pin in self.input_pins(name) if connections[pin] not in self.signature_of]
            if missing:
                stack.extend(missing)
                continue
            key = (family(master), out_pin,
                   tuple((pin, self.signature_of[connections[pin]]) for pin in self.input_pins(name)))
            self.signature_of[top] = self.intern(key)
            stack.pop()
        return self.signature_of[net]

    def leaf_key(self, net):
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in self.driver:
            if net in self.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return ("sequential", name, pin)
        return None

    def simulate(self, net, functions, width):
        """Value of net over width random patterns of the leaves."""
        return self.evaluate(net, functions, width, lambda key: random.Random(repr(key)).getrandbits(width),
                             self.value_of)

    def evaluate(self, net, functions, width, leaf_value, memo):
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                if key[0] == "const":
                    memo[top] = mask if key[1] else 0
                else:
                    memo[top] = leaf_value(key)
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            master, connections = self.cells[name]
            missing = [connections[pin] for pin in self.input_pins(name) if connections[pin] not in memo]
            if missing:
                stack.extend(missing)
                continue
            entry = functions.get((rvt_name(master), out_pin))
            if entry is None:
                sys.exit(f"eco_cones: no Liberty function for {master}/{out_pin}")
            names, function = entry
            memo[top] = function(*[memo[connections[pin]] for pin in names]) & mask
            stack.pop()
        return memo[net]

    def support(self, net):
        """Leaf keys (registers, macros, ports) in the cone of net."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            key = self.leaf_key(top)
            if key is not None:
                if key[0] != "const":
                    leaves.add(key)
                continue
            name, _ = self.driver[top]
            stack.extend(self.cells[name][1][pin] for pin in self.input_pins(name))
        return leaves


    def endpoints(self):
        for name, (master, connections) in self.cells.items():
            if self.is_sequential(name):
                for pin in self.input_pins(name):
                    yield (name, pin), connections[pin]
        for port in sorted(self.outputs):
            yield ("port", port), port


def same_function(first, first_net, second, second_net, functions, limit):
    """Exhaustive comparison of two cones over the union of their leaves."""
    leaves = sorted(first.support(first_net) | second.support(second_net), key=repr)
    if len(leaves) > limit:
        return False
    width = 1 << len(leaves)
    columns = {}
    for index, key in enumerate(leaves):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        column = 0
        for start in range(0, width, 2 * block):
            column |= pattern << start
        columns[key] = column & ((1 << width) - 1)
    return (first.evaluate(first_net, functions, width, columns.get, {})
            == second.evaluate(second_net, functions, width, columns.get, {}))


def port_net(netlist, port):
    """An output port is driven by a cell whose output net is the port."""
    return port


# -----------------------------------------------------------------------------
# Base database instances
# -----------------------------------------------------------------------------
def read_components(def_path):
    components = {}
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
    return components


def read_connections(def_path):
    """Pins of each signal net of the DEF, and the nets of each instance."""
    nets = {}
    inside = False
    name = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = []
                text = text[len(text.split()[0]) + len(text.split()[1]) + 2:]
            elif text.startswith("+") or text.startswith("NEW") or name is None:
                if text.startswith("+"):
                    name = None
                continue
            head = text.split("+")[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                nets[name].append((inst.replace("\\", ""), pin.replace("\\", "")))
            if "+" in text or text.endswith(";"):
                name = None
    return nets


def predict_sweep(nets, components, directions, endpoints):
    """Cells that lose every load once the endpoints leave their old nets."""
    loads = {}
    driver_nets = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        count = 0
        for inst, pin in pins:
            if inst == "PIN":
                count += 1
                continue
            direction = directions.get(components.get(inst), {}).get(pin)
            if direction == "OUTPUT":
                driver_nets[inst].append(net)
            else:
                if (inst, pin) not in endpoints:
                    count += 1
                input_nets[inst].append(net)
        loads[net] = count
    queue = [net for net, pins in nets.items() if any(pin in endpoints for pin in pins)]
    removed = []
    touched = set(queue)
    while queue:
        net = queue.pop(0)
        if loads.get(net, 1) > 0:
            continue
        for inst, pin in nets[net]:
            if inst == "PIN" or directions.get(components.get(inst), {}).get(pin) != "OUTPUT":
                continue
            if SEQUENTIAL.match(components[inst]) or inst in removed:
                continue
            if any(loads[other] > 0 for other in driver_nets[inst]):
                continue
            removed.append(inst)
            for other in input_nets[inst]:
                loads[other] -= 1
                touched.add(other)
                queue.append(other)
    return removed, touched


def tcl_quote(text):
    return "{" + text.replace("\\", "") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base synthesis netlist")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--start-def", required=True, help="base routed DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib-dir", required=True, help="Liberty views, for the cell functions")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the comparison")
    parser.add_argument("--support-limit", type=int, default=18,
                        help="most leaves of an exhaustive comparison before a base net is reused")
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--summary", required=True, help="summary to write, JSON")
    args = parser.parse_args()

    directions = read_directions(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)

    # Registers and macros of both netlists must agree
    base_sequential = {name for name in base.cells if base.is_sequential(name)}
    patched_sequential = {name for name in patched.cells if patched.is_sequential(name)}
    if base_sequential != patched_sequential:
        added = sorted(patched_sequential - base_sequential)
        removed = sorted(base_sequential - patched_sequential)
        sys.exit(f"eco_cones: registers differ (added {added[:5]}, removed {removed[:5]}); new or lost registers are not handled")

    lib_files = [path for path in sorted(glob.glob(os.path.join(args.lib_dir, "asap7sc7p5t_*_RVT_TT_*.lib*")))]
    functions = read_functions(lib_files)

    # Both netlists share one signature table
    patched.table = base.table
    base_by_signature = {}
    for net, (name, pin) in base.driver.items():
        if not base.is_sequential(name):
            base_by_signature.setdefault(base.signature(net), (name, pin))

    changed = []
    for (name, pin), net in patched.endpoints():
        old = base.cells[name][1].get(pin) if name != "port" else pin
        if old is None:
            sys.exit(f"eco_cones: {name}.{pin} is connected only in the patched netlist")
        if patched.simulate(net, functions, args.patterns) != base.simulate(old, functions, args.patterns):
            changed.append(((name, pin), net))

    components = read_components(args.start_def)

    # Base nets by their random values, as candidates that an exhaustive
    # comparison of the two cones must then confirm
    base_by_value = collections.defaultdict(list)
    for net, (name, pin) in base.driver.items():
        if not base.is_sequential(name):
            base_by_value[base.simulate(net, functions, args.patterns)].append((name, pin))

    # Copy each changed cone down to nets that the database already has
    new_cells = {}
    new_nets = {}
    reused = {}
    order = []

    def database_source(net):
        """How the edits name net: an existing database pin, or a new net."""
        if net in new_nets:
            return ("new", new_nets[net])
        key = patched.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                sys.exit(f"eco_cones: constant {net} in a changed cone is not handled")
            if key[0] == "port":
                return ("port", net)
            if key[0] == "sequential":
                name, pin = key[1], key[2]
                if name not in components:
                    sys.exit(f"eco_cones: {name} is not in the database")
                return ("pin", name, pin)
            sys.exit(f"eco_cones: {net} has no driver")
        if net in reused:
            return ("pin",) + reused[net]
        candidates = [base_by_signature.get(patched.signature(net))]
        candidates += base_by_value.get(patched.simulate(net, functions, args.patterns), [])
        for match in candidates:
            if not match:
                continue
            name, pin = match
            master = components.get(name)
            if not master or family(master) != family(base.cells[name][0]):
                continue
            if match is candidates[0] or same_function(patched, net, base, base.cells[name][1][pin], functions,
                                                        args.support_limit):
                reused[net] = (name, pin)
                return ("pin", name, pin)
        return None

    def copy_cone(root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in new_nets or database_source(net) is not None:
                stack.pop()
                continue
            name, out_pin = patched.driver[net]
            master, connections = patched.cells[name]
            pending = [connections[pin] for pin in patched.input_pins(name)
                       if connections[pin] not in new_nets and database_source(connections[pin]) is None]
            if pending:
                stack.extend(pending)
                continue
            if name not in new_cells:
                new_cells[name] = f"eco_cell_{len(new_cells)}"
                order.append(name)
            for pin, pin_net in connections.items():
                if directions[master][pin] == "OUTPUT" and pin_net not in new_nets:
                    new_nets[pin_net] = f"eco_net_{len(new_nets)}"
            stack.pop()

    for _, net in changed:
        copy_cone(net)

    # Edits
    lines = ["# Generated by flow/eco_cones.py from the base and patched synthesis", ""]
    lines.append("set eco_block [ord::get_db_block]")
    lines.append("set eco_db    [ord::get_db]")
    lines.append("set eco_cells {}")
    lines.append("set eco_nets  {}")
    lines.append("")
    lines.append("# New nets")
    for net, new in new_nets.items():
        lines.append(f"lappend eco_nets [odb::dbNet_create $eco_block {new}]")
    lines.append("")
    lines.append("# New cells")
    for name in order:
        master, _ = patched.cells[name]
        lines.append(f"lappend eco_cells [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {new_cells[name]}]")
    lines.append("")

    def source_expr(net):
        source = database_source(net)
        if source[0] == "new":
            return f"[$eco_block findNet {source[1]}]"
        if source[0] == "port":
            return f"[eco_port_net {tcl_quote(source[1])}]"
        return f"[eco_pin_net {tcl_quote(source[1])} {source[2]}]"

    lines.append("# Connections of the new cells")
    for name in order:
        master, connections = patched.cells[name]
        for pin, net in sorted(connections.items()):
            if directions[master][pin] == "OUTPUT":
                target = f"[$eco_block findNet {new_nets[net]}]"
            else:
                target = source_expr(net)
            lines.append(f"[[$eco_block findInst {new_cells[name]}] findITerm {pin}] connect {target}")
    lines.append("")
    lines.append("# Changed endpoints: name, pin, new source")
    lines.append("set eco_endpoints {}")
    for (name, pin), net in changed:
        if name == "port":
            sys.exit(f"eco_cones: output port {pin} changed; not handled")
        lines.append(f"lappend eco_endpoints [list {tcl_quote(name)} {pin} {source_expr(net)}]")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Dead gates and touched nets, as the ECO stage will find them
    connections = read_connections(args.start_def)
    endpoint_pins = set()
    for (name, pin), _ in changed:
        for inst in components:
            if inst == name or inst.startswith(name + "_clone"):
                endpoint_pins.add((inst, pin))
    removed, touched = predict_sweep(connections, components, directions, endpoint_pins)
    reused_db_nets = set()
    by_driver = {}
    for db_net, db_pins in connections.items():
        for inst, pin in db_pins:
            if directions.get(components.get(inst), {}).get(pin) == "OUTPUT":
                by_driver[(inst, pin)] = db_net
    for name in order:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if net in new_nets:
                continue
            source = database_source(net)
            if source[0] == "pin":
                reused_db_nets.add(by_driver.get((source[1], source[2]), f"{source[1]}/{source[2]}"))
    touched |= reused_db_nets
    touched_count = len(touched) + len(new_nets)

    summary = {
        "changed_endpoints": [f"{name}/{pin}" for (name, pin), _ in changed],
        "cells_added": {new_cells[name]: patched.cells[name][0] for name in order},
        "nets_added": len(new_nets),
        "reused_nets": len(reused),
        "cells_removed": removed,
        "endpoint_pins": sorted(f"{inst}/{pin}" for inst, pin in endpoint_pins),
        "nets_touched": touched_count,
        "patterns": args.patterns,
        "support_limit": args.support_limit,
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"changed endpoints {len(changed)}, cells to add {len(order)}, nets to add {len(new_nets)}, "
          f"nets taken from the database {len(reused)}, cells to remove {len(removed)}, nets touched {touched_count}")
    for name in removed:
        print(f"remove {name} {components[name]}")
    for (name, pin), _ in changed:
        print(f"changed {name}/{pin}")


if __name__ == "__main__":
    main()
