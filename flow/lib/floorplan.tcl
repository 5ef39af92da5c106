# Floorplan step

source $::env(FLOW_DIR)/lib/open.tcl
read_verilog $out_dir/synth.v
link_design $::env(BLOCK)
read_constraints $::env(SDC)

# Make every flop but the listed ones a scan flop
source $::env(FLOW_DIR)/lib/scan_replace.tcl

# Draw the outline, place the SRAMs and constrain the pins
source $::env(FLOW_DIR)/$::env(BLOCK)/floorplan.tcl

# Give every constant input its own tie cell
foreach tie [list $kit_tie_low $kit_tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}

# Insert taps, leaving the halo around each SRAM free of rows
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Build the power grid
source $::env(FLOW_DIR)/$::env(BLOCK)/pdn.tcl

# Place the pins next to their logic, found by a first placement without them
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ne "CORE_WELLTAP"} {
    $inst setPlacementStatus NONE
  }
}

# Write the database and its reports
set stage floorplan
set chains_stitched 0
source $::env(FLOW_DIR)/lib/report.tcl
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
