# Sign-off configuration of revision 0x02 (release 1.1), a functional ECO on the routed database of
# release 1.0. The specification's limits and the block's settings are the same as 1.0's.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
name = "rumilly_pta_eco1"
design = "$eco/src/design.json"

# -D eco=... names a working folder
[vars]
eco = "build/rumilly_pta_eco1"

[files]
synth = "$eco/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[frozen]
start = "build/rumilly_pta/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells of the released cones of u_control.acquisition_end and of
# u_registers.u_slave.s_axi_rdata[8] and [9] that drive nothing once these registers read their new
# cones; each is removed by the ECO and no other cell moves.
except = ["_079922_", "_079923_", "_079924_", "_079925_", "_092433_", "_095271_", "_098123_",
          "_098124_", "_100072_", "_102724_", "_103582_"]
reason = "logic cells of the three changed cones that the patched cones leave without a load"

# Bounds from the patched cones before the layout run (runs/eco1.rst): the new cones' cells, the
# released cells they leave unloaded, no resizing or moving, and the nets whose pins change (75) or
# that lose all their pins (11), with as many again for neighbours that the router rips up.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 172
