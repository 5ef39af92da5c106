# Lionfish-DCC scan shift mode

set_units -time ps -capacitance fF

# scan_clk, which reaches both domain roots through their clock muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold both clock muxes on the scan clock
set_case_analysis 1 [get_ports scan_mode]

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
set scan_mean [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_mean -max 5000 [get_ports scan_in[*]]
set_input_delay {*}$scan_mean -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_mean -max 5000 [get_ports scan_out[*]]
set_output_delay {*}$scan_mean -min 0 [get_ports scan_out[*]]

# scan enable
set_input_delay {*}$scan_mean -max 5000 [get_ports scan_en]
set_input_delay {*}$scan_mean -min 0 [get_ports scan_en]

# functional ports, driven and strobed by the tester at the scan clock
set functional_inputs [get_ports {rst_* ch_rd_valid ch_rd_data[*] ch_rd_tag[*] ch_rd_id[*] ch_cmd_credit_* msh_* ring_in_*} \
  -filter "direction == input"]
set functional_outputs [get_ports {msh_* ring_out_*} -filter "direction == output"]
set_input_delay {*}$scan_mean -max 5000 $functional_inputs
set_input_delay {*}$scan_mean -min 0 $functional_inputs
set_output_delay {*}$scan_mean -max 5000 $functional_outputs
set_output_delay {*}$scan_mean -min 0 $functional_outputs

# Time the channel controller outputs against the clock pin, as in functional
# mode, because the controller's receiving registers stay clocked at the pin
# side during scan shift. Before the tree the network latency is included.
set channel_outputs [get_ports {ch_rd_credit ch_cmd_*} -filter "direction == output"]
set latency_included [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "" : "-network_latency_included"}]
set_output_delay -clock scan_clk -max 5000 {*}$latency_included $channel_outputs
set_output_delay -clock scan_clk -min 0 {*}$latency_included $channel_outputs
