# Lionfish-DCC functional mode

set_units -time ps -capacitance fF

# clk_mem
create_clock -name clk_mem -period 1250 [get_ports clk_mem]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

# all clocks
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan clock select at functional, so that each root passes its own clock
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Take the SRAMs' setup and hold times 10% larger too. A check's late factor
# scales setup and its early factor scales hold, so both are above one.
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

source /opt/signoff/sdc.tcl
set mem_mean [at_mean_arrival clk_mem]
set ring_mean [at_mean_arrival clk_ring]

# channel controller inputs
set channel_inputs [get_ports {ch_rd_valid ch_rd_data[*] ch_rd_tag[*] ch_rd_id[*] ch_cmd_credit_rd ch_cmd_credit_wr}]
set_input_delay {*}$mem_mean -max 810 $channel_inputs
set_input_delay {*}$mem_mean -min 0 $channel_inputs

# channel controller outputs, timed against the clock pin. Before the tree the
# network latency is included, so that the ideal clock's planned insertion
# delay, which the flow sets, counts on these paths as the built tree will.
set channel_outputs [get_ports {ch_rd_credit ch_cmd_*} -filter "direction == output"]
set latency_included [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "" : "-network_latency_included"}]
set_output_delay -clock clk_mem -max 810 {*}$latency_included $channel_outputs
set_output_delay -clock clk_mem -min 0 {*}$latency_included $channel_outputs

# mesh stop
set mesh_inputs [get_ports msh_* -filter "direction == input"]
set mesh_outputs [get_ports msh_* -filter "direction == output"]
set_input_delay {*}$mem_mean -max 560 $mesh_inputs
set_input_delay {*}$mem_mean -min 0 $mesh_inputs
set_output_delay {*}$mem_mean -max 560 $mesh_outputs
set_output_delay {*}$mem_mean -min 0 $mesh_outputs

# register ring
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_mean -max 5000 $ring_inputs
set_input_delay {*}$ring_mean -min 0 $ring_inputs
set_output_delay {*}$ring_mean -max 5000 $ring_outputs
set_output_delay {*}$ring_mean -min 0 $ring_outputs

# scan ports, shifting at this clock
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$mem_mean -max 625 $scan_inputs
set_input_delay {*}$mem_mean -min 0 $scan_inputs
set_output_delay {*}$mem_mean -max 625 $scan_outputs
set_output_delay {*}$mem_mean -min 0 $scan_outputs

# Bound scan_en to four cycles and keep its hold checks. It is constant in
# functional operation and is left free only so that the shift paths between
# flops get hold repair at this clock. Its fanout tree needs more than a cycle.
set_max_delay -ignore_clock_latency 5000 -from [get_ports scan_en]

# resets

# Time rst_mem_n to clk_mem, so that the edges after its release count exactly.
# rst_ring_n gets no input delay, because it is asynchronous to both clocks.
set_input_delay -clock clk_mem 0 [get_ports rst_mem_n]

# Bound the raw resets to one clk_mem cycle and drop their hold checks. Their
# only loads are the clear and set pins of the reset synchronizers, which
# resolve the release, and the copies that assert at once reach only the
# asynchronous clears of the port registers, so no logic samples an assertion.
# Toward clk_ring, rst_mem_n is asynchronous too and has only this bound.
set_max_delay -ignore_clock_latency 1250 -from [get_ports {rst_mem_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_mem_n rst_ring_n}]

# Bound the ring crossings to one clk_mem cycle and drop their hold checks. Each
# crosses by a toggle handshake whose held data is sampled only after the toggle
# has passed a two-flop synchronizer, so no value is captured while it changes.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_mem]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk_mem] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_ring]
