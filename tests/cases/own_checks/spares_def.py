"""DEF text and its spare islands, for the broken-on-purpose spare layouts"""

import re
import sys


def read():
    if len(sys.argv) > 1:
        with open(sys.argv[1]) as handle:
            return handle.read()
    return sys.stdin.read()


def central_island(text):
    rows = [tuple(map(int, (words[3], words[4], words[7], words[11])))
            for words in (line.split() for line in re.findall(r"^ROW .*$", text, re.M))]
    if not rows:
        sys.exit("no ROW in the DEF")
    x = (min(r[0] for r in rows) + max(r[0] + r[2] * r[3] for r in rows)) / 2
    y = (min(r[1] for r in rows) + max(r[1] for r in rows)) / 2
    cells = re.findall(r"^\s*- spare_(\d\d)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M)
    if not cells:
        sys.exit("no spare cells in the DEF")
    return min(cells, key=lambda cell: (int(cell[1]) - x) ** 2 + (int(cell[2]) - y) ** 2)[0]


def split(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section in the DEF")
    return text[:start.end()], text[start.end():end.start()], text[end.start():]


def recount(head, body, name):
    statements = body.count(";")
    return re.sub(rf"^{name} \d+ ;", f"{name} {statements} ;", head, flags=re.M)
