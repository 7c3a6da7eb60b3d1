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
