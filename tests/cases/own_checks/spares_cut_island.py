# Broken on purpose: removes the island nearest the core's centre, its cells and its tie nets
import re
import sys

from spares_def import central_island, read, recount, split

text = read()
island = central_island(text)

head, body, tail = split(text, "COMPONENTS")
body = re.sub(rf"^\s*- spare_{island}_\S+ [^;]*;\n", "", body, flags=re.M)
text = recount(head, body, "COMPONENTS") + body + tail

head, body, tail = split(text, "NETS")
body = re.sub(rf"^\s*- spare_{island}_tie_(lo|hi) [^;]*;\n", "", body, flags=re.M)
body = re.sub(rf"\( spare_{island}_\S+ \S+ \) ?", "", body)
text = recount(head, body, "NETS") + body + tail

print(f"spares_cut_island: island {island} removed", file=sys.stderr)
sys.stdout.write(text)
