#!/usr/bin/env python3
"""Spare-cell islands of a placed or final DEF: content, placement, reach, ties, trees and chains.

After a metal ECO, --used names the spares that it wired into the logic: those are listed and
checked as logic gates, and every other check judges the spares left.
"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

LVT = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"^spare_(\d\d)_([A-Za-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d\d)_tie_(lo|hi)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
GATES = ("INVx1", "NAND2x1", "NOR2x1", "NAND3x1", "NOR3x1", "AOI22x1", "OAI22x1", "AO32x1")

# What stands in for a kind that has run out, best first. A NOR2 alone is no NOR3: the change's
# NOR3s have three different inputs, so the stand-in ORs two of them and NORs that with the third.
STAND_INS = {
    "NOR3x1": [("NOR2x1", "INVx1", "NOR2x1")],
    "NOR2x1": [("OAI22x1",), ("NOR3x1",)],
    "NAND2x1": [("NAND3x1",), ("AOI22x1",)],
    "INVx1": [("NAND2x1",), ("NOR2x1",), ("NAND3x1",)],
}

# Release 1.1's change in spare kinds, split by the register that each added cell feeds through
# the other added cells:
#   acquisition_end  OA21x2, AO221x1, OA211x2, AND3x1, OR5x1, INVx1
#   s_axi_rdata[8]   AO32x1, INVx1, OA331x1, OA332x1
#   s_axi_rdata[9]   AO32x1 4, AO33x2, OR2x2
CHANGE = {
    "u_control.acquisition_end$_DFF_P_":
        {"INVx1": 5, "NAND2x1": 2, "NOR2x1": 2, "NAND3x1": 1, "NOR3x1": 1, "AOI22x1": 1, "OAI22x1": 2},
    "u_registers.u_slave.s_axi_rdata[8]$_DFFE_PP_":
        {"INVx1": 2, "NOR2x1": 1, "NOR3x1": 6, "AO32x1": 1},
    "u_registers.u_slave.s_axi_rdata[9]$_DFFE_PP_":
        {"INVx1": 1, "NAND2x1": 1, "NOR2x1": 1, "NAND3x1": 2, "AO32x1": 4},
}

failures = 0
checks = 0


class CannotRun(Exception):
    pass


def check(ok, message, faults=()):
    global failures, checks
    checks += 1
    if ok:
        print(f"pass  {message}")
        return
    failures += 1
    faults = list(faults)
    shown = ", ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else "")
    print(f"FAIL  {message}" + (f": {shown}" if faults else ""))


def note(message):
    print(f"note  {message}")


def counts(text):
    pairs = re.findall(r"([A-Za-z0-9_]+)\s*[:\s]\s*(\d+)", text)
    if not pairs:
        raise CannotRun(f"no kind:count in '{text}'")
    return {kind: int(count) for kind, count in pairs}


def kind_of(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no LEF {path}")
        macro = pin = None
        in_port = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "block": False, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] in ("PORT", "OBS"):
                    in_port = True
                elif words[0] == "END":
                    if len(words) == 1:
                        in_port = False
                    elif pin is not None:
                        pin = None
                    else:
                        macro = None
                elif in_port:
                    continue
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
                elif pin is not None and words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
                elif pin is None and words[0] == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise CannotRun(f"no {name} section")
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(match.group(1)):
        raise CannotRun(f"{name} declares {match.group(1)} entries, {len(statements)} read")
    return statements


def read_def(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CannotRun("no UNITS line")
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+(.*?);", text, re.M):
        words = match.group(1).split()
        if len(words) < 11 or words[5] != "DO":
            raise CannotRun(f"unparsed ROW {match.group(1).strip()}")
        x, y, count, step = int(words[2]), int(words[3]), int(words[6]), int(words[10])
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    if not rows:
        raise CannotRun("no ROW")

    components = {}
    placement = re.compile(r"\+\s+(FIXED|PLACED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise CannotRun(f"unparsed component {statement[:80]}")
        placed = placement.search(statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0, 0, "N"
        components[words[1]] = {"master": words[2], "status": status, "at": (x / scale, y / scale), "orient": orient}

    nets = {}
    pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(text, "NETS"):
        if not statement.startswith("-"):
            raise CannotRun(f"unparsed net {statement[:80]}")
        head, _, rest = statement[1:].partition("+")
        name, _, pins_text = head.strip().partition(" ")
        pins = pin_pair.findall(pins_text)
        if pin_pair.sub("", pins_text).strip():
            raise CannotRun(f"unparsed net {statement[:80]}")
        use = re.search(r"\bUSE\s+(\w+)", rest)
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL"}
        strangers = [cell for cell, _ in pins if cell != "PIN" and cell not in components]
        if strangers:
            raise CannotRun(f"net {name} names no component {strangers[0]}")
    return rows, components, nets


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def box_distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return math.hypot(dx, dy)


def pin_name(cell, pin):
    return f"port {pin}" if cell == "PIN" else f"{cell}/{pin}"


def loose(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--content", required=True)
    parser.add_argument("--tied-high", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--share-range", required=True)
    parser.add_argument("--cone-levels", type=int, default=2)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--used", help="file of the spares that a metal ECO used, one a line")
    args = parser.parse_args()

    try:
        return run(args)
    except CannotRun as reason:
        print(f"FAIL  cannot run on {args.def_path}: {reason}")
        print("check_spares: cannot run")
        return 2


def run(args):
    content = counts(args.content)
    tied_high = set(re.split(r"[\s,]+", args.tied_high.strip()))
    low, high = (float(value) for value in args.share_range.split(":"))
    island_content = dict(content, TIELOx1=1, TIEHIx1=1)

    masters = read_lefs(args.lef)
    rows, components, nets = read_def(args.def_path)
    unknown = sorted({c["master"] for c in components.values()} - set(masters))
    if unknown:
        raise CannotRun(f"no LEF for {', '.join(unknown[:5])}")

    # connections by pin
    net_of = {}
    for name, net in nets.items():
        for component, pin in net["pins"]:
            net_of[(component, pin)] = name

    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    if not spares:
        raise CannotRun("no spare_ component")
    islands = defaultdict(list)
    for name in spares:
        match = SPARE_NAME.match(name)
        if match:
            islands[match.group(1)].append(name)
    if not islands:
        raise CannotRun("no spare named spare_<NN>_<kind>_<n>")

    def spare_island(name):
        match = SPARE_NAME.match(name)
        return match.group(1) if match else None

    used = []
    if args.used:
        if not os.path.isfile(args.used):
            raise CannotRun(f"no list of used spares {args.used}")
        used = open(args.used).read().split()
        if not used:
            raise CannotRun(f"{args.used} names no spare")
        unknown_used = [name for name in used if name not in spares]
        if unknown_used:
            raise CannotRun(f"{args.used} names cells that are no spares: {', '.join(unknown_used[:3])}")

    # names, content, masters, share
    misnamed = [name for name, c in spares.items()
                if not SPARE_NAME.match(name) or SPARE_NAME.match(name).group(2) != kind_of(c["master"])]
    check(not misnamed, f"names: {len(spares)} spares named spare_<NN>_<kind>_<n> after their master", misnamed)

    numbers = sorted(int(number) for number in islands)
    wrong = [f"island {number:02d} has no cells" for number in range(numbers[-1] + 1) if number not in numbers]
    for number, names in sorted(islands.items()):
        held = Counter(kind_of(spares[name]["master"]) for name in names)
        if held != Counter(island_content):
            extra = held - Counter(island_content)
            missing = Counter(island_content) - held
            wrong.append(f"island {number} has " + ", ".join([f"{n} {k} too many" for k, n in extra.items()] +
                                                             [f"{n} {k} too few" for k, n in missing.items()]))
            continue
        indices = defaultdict(set)
        for name in names:
            match = SPARE_NAME.match(name)
            indices[match.group(2)].add(int(match.group(3)))
        if any(indices[kind] != set(range(count)) for kind, count in island_content.items()):
            wrong.append(f"island {number} numbers its cells out of order")
    listing = ", ".join(f"{kind} {count}" for kind, count in island_content.items())
    check(not wrong, f"content: {len(islands)} islands of {sum(island_content.values())} cells ({listing})", wrong)

    not_lvt = [f"{name} {c['master']}" for name, c in spares.items() if not c["master"].endswith(LVT)]
    check(not not_lvt, "masters: every spare is an LVT cell", not_lvt)

    placed = [c for c in components.values() if c["status"] != "UNPLACED"
              and not masters[c["master"]]["block"] and not PHYSICAL_ONLY.match(c["master"])]
    share = 100.0 * len(spares) / len(placed)
    check(low <= share <= high, f"share: {len(spares)} of {len(placed)} placed cells are spares, {share:.2f}% "
          f"(from {low:g}% to {high:g}%, taps, fillers and decaps not counted)")

    # placement
    loose_spares = [f"{name} {c['status']}" for name, c in spares.items() if c["status"] != "FIXED"]
    check(not loose_spares, "fixed: every spare is FIXED", loose_spares)

    boxes = {}
    for number, names in sorted(islands.items()):
        cells = [box_of(spares[name], masters) for name in names]
        boxes[number] = (min(b[0] for b in cells), min(b[1] for b in cells),
                         max(b[2] for b in cells), max(b[3] for b in cells))
    for number, box in boxes.items():
        note(f"island {number}: ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
             f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
    too_big = [f"island {number} {b[2] - b[0]:.2f} x {b[3] - b[1]:.2f} um" for number, b in boxes.items()
               if b[2] - b[0] > 10.0 or b[3] - b[1] > 2.0]
    widest = max(boxes.values(), key=lambda b: b[2] - b[0])
    tallest = max(boxes.values(), key=lambda b: b[3] - b[1])
    check(not too_big, f"island size: at most 10 x 2 um (widest {widest[2] - widest[0]:.2f} um, "
          f"tallest {tallest[3] - tallest[1]:.2f} um)", too_big)

    macros = {name: box_of(c, masters) for name, c in components.items()
              if re.match(r"fake(ram|regfile)", c["master"])}
    overlaps = [f"island {number} on {name}" for number, b in boxes.items() for name, m in macros.items()
                if b[0] < m[2] and m[0] < b[2] and b[1] < m[3] and m[1] < b[3]]
    check(not overlaps, f"macros: no island overlaps any of the {len(macros)} macros", overlaps)

    # reach, every row sampled every step along its middle and at its ends
    row_ys = sorted({row[1] for row in rows})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0.27)
    xs, ys = [], []
    for x0, y0, x1 in rows:
        samples = numpy.append(numpy.arange(x0, x1, args.step), x1)
        xs.append(samples)
        ys.append(numpy.full(samples.shape, y0 + row_height / 2))
    xs, ys = numpy.concatenate(xs), numpy.concatenate(ys)
    numbers_in_order = sorted(boxes)
    island_boxes = numpy.array([boxes[number] for number in numbers_in_order])
    nearest = numpy.empty(xs.shape)
    which = numpy.empty(xs.shape, dtype=int)
    for start in range(0, len(xs), 20000):
        px, py = xs[start:start + 20000, None], ys[start:start + 20000, None]
        dx = numpy.maximum(numpy.maximum(island_boxes[:, 0] - px, px - island_boxes[:, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(island_boxes[:, 1] - py, py - island_boxes[:, 3]), 0.0)
        distance = numpy.hypot(dx, dy)
        which[start:start + 20000] = distance.argmin(axis=1)
        nearest[start:start + 20000] = distance.min(axis=1)
    worst = int(nearest.argmax())
    far = int((nearest > args.reach).sum())
    check(far == 0, f"reach: worst point ({xs[worst]:.2f}, {ys[worst]:.2f}) um is {nearest[worst]:.2f} um from "
          f"island {numbers_in_order[which[worst]]} (at most {args.reach:g} um); {len(xs)} points on "
          f"{len(rows)} rows, every {args.step:g} um along each row's middle and at its ends"
          + (f", {far} points farther" if far else ""))

    # tie-offs
    def pins_of(name, direction):
        pins = masters[components[name]["master"]]["pins"]
        return [pin for pin, info in pins.items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    all_gates = [name for name in spares if kind_of(spares[name]["master"]) not in ("TIELOx1", "TIEHIx1")]
    gates = [name for name in all_gates if name not in used]
    untied = []
    for name in sorted(gates):
        number = spare_island(name)
        kind = kind_of(spares[name]["master"])
        for pin in pins_of(name, "INPUT"):
            wanted = f"spare_{number}_tie_{'hi' if f'{kind}/{pin}' in tied_high else 'lo'}"
            got = net_of.get((name, pin))
            if got != wanted:
                untied.append(f"{name}/{pin} on {got or 'no net'}")
    check(not untied, f"inputs: every input of the {len(gates)} spare gates and flops on its island's tie "
          f"net, {', '.join(sorted(tied_high))} high", untied)

    bad_ties = []
    for number in sorted(islands):
        for level, cell, pin in (("lo", "TIELOx1", "L"), ("hi", "TIEHIx1", "H")):
            net = nets.get(f"spare_{number}_tie_{level}")
            if net is None:
                bad_ties.append(f"no spare_{number}_tie_{level}")
                continue
            drivers = [pin_name(c, p) for c, p in net["pins"] if c != "PIN" and
                       masters[components[c]["master"]]["pins"].get(p, {}).get("direction") == "OUTPUT"]
            if drivers != [f"spare_{number}_{cell}_0/{pin}"]:
                bad_ties.append(f"spare_{number}_tie_{level} driven by {' '.join(drivers) or 'nothing'}")
            outside = [pin_name(c, p) for c, p in net["pins"] if spare_island(c) != number]
            if outside:
                bad_ties.append(f"spare_{number}_tie_{level} reaches {' '.join(outside[:3])}")
    stray = [name for name in nets if TIE_NET.match(name) and TIE_NET.match(name).group(1) not in islands]
    bad_ties += [f"{name} has no island" for name in stray]
    check(not bad_ties, f"tie nets: {2 * len(islands)} tie nets, each driven by its island's tie cell alone and "
          "kept inside its island", bad_ties)

    wired = []
    for name in sorted(gates):
        for pin in pins_of(name, "OUTPUT"):
            net = net_of.get((name, pin))
            if net and len(nets[net]["pins"]) > 1:
                wired.append(f"{name}/{pin} on {net}")
    check(not wired, "outputs: every spare gate and flop output open", wired)

    # the spares that a metal ECO used, as logic
    if used:
        misused = []
        for name in used:
            if name not in all_gates:
                misused.append(f"{name} is a tie cell")
                continue
            note(f"used: {name} " + " ".join(f"{pin}={net_of.get((name, pin), '-')}"
                                            for pin in pins_of(name, "INPUT") + pins_of(name, "OUTPUT")))
            for pin in pins_of(name, "OUTPUT"):
                net = net_of.get((name, pin))
                if not net or len(nets[net]["pins"]) < 2:
                    misused.append(f"{name}/{pin} drives nothing")
            for pin in pins_of(name, "INPUT"):
                net = net_of.get((name, pin))
                if net is None:
                    misused.append(f"{name}/{pin} on no net")
                elif TIE_NET.match(net) and TIE_NET.match(net).group(1) != spare_island(name):
                    misused.append(f"{name}/{pin} on another island's tie {net}")
            if all(TIE_NET.match(net_of.get((name, pin), "") or "") for pin in pins_of(name, "INPUT")):
                misused.append(f"{name} has every input tied")
        check(not misused, f"used: {len(used)} spares wired into the logic, each output driving a net with "
              f"a load and each input on a logic net or its own island's tie ({', '.join(used)}); "
              f"{len(gates)} spare gates and flops left", misused)

    # chains and trees
    scan_flops = [f"{name} {c['master']}" for name, c in spares.items() if c["master"].startswith("SDF")]
    check(not scan_flops, "scan flops: no spare is a scan flop", scan_flops)

    spare_nets = sorted({net_of[(name, pin)] for name in spares if name not in used
                         for pin in masters[spares[name]["master"]]["pins"] if (name, pin) in net_of})
    shared = []
    for net in spare_nets:
        others = [pin_name(c, p) for c, p in nets[net]["pins"] if not c.startswith("spare_")]
        if others:
            shared.append(f"{net} reaches {' '.join(others[:3])}")
    check(not shared, f"shared nets: none of the {len(spare_nets)} nets on spares reaches another cell or a port",
          shared)

    clocked = [net for net in spare_nets
               if nets[net]["use"] == "CLOCK" or net.startswith(("clknet_", "clkbuf"))]
    check(not clocked, "clock nets: no clock net reaches a spare", clocked)

    scan = [f"{net} reaches {pin_name(c, p)}" for net in spare_nets for c, p in nets[net]["pins"]
            if p in ("SI", "SE") or (c == "PIN" and p.startswith("scan_"))]
    check(not scan, "scan nets: no net on a spare reaches an SI or SE pin or a scan port", scan)

    # release 1.1's change, end by end, from the islands in reach of each end's cone
    # Registers by name without the synthesis suffix, which says how the register was mapped: the
    # gated RTL maps an enabled register as a plain one behind its clock gate.
    by_register = {loose(name).split("$")[0]: name for name in components
                   if REGISTER.match(components[name]["master"])}

    def cone_of(register):
        cells = set()
        frontier = [net_of.get((register, "D"))]
        for _ in range(args.cone_levels):
            following = []
            for net in filter(None, frontier):
                for cell, pin in nets[net]["pins"]:
                    if cell == "PIN" or cell in cells:
                        continue
                    master = masters[components[cell]["master"]]
                    if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                        continue
                    if master["block"] or REGISTER.match(components[cell]["master"]) \
                            or components[cell]["master"].startswith("TIE"):
                        continue
                    cells.add(cell)
                    following += [net_of.get((cell, p)) for p in pins_of(cell, "INPUT")]
            frontier = following
        return cells

    ends = []
    for register, demand in CHANGE.items():
        name = by_register.get(register.split("$")[0])
        if name is None:
            raise CannotRun(f"no register {register}")
        cone = cone_of(name)
        reference = [box_of(components[name], masters)] + [box_of(components[cell], masters) for cell in cone]
        reachable = sorted((min(box_distance(box, other) for other in reference), number)
                           for number, box in boxes.items())
        reachable = [(distance, number) for distance, number in reachable if distance <= args.reach]
        ends.append({"name": register.split("$")[0], "demand": Counter(demand), "cone": cone,
                     "reachable": reachable})

    if used:
        note("release 1.1's change is not judged after a metal ECO, whose netlist carries it in logic; "
             "what would still fit from the spares left is shown")
    for end in ends:
        note(f"change at {end['name']}: {sum(end['demand'].values())} gates ("
             + ", ".join(f"{kind} {count}" for kind, count in end["demand"].items()) + ")")

    supply = {number: Counter(kind_of(spares[name]["master"]) for name in islands[number]
                              if kind_of(spares[name]["master"]) in GATES and name not in used)
              for number in islands}

    def take(kinds, purpose, reachable, given):
        need = Counter(kinds)
        if any(sum(supply[number][kind] for _, number in reachable) < count for kind, count in need.items()):
            return False
        for kind, count in need.items():
            for _, number in reachable:
                while count and supply[number][kind]:
                    supply[number][kind] -= 1
                    count -= 1
                    given[number].append(kind if kind == purpose else f"{kind} for {purpose}")
        return True

    # An island given to one end is gone for the others, so the end with the fewest islands in
    # reach goes first, and of those the one that needs the most gates.
    ends.sort(key=lambda end: (len(end["reachable"]), -sum(end["demand"].values())))
    for end in ends:
        reachable = end["reachable"]
        given = {number: [] for _, number in reachable}
        short = Counter()
        for kind, count in end["demand"].items():
            for _ in range(count):
                if not take([kind], kind, reachable, given):
                    short[kind] += 1
        for kind in ("NOR3x1", "NOR2x1", "NAND2x1", "INVx1"):
            for choice in STAND_INS.get(kind, []):
                while short[kind] and take(choice, kind, reachable, given):
                    short[kind] -= 1
        short = +short

        islands_text = f"{len(reachable)} island{'' if len(reachable) == 1 else 's'} within {args.reach:g} um"
        note(f"{end['name']}: {len(end['cone'])} cone cells within {args.cone_levels} levels of its D pin, "
             f"{islands_text}")
        for distance, number in reachable:
            gave = Counter(given[number])
            note(f"  island {number}, {distance:.1f} um, gave "
                 + (", ".join(f"{item} {count}" for item, count in gave.items()) or "nothing"))
        wanted = ", ".join(f"{kind} {count}" for kind, count in end["demand"].items())
        text = (f"release 1.1 change at {end['name']}: {sum(end['demand'].values())} gates ({wanted}) "
                f"from the {islands_text} of the register and its cone, less what the ends before it took")
        faults = [f"{kind} {count} short" for kind, count in short.items()]
        if used:
            note(text + (": " + ", ".join(faults) if faults else ": fits"))
        else:
            check(not short, text, faults)

    print(f"check_spares: {failures} of {checks} checks failed" if failures else
          f"check_spares: all {checks} checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
