#!/usr/bin/env python3
# ==============================================================================
# run_faults.py : stuck-at runs on every clock gate enable pin
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_gates(path):
    gates = []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "gate":
                gates.append((int(fields[1]), fields[2].replace("\\", "")))
    return gates


# The span of the ENA connection of one clock gate instance in the netlist text
def enable_span(text, name):
    declaration = re.compile(r"^\s*ICG\S*\s+" + re.escape(verilog_name(name)) + r"\s*\(", re.M)
    found = [match.end() for match in declaration.finditer(text)]
    if len(found) != 1:
        raise ValueError(f"{name}: {len(found)} instances in the netlist")
    end = text.index(";", found[0])
    pin = text.find(".ENA(", found[0], end)
    if pin < 0:
        raise ValueError(f"{name}: no ENA connection")
    start = pin + len(".ENA(")
    # An escaped net name ends at a space and may hold parentheses
    close = text.index(")", text.index(" ", start) if text[start] == "\\" else start)
    if close > end:
        raise ValueError(f"{name}: ENA connection unreadable")
    return start, close


# Summary of one run's log: exit status, patterns run, first detecting
# pattern, and the patterns whose unload had unknown bits against known ones
def read_log(path, status):
    result = {"status": status, "patterns": None, "detected": None, "unknown": {}, "fault": ""}
    try:
        with open(path) as log:
            for line in log:
                match = re.match(r"CAPTURE pattern (\d+) compared (\d+) differ (\d+) unknown (\d+) "
                                 r"first (-?\d+) (-?\d+)", line)
                if match:
                    pattern, differ, unknown = int(match.group(1)), int(match.group(3)), int(match.group(4))
                    if unknown:
                        result["unknown"][pattern] = unknown
                    if differ and result["detected"] is None:
                        result["detected"] = (pattern, differ, int(match.group(5)), int(match.group(6)))
                    continue
                match = re.match(r"CAPTURE DONE patterns (\d+) detected (-?\d+)", line)
                if match:
                    result["patterns"] = int(match.group(1))
                    continue
                if line.startswith("CAPTURE FAIL"):
                    result["fault"] = line.strip()
    except OSError as error:
        result["fault"] = str(error)
    return result


def main():
    parser = argparse.ArgumentParser(description="Stuck-at runs on every clock gate enable pin")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--files", required=True, help="file list of the fault-free run, netlist first")
    parser.add_argument("--gates", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {log} and {plusargs} in place")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    with open(arguments.files) as source:
        files = source.read().splitlines()
    if not files or files[0] != arguments.netlist:
        sys.exit(f"FAIL {arguments.files} does not start with {arguments.netlist}")

    gates = read_gates(arguments.gates)
    if not gates:
        sys.exit(f"FAIL no gates in {arguments.gates}")
    spans = {}
    for index, name in gates:
        try:
            spans[index] = enable_span(text, name)
        except ValueError as error:
            sys.exit(f"FAIL {error}")

    faults = [(index, name, stuck) for index, name in gates for stuck in (0, 1)]
    folder = os.path.join(arguments.out, "faults")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    plusargs = f"+patterns={arguments.patterns} +expect={arguments.expect} +stop_at_detection"

    # One netlist copy a fault, with the one ENA pin tied; removed after its run
    def run(fault):
        index, name, stuck = fault
        tag = f"g{index:03d}_sa{stuck}"
        netlist = os.path.join(folder, tag + ".v")
        file_list = os.path.join(folder, tag + ".f")
        log = os.path.join(folder, tag + ".log")
        start, close = spans[index]
        with open(netlist, "w") as output:
            output.write(text[:start])
            output.write(f"1'b{stuck}")
            output.write(text[close:])
        with open(file_list, "w") as output:
            output.write("\n".join([netlist] + files[1:]) + "\n")
        began = time.monotonic()
        command = arguments.simulate.format(files=file_list, log=log, plusargs=plusargs)
        status = subprocess.run(command, shell=True).returncode
        seconds = time.monotonic() - began
        os.remove(netlist)
        os.remove(file_list)
        result = read_log(log, status)
        result.update({"index": index, "name": name, "stuck": stuck, "seconds": seconds})
        return result

    began = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, faults))
    wall = time.monotonic() - began

    # One line a fault
    with open(os.path.join(arguments.out, "faults.txt"), "w") as output:
        output.write(f"# {len(faults)} faults in {wall:.1f} s on {arguments.jobs} jobs\n")
        output.write("# gate stuck verdict patterns first_pattern bits chain position unknown_patterns seconds name\n")
        for result in results:
            if result["status"] != 0 or result["patterns"] is None or result["fault"]:
                verdict = "error"
            elif result["detected"] is not None:
                verdict = "detected"
            else:
                verdict = "undetected"
            first = result["detected"] or ("-", "-", "-", "-")
            unknown = ",".join(f"{p}:{n}" for p, n in sorted(result["unknown"].items())) or "-"
            output.write(f"{result['index']} {result['stuck']} {verdict} {result['patterns']} "
                         f"{first[0]} {first[1]} {first[2]} {first[3]} {unknown} {result['seconds']:.1f} "
                         f"{result['name']}\n")
    errors = sum(1 for r in results if r["status"] != 0 or r["patterns"] is None or r["fault"])
    print(f"{len(faults)} fault runs in {wall:.1f} s on {arguments.jobs} jobs, {errors} failed to run")


if __name__ == "__main__":
    main()
