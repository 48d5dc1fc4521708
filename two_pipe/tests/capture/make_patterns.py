#!/usr/bin/env python3
# ==============================================================================
# make_patterns.py : scan patterns for the clock gate capture test, release 2.0
# ==============================================================================
# The capture test of release 1.4 with the column buffers of the two-pipe
# input buffer (specification, section 11.3) in place of its spare words.
# A column word is selected by the staged read registers that the two
# columns share (stage_valid, stage_pipe, stage_row), not by a pointer of
# its own, and no spare-word gate is left.

import argparse
import random
import re
import sys

# Functional inputs, first field highest, as the bench packs them
INPUT_FIELDS = [
    ("blk_in_valid", 1), ("blk_in_first", 1), ("blk_in_pol", 1), ("blk_in_data", 128),
    ("fab_rpt_valid", 1), ("fab_rpt_data", 32), ("fab_hsel", 1), ("fab_haddr", 12),
    ("fab_htrans", 2), ("fab_hwrite", 1), ("fab_hsize", 3), ("fab_hburst", 3),
    ("fab_hprot", 4), ("fab_hwdata", 32), ("fab_hready", 1),
]

CLONE = re.compile(r"_clone[0-9]+$")
WORD_GATE = re.compile(r"^(.*)\.g_word\[([0-9]+)\]\.u_gate\.u_icg$")
COLUMN = re.compile(r"^(.*)\.g_column\[([0-9]+)\]$")
SPARE_GATE = re.compile(r"^(.*)\.g_spare\[([0-9]+)\]\.u_gate\.u_icg$")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Chain and gate maps
# ------------------------------------------------------------------------------
def read_chains(path):
    chains = {}
    flops = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
            elif fields[0] == "flop":
                chain, position, parity, name = int(fields[1]), int(fields[2]), int(fields[3]), plain(fields[4])
                if position != len(chains[chain]["flops"]):
                    sys.exit(f"FAIL {path}: chain {chain} position {position} out of order")
                chains[chain]["flops"].append((name, parity))
                flops.append(name)
            else:
                sys.exit(f"FAIL {path}: unparsed line: {line.strip()}")
    if sorted(chains) != list(range(16)):
        sys.exit(f"FAIL {path}: chains {sorted(chains)}, not 0 to 15")
    for number, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"FAIL {path}: chain {number} lists {len(chain['flops'])} of {chain['length']} flops")
    return chains, flops


def read_gate_names(path):
    names = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "gate":
                names.append(plain(fields[2]))
    return names


# Register bits by name; a register copy takes the value of its original
def register_of(flop):
    base = CLONE.sub("", flop)
    match = re.match(r"^(.*)\$_[A-Z0-9_]+$", base)
    return match.group(1) if match else base


# ------------------------------------------------------------------------------
# Controls: delay line pointers and the input buffer's staged read position
# ------------------------------------------------------------------------------
def find_lines(gate_names, registers):
    words = {}
    for name in gate_names:
        match = WORD_GATE.match(name)
        if match:
            words.setdefault(match.group(1), set()).add(int(match.group(2)))
    lines = []
    columns = []
    for prefix, indices in sorted(words.items()):
        if indices != set(range(len(indices))):
            sys.exit(f"FAIL line {prefix} has words {sorted(indices)}")
        column = COLUMN.match(prefix)
        if column:
            columns.append({"prefix": prefix, "parent": column.group(1), "pipe": int(column.group(2)),
                            "words": len(indices)})
            continue
        pointer = sorted((int(m.group(1)), r) for r in registers
                         for m in [re.match(re.escape(prefix) + r"\.pointer\[([0-9]+)\]$", r)] if m)
        if not pointer or [bit for bit, _ in pointer] != list(range(len(pointer))):
            sys.exit(f"FAIL line {prefix} has no scan pointer register")
        if (1 << len(pointer)) < len(indices):
            sys.exit(f"FAIL line {prefix}: {len(pointer)} pointer bits for {len(indices)} words")
        lines.append({"prefix": prefix, "words": len(indices), "pointer": [r for _, r in pointer]})
    return lines, find_columns(columns, registers)


