#!/usr/bin/env python3
"""Prepares a flattened Yosys JSON netlist of one RTL unit for an equivalence proof in which every
clock gate is taken as an enable: gates_as_enables.py NETLIST OUTPUT [options]

Each register on a gate's output moves to the gate's clock and is enabled by the gate's enable or
test enable, which is what the gate passes at a rising edge. Boxes (macros, or units proved on
their own) are cut at their pins, and only registers and ports keep public names, so that the
proof pairs registers by name and nothing else."""
import argparse
import json
import sys

GATE = "ICGx2_ASAP7_75t_L"
ENABLED = {"$dff": "$dffe", "$dffe": "$dffe", "$adff": "$adffe", "$adffe": "$adffe",
           "$aldff": "$aldffe", "$aldffe": "$aldffe", "$sdff": "$sdffe", "$sdffe": "$sdffe"}


class Netlist:
    def __init__(self, design, top):
        self.design = design
        self.module = design["modules"][top]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max((bit for net in self.module["netnames"].values() for bit in net["bits"]
                                 if isinstance(bit, int)), default=1)

    def fresh(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def gate_cell(self, name, kind, inputs, width=1):
        output = self.fresh(width)
        ports = {"A": "input", "Y": "output"}
        parameters = {"A_SIGNED": 0, "A_WIDTH": width, "Y_WIDTH": width}
        if "B" in inputs:
            ports["B"] = "input"
            parameters.update(B_SIGNED=0, B_WIDTH=width)
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": ports, "connections": dict(inputs, Y=output)}
        return output


def is_one(value):
    return str(value).lstrip("0") == "1"


def hold_inputs(netlist, settings):
    """Ties each named input to a constant in every cell that reads it."""
    for setting in settings:
        port, value = setting.split("=")
        if port not in netlist.module["ports"]:
            continue
        held = {bit: value for bit in netlist.module["ports"][port]["bits"]}
        for cell in netlist.cells.values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    cell["connections"][pin] = [held.get(bit, bit) for bit in bits]


def gates_to_enables(netlist):
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"] == GATE:
            (gated,) = cell["connections"]["GCLK"]
            gates[gated] = name
    problems = []
    moved = {name: 0 for name in gates.values()}
    for name, cell in list(netlist.cells.items()):
        if cell["type"] == GATE:
            continue
        for pin, bits in list(cell["connections"].items()):
            for bit in [bit for bit in bits if bit in gates]:
                gate_name = gates[bit]
                if pin != "CLK" or cell["type"] not in ENABLED:
                    problems.append(f"{gate_name} drives {cell['type']} {name} pin {pin}")
                elif not is_one(cell["parameters"].get("CLK_POLARITY", 1)):
                    problems.append(f"{gate_name} clocks {name} on the falling edge")
                elif "EN" in cell["connections"] and not is_one(cell["parameters"].get("EN_POLARITY", 1)):
                    problems.append(f"{name} has an enable of low polarity")
                else:
                    gate = netlist.cells[gate_name]["connections"]
                    enable = netlist.gate_cell(f"$enable${name}", "$or", {"A": gate["ENA"], "B": gate["SE"]})
                    if "EN" in cell["connections"]:
                        enable = netlist.gate_cell(f"$own_enable${name}", "$and",
                                                   {"A": enable, "B": cell["connections"]["EN"]})
                    cell["type"] = ENABLED[cell["type"]]
                    cell["parameters"]["EN_POLARITY"] = 1
                    cell["port_directions"]["EN"] = "input"
                    cell["connections"]["EN"] = enable
                    cell["connections"]["CLK"] = gate["CLK"]
                    moved[gate_name] += 1
    for port, data in netlist.module["ports"].items():
        problems += [f"{gates[bit]} drives port {port}" for bit in data["bits"] if bit in gates]
    problems += [f"{name} clocks no register" for name, count in moved.items() if count == 0]
    for name in gates.values():
        del netlist.cells[name]
    netlist.design["modules"].pop(GATE, None)
    return len(gates), sum(moved.values()), problems


def cut_boxes(netlist, held_pins):
    """Each box becomes ports: its outputs are inputs of the unit, its inputs outputs."""
    boxes = {name for name, body in netlist.design["modules"].items() if body.get("attributes", {}).get("blackbox")}
    module = netlist.module
    instances = []
    problems = []
    for name in [name for name, cell in netlist.cells.items() if cell["type"] in boxes]:
        cell = netlist.cells.pop(name)
        instances.append({"instance": name, "module": cell["type"],
                          "parameters": {key: int(value, 2) if isinstance(value, str) else value
                                         for key, value in cell["parameters"].items()}})
        for pin, bits in cell["connections"].items():
            port = f"{name}.{pin}"
            if pin in held_pins:
                if any(bit != "0" for bit in bits):
                    problems.append(f"{port} is not held at 0")
                continue
            if cell["port_directions"][pin] == "output":
                module["ports"][port] = {"direction": "input", "bits": bits}
            else:
                output = netlist.gate_cell(f"$pin${port}", "$pos", {"A": bits}, len(bits))
                module["ports"][port] = {"direction": "output", "bits": output}
            module["netnames"][port] = {"hide_name": 0, "bits": module["ports"][port]["bits"], "attributes": {}}
    for box in boxes:
        netlist.design["modules"].pop(box)
    return instances, problems


def keep_register_names(netlist):
    """Only registers and ports keep public names; returns the register bits by name."""
    module = netlist.module
    stored = set()
    for cell in netlist.cells.values():
        if "Q" in cell["connections"] and "CLK" in cell["connections"]:
            stored.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    named = {}
    for name in list(module["netnames"]):
        net = module["netnames"][name]
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if name.startswith("$"):
            continue
        if bits and all(bit in stored for bit in bits):
            for index, bit in enumerate(net["bits"]):
                named.setdefault(bit, f"{name}[{index}]")
        elif name not in module["ports"]:
            del module["netnames"][name]
            module["netnames"]["$private$" + name] = dict(net, hide_name=1)
    unnamed = stored - set(named)
    return sorted(named.values()), len(unnamed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input tied to 0 or 1 in every cell that reads it")
    parser.add_argument("--drop", action="append", default=[], help="a held input taken off the ports")
    parser.add_argument("--held-pin", action="append", default=[],
                        help="a box pin left out of the comparison, which has to be held at 0")
    parser.add_argument("--registers", help="file for the register bits by name")
    parser.add_argument("--boxes", help="file for the boxes' instances and parameters (JSON)")
    arguments = parser.parse_args()

    netlist = Netlist(json.load(open(arguments.netlist)), arguments.top)
    hold_inputs(netlist, arguments.hold)
    for port in arguments.drop:
        if port in netlist.module["ports"]:
            del netlist.module["ports"][port]
            netlist.module["netnames"].pop(port, None)
    gates, moved, problems = gates_to_enables(netlist)
    instances, box_problems = cut_boxes(netlist, arguments.held_pin)
    problems += box_problems
    registers, unnamed = keep_register_names(netlist)
    if unnamed:
        problems.append(f"{unnamed} register bits have no name")
    if problems:
        for line in problems:
            print(f"FAIL  {arguments.top}: {line}")
        return 1

    json.dump(netlist.design, open(arguments.output, "w"))
    if arguments.registers:
        open(arguments.registers, "w").write("".join(name + "\n" for name in registers))
    if arguments.boxes:
        json.dump(instances, open(arguments.boxes, "w"), indent=1)
    print(f"{arguments.top}: {gates} clock gates as enables of {moved} registers, {len(registers)} register bits, "
          f"{len(instances)} boxes cut at their pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
