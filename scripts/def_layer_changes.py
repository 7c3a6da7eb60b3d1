#!/usr/bin/env python3
"""Which layers an ECO changed: the routed segments and vias of every net, and the placed cells,
of two DEFs compared layer by layer."""

import argparse
import collections
import re
import sys


def read_def(path):
    """Wiring as {layer: set of (net, shape)} and components as {name: (master, place)}."""
    wiring = collections.defaultdict(set)
    components = {}
    section = None
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(3, 4, 5))
            elif section == "NETS":
                net = text.split()[1]
                layer = None
                for routed in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
                    parts = routed.split()
                    if not parts:
                        continue
                    layer = parts[0]
                    points = re.findall(r"\( [^)]* \)", routed)
                    keywords = ("RECT", "MASK", "TAPER", "TAPERRULE", "SHAPE", "STYLE", "VIRTUAL")
                    via = [word for word in parts[1:] if re.match(r"^[A-Za-z]\w*$", word) and word not in keywords]
                    wiring[layer].add((net, " ".join(points)))
                    for name in via:
                        wiring[name].add((net, " ".join(points)))
    return wiring, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    try:
        before_wiring, before_cells = read_def(options.before)
        after_wiring, after_cells = read_def(options.after)
    except OSError as error:
        print(f"def_layer_changes: {error}", file=sys.stderr)
        return 2
    if not before_cells or not after_cells:
        print("def_layer_changes: a DEF has no components", file=sys.stderr)
        return 2

    removed = sorted(set(before_cells) - set(after_cells))
    added = sorted(set(after_cells) - set(before_cells))
    moved = [name for name in set(before_cells) & set(after_cells) if before_cells[name] != after_cells[name]]
    fillers = lambda names: sum(1 for name in names if "FILLER" in name)
    print(f"cells: {len(added)} added ({fillers(added)} of them fillers), {len(removed)} removed "
          f"({fillers(removed)} fillers), {len(moved)} moved or resized")
    for layer in sorted(set(before_wiring) | set(after_wiring)):
        gone = before_wiring.get(layer, set()) - after_wiring.get(layer, set())
        new = after_wiring.get(layer, set()) - before_wiring.get(layer, set())
        nets = {net for net, _ in gone | new}
        state = "changed" if gone or new else "unchanged"
        print(f"{layer:24s} {state:9s} {len(gone):5d} gone {len(new):5d} new, on {len(nets)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