# The column buffers share one staged read position: a word of column p is
# written when stage_valid is 1, stage_pipe is p and stage_row is the word.
def find_columns(columns, registers):
    if not columns:
        return None
    parents = {column["parent"] for column in columns}
    if len(parents) != 1:
        sys.exit(f"FAIL column buffers under {len(parents)} units")
    parent = parents.pop()
    pipes = sorted(column["pipe"] for column in columns)
    if pipes != list(range(len(pipes))):
        sys.exit(f"FAIL column buffers of pipes {pipes}")
    if {column["words"] for column in columns} != {16}:
        sys.exit("FAIL a column buffer without 16 words")
    # stage_valid belongs to the input buffer itself, which both read forms share
    valid = [name for name in (f"{parent}.stage_valid", f"{parent.rsplit('.', 1)[0]}.stage_valid")
             if name in registers]
    if not valid:
        sys.exit(f"FAIL no scan register stage_valid for the column buffers of {parent}")
    stage = {"valid": valid[0], "pipe": f"{parent}.stage_pipe",
             "row": [f"{parent}.stage_row[{bit}]" for bit in range(4)], "pipes": len(pipes)}
    for register in [stage["valid"], stage["pipe"]] + stage["row"]:
        if register not in registers:
            sys.exit(f"FAIL no scan register {register}")
    return stage


def find_stage(gate_names, registers):
    prefixes = {SPARE_GATE.match(n).group(1) for n in gate_names if SPARE_GATE.match(n)}
    if not prefixes:
        return None
    if len(prefixes) != 1:
        sys.exit(f"FAIL spare word gates under {len(prefixes)} units")
    prefix = prefixes.pop()
    stage = {"valid": f"{prefix}.stage_valid", "half": f"{prefix}.stage_half",
             "index": [f"{prefix}.stage_index[{bit}]" for bit in range(4)]}
    for register in [stage["valid"], stage["half"]] + stage["index"]:
        if register not in registers:
            sys.exit(f"FAIL no scan register {register}")
    return stage


def set_value(state, bits, value):
    for bit, register in enumerate(bits):
        state[register] = (value >> bit) & 1


# ------------------------------------------------------------------------------
# Patterns
# ------------------------------------------------------------------------------
# Each pattern is a state for every register, a capture clock, the two reset
# ports and the functional inputs held through the capture.
def random_state(generator, registers, density):
    return {register: int(generator.random() < density) for register in registers}


def random_inputs(generator, density):
    value = {}
    for name, width in INPUT_FIELDS:
        value[name] = sum(int(generator.random() < density) << bit for bit in range(width))
    value["fab_hready"] = 1
    return value


