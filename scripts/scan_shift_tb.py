#!/usr/bin/env python3
# scan shift testbench written from the chain list, and the comparison of its record with that list
import argparse
import json
import os
import random
import re
import sys

# shifts beyond the longest listed chain, so that a longer chain shows at scan_out
EXTRA = 64
SEED = 0x5CA7

PHASES = ("fill", "wave", "load", "unload")


class Failure(Exception):
    pass


def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) length (\d+)", line)
            if header:
                chains.append({"index": int(header.group(1)), "length": int(header.group(2)), "flops": []})
            elif chains and re.fullmatch(r"\S+", line):
                chains[-1]["flops"].append(plain_name(line))
            else:
                raise Failure(f"chain list line {number} unparsed: {line!r}")

    if not chains:
        raise Failure("chain list has no chains")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise Failure(f"chain list has chain {chain['index']} where chain {position} belongs")
        if chain["length"] != len(chain["flops"]):
            raise Failure(f"chain list gives chain {position} length {chain['length']} but names {len(chain['flops'])} flops")
        if chain["length"] == 0:
            raise Failure(f"chain list has an empty chain {position}")

    seen = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in seen:
                raise Failure(f"chain list names {name} twice (chains {seen[name]} and {chain['index']})")
            seen[name] = chain["index"]
    return chains


