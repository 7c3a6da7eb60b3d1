#!/usr/bin/env python3
"""Functional ECO patch: the cones that a new synthesis changed, carried into the released layout.

Synthesis of the patched RTL renames every net and may restructure logic far from the change, so
cones are compared by function, not by structure. The three netlists (the released synthesis, the
new synthesis and the released layout's netlist) are simulated on the same random values of every
register output and input port, which keep their names through the flow. A register, macro input or
output whose value differs between the two syntheses has a changed cone. Its new cone is copied
from the new synthesis back to the first nets whose values the layout already has, and the layout
cells that then drive nothing are removed. The result is an edit script for the layout database and
a report whose counts bound the ECO's own targets. The final netlist is proved against the patched
RTL by the equivalence checks, so a wrong match here fails there.
"""

import argparse
import fnmatch
import random
import sys

from eco_netlist import (BUFFER, Netlist, compile_functions, liberty_files, read_directions,
                         simulate)


def leaf_values(seed, width):
    cache = {}

    def value(name):
        if name not in cache:
            cache[name] = random.Random(f"{seed}:{name}").getrandbits(width)
        return cache[name]

    return value


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released-synthesis", required=True)
    parser.add_argument("--new-synthesis", required=True)
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--edits", required=True, help="Tcl edit script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that the layout added or rewired, such as scan outputs")
    parser.add_argument("--least-share", type=float, default=1 / 64,
                        help="a net is matched by value only if each value takes this share")
    options = parser.parse_args()

    functions = {}
    directions = read_directions(liberty_files(options.platform), functions)
    compiled = compile_functions(functions)
    netlists = {}
    for key, path in (("released", options.released_synthesis), ("new", options.new_synthesis),
                      ("layout", options.layout_netlist)):
        netlist = Netlist(path)
        netlist.connect(directions)
        netlists[key] = netlist
    released, new, layout = netlists["released"], netlists["new"], netlists["layout"]

    mask = (1 << options.patterns) - 1
    leaf = leaf_values(options.seed, options.patterns)
    values = {key: simulate(netlist, compiled, leaf, mask) for key, netlist in netlists.items()}

    report = []
    failures = []

    # registers and macros: the same set by name in all three
    def stored(netlist):
        return {name for name in netlist.instances if netlist.is_sequential(name)}

    for key in ("new", "layout"):
        missing = stored(released) - stored(netlists[key])
        if missing:
            failures.append(f"{len(missing)} registers of the released synthesis are not in the {key} netlist, "
                            f"such as {sorted(missing)[:3]}")
    added = stored(new) - stored(released)
    if added:
        failures.append(f"the new synthesis adds registers, which this ECO does not place: {sorted(added)[:5]}")

    # ends of cones: inputs of registers and macros, and output ports
    def ends(netlist):
        found = {}
        for name in netlist.instances:
            if netlist.is_sequential(name):
                for pin, bit in netlist.inputs_of(name):
                    found[(name, pin)] = bit
        for port in netlist.outputs:
            found[("port", port)] = port
        return found

    released_ends, new_ends, layout_ends = ends(released), ends(new), ends(layout)
    changed = []
    unequal_layout = []
    for end, bit in sorted(new_ends.items()):
        if end not in released_ends:
            continue
        if values["new"][bit] != values["released"][released_ends[end]]:
            changed.append(end)
        elif end[0] == "port" and any(fnmatch.fnmatchcase(end[1], pattern) for pattern in options.inserted):
            continue
        elif end in layout_ends and values["layout"][layout_ends[end]] != values["released"][released_ends[end]]:
            unequal_layout.append(end)
    if unequal_layout:
        failures.append(f"{len(unequal_layout)} unchanged ends differ between the released synthesis and "
                        f"layout, so the simulation can't be trusted: {unequal_layout[:5]}")
    for end in changed:
        if end[0] == "port":
            failures.append(f"output {end[1]} changes; this ECO changes register and macro inputs only")
        elif end not in layout_ends:
            failures.append(f"{end[0]}/{end[1]} has no such pin in the layout")

    # layout nets by value, for reuse; a net driven by a logic cell before one behind buffers
    least = int(options.patterns * options.least_share)
    by_value = {}
    for net, value in values["layout"].items():
        if net.startswith("1'b") or net not in layout.driver:
            continue
        ones = bin(value).count("1")
        if ones < least or options.patterns - ones < least:
            continue
        source = layout.driver[net]
        rank = 1 if source[0] != "port" and BUFFER.match(layout.instances[source[0]][0]) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)

    def layout_leaf(net):
        """The layout net that carries a port or stored value of the new synthesis."""
        source = new.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return net if net in layout.driver else None
        instance, pin = source
        if new.is_sequential(instance):
            if instance not in layout.instances:
                return None
            for layout_pin, bit in layout.outputs_of(instance):
                if layout_pin == pin:
                    return bit
        return None

    # the new cones, back to nets that the layout has
    mapping = {}
    new_cells = {}
    new_nets = []
    reused = {}

    def net_for(net):
        if net in mapping:
            return mapping[net]
        if net.startswith("1'b"):
            failures.append(f"a changed cone reads the constant {net} straight; tie cells are expected")
            mapping[net] = net
            return net
        target = layout_leaf(net)
        if target is None and values["new"][net] in by_value:
            target = by_value[values["new"][net]][1]
            reused[net] = target
        if target is not None:
            mapping[net] = target
            return target
        instance, pin = new.driver[net]
        if new.is_sequential(instance):
            failures.append(f"{instance}/{pin} is not in the layout")
            mapping[net] = net
            return net
        cell_name = f"{options.prefix}_{instance.strip('_')}"
        if instance not in new_cells:
            new_cells[instance] = {"name": cell_name, "master": new.instances[instance][0], "pins": {}}
            for output_pin, bit in new.outputs_of(instance):
                net_name = f"{options.prefix}_net_{bit.strip('_')}"
                mapping[bit] = net_name
                new_nets.append(net_name)
                new_cells[instance]["pins"][output_pin] = net_name
            for input_pin, bit in new.inputs_of(instance):
                new_cells[instance]["pins"][input_pin] = net_for(bit)
        return mapping[net]

    rewired = []
    for end in changed:
        if end[0] == "port" or end not in layout_ends:
            continue
        target = net_for(new_ends[end])
        rewired.append((end, layout_ends[end], target))

    # layout cells that drive nothing once the ends are rewired
    loads = {net: [load for load in found] for net, found in layout.loads.items()}
    for (instance, pin), old, target in rewired:
        loads[old] = [load for load in loads.get(old, []) if load != (instance, pin)]
    for cell in new_cells.values():
        for pin, net in cell["pins"].items():
            loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    candidates = [old for _, old, _ in rewired]
    seen = set()
    while candidates:
        net = candidates.pop()
        if loads.get(net) or net in seen:
            continue
        seen.add(net)
        source = layout.driver.get(net)
        if source is None or source[0] == "port":
            continue
        instance = source[0]
        if layout.is_sequential(instance) or instance in removed:
            continue
        if any(loads.get(bit) for _, bit in layout.outputs_of(instance)):
            continue
        removed.append(instance)
        for pin, bit in layout.inputs_of(instance):
            loads[bit] = [load for load in loads.get(bit, []) if load[0] != instance]
            candidates.append(bit)

    # nets whose pins change: new ones, those that gain a load, those that lose one, and the outputs
    # of removed cells, which lose their wires with their pins
    gaining = {net for cell in new_cells.values() for pin, net in cell["pins"].items()}
    gaining |= {target for _, _, target in rewired}
    losing = {old for _, old, _ in rewired}
    for name in removed:
        losing |= {bit for _, bit in layout.inputs_of(name)}
    emptied = {bit for name in removed for _, bit in layout.outputs_of(name)}
    touched = gaining | (losing - emptied)

    # report
    report.append(f"patterns: {options.patterns} random values of every port and register output, seed {options.seed}")
    report.append(f"changed ends: {len(changed)}")
    for end in changed:
        report.append(f"  {end[0]}/{end[1]}")
    report.append(f"cells added: {len(new_cells)}")
    for cell in sorted(new_cells.values(), key=lambda cell: cell["name"]):
        report.append(f"  {cell['name']} {cell['master']}")
    report.append(f"nets added: {len(new_nets)}")
    report.append(f"nets reused by value: {len(reused)}")
    for net, target in sorted(reused.items()):
        report.append(f"  {net} -> {target}")
    report.append(f"cells removed: {len(removed)}")
    for name in sorted(removed):
        report.append(f"  {name} {layout.instances[name][0]}")
    report.append(f"ends rewired: {len(rewired)}")
    report.append(f"nets whose pins change: {len(touched)}, and {len(emptied)} nets emptied")
    for failure in failures:
        report.append(f"FAIL  {failure}")
    if not changed:
        report.append("FAIL  no end changes: the patch changed nothing that simulation shows")
        failures.append("no change")
    with open(options.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    if failures:
        return 1

    # edit script for the layout database
    lines = ["# Generated by scripts/eco_cones.py; applied by flow/function_eco.tcl", ""]
    lines.append("# new nets and cells")
    for net in new_nets:
        lines.append(f"eco_net {tcl_name(net)}")
    for cell in sorted(new_cells.values(), key=lambda cell: cell["name"]):
        lines.append(f"eco_cell {tcl_name(cell['name'])} {cell['master']}")
    lines.append("")
    lines.append("# connections of the new cells")
    for cell in sorted(new_cells.values(), key=lambda cell: cell["name"]):
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"eco_connect {tcl_name(cell['name'])} {pin} {tcl_name(net)}")
    lines.append("")
    lines.append("# changed ends onto their new cones")
    for (instance, pin), old, target in rewired:
        lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(target)}")
    lines.append("")
    lines.append("# cells that drive nothing now")
    for name in sorted(removed):
        lines.append(f"eco_remove {tcl_name(name)}")
    with open(options.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
