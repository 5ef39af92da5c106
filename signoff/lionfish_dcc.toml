# Lionfish-DCC sign-off configuration, release 1.2
include = ["signoff/lionfish_dcc.limits.toml", "signoff/lionfish_dcc.common.toml"]
design = "design.json"
# Time-outs four times the default: the timing audit of each mode at SS ran
# past 60 minutes at three times (run release-r3, beside the project's checks)
patience = 4

# The database under judgement: the final one, or an earlier stage's by
# -D stage=cts for the checks that need no routing
[vars]
stage = "final"

[files]
synth = "build/lionfish_dcc/synth.v"
odb = "build/lionfish_dcc/$stage.odb"
gds = "build/lionfish_dcc/final.gds"

