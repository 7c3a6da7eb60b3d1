# Sign-off configuration of release 1.5, the 20 GBd grade: revision 0x03 with release 1.4's clock
# gating, laid out again in release 1.4's outline and pins, at the grade's locked limits.
include = ["signoff/rumilly_pta_fast.limits.toml", "signoff/rumilly_pta_fast.block.toml"]
name = "rumilly_pta_fast"
design = "$fast/src/design.json"

# -D fast=... names a working folder, -D layout=... an earlier checkpoint of it
[vars]
fast = "build/rumilly_pta_fast"
layout = "build/rumilly_pta_fast/final"

[files]
synth = "$fast/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 1.5 drops into the chip where release 1.4 sits: its outline, ports, pins and pin order.
[frozen]
start = "build/rumilly_pta_gated/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the faster grade of the block must fit the chip's floorplan and wiring made for release 1.4"

# Goals from the design plan's section on release 1.5, written before its first layout trial at
# 800 ps: release 1.4's workload power scaled with the clock plus 4%, release 1.4's cell area plus
# about 10%, 2% of the period kept for metal ECOs, and release 1.4's hold goal.
[[goal]]
figure = "power_mw"
max = 92.0

[[goal]]
figure = "cell_area_um2"
max = 10500

[[goal]]
figure = "setup_slack_ns"
min = 0.016

[[goal]]
figure = "hold_slack_ns"
min = 0.0055
