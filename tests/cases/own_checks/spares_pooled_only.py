# Broken on purpose: moves the s_axi_rdata[9] register next to a lone island, far from the other ends,
# so that its share of release 1.1's change fits only if the islands of every end are pooled
import math
import re
import sys

from spares_def import read, split

REGISTER = r"u_registers.u_slave.s_axi_rdata\[9\]$_DFFE_PP_"
REACH = 20.0
MARGIN = 3.0

text = read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
rows = [line.split() for line in re.findall(r"^ROW .*$", text, re.M)]
if not rows:
    sys.exit("no ROW in the DEF")
orient = {int(words[4]): words[5] for words in rows}
row_ys = sorted(orient)
row_height = row_ys[1] - row_ys[0]
core = (min(int(words[3]) for words in rows), row_ys[0],
        max(int(words[3]) + int(words[7]) * int(words[11]) for words in rows), row_ys[-1])

# island boxes from the cells' origins, widened by a cell so that no LEF is needed
boxes = {}
for island, x, y in re.findall(r"^\s*- spare_(\d\d)_\S+ \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M):
    x, y = int(x), int(y)
    box = boxes.get(island, (x, y, x, y))
    boxes[island] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
if not boxes:
    sys.exit("no spare cells in the DEF")
cell = int(1.2 * scale)
site = int(rows[0][11])
boxes = {island: (b[0], b[1], b[2] + cell, b[3] + row_height) for island, b in boxes.items()}

placed = re.search(rf"^    - {re.escape(REGISTER)} \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
if not placed:
    sys.exit(f"no placed {REGISTER}")
home = (int(placed.group(1)), int(placed.group(2)))


def distance(point, box):
    dx = max(box[0] - point[0], point[0] - box[2], 0)
    dy = max(box[1] - point[1], point[1] - box[3], 0)
    return math.hypot(dx, dy) / scale


# Spots just west, east, below and above each island. A spot serves when no other island is within
# the reach plus a margin for the register's own size. The spot farthest from the register's home is
# taken, so that the islands of the other ends stay out of it.
spots = []
for island, box in boxes.items():
    y_below = max((y for y in row_ys if y < box[1]), default=None)
    y_above = min((y for y in row_ys if y > box[3]), default=None)
    for x, y in ((box[0] - 2 * cell, box[1]), (box[2] + cell, box[1]), (box[0], y_below), (box[0], y_above)):
        if y is None or not (core[0] <= x <= core[2] - 2 * cell and core[1] <= y <= core[3]):
            continue
        x -= (x - core[0]) % site
        near = [other for other, b in boxes.items() if distance((x, y), b) <= REACH + MARGIN]
        if near == [island]:
            spots.append((math.dist((x, y), home), x, y, island))
if not spots:
    sys.exit("no spot with a single island in reach")
_, x, y, island = max(spots)

text = text[:placed.start(1)] + f"{x} {y} ) {orient[y]}" + text[placed.end(3):]

# The D pin leaves its net, so that its cone, which stays where it was, adds no island to its reach
head, body, tail = split(text, "NETS")
body, cut = re.subn(rf"\( {re.escape(REGISTER)} D \) ?", "", body)
if cut != 1:
    sys.exit(f"{REGISTER} D is on {cut} nets")

print(f"spares_pooled_only: {REGISTER} moved to ({x / scale:.3f}, {y / scale:.3f}) um beside island {island}, "
      "its D pin cut", file=sys.stderr)
sys.stdout.write(head + body + tail)
