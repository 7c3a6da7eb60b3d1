# Sign-off configuration of the flat block, revision 0x01 (release 1.0); the specification's limits
# are included unchanged.
include = ["signoff/rumilly_pta.limits.toml", "signoff/rumilly_pta.block.toml"]
design = "design.json"

# the layout under judgement; -D layout=... names an earlier checkpoint while working
[vars]
layout = "build/rumilly_pta/final"

[files]
synth = "build/rumilly_pta/synth.v"
def = "$layout.def"
gds = "$layout.gds"
