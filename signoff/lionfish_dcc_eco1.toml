# Lionfish-DCC sign-off configuration, release 1.3: ECO 1 (read retry) on release 1.2
include = ["signoff/lionfish_dcc.limits.toml", "signoff/lionfish_dcc.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/lionfish_dcc/synth.v"
odb = "build/eco1/lionfish_dcc/final.odb"
gds = "build/eco1/lionfish_dcc/final.gds"

# Release 1.2's final database, as make rebuilds it, is the start. The ECO adds
# cells and moves none, and its 55 registers join leaves of the clock tree.
[frozen]
start = "build/lionfish_dcc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tracker.retried*", "mem_retry_valid*", "u_ring.u_status.retry_count*", "u_ring.status_data*4[5-9]*", "u_ring.status_data*5[0-2]*", "u_ring.u_node.mirror_retry_count*"]
reason = "the ECO's 55 registers (30 retry flags, the retry pulse, RETRY_COUNT, its 8 snapshot bits and its 8 mirror bits) are new sinks of ungated clk_mem and clk_ring leaves"
