# Release 1.4's layout judged against revision 0x03's RTL without gating, for the sign-off command's
# rtl check alone: the gated netlist must equal revision 0x03 register by register, each clock gate
# taken as an enable of its registers.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
name = "rumilly_pta_gated_0x03"
design = "$eco2/src/design.json"

# -D gated=... and -D eco2=... name working folders
[vars]
gated = "build/rumilly_pta_gated"
eco2 = "build/rumilly_pta_eco2"

[files]
synth = "$gated/synth.v"
def = "$gated/final.def"
gds = "$gated/final.gds"
