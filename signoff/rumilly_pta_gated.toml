# Sign-off configuration of release 1.4, the full-layer respin of revision 0x03 with clock gates in
# the RTL. The specification's limits and the block's settings are the same as the earlier
# releases'.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
name = "rumilly_pta_gated"
design = "$gated/src/design.json"

# -D gated=... names a working folder, -D layout=... an earlier checkpoint of it
[vars]
gated = "build/rumilly_pta_gated"
layout = "build/rumilly_pta_gated/final"

[files]
synth = "$gated/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# Release 1.4 drops into the chip in release 1.3's place: its outline, ports, pins and pin order.
[frozen]
start = "build/rumilly_pta_eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a full-layer respin that must fit the chip's floorplan and wiring made for releases 1.0 to 1.3"

# Goals from the design plan's section on release 1.4, written before its layout run: workload
# power about 5% under release 1.3's 83.96 mW, release 1.2's cell area with the spares inside it,
# 2% of the period kept for the metal ECOs that the spares serve, and release 1.1's hold.
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cell_area_um2"
max = 10000

[[goal]]
figure = "setup_slack_ns"
min = 0.0188

[[goal]]
figure = "hold_slack_ns"
min = 0.0055
