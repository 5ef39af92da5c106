# Global placement step

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/floorplan.odb
read_constraints $::env(SDC)
source $::env(FLOW_DIR)/lib/schedule.tcl
read_schedule $clock_schedule
apply_ideal_schedule $place_clock_mean
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

# Place the cells, weighting the nets of the worst paths
global_placement -density $place_density -timing_driven

# Stitch the chains by location, then buffer every port
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell [lindex $kit_buffer 0]
global_connect

# Write the database and its reports
set stage global_place
set chains_stitched 1
source $::env(FLOW_DIR)/lib/report.tcl
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
