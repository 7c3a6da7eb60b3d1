# Sign-off configuration of release 1.2, the full-layer respin of revision 0x02 with spare-cell
# islands. The specification's limits and the block's settings are the same as 1.0's and 1.1's, and
# the design is the same patched copy as 1.1's.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
name = "rumilly_pta_respin"
design = "$respin/src/design.json"

# -D respin=... names a working folder, -D layout=... an earlier checkpoint of it
[vars]
respin = "build/rumilly_pta_respin"
layout = "build/rumilly_pta_respin/final"

[files]
synth = "$respin/synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The respin drops into the chip in release 1.1's place: the outline, the ports, their pins and
# their order are release 1.0's (and so 1.1's, whose ECO moved none of them).
[frozen]
start = "build/rumilly_pta/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a full-layer respin that must fit the chip's floorplan and wiring made for releases 1.0 and 1.1"

# Goals from the design plan's section on release 1.2, written before its layout run: the workload
# power 2.1 mW below release 1.1's 84.12 mW, the cell area of 1.1 with the spares inside it, 2% of
# the period kept for the metal ECOs that the spares serve, and hold no thinner than 1.1's.
[[goal]]
figure = "power_mw"
max = 82.0

[[goal]]
figure = "cell_area_um2"
max = 10000

[[goal]]
figure = "setup_slack_ns"
min = 0.0188

[[goal]]
figure = "hold_slack_ns"
min = 0.0055
