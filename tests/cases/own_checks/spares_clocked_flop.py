# Broken on purpose: moves the clock of a spare flop of the island nearest the core's centre from its
# tie net to a leaf net of the clock tree, so it needs a DEF written after the tree is built
import re
import sys

from spares_def import central_island, read, split

text = read()
flop = f"spare_{central_island(text)}_DFFHQNx1_0"

head, body, tail = split(text, "NETS")
body, moved = re.subn(rf"\( {flop} CLK \) ?", "", body)
leaf = re.search(r"^    - (clknet_leaf_\S+) (?=\()", body, re.M)
if not moved or not leaf:
    sys.exit(f"no tied clock on {flop} or no leaf clock net")
body = body[:leaf.end()] + f"( {flop} CLK ) " + body[leaf.end():]

print(f"spares_clocked_flop: {flop}/CLK on {leaf.group(1)}", file=sys.stderr)
sys.stdout.write(head + body + tail)
