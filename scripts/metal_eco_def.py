#!/usr/bin/env python3
"""DEF rewriting for a metal-only ECO that routes only its changed nets.

hold: every routed net but the changed ones becomes a special net with its wires and vias as
special wiring, so that the router sees them as fixed shapes and can neither move nor rip them up.
splice: the changed nets' wiring, routed on the held copy, goes back into the patched DEF.
"""

import argparse
import re
import sys

LAYER_WIDTHS = {}


def read_widths(lef_path):
    layer = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and words and words[0] == "WIDTH" and layer not in LAYER_WIDTHS:
                LAYER_WIDTHS[layer] = float(words[1])
            elif words and words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None


def sections(path):
    """The DEF as (head, nets statements, tail), with the SPECIALNETS statements apart."""
    head, special, nets, tail = [], [], [], []
    part = head
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                part = special
                head.append(None)
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                part = head
                continue
            if words[:1] == ["NETS"]:
                part = nets
                continue
            if words[:2] == ["END", "NETS"]:
                part = tail
                continue
            if part is special or part is nets:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    part.append("".join(statement))
                    statement = []
                continue
            part.append(line)
    if statement:
        raise SystemExit("metal_eco_def: a statement of the DEF has no end")
    return head, special, nets, tail


def net_name(statement):
    return statement.split()[1]


def split_routing(statement):
    """Connections and the routing tokens of a regular net."""
    text = " ".join(statement.split())
    if " + ROUTED " not in text:
        return text.rstrip(" ;"), []
    start = text.index(" + ROUTED ")
    connections = text[:start]
    rest = text[start + len(" + ROUTED "):].rstrip(" ;").split()
    # properties after the wiring (+ USE is before it in this DEF, but keep any that follow)
    tail = []
    if "+" in rest:
        cut = rest.index("+")
        tail = rest[cut:]
        rest = rest[:cut]
    return connections + (" " + " ".join(tail) if tail else ""), rest


def special_wiring(tokens, units):
    """Regular wiring tokens as special wiring: paths with widths and their ends extended as regular
    wires are, and patches as rectangles."""
    paths = []
    current = []
    for token in tokens:
        if token == "NEW":
            paths.append(current)
            current = []
        else:
            current.append(token)
    paths.append(current)
    wires, rects = [], []
    for path in paths:
        if not path:
            continue
        layer = path[0]
        width = int(round(LAYER_WIDTHS[layer] * units))
        index = 1
        points = []
        vias = []
        last = None
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise SystemExit(f"metal_eco_def: a point with an extension on {layer} is not handled")
                last = (x, y)
                points.append(last)
                index = close + 1
            elif token == "RECT":
                close = path.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:close])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index = close + 1
            elif token == "TAPER":
                # the trunk rule's widths are the layers' own, so a taper changes nothing
                index += 1
            elif token in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                raise SystemExit(f"metal_eco_def: {token} in a net's wiring is not handled")
            else:
                vias.append((last, token))
                index += 1
        if len(points) >= 2:
            # a regular wire reaches half its width past each end; a special one stops at it
            extended = list(points)
            for end, inner in ((0, 1), (-1, -2)):
                (x, y), (u, v) = points[end], points[inner]
                half = width // 2
                if x == u:
                    y += half if y > v else -half
                else:
                    x += half if x > u else -half
                extended[end] = (x, y)
            wires.append(f"{layer} {width} " + " ".join(f"( {x} {y} )" for x, y in extended))
        for point, via in vias:
            wires.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
    return wires, rects


def hold(options):
    read_widths(options.lef)
    changed = set(open(options.changed).read().split())
    head, special, nets, tail = sections(options.input)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(line for line in head if line)).group(1))
    kept, held = [], []
    found = set()
    for statement in nets:
        name = net_name(statement)
        if name in changed:
            found.add(name)
            connections, _ = split_routing(statement)
            kept.append(connections + " ;\n")
            continue
        connections, tokens = split_routing(statement)
        if not tokens:
            kept.append(statement)
            continue
        wires, rects = special_wiring(tokens, units)
        # a special net takes no rule of its own; its shapes carry the widths
        text = re.sub(r" \+ NONDEFAULTRULE \S+", "", connections)
        if wires:
            text += "\n  + ROUTED " + "\n    NEW ".join(wires)
        for layer, x1, y1, x2, y2 in rects:
            text += f"\n  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )"
        held.append(text + " ;\n")
    missing = changed - found
    if missing:
        raise SystemExit(f"metal_eco_def: changed nets not in the DEF: {sorted(missing)[:5]}")
    with open(options.output, "w") as out:
        for line in head:
            if line is None:
                out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
                out.writelines(special)
                out.writelines(held)
                out.write("END SPECIALNETS\n")
            else:
                out.write(line)
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.write("END NETS\n")
        out.writelines(tail)
    print(f"metal_eco_def: {len(held)} nets held as special wiring, {len(changed)} left to route")


def splice(options):
    changed = set(open(options.changed).read().split())
    routed = {}
    for statement in sections(options.routed)[2]:
        name = net_name(statement)
        if name in changed:
            routed[name] = statement
    head, special, nets, tail = sections(options.input)
    missing = changed - set(routed)
    if missing:
        raise SystemExit(f"metal_eco_def: changed nets not routed: {sorted(missing)[:5]}")
    with open(options.output, "w") as out:
        for line in head:
            if line is None:
                out.write(f"SPECIALNETS {len(special)} ;\n")
                out.writelines(special)
                out.write("END SPECIALNETS\n")
            else:
                out.write(line)
        out.write(f"NETS {len(nets)} ;\n")
        for statement in nets:
            name = net_name(statement)
            if name not in changed:
                out.write(statement)
                continue
            connections, tokens = split_routing(statement)
            if tokens:
                raise SystemExit(f"metal_eco_def: {name} is routed in the patched DEF already")
            _, routing = split_routing(routed[name])
            if not routing:
                raise SystemExit(f"metal_eco_def: {name} has no wiring in the routed copy")
            out.write(connections + "\n  + ROUTED " + " ".join(routing) + " ;\n")
        out.write("END NETS\n")
        out.writelines(tail)
    print(f"metal_eco_def: wiring of {len(changed)} changed nets spliced in")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--lef", required=True, help="technology LEF, for the layers' widths")
    held.add_argument("--changed", required=True, help="file of the changed nets' names")
    held.add_argument("input")
    held.add_argument("output")
    spliced = commands.add_parser("splice")
    spliced.add_argument("--changed", required=True)
    spliced.add_argument("--routed", required=True, help="the held copy after routing")
    spliced.add_argument("input", help="the patched DEF, with the changed nets unrouted")
    spliced.add_argument("output")
    options = parser.parse_args()
    hold(options) if options.command == "hold" else splice(options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
