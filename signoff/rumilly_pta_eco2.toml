# Sign-off configuration of revision 0x03 (release 1.3), a metal-only ECO on the routed database of
# release 1.2 that uses its spare cells alone. The specification's limits and the block's settings
# are the same as the earlier releases'.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
name = "rumilly_pta_eco2"
design = "$eco2/src/design.json"

# -D eco2=... names a working folder
[vars]
eco2 = "build/rumilly_pta_eco2"

[files]
synth = "$eco2/synth.v"
def = "$eco2/final.def"
gds = "$eco2/final.gds"

# A metal-only change: the cells, fill and taps of release 1.2 in their places, its ports, pins and
# outline, and its clock tree. The changed nets are routed on M2 and M3 alone and now use M1 to M4
# (the design plan's section on release 1.3), so the layers above stay as release 1.2 left them: M7
# is shared with the chip's buses overhead.
[frozen]
start = "build/rumilly_pta_respin/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision 0x03 as a metal-only change on release 1.2, which costs masks M1 to M4 and V1 to V3 alone"

# Goals from the design plan's section on release 1.3, written before its layout run: no cell
# added, removed, moved or resized, the 13 nets whose pins change or that lose their wires, the
# setup margin that release 1.2 kept for metal changes and release 1.1's hold.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

[[goal]]
figure = "setup_slack_ns"
min = 0.0188

[[goal]]
figure = "hold_slack_ns"
min = 0.0055
