# Lionfish-DCC sign-off configuration, release 1.2
include = ["signoff/lionfish_dcc.limits.toml", "signoff/lionfish_dcc.common.toml"]
design = "design.json"

# The database under judgement: the final one, or an earlier stage's by
# -D stage=cts for the checks that need no routing
[vars]
stage = "final"

[files]
synth = "build/lionfish_dcc/synth.v"
odb = "build/lionfish_dcc/$stage.odb"
gds = "build/lionfish_dcc/final.gds"