def read_netlist(path):
    with open(path) as netlist_file:
        text = netlist_file.read()

    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"netlist has {len(modules)} modules, a flat netlist has one")

    ports = []
    for direction, msb, lsb, name in re.findall(r"^[ \t]*(input|output|inout)[ \t]+(?:\[(\d+):(\d+)\][ \t]+)?(\\\S+ |\S+?)[ \t]*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name.strip(), width))

    instances = {}
    for cell, name in re.findall(r"^[ \t]*(\w+)[ \t]+(\\\S+ |[A-Za-z_][\w$]*)[ \t]*\(", text, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        instances[name[1:] if name.startswith("\\") else name] = cell
    return modules[0], ports, instances


def stimulus_plan(chains):
    longest = max(chain["length"] for chain in chains)
    span = longest + EXTRA
    generator = random.Random(SEED)
    streams = []
    for chain in chains:
        load = [generator.getrandbits(1) for _ in range(span)]
        unload = [generator.getrandbits(1) for _ in range(span)]
        streams.append([0] * span + [1] * span + load + unload)
    bounds = {phase: (k * span, (k + 1) * span) for k, phase in enumerate(PHASES)}
    return span, streams, bounds


def prepare(args):
    chains = read_chains(args.chains)
    top, ports, instances = read_netlist(args.netlist)
    count = len(chains)

    for port, direction, width in (("clk", "input", 1), ("rst_n", "input", 1), ("scan_en", "input", 1),
                                   ("scan_in", "input", count), ("scan_out", "output", count)):
        found = [p for p in ports if p[1] == port]
        if not found:
            raise Failure(f"netlist has no port {port}")
        if found[0][0] != direction or found[0][2] != width:
            raise Failure(f"netlist port {port} is {found[0][0]} [{found[0][2]}], the chain list needs {direction} [{width}]")

    for chain in chains:
        for name in chain["flops"]:
            cell = instances.get(name)
            if cell is None:
                raise Failure(f"chain list names {name} (chain {chain['index']}), which is not in the netlist")
            if not cell.startswith("SDF"):
                raise Failure(f"chain list names {name} (chain {chain['index']}), which is a {cell}, not a scan flop")
    listed = {name for chain in chains for name in chain["flops"]}
    unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if unlisted:
        raise Failure(f"netlist has {len(unlisted)} scan flops on no listed chain, first {unlisted[0]}")

    span, streams, bounds = stimulus_plan(chains)
    cycles = 4 * span
    flops = [name for chain in chains for name in chain["flops"]]

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "cells.txt"), "w") as cell_file:
        cell_file.write("\n".join(sorted(set(instances.values()))) + "\n")

    digits = (count + 3) // 4
    with open(os.path.join(args.work, "stimulus.hex"), "w") as stimulus_file:
        for t in range(cycles):
            word = sum(streams[c][t] << c for c in range(count))
            stimulus_file.write(f"{word:0{digits}x}\n")

    connections = []
    for direction, name, width in ports:
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{verilog_name(name)}('0)")
        else:
            connections.append(f".{verilog_name(name)}()")

    fill_end = bounds["fill"][1] - 1
    wave_end = bounds["wave"][1] - 1
    load_end = bounds["load"][1] - 1
    lines = [
        "// written by scripts/scan_shift_tb.py from the chain list",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int FLOPS = {len(flops)};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b1;",
        "  logic scan_en = 1'b1;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] stimulus [CYCLES];",
        "  wire state [FLOPS];",
        "  bit base [FLOPS];",
        "  bit loaded [FLOPS];",
        "  int reached [FLOPS];",
        "  int trace;",
        "  int result;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // QN of every listed flop, in list order",
    ]
    for index, name in enumerate(flops):
        lines.append(f"  assign state[{index}] = dut.{verilog_name(name)}.QN;")
    lines += [
        "",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        '    trace = $fopen("scan_out.txt", "w");',
        '    result = $fopen("flops.txt", "w");',
        "",
        "    // data settles before the rising edge and is read while the clock is high",
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      scan_in = stimulus[t];",
        "      #4 clk = 1'b1;",
        "      #4;",
        '      $fwrite(trace, "%h\\n", scan_out);',
        f"      if (t == {fill_end})",
        "        for (int i = 0; i < FLOPS; i++)",
        "          base[i] = state[i];",
        f"      if (t > {fill_end} && t <= {wave_end})",
        "        for (int i = 0; i < FLOPS; i++)",
        "          if (reached[i] == 0 && state[i] != base[i])",
        f"            reached[i] = t - {fill_end};",
        f"      if (t == {load_end})",
        "        for (int i = 0; i < FLOPS; i++)",
        "          loaded[i] = state[i];",
        "      #2 clk = 1'b0;",
        "    end",
        "",
        "    for (int i = 0; i < FLOPS; i++)",
        '      $fwrite(result, "%0d %0d %0d\\n", base[i], loaded[i], reached[i]);',
        "    $fclose(trace);",
        "    $fclose(result);",
        '    $display("scan shift simulation done: %0d cycles", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(args.work, "scan_shift_tb.sv"), "w") as tb_file:
        tb_file.write("\n".join(lines) + "\n")

    with open(os.path.join(args.work, "chains.json"), "w") as plan_file:
        json.dump({"chains": chains}, plan_file)
    print(f"scan: {count} chains, {len(flops)} flops, {cycles} shift cycles, {len(set(instances.values()))} cell types")


def bits_of(word, width):
    value = int(word, 16)
    return [(value >> i) & 1 for i in range(width)]


def check(args):
    with open(os.path.join(args.work, "chains.json")) as plan_file:
        chains = json.load(plan_file)["chains"]
    count = len(chains)
    span, streams, bounds = stimulus_plan(chains)
    cycles = 4 * span
    total = sum(chain["length"] for chain in chains)

    with open(os.path.join(args.work, "scan_out.txt")) as trace_file:
        trace = [line.strip() for line in trace_file if line.strip()]
    if len(trace) != cycles:
        raise Failure(f"simulation recorded {len(trace)} of {cycles} cycles at scan_out")
    if any(not re.fullmatch(r"[0-9a-f]+", word) for word in trace):
        raise Failure("scan_out trace has unknown or unparsed values")
    outputs = [bits_of(word, count) for word in trace]

    with open(os.path.join(args.work, "flops.txt")) as result_file:
        records = [line.split() for line in result_file]
    if len(records) != total or any(len(record) != 3 or not all(v.isdigit() for v in record) for record in records):
        raise Failure(f"flop record has {len(records)} lines or an unparsed line, expected {total}")
    base = [int(record[0]) for record in records]
    loaded = [int(record[1]) for record in records]
    reached = [int(record[2]) for record in records]

    fill_end = bounds["fill"][1] - 1
    load_end = bounds["load"][1] - 1
    failed = 0
    offset = 0
    for chain in chains:
        c = chain["index"]
        length = chain["length"]
        stream = streams[c]
        problems = []

        # length seen at scan_out: the first wave shift that turns the output over
        out_base = outputs[fill_end][c]
        measured = next((t - fill_end for t in range(fill_end + 1, bounds["wave"][1]) if outputs[t][c] != out_base), None)
        if measured is None:
            problems.append(f"scan_out never changed in {span} shifts of the wave, list length {length}")
        elif measured != length:
            problems.append(f"length {measured} at scan_out, list length {length}")

        # position of every flop from the shift at which the wave reached it
        broken = [p for p in range(length) if reached[offset + p] == 0]
        misplaced = [p for p in range(length) if reached[offset + p] not in (0, p + 1)]
        if broken:
            p = broken[0]
            problems.append(f"broken at position {p} ({chain['flops'][p]}): the wave never reached it, {len(broken)} flops unreached")
        if misplaced:
            p = misplaced[0]
            problems.append(f"out of order at position {p} ({chain['flops'][p]}): reached at shift {reached[offset + p]}, "
                            f"expected {p + 1}, {len(misplaced)} flops out of place")

        # random load, against the polarity that the fill left in each flop
        wrong = [p for p in range(length) if loaded[offset + p] != stream[load_end - p] ^ base[offset + p]]
        if wrong:
            p = wrong[0]
            problems.append(f"wrong bit at position {p} ({chain['flops'][p]}) after the random load, {len(wrong)} flops wrong")

        # output stream against the input stream delayed by the listed length
        out_polarity = out_base ^ stream[fill_end - length + 1]
        differ = [t for t in range(length - 1, cycles) if outputs[t][c] != stream[t - length + 1] ^ out_polarity]
        if differ:
            problems.append(f"scan_out differs from scan_in delayed by {length} shifts in {len(differ)} of "
                            f"{cycles - length + 1} cycles, first at cycle {differ[0]}")

        # a plain link alternates QN from flop to flop, an inverter on the link holds it
        polarity = [0] + base[offset:offset + length]
        inverting = sum(polarity[k] == polarity[k + 1] for k in range(length)) + (out_base != polarity[-1])

        if problems:
            failed += 1
            for problem in problems:
                print(f"FAIL chain {c} {problem}")
        else:
            print(f"chain {c}: length {length}, {inverting} inverting links, shift passed")
        offset += length

    if failed:
        print(f"FAIL scan: {failed} of {count} chains failed, {total} flops")
        return 1
    print(f"scan: {count} chains, {total} flops, shift passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    try:
        if args.step == "prepare":
            prepare(args)
            return 0
        return check(args)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
