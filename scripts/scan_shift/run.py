#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in the simulator, and checks it."""

import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
from simulation import SimulationError, simulate, write_cell_models  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHAIN_COUNT = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[().,;{}=]")


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(tokens):
    """The net of a connection: a name with an optional bit select, or a tuple of them for a
    concatenation."""
    if not tokens:
        return None
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"connection not understood: {' '.join(tokens)}")
        parts = [[]]
        for token in tokens[1:-1]:
            if token == ",":
                parts.append([])
            else:
                parts[-1].append(token)
        return tuple(net_name(part) for part in parts)
    if len(tokens) > 2 or (len(tokens) == 2 and not tokens[1].startswith("[")):
        raise NetlistError(f"connection not understood: {' '.join(tokens)}")
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if re.fullmatch(r"\d+'[bB][01]", name):
        return "constant"
    return name + (tokens[1] if len(tokens) == 2 else "")


def read_netlist(path, top):
    """Instances of the top module as {name: (master, {pin: net})}."""
    instances = {}
    inside = False
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    for statement in statements(pathlib.Path(path).read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = len(statement) > 1 and statement[1] == top
            continue
        if head == "endmodule":
            if inside:
                break
            statement = statement[1:]
            if not statement or statement[0] != "module":
                continue
            inside = len(statement) > 1 and statement[1] == top
            continue
        if not inside or head in keywords:
            continue
        if head == "assign":
            raise NetlistError(f"assign in the netlist: {' '.join(statement)}")
        master = head
        name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
        if statement[2] != "(":
            raise NetlistError(f"instance not understood: {' '.join(statement[:6])}")
        pins = {}
        index = 3
        while index < len(statement) and statement[index] == ".":
            pin = statement[index + 1]
            if statement[index + 2] != "(":
                raise NetlistError(f"pin {pin} of {name} not understood")
            close = statement.index(")", index + 3)
            pins[pin] = net_name(statement[index + 3:close])
            index = close + 1
            if index < len(statement) and statement[index] == ",":
                index += 1
        if statement[index:] != [")"]:
            raise NetlistError(f"instance {name} not understood")
        instances[name] = (master, pins)
    if not instances:
        raise NetlistError(f"no instances of module {top} in {path}")
    return instances


def flop_edge(master):
    match = re.match(r"SDF([HL])", master)
    return {"H": "rise", "L": "fall"}[match.group(1)] if match else None


def latch_phase(master):
    """The clock level at which a lock-up latch is transparent."""
    match = re.match(r"D([HL])Lx", master)
    return {"H": "high", "L": "low"}[match.group(1)] if match else None


def trace_chains(instances):
    """Each chain from scan_in[k] to scan_out[k] as a list of (flop, edge) and (latch, phase), and
    its inversion."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            for bit in net if isinstance(net, tuple) else (net,):
                if bit is not None and bit != "constant":
                    loads.setdefault(bit, []).append((name, pin))

    def next_stages(net):
        """Scan inputs and ports that a net reaches through buffers and inverters, with the inversion."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI" and flop_edge(master):
                    found.append(("flop", name, inverted))
                elif pin == "D" and latch_phase(master):
                    found.append(("latch", name, inverted))
                elif pin == "A" and re.match(r"(BUF|INV)", master) and pins.get("Y"):
                    stack.append((pins["Y"], inverted ^ master.startswith("INV")))
        return found

    chains = {}
    problems = []
    for index in range(CHAIN_COUNT):
        flops = []
        inverted = 0
        net = f"scan_in[{index}]"
        broken = None
        on_chain = set()
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                where = flops[-1][0] if flops else "scan_in"
                broken = f"chain {index} reaches {len(stages)} scan inputs or ports after {where}"
                break
            kind, name, stage_inverted = stages[0]
            inverted ^= stage_inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    broken = f"chain {index} ends on {name}"
                break
            if name in on_chain:
                broken = f"chain {index} loops at {name}"
                break
            on_chain.add(name)
            master, pins = instances[name]
            output = "Q" if kind == "latch" else "QN"
            flops.append((name, latch_phase(master) if kind == "latch" else flop_edge(master)))
            if not pins.get(output):
                broken = f"chain {index} stops at {name}, whose {output} is open"
                break
            inverted ^= output == "QN"
            net = pins[output]
        if broken:
            problems.append(broken)
        else:
            chains[index] = (flops, inverted)
    return chains, problems


def flop_count(stages):
    return sum(1 for _, kind in stages if kind in ("rise", "fall"))


def shift_delay(stages):
    """Cycles from scan_in to scan_out, with scan_in set a quarter cycle after the rising edge and
    scan_out read just before that; each flop takes the first of its own edges after its input, and
    a latch passes its input at once while open or else when it next opens."""
    valid = 0.25
    for _, kind in stages:
        phase = valid - math.floor(valid)
        if kind == "low":
            if phase < 0.5:
                valid = math.floor(valid) + 0.5
            continue
        if kind == "high":
            if phase >= 0.5:
                valid = math.floor(valid) + 1.0
            continue
        offset = 0.0 if kind == "rise" else 0.5
        capture = math.floor(valid - offset) + offset
        if capture <= valid:
            capture += 1.0
        valid = capture
    cycles = math.floor(valid)
    if cycles + 0.2 <= valid:
        cycles += 1
    return cycles


def write_package(path, chains):
    delays = [shift_delay(chains[index][0]) for index in range(CHAIN_COUNT)]
    lengths = [flop_count(chains[index][0]) for index in range(CHAIN_COUNT)]
    inverts = [chains[index][1] for index in range(CHAIN_COUNT)]
    path.write_text(
        "`timescale 1ns / 1ps\n"
        "package scan_chains;\n"
        f"    localparam int COUNT = {CHAIN_COUNT};\n"
        f"    localparam int LENGTH [COUNT] = '{{{', '.join(map(str, lengths))}}};\n"
        f"    localparam int DELAY [COUNT] = '{{{', '.join(map(str, delays))}}};\n"
        f"    localparam bit INVERTS [COUNT] = '{{{', '.join(map(str, inverts))}}};\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/rumilly_pta/final.v"))
    parser.add_argument("--top", default="rumilly_pta")
    parser.add_argument("--work", default=str(ROOT / "build/rumilly_pta/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    # chains from the netlist
    try:
        instances = read_netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print(f"FAIL  scan_shift could not run: {error}")
        return 2
    chains, problems = trace_chains(instances)
    chained = sum(flop_count(stages) for stages, _ in chains.values())
    scan_flops = sum(1 for master, _ in instances.values() if flop_edge(master))
    for index in sorted(chains):
        stages, inverted = chains[index]
        edges = sorted({kind for _, kind in stages if kind in ("rise", "fall")})
        latches = len(stages) - flop_count(stages)
        print(f"note  chain {index:2d}: {flop_count(stages):5d} flops on the {' and '.join(edges)} edge, "
              f"{latches} lock-up latches, {'inverting' if inverted else 'not inverting'}, {shift_delay(stages)} cycles")
    if not problems and chained != scan_flops:
        problems.append(f"{scan_flops - chained} of {scan_flops} scan flops on no chain")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"scan_shift: chains broken in {arguments.netlist}")
        return 1

    # package, testbench, netlist, macro models, cell models
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    write_package(work / "scan_chains.sv", chains)
    sources = [work / "scan_chains.sv", pathlib.Path(__file__).parent / "scan_shift_tb.sv", arguments.netlist]
    sources += sorted((ROOT / "macros").glob("*.sv"))
    try:
        sources += write_cell_models(work / "cells")
        status, lines, log = simulate(sources, "scan_shift_tb", work, arguments.timeout)
    except (OSError, SimulationError) as error:
        print(f"FAIL  scan_shift could not run: {error}")
        return 2
    for line in lines:
        if line.startswith(("pass ", "FAIL ", "scan_shift:")):
            print(line)
    if status == 0 and f"scan_shift: {CHAIN_COUNT} chains pass" in lines:
        return 0
    if not any(line.startswith("scan_shift:") for line in lines):
        print(f"FAIL  scan_shift could not run: the simulation ended with {status}, see {log}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
