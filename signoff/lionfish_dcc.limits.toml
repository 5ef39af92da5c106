# Lionfish-DCC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# about 48,000 placed instances; ceiling at twice the estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM counts 5 mW in IR analysis
[power.macro_mw]
fakeram7_64x256 = 5.0

# clocks by mode
[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.038]

# channel controller: read credits go straight to the controller's pin-clocked logic
[[timing.port]]
name = ["ch_rd_credit*"]
modes = ["func"]
output_ns = [0.0, 0.81]
against = "pin"

# In scan shift the channel controller's receiving registers are still clocked
# at the pin side, so the pin-timed outputs keep that reference
[[timing.port]]
name = ["ch_rd_credit*", "ch_cmd_rd_*", "ch_cmd_wr_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
against = "pin"

# channel controller inputs, launched by registers balanced with this block
[[timing.port]]
name = ["ch_rd_*", "ch_cmd_credit*"]
modes = ["func"]
input_ns = [0.0, 0.81]
against = "mean"

# channel controller commands run straight to the PHY, so insertion delay counts
[[timing.port]]
name = ["ch_cmd_*"]
modes = ["func"]
output_ns = [0.0, 0.81]
against = "pin"

# mesh stop
[[timing.port]]
name = ["msh_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
against = "mean"

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

# scan chains
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

# every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload: one line decoded and one tag-word update issued per cycle
[[goal]]
figure = "bench_line_rate"
min = 1.0

[[goal]]
figure = "bench_update_rate"
min = 1.0

# outline at RTL freeze: 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 41300