def build(registers, lines, columns, stage, seed):
    generator = random.Random(seed)
    patterns = []

    def add(kind, density, clock="clk", reset=False, fabric_reset=False, pointer=None, spare=None):
        state = random_state(generator, registers, density)
        if pointer is not None:
            for line in lines:
                set_value(state, line["pointer"], pointer % line["words"])
        if spare is not None and stage is not None:
            state[stage["valid"]] = 1
            state[stage["half"]] = 0
            set_value(state, stage["index"], spare)
        if spare is not None and columns is not None:
            state[columns["valid"]] = 1
            state[columns["pipe"]] = (spare // 16) % columns["pipes"]
            set_value(state, columns["row"], spare % 16)
        patterns.append({
            "kind": kind, "density": density, "clock": clock,
            "rst_n": 0 if reset else 1, "fab_rst_n": 0 if fabric_reset else 1,
            "inputs": random_inputs(generator, density),
            "state": state, "pointer": pointer, "spare": spare,
        })

    # Random state first: the shifts write the macros, so their read data
    # becomes known for the later patterns
    for density in (0.5, 0.5, 0.25, 0.5):
        add("random", density)

    # Every pointer value in every line, with a spare word position or a
    # column word (pipe and row). The core reset is asserted, so every unit
    # gate above the words passes the edge.
    deepest = max(line["words"] for line in lines)
    positions = 16 * (columns["pipes"] if columns is not None else 1)
    for value in range(max(deepest, positions)):
        add("pointer", 0.5, reset=True, pointer=value, spare=value % positions)

    # Low densities leave unit enables at 0
    for density in (0.02, 0.05, 0.1, 0.02, 0.05, 0.1, 0.02, 0.03):
        add("sparse", density)

    # Reset captures: every core unit gate is enabled while its reset is
    # asserted
    for density in (0.5, 0.1):
        add("reset", density, reset=True)

    # Register bank gate on fab_clk
    for density in (0.5, 0.5, 0.5, 0.05, 0.02):
        add("fabric", density, clock="fab_clk")
    add("fabric-reset", 0.5, clock="fab_clk", fabric_reset=True)
    return patterns


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def pack_inputs(value):
    packed = 0
    for name, width in INPUT_FIELDS:
        packed = (packed << width) | (value.get(name, 0) & ((1 << width) - 1))
    return packed


def write(path, chains, patterns):
    shifts = max(chain["length"] for chain in chains.values())
    with open(path, "w") as output:
        output.write(f"shift {shifts}\n")
        for number in range(16):
            output.write(f"chain {number} {chains[number]['length']}\n")
        output.write(f"patterns {len(patterns)}\n")
        for index, pattern in enumerate(patterns):
            output.write(f"pattern {index} {0 if pattern['clock'] == 'clk' else 1} {pattern['rst_n']} "
                         f"{pattern['fab_rst_n']} {pack_inputs(pattern['inputs']):x}\n")
            for number in range(16):
                load = 0
                for position, (flop, parity) in enumerate(chains[number]["flops"]):
                    load |= (pattern["state"][register_of(flop)] ^ parity) << position
                output.write(f"load {number} {load:x}\n")


def write_list(path, patterns):
    with open(path, "w") as output:
        output.write(f"{'pattern':>7}  {'kind':<13} {'density':>7}  {'clock':<8} {'rst_n':>5} {'fab_rst_n':>9} "
                     f"{'pointer':>7} {'spare':>5}\n")
        for index, pattern in enumerate(patterns):
            output.write(f"{index:>7}  {pattern['kind']:<13} {pattern['density']:>7.2f}  {pattern['clock']:<8} "
                         f"{pattern['rst_n']:>5} {pattern['fab_rst_n']:>9} "
                         f"{'-' if pattern['pointer'] is None else pattern['pointer']:>7} "
                         f"{'-' if pattern['spare'] is None else pattern['spare']:>5}\n")


def main():
    parser = argparse.ArgumentParser(description="Scan patterns for the clock gate capture test")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--seed", type=int, default=20261222)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True)
    arguments = parser.parse_args()

    chains, flops = read_chains(arguments.chains)
    registers = sorted({register_of(flop) for flop in flops})
    gate_names = read_gate_names(arguments.gates)
    lines, columns = find_lines(gate_names, set(registers))
    stage = find_stage(gate_names, set(registers))
    if stage is None and columns is None:
        sys.exit("FAIL neither spare word gates nor column buffers")
    patterns = build(registers, lines, columns, stage, arguments.seed)
    write(arguments.out, chains, patterns)
    write_list(arguments.list, patterns)
    print(f"{len(patterns)} patterns, {len(registers)} registers in {len(flops)} scan flops, "
          f"{len(lines)} delay lines, {0 if columns is None else columns['pipes']} column buffers, "
          f"seed {arguments.seed}")


if __name__ == "__main__":
    main()
