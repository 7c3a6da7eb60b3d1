# Broken on purpose: moves the clock pin of a control register from its clock leaf onto the
# register's own output net, so that no clock reaches it; the clock check must stop on it, while it
# passes over the spare flops, whose clocks are held by tie cells
import re
import sys

from spares_def import read, split

REGISTER = r"u_control\.unit_flush\$_DFF_P_"

text = read()
head, body, tail = split(text, "NETS")
pin = rf"\( {REGISTER} CLK \) ?"
body, moved = re.subn(pin, "", body)
output = re.search(rf"^    - (\S+) (?=[^;]*\( {REGISTER} QN \))", body, re.M)
if not moved or not output:
    sys.exit("no clock pin or no output net of u_control.unit_flush")
body = body[:output.end()] + "( u_control.unit_flush$_DFF_P_ CLK ) " + body[output.end():]

print(f"unclocked_register: u_control.unit_flush CLK on {output.group(1)}", file=sys.stderr)
sys.stdout.write(head + body + tail)
