# Placement step

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/global_place.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/lib/schedule.tcl
read_schedule $clock_schedule
apply_ideal_schedule $place_clock_mean
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
estimate_parasitics -placement
set_max_fanout $repair_max_fanout [current_design]
proc repair_electrical {} {
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
}

# Repair slew, capacitance and fanout, then setup, then the slew that the
# setup moves broke
repair_electrical
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 \
  -sequence $place_repair_moves -skip_last_gasp
repair_electrical
global_connect

# Legalize, then repair the slew that legalization moved and legalize again
detailed_placement
estimate_parasitics -placement
repair_electrical
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Write the database and its reports
set stage place
set chains_stitched 1
source $::env(FLOW_DIR)/lib/report.tcl
write_db $out_dir/place.odb
write_def $out_dir/place.def
