#!/usr/bin/env python3
"""Copy a netlist without its spare cells (instances spare_*) and their tie nets.

The spares are tied off and drive nothing, so they are no part of the function; the equivalence
step takes this copy, as it takes one without the scan outputs.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
instance = re.compile(r'^\s*\w+\s+(\\?spare_\d+_\w+)\s*\(.*?\);\n', re.S | re.M)
dropped = len(instance.findall(text))
if not dropped:
    print(f"drop_spares: no spare instance in {source}")
    sys.exit(1)
text = instance.sub('', text)
wires = re.compile(r'^\s*wire\s+spare_\d+_tie_(lo|hi);\n', re.M)
nets = len(wires.findall(text))
text = wires.sub('', text)
if re.search(r'\bspare_\d+_', text):
    print("drop_spares: a spare name is still in the netlist after the drop")
    sys.exit(1)
open(target, 'w').write(text)
print(f"drop_spares: {dropped} spare cells and {nets} tie nets left out of {target}")
