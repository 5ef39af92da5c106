# Lionfish-DCC floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Compare the fixed outline with the core that the starting utilization needs
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %.0f um2 of core at %.0f%%" \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / $core_utilization}] [expr {100 * $core_utilization}]]
puts [format "floorplan: outline %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# Find the eight SRAMs by master and instance path
set macros [lsearch -all -inline -exact -index 1 \
  [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] $macro_master]
set macro_master_db [[lindex $macros 0 0] getMaster]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]

# Set the column positions from the west strip, the two logic channels and the
# east halo. The tracker takes what is left in the centre.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set column_x [list \
  [expr {$core_left + $west_strip}] \
  [expr {$core_left + $west_strip + $macro_width + $channel_width}] \
  [expr {$core_right - $macro_halo_x - 2 * $macro_width - $channel_width}] \
  [expr {$core_right - $macro_halo_x - $macro_width}]]
set centre_width [expr {[lindex $column_x 2] - [lindex $column_x 1] - $macro_width}]
puts [format "floorplan: centre %.2f um between the rbuf and wbuf columns" $centre_width]

# Stack each pair, on the M4 pin pitch and the row pitch, between the bands,
# with a gap between the two SRAMs of a pair
set grid_y 2.16
set grid_x 0.432
set column_y [expr {$core_margin + ($core_height - 2 * $macro_height - $macro_stack_gap) * $south_share}]
set column_y [expr {round($column_y / $grid_y) * $grid_y}]
foreach {column pattern orientation} $macro_columns x $column_x {
  set members [lsort [lmap entry $macros {
    set name [[lindex $entry 0] getName]
    if {![string match $pattern $name]} continue
    set name
  }]]
  if {[llength $members] != 2} {
    utl::error FLW 201 "column $column: $pattern matches [llength $members] SRAMs, not 2"
  }
  set x [expr {round($x / $grid_x) * $grid_x}]
  foreach name $members level {0 1} {
    set y [expr {$column_y + $level * ($macro_height + $macro_stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $column $name at $x $y $orientation"
  }
  set column_left($column) $x
}

# Block the halo around each SRAM, so that no cell is placed there even before legalization
foreach entry $macros {
  set box [[lindex $entry 0] getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
}

# Keep pin groups on their edges, each beside the logic it meets
set centre_left [expr {$column_left(rbuf1) + $macro_width}]
set centre_right $column_left(wbuf)
set centre_middle [expr {($centre_left + $centre_right) / 2}]
proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}
set_io_pin_constraint -region bottom:[span $core_left $core_right] \
  -pin_names [pin_names {ch_rd_valid ch_rd_data* ch_rd_tag* ch_rd_id*}]
set_io_pin_constraint -region bottom:[span $centre_left $centre_right] \
  -pin_names [pin_names {ch_rd_credit ch_cmd_rd_* ch_cmd_wr_valid ch_cmd_wr_line ch_cmd_wr_set* ch_cmd_wr_tag* ch_cmd_credit_rd ch_cmd_credit_wr}]
set_io_pin_constraint -region bottom:[span $centre_middle $core_right] \
  -pin_names [pin_names {ch_cmd_wr_data*}]
set_io_pin_constraint -region top:[span $core_left $centre_middle] \
  -pin_names [pin_names {msh_rsp_*}]
set_io_pin_constraint -region top:[span $centre_left $centre_right] \
  -pin_names [pin_names {msh_req_* msh_snp_*}]
set_io_pin_constraint -region top:[span $centre_left $core_right] \
  -pin_names [pin_names {msh_wb_*}]
set_io_pin_constraint -region top:[span $centre_middle $core_right] \
  -pin_names [pin_names {msh_vic_*}]
set_io_pin_constraint -region left:[span $core_margin [expr {$core_margin + $core_height}]] \
  -pin_names [pin_names {clk_* scan_* rst_* ring_*}]
