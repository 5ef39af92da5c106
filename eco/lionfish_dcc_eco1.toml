# Lionfish-DCC sign-off configuration, release 1.3: ECO 1 (read retry) on release 1.2
include = ["signoff/lionfish_dcc.limits.toml", "signoff/lionfish_dcc.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco1/lionfish_dcc/synth.v"
odb = "build/eco1/lionfish_dcc/final.odb"
gds = "build/eco1/lionfish_dcc/final.gds"

# Release 1.2's final database, as make rebuilds it, is the start. The ECO adds
# cells and moves none, and its 55 registers and its lockup latches join leaves
# of the clock tree.
[frozen]
start = "build/lionfish_dcc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tracker.retried*", "mem_retry_valid*", "u_ring.u_status.retry_count*", "u_ring.status_data[45]$_DFF_P_", "u_ring.status_data[46]$_DFF_P_", "u_ring.status_data[47]$_DFF_P_", "u_ring.status_data[48]$_DFF_P_", "u_ring.status_data[49]$_DFF_P_", "u_ring.status_data[50]$_DFF_P_", "u_ring.status_data[51]$_DFF_P_", "u_ring.status_data[52]$_DFF_P_", "u_ring.u_node.mirror_retry_count*", "scan_lockup_eco1_*"]
reason = "the ECO's 55 registers (30 retry flags, the retry pulse, RETRY_COUNT, its 8 snapshot bits and its 8 mirror bits) are new sinks of ungated clk_mem and clk_ring leaves, and so is each lockup latch that takes clk_ring registers at the start of a chain into its clk_mem registers"

# Bounds from the patch's estimate. The ECO's logic maps to 417 cells and 2
# lockup latches (eco/eco1_synth.tcl), and its placed repair added 39 to 43
# buffers in trials on release 1.2's clock tree database; the hold ECO may add
# up to 80 more for the new scan hops and paths, so 560 in all.
[[goal]]
figure = "cells_added"
max = 560

# The patch removes no cell.
[[goal]]
figure = "cells_removed"
max = 0

# No cell of release 1.2 moves. Threshold swaps of the timing ECO change
# masters in place; release 1.2's own timing ECO swapped under 400 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 400

# The ECO routes the nets of about 480 new cells (about 1,000 nets, with the
# release nets that they read) and the signal nets of the cells beside them
# in their rows (about 4 cells and 12 nets a new cell, with overlap), and the
# hold ECO its own few hundred: 6,000 at most.
[[goal]]
figure = "nets_rerouted"
max = 6000
