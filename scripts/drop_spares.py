#!/usr/bin/env python3
"""Copy a netlist without its spare cells (instances spare_*) and their tie nets.

The spares are tied off and drive nothing, so they are no part of the function; the equivalence
step takes this copy, as it takes one without the scan outputs. After a metal ECO the spares that
it used are logic (--keep names them), and so are the tie cells whose nets still reach them.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--keep", help="file of the used spares' instance names, one a line")
options = parser.parse_args()
keep = set(open(options.keep).read().split()) if options.keep else set()

text = open(options.source).read()
instance = re.compile(r'^\s*\w+\s+\\?(spare_\d+_\w+)\s*\((.*?)\);\n', re.S | re.M)
found = {match.group(1) for match in instance.finditer(text)}
if not found:
    print(f"drop_spares: no spare instance in {options.source}")
    sys.exit(1)
missing = keep - found
if missing:
    print(f"drop_spares: the spares to keep are not in the netlist: {sorted(missing)}")
    sys.exit(1)

# the spare gates first, then each tie cell whose net no kept cell reads
is_tie = lambda name: re.match(r'spare_\d+_TIE(LO|HI)x1_\d+$', name) is not None
dropped = 0


def drop_gates(match):
    global dropped
    if match.group(1) in keep or is_tie(match.group(1)):
        return match.group(0)
    dropped += 1
    return ''


text = instance.sub(drop_gates, text)
kept_ties = set()
tie_nets = {}
for match in instance.finditer(text):
    if is_tie(match.group(1)):
        net = re.search(r'\.[HL]\(\\?(spare_\d+_tie_(lo|hi))\s*\)', match.group(2))
        tie_nets[match.group(1)] = net.group(1) if net else None
for match in instance.finditer(text):
    if match.group(1) in keep:
        for net in re.findall(r'spare_\d+_tie_(?:lo|hi)\b', match.group(2)):
            kept_ties |= {tie for tie, tied in tie_nets.items() if tied == net}


def drop_ties(match):
    global dropped
    if is_tie(match.group(1)) and match.group(1) not in kept_ties:
        dropped += 1
        return ''
    return match.group(0)


text = instance.sub(drop_ties, text)
kept_nets = {tie_nets[tie] for tie in kept_ties}
wires = re.compile(r'^\s*wire\s+(spare_\d+_tie_(?:lo|hi));\n', re.M)
nets = len([name for name in wires.findall(text) if name not in kept_nets])
text = wires.sub(lambda match: match.group(0) if match.group(1) in kept_nets else '', text)
left = set(re.findall(r'\bspare_\d+_\w+', text)) - keep - kept_ties - kept_nets
if left:
    print(f"drop_spares: spare names are still in the netlist after the drop: {sorted(left)[:5]}")
    sys.exit(1)
open(options.target, 'w').write(text)
print(f"drop_spares: {dropped} spare cells and {nets} tie nets left out of {options.target}; "
      f"{len(keep)} used spares and {len(kept_ties)} tie cells kept")
