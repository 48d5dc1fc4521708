#!/usr/bin/env python3
# ==============================================================================
# capture_report.py : capture test counts, misses and their causes
# ==============================================================================

import argparse
import re
import sys
import time

KINDS = ["unit", "macro", "spare", "word"]
KIND_NAMES = {"unit": "unit gates", "macro": "macro gates", "spare": "spare-word gates",
              "word": "line-word gates"}
# Faults of these kinds must all be detected
REQUIRED = ["unit", "spare", "word"]


class Fail(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_gates(path):
    gates = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "gate":
                if len(fields) != 9:
                    raise Fail(f"{path}: unparsed line: {line.strip()}")
                index = int(fields[1])
                gates[index] = {
                    "name": fields[2].replace("\\", ""), "parent": fields[3].replace("\\", ""),
                    "test": fields[4], "direct": int(fields[5]), "nested": int(fields[6]),
                    "macros": [], "others": int(fields[8]),
                }
            elif fields[0] == "macro":
                gates[int(fields[1])]["macros"].append(
                    (fields[2].replace("\\", ""), fields[3], fields[4].split(",") if fields[4] != "-" else []))
            elif fields[0] in ("reach", "other"):
                continue
            else:
                raise Fail(f"{path}: unparsed line: {line.strip()}")
    if not gates or sorted(gates) != list(range(len(gates))):
        raise Fail(f"{path}: gates not numbered 0 to {len(gates) - 1}")
    return gates


def kind_of(gate):
    if re.search(r"\.g_word\[[0-9]+\]\.u_gate\.u_icg$", gate["name"]):
        return "word"
    if re.search(r"\.g_spare\[[0-9]+\]\.u_gate\.u_icg$", gate["name"]):
        return "spare"
    if gate["macros"] and not gate["direct"] and not gate["nested"]:
        return "macro"
    if gate["parent"].startswith("port:"):
        return "unit"
    return "other"


# Gate pins at each capture edge of the fault-free run
def read_gate_log(path, count):
    captures = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 11 or fields[0] != "gates" or fields[3:10:2] != ["enable", "test", "clock", "gated"]:
                raise Fail(f"{path}: unparsed line: {line.strip()[:80]}")
            if int(fields[1]) != len(captures):
                raise Fail(f"{path}: pattern {fields[1]} out of order")
            values = fields[4:11:2]
            if any(len(value) != count for value in values):
                raise Fail(f"{path}: pattern {fields[1]} gives {len(values[0])} gates, not {count}")
            captures.append({"clock_port": fields[2], "enable": values[0], "test": values[1],
                             "clock": values[2], "gated": values[3]})
    return captures


def read_faults(path):
    faults = {}
    header = ""
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                header = header or line[1:].strip()
                continue
            fields = line.split()
            if len(fields) != 11:
                raise Fail(f"{path}: unparsed line: {line.strip()}")
            unknown = {}
            if fields[8] != "-":
                for entry in fields[8].split(","):
                    pattern, bits = entry.split(":")
                    unknown[int(pattern)] = int(bits)
            faults[(int(fields[0]), int(fields[1]))] = {
                "verdict": fields[2], "patterns": fields[3], "first": fields[4], "bits": fields[5],
                "unknown": unknown,
            }
    return faults, header


def read_good_log(path, patterns):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^CAPTURE DONE patterns (\d+) detected (-?\d+)$", text, re.M)
    if not match or "CAPTURE FAIL" in text:
        raise Fail(f"{path}: the fault-free run did not finish")
    if int(match.group(1)) != patterns:
        raise Fail(f"{path}: the fault-free run ran {match.group(1)} of {patterns} patterns")


def count_patterns(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"patterns (\d+)$", line.strip())
            if match:
                return int(match.group(1))
    raise Fail(f"{path}: no pattern count")


# ------------------------------------------------------------------------------
# Cause of a miss, from the map and the fault-free gate pins
# ------------------------------------------------------------------------------
# Captures in which the fault changes the gate's output: its clock rises, its
# test enable is 0 and its ENA is the opposite of the stuck value
def acting_captures(index, stuck, captures):
    wanted = "1" if stuck == 0 else "0"
    return [k for k, c in enumerate(captures)
            if c["clock"][index] == "1" and c["test"][index] == "0" and c["enable"][index] == wanted]


def cause(gate, index, stuck, captures, fault):
    wanted = "1" if stuck == 0 else "0"
    ran = [k for k, c in enumerate(captures) if c["clock"][index] == "1"]
    open_by_test = [k for k in ran if captures[k]["test"][index] == "1"]
    acting = acting_captures(index, stuck, captures)

    if ran and len(open_by_test) == len(ran):
        return (f"test enable ({gate['test'].replace('+', ' | ')}) is 1 in all {len(ran)} captures that reach "
                f"the gate, so the gate passes each capture edge whatever its ENA")
    if gate["macros"] and not gate["direct"] and not gate["nested"]:
        pins = ", ".join(f"{macro} {pin}" for macro, pin, _ in gate["macros"])
        if stuck == 1:
            shared = sorted({p for _, _, pins_shared in gate["macros"] for p in pins_shared})
            if shared:
                return (f"drives {pins} only, and ENA is also the macro's {'/'.join(shared)}, so an edge with "
                        f"ENA at 0 neither reads nor writes")
        return (f"drives {pins} only: a lost access changes the macro's read data after the capture edge "
                f"or its array, which is in no chain, so one capture cannot show it")
    if not ran:
        return "the gate's clock passed no capture edge"
    if not acting:
        return (f"ENA was never {wanted} with test enable 0 in the {len(ran)} captures that reach the gate")
    masked = [k for k in acting if k in fault["unknown"]]
    if masked:
        return (f"acts in {len(acting)} captures, and in {len(masked)} of them only bits unknown in the "
                f"faulty run differ")
    listed = ", ".join(str(k) for k in acting[:8]) + (", ..." if len(acting) > 8 else "")
    return (f"acts in {len(acting)} captures ({listed}), and in each the {gate['direct'] + gate['nested']} "
            f"flops below took back the values they held")


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Capture test counts, misses and their causes")
    parser.add_argument("--database", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--pattern-list", required=True)
    parser.add_argument("--good-log", required=True)
    parser.add_argument("--gate-log", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--kinds", required=True, help="expected gate count of each kind, as unit=7 ...")
    parser.add_argument("--redundant", default="",
                        help="faults that no pattern can detect, as GATE:STUCK, each with a reason where it is listed")
    parser.add_argument("--started", required=True, help="file holding the start time of the test, in seconds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        gates = read_gates(arguments.gates)
        patterns = count_patterns(arguments.patterns)
        read_good_log(arguments.good_log, patterns)
        captures = read_gate_log(arguments.gate_log, len(gates))
        faults, fault_header = read_faults(arguments.faults)
        with open(arguments.started) as source:
            started = int(source.read().split()[0])
        pattern_kinds = {}
        with open(arguments.pattern_list) as source:
            for line in list(source)[1:]:
                kind = line.split()[1]
                pattern_kinds[kind] = pattern_kinds.get(kind, 0) + 1
    except (Fail, OSError, ValueError, IndexError, KeyError) as error:
        with open(arguments.out, "w") as output:
            output.write(f"result FAIL the test did not run: {error}\n")
        print(f"FAIL capture test of {arguments.database}: {error}")
        return 1
    if len(captures) != patterns:
        problems.append(f"{len(captures)} captures logged for {patterns} patterns")

    expected = dict(entry.split("=") for entry in arguments.kinds.split())
    kinds = {index: kind_of(gate) for index, gate in gates.items()}
    for kind in KINDS:
        found = sum(1 for k in kinds.values() if k == kind)
        if found != int(expected.get(kind, -1)):
            problems.append(f"{found} {KIND_NAMES[kind]}, expected {expected.get(kind, 'none')}")
    for index, kind in kinds.items():
        if kind == "other":
            problems.append(f"gate {gates[index]['name']} is of no known kind")

    failed = []
    for index in gates:
        for stuck in (0, 1):
            fault = faults.get((index, stuck))
            if fault is None:
                problems.append(f"no run of {gates[index]['name']} stuck at {stuck}")
            elif fault["verdict"] not in ("detected", "undetected"):
                failed.append((index, stuck))
    if len(faults) != 2 * len(gates):
        problems.append(f"{len(faults)} fault runs for {2 * len(gates)} faults")

    def detected(index, stuck):
        return faults.get((index, stuck), {}).get("verdict") == "detected"

    lines = []
    lines.append("Capture test of the clock gate enables")
    lines.append("")
    lines.append(f"{'Database':<14} {arguments.database}")
    lines.append(f"{'Patterns':<14} {patterns} ({', '.join(f'{n} {k}' for k, n in pattern_kinds.items())})")
    tests = {}
    for gate in gates.values():
        tests[gate["test"]] = tests.get(gate["test"], 0) + 1
    lines.append(f"{'Test enable':<14} " + ", ".join(f"{t.replace('+', ' | ')} at {n} gates" for t, n in tests.items()))
    lines.append(f"{'Fault runs':<14} {fault_header}")
    lines.append(f"{'Run time':<14} {int(time.time()) - started} s for the whole test")
    lines.append("")

    # Counts by kind and stuck value
    lines.append("The following table gives the detected faults by gate kind and stuck value.")
    lines.append("")
    def row(name, gates_in_kind, zero, one):
        return (f"{name:<18} {gates_in_kind:>5} {f'{zero} of {gates_in_kind}':>12} {f'{one} of {gates_in_kind}':>12} "
                f"{f'{zero + one} of {2 * gates_in_kind}':>12}")

    lines.append(f"{'Kind':<18} {'Gates':>5} {'Stuck-at-0':>12} {'Stuck-at-1':>12} {'Both':>12}")
    total = {0: 0, 1: 0}
    for kind in KINDS:
        members = [i for i, k in kinds.items() if k == kind]
        counts = {s: sum(1 for i in members if detected(i, s)) for s in (0, 1)}
        total[0] += counts[0]
        total[1] += counts[1]
        lines.append(row(KIND_NAMES[kind], len(members), counts[0], counts[1]))
    lines.append(row("all", len(gates), total[0], total[1]))
    lines.append("")

    # Misses. A listed fault is excused only where it acts in some capture and
    # stays undetected, so that its miss comes from the logic, not the patterns.
    missed = [(i, s) for i in gates for s in (0, 1)
              if faults.get((i, s), {}).get("verdict") == "undetected"]
    listed = set()
    for entry in arguments.redundant.split():
        name, stuck = entry.rsplit(":", 1)
        matches = [i for i, gate in gates.items() if gate["name"] == name]
        if len(matches) != 1:
            problems.append(f"listed redundant fault {entry} names no gate")
            continue
        listed.add((matches[0], int(stuck)))
    excused = []
    for index, stuck in sorted(listed):
        if detected(index, stuck):
            problems.append(f"{gates[index]['name']} stuck at {stuck} is listed as redundant but detected")
        elif (index, stuck) in missed and acting_captures(index, stuck, captures):
            excused.append((index, stuck))

    lines.append(f"Undetected faults: {len(missed)}")
    if missed:
        lines.append("")
        lines.append(f"{'Gate':<72} {'Stuck':>5}  {'Kind':<6} Cause")
        for index, stuck in missed:
            text = cause(gates[index], index, stuck, captures, faults[(index, stuck)])
            if (index, stuck) in excused:
                text = "redundant, listed in the test's make file: " + text
            lines.append(f"{gates[index]['name']:<72} {stuck:>5}  {kinds[index]:<6} {text}")
    lines.append("")
    for index, stuck in failed:
        lines.append(f"run failed: {gates[index]['name']} stuck at {stuck}")
    for problem in problems:
        lines.append(f"problem: {problem}")

    required_missed = [(i, s) for i, s in missed if kinds[i] in REQUIRED and (i, s) not in excused]
    lines.append(f"detected {total[0] + total[1]} of {2 * len(gates)}")
    lines.append(f"failed runs {len(failed)}")
    passed = not problems and not failed and not required_missed
    if passed and excused:
        lines.append(f"result PASS every unit, spare-word and line-word gate fault is detected but "
                     f"{len(excused)} listed as redundant")
    elif passed:
        lines.append("result PASS every unit, spare-word and line-word gate fault is detected")
    elif problems or failed:
        lines.append("result FAIL the test did not run in full or its inputs disagree")
    else:
        lines.append(f"result FAIL {len(required_missed)} unit, spare-word or line-word gate faults undetected")

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
