# Lionfish-DCC flow settings

# design
set clock_period_ps 1250
set macro_master fakeram7_64x256
set macro_lef $kit_dir/lef/fakeram7_64x256.lef
set macro_lib $kit_lib_dir/fakeram7_64x256.lib

# synthesis
set synth_parameters {}
set synth_abc_load 3.9

# floorplan
set die_width 248.67
set die_height 165.78
set core_margin 2.16
set core_utilization 0.52
set macro_halo_x 3.024
set macro_halo_y 2.16
# Leave one halo between the two SRAMs of a pair. Abutted, the M4 access to the
# first read data pin of the upper SRAM broke metal spacing to the lower one in
# each column, and the router could not clear it (run release-2).
set macro_stack_gap 2.16
set west_strip 10.8
set channel_width 24.0
set south_share 0.5
set macro_columns {
  rbuf0 u_rbuf.u_pair0_* MY
  rbuf1 u_rbuf.u_pair1_* R0
  wbuf u_wbuf.* MY
  vbuf u_vbuf.* R0
}
set signal_layers {M1 M7}
set supply_only_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# power grid, fed by bumps of each rail every 50 um in a checkerboard, each on a 16 um pad
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9

# scan
set scan_chains 16
set scan_exclude {*stage_first* *stage_last*}
set scan_domains {clk_ring clk_mem}

# placement
# A density of 0.50 (from 0.62) spreads the tracker and decision logic in the
# centre, where 10 um bins filled to 72-89% kept the detailed router from
# converging (run route-d28), into the empty south band and west strip.
set place_density 0.50
# Planned mean clk_mem insertion delay at SS, given to the ideal clock before
# the tree with the skew schedule's offsets on the scheduled groups
set place_clock_mean 320
set place_setup_margin 0
set place_repair_moves {unbuffer sizeup swap buffer vt_swap}
# Repair slew and capacitance with a margin, and split nets of more loads than
# the fanout limit, at placement and after the tree. A BUFx10 from placement
# drove the 143 read data gates of an SRAM pair with 310 ps of estimated slew;
# routed along the SRAM column, the net reached 460 ps against the 320 ps limit
# (291 pins, run release-2).
set repair_slew_margin 25
set repair_cap_margin 20
set repair_max_fanout 40

# routing
set route_bottom_layer M2
# Route the clock nets on M4 to M7, whose resistance is near that of M5, which
# the tree was built and timed with. Routed on M2 and up, the feeds to the
# regions grew slower than planned: insertion 346.0 to 386.7 ps and skew 33.4 to
# 66.6 ps at SS, which cost up to 21 ps of hold at FF (run release-2).
set route_clock_layers {M4 M7}
# Route the feeds of the regions and of the intake group, from the buffer beside
# the mux through the repeaters and the hub, at double spacing. At the default
# rule the two 100 um feed segments to the latest sink carried 20.5 and 22.8 fF
# against about 18 fF on the tree's estimate, at the estimated resistance, and
# took 21.4 ps more than estimated (run release-7). Wider feeds are not usable:
# double width is not in the width tables (run release-8), and at the next
# width of the tables the router left signal wires at minimum spacing beside
# them, which the wide-metal rule forbids (run release-10). The early groups'
# feeds keep the default rule, since they already come out earlier than
# planned (the channel commands at -116.6 ps against -100 at SS).
set route_feed_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set route_feed_spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set route_feed_default_rule {channel_commands srams}
# Stop the detailed router after 40 iterations. At density 0.50 it reached 164
# violations by iteration 24 and then wandered (run route-d28).
set route_end_iteration 40
# Swap cells to SLVT on the routed database until setup has this margin. At
# zero the swaps left -5.8 ps at SS, and sign-off read -6.8 ps (run release-2).
set eco_setup_margin 5
# Repair hold again on global-route parasitics, and on the routed database, by
# hold buffers alone, to these margins. The routed margin leaves room for the
# difference between this flow's extraction and sign-off's.
set route_hold_margin 5
set eco_hold_margin 4
# Buffer the routed loads still over their slew limit with this cell
set slew_buffer BUFx6f_ASAP7_75t_L
# Take a little capacity from M2 to M4 only, which moves wires up to M5 to M7
# at 0.5% more wire. A uniform 0.25, or 0.5 on M2 graded down, made the global
# router detour around the tracker and the mesh band for over 20 minutes.
set route_layer_adjustments {M2 0.15 M3 0.10 M4 0.05 M5 0.0 M6 0.0 M7 0.0}

# clock tree, in SLVT to keep the insertion delay under 350 ps at SS
set clock_schedule $::env(FLOW_DIR)/$::env(BLOCK)/skew_schedule.csv
set clock_wire_layer M5
set clock_mux_master AO21x2_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sink_cluster 24
set clock_cluster_diameter 40
set clock_branch_diameter 50
set clock_branch_reach 60
set clock_gate_master ICGx5_ASAP7_75t_SL
# Copy a clock gate for each cluster of at most 72 of its registers within
# 60 um (width plus height, the branch reach), so that every gate drives one
# level of leaves. On release-4's placement this took the insertion delay from
# 361.0 to 350.2 ps and the skew from 52.7 to 40.1 ps at SS on the estimate.
set clock_gate_registers 72
set clock_gate_diameter 60
# A gate drives its registers without a leaf only where they lie within 30 um
# (width plus height). An ICGx5 copy that drove 9 registers over 60 um gave
# 64.5 ps of clock-pin slew at TT against the 60 ps limit (run release-6).
set clock_gate_reach 30
# A BUFx12 leaf of 24 loads gave 60.008 ps of clock-pin slew at TT against
# the 60 ps limit (run release-4), so the leaves are BUFx16f
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
# Repair slew after the tree with a wider margin than at placement. Routed,
# two nets that the placement estimate held under 256 ps (a 25% margin) reached
# 336 ps against the 320 ps limit: a scan hop of 48 um on the QN of an SDFHx1
# and a BUFx5 with 30 loads 60 um away (run release-4).
set clock_repair_slew_margin 40
set clock_branch_buffer BUFx16f_ASAP7_75t_SL
set clock_branch_fanout 12
set clock_tile_size 96
set clock_tile_diameter 50
set clock_tap_diameter 60
set clock_feed_size 40
set clock_feed_diameter 120
set clock_repeater_spacing 120
set clock_pad_buffer BUFx2_ASAP7_75t_L
# Align the branches on time 6 ps above the planned mean. The channel command
# registers arrive no earlier than about 245 ps at SS, and must stay 80 ps or
# more before the mean, while the latest register stays under 350 ps.
set clock_insertion_target 326
set clock_tap_tolerance 10
set clock_tap_passes 8
set clock_pad_limit 8
set clock_root_step 20
# Repair hold 8 ps beyond zero after the tree. Routed parasitics and the
# routed clock took up to 21 ps of a 5 ps margin at FF (run release-2), most of
# it from clock feeds routed on M2 and M3, which now stay on M4 to M7 (see the
# routing settings). A 20 ps margin took 14,140 hold buffers, 13.4% of the cell
# area against the 10% limit (the run after release-2, at f8fcf2b); 5 ps took
# 8,021, 7.9%.
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
