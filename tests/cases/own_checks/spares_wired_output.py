# Broken on purpose: puts the output of a NAND2 of the island nearest the core's centre on a logic net
import re
import sys

from spares_def import central_island, read, split

text = read()
gate = f"spare_{central_island(text)}_NAND2x1_0"

head, body, tail = split(text, "NETS")
# a plain logic net, so that only the output and the shared net fail, not the scan or clock checks
nets = re.finditer(r"^    - (_\S+) ([^;+]*)", body, re.M)
logic = next((net for net in nets if net.group(2).count("(") >= 2
              and not re.search(r"\( (PIN|spare_\S+) |\( \S+ (SI|SE|CLK) \)", net.group(2))), None)
if not logic:
    sys.exit("no logic net with two pins")
body = body[:logic.start(2)] + f"( {gate} Y ) " + body[logic.start(2):]

print(f"spares_wired_output: {gate}/Y on {logic.group(1)}", file=sys.stderr)
sys.stdout.write(head + body + tail)
