#!/usr/bin/env python3
"""Compare the hand-off views of two revisions: the LEF abstract shape by shape, and every timing
arc and pin of each Liberty model value by value. A view that can't be read, a moved or changed pin
shape, or a pin or arc that one side lacks, fails. Obstructions, which follow the wiring, and moved
table values are listed, the largest first."""

import argparse
import pathlib
import re
import sys

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


def liberty_groups(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            if token == ";":
                position += 1
                continue
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                attributes[word] = value
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [item.strip('"') for item in tokens[position + 1:close] if item != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, ",".join(arguments)))
                else:
                    attributes.setdefault(word, []).append(arguments)
            else:
                raise ValueError(f"unexpected Liberty token {tokens[position]!r} after {word!r}")
        raise ValueError("Liberty ends inside a group")

    position = 0
    top = tokens[0]
    close = tokens.index(")")
    name = tokens[2].strip('"')
    position = close + 2
    return group(top, name)


def liberty_arcs(path):
    """Pins with their capacitance, and timing arcs with their tables: two dicts."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    library = liberty_groups(text)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    pins = {}
    arcs = {}

    def walk_pin(pin):
        name = pin[1]
        pins[name] = {key: value for key, value in pin[2].items() if key in ("direction", "capacitance")}
        for timing in (child for child in pin[3] if child[0] == "timing"):
            key = (name, timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"),
                   timing[2].get("timing_sense", ""), timing[2].get("sdf_cond", ""))
            tables = {}
            for table in timing[3]:
                values = []
                for row in table[2].get("values", []):
                    for item in row:
                        values += [float(number) for number in item.split(",") if number.strip()]
                tables[table[0]] = values
            if key in arcs:
                key = key + (len([other for other in arcs if other[:5] == key]),)
            arcs[key] = tables

    for child in cells[0][3]:
        if child[0] == "pin":
            walk_pin(child)
        elif child[0] == "bus":
            for pin in (grand for grand in child[3] if grand[0] == "pin"):
                walk_pin(pin)
    unit = library[2].get("time_unit", "1ns")
    return pins, arcs, unit


def lef_shapes(path):
    """The macro's size, its pins' shapes by layer, and its obstructions, as sets of lines."""
    shapes = set()
    pin = None
    layer = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            shapes.add(("SIZE", " ".join(words[1:4])))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            pin = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            shapes.add((pin, "DIRECTION " + words[1]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and pin:
            shapes.add((pin, f"{layer} {' '.join(words[:-1] if words[-1] == ';' else words)}"))
    if not shapes:
        raise ValueError(f"{path}: no macro shapes")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="views folder of the earlier revision")
    parser.add_argument("after", help="views folder of the later revision")
    parser.add_argument("--design", default="rumilly_pta")
    parser.add_argument("--models", nargs="+", default=["slow", "fast", "shift_slow", "shift_fast"])
    parser.add_argument("--tolerance-ps", type=float, default=0.5,
                        help="table values that move less than this count as equal")
    parser.add_argument("--show", type=int, default=5)
    parser.add_argument("--arcs-csv", help="write every arc with its largest change here")
    parser.add_argument("--new-layout", action="store_true",
                        help="a new layout of the same block: pin capacitances may change and are listed")
    options = parser.parse_args()
    arc_rows = []
    before = pathlib.Path(options.before)
    after = pathlib.Path(options.after)
    failed = False

    # LEF
    try:
        old = lef_shapes(before / f"{options.design}.lef")
        new = lef_shapes(after / f"{options.design}.lef")
    except (OSError, ValueError) as error:
        print(f"FAIL  the LEF abstracts could not be compared: {error}")
        return 2
    old_pins = {item for item in old if item[0] != "OBS"}
    new_pins = {item for item in new if item[0] != "OBS"}
    pins = len({item[0] for item in old_pins if item[0] != "SIZE"})
    if old_pins == new_pins:
        print(f"pass  LEF size and {pins} pins equal, shape by shape")
    else:
        failed = True
        print(f"FAIL  LEF differs: {len(old_pins - new_pins)} shapes gone, {len(new_pins - old_pins)} new")
        for item in sorted(old_pins - new_pins)[:options.show]:
            print(f"        gone {item[0]}: {item[1]}")
        for item in sorted(new_pins - old_pins)[:options.show]:
            print(f"        new  {item[0]}: {item[1]}")
    old_obstructions = old - old_pins
    new_obstructions = new - new_pins
    if old_obstructions == new_obstructions:
        print(f"pass  LEF obstructions equal, {len(old_obstructions)} shapes")
    else:
        layers = {}
        for sign, items in (("-", old_obstructions - new_obstructions), ("+", new_obstructions - old_obstructions)):
            for item in items:
                layer = item[1].split()[0]
                layers.setdefault(layer, {"-": 0, "+": 0})[sign] += 1
        summary = ", ".join(f"{layer} {count['-']} gone and {count['+']} new" for layer, count in sorted(layers.items()))
        print(f"note  LEF obstructions follow the wiring: {summary}, of {len(old_obstructions)} shapes")

    # Liberty, model by model
    for model in options.models:
        name = f"{options.design}_{model}.lib"
        try:
            old_pins, old_arcs, unit = liberty_arcs(before / name)
            new_pins, new_arcs, new_unit = liberty_arcs(after / name)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL  {name} could not be compared: {error}")
            failed = True
            continue
        scale = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}.get(unit.strip('"'))
        if scale is None or unit != new_unit:
            print(f"FAIL  {name}: time units {unit} and {new_unit} are not both known")
            failed = True
            continue
        missing = sorted(set(old_arcs) - set(new_arcs))
        added = sorted(set(new_arcs) - set(old_arcs))
        pin_changes = sorted(pin for pin in set(old_pins) | set(new_pins) if old_pins.get(pin) != new_pins.get(pin))
        load_changes = []
        if options.new_layout:
            def direction(pin, pins):
                return (pins.get(pin) or {}).get("direction")
            load_changes = [pin for pin in pin_changes
                            if pin in old_pins and pin in new_pins and direction(pin, old_pins) == direction(pin, new_pins)]
            pin_changes = [pin for pin in pin_changes if pin not in load_changes]
        changes = []
        reshaped = []
        for key in missing + added:
            arc_rows.append((model,) + tuple(key[:3]) + ("gone" if key in missing else "new", ""))
        for key in sorted(set(old_arcs) & set(new_arcs)):
            arc_largest = 0.0
            for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
                old_values = old_arcs[key].get(table)
                new_values = new_arcs[key].get(table)
                if old_values is None or new_values is None:
                    missing.append(key + (table,))
                    continue
                if len(old_values) != len(new_values):
                    # another index grid: only the table's ends compare
                    reshaped.append(key + (table,))
                    pairs = [(min(old_values), min(new_values)), (max(old_values), max(new_values))]
                else:
                    pairs = list(zip(old_values, new_values))
                largest = max((abs(a - b) * scale for a, b in pairs), default=0.0)
                arc_largest = max(arc_largest, largest)
                if largest >= options.tolerance_ps:
                    changes.append((largest, key, table))
            arc_rows.append((model,) + tuple(key[:3]) + ("both", f"{arc_largest:.2f}"))
        changes.sort(reverse=True)
        verdict = "FAIL" if missing or added or pin_changes else "pass"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {name}: {len(old_arcs)} arcs against {len(new_arcs)}, {len(missing)} gone, "
              f"{len(added)} new, {len(pin_changes)} pins changed, {len(changes)} tables moved by "
              f"{options.tolerance_ps} ps or more, {len(reshaped)} on another index grid")
        if load_changes:
            print(f"note  {name}: {len(load_changes)} pins with another capacitance, the largest change first")
            def capacitance(pin, pins):
                try:
                    return float(pins[pin].get("capacitance", "nan"))
                except (TypeError, ValueError):
                    return float("nan")
            ranked = sorted(load_changes, key=lambda pin: -abs(capacitance(pin, new_pins) - capacitance(pin, old_pins)))
            for pin in ranked[:options.show]:
                print(f"        load {pin}: {capacitance(pin, old_pins)} -> {capacitance(pin, new_pins)}")
        for key in missing[:options.show]:
            print(f"        gone {key}")
        for key in added[:options.show]:
            print(f"        new  {key}")
        for pin in pin_changes[:options.show]:
            print(f"        pin  {pin}: {old_pins.get(pin)} -> {new_pins.get(pin)}")
        for key in reshaped[:options.show]:
            print(f"        grid {key[0]} from {key[1]} ({key[2]}) {key[-1]}: compared at its ends")
        for largest, key, table in changes[:options.show]:
            print(f"        {largest:6.2f} ps  {key[0]} from {key[1]} ({key[2]}) {table}")
    if options.arcs_csv:
        with open(options.arcs_csv, "w") as handle:
            handle.write("model,pin,related_pin,kind,present,largest_change_ps\n")
            for row in arc_rows:
                handle.write(",".join(f'"{field}"' if "," in str(field) else str(field) for field in row) + "\n")
        print(f"note  {len(arc_rows)} arcs with their largest change in {options.arcs_csv}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
