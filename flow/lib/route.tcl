# Routing step

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/cts.odb
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set report [open $out_dir/route.report.txt w]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}
proc report_timing_lines {stage} {
  foreach corner $::kit_corners {
    set scene [sta::find_scene $corner]
    report_line [format "%s %s setup WNS: %.1f ps, TNS: %.1f ps, hold WNS: %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Route on M2 and up, the clock on its own layers; M1 serves only for pin access
set top_layer [lindex $signal_layers 1]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give the clock feeds a rule of double spacing (setup.tcl): every net driven by
# a feed's buffer, delay buffers, repeaters and hub
create_ndr -name clock_feed -width $route_feed_width -spacing $route_feed_spacing
set feed_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^(?:clk_mem|clock)_(.+)_(?:buffer|delay_[0-9]+|repeater_[0-9]+|hub)$} \
    [$inst getName] -> feed]} continue
  if {$feed in $route_feed_default_rule || $feed in {root ring}} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      assign_ndr -ndr clock_feed -net [[$iterm getNet] getName]
      incr feed_nets
    }
  }
}
if {!$feed_nets} {
  utl::error FLW 504 "route: no clock feed net for the feed rule"
}
report_line "route: $feed_nets clock feed nets at spacings {$route_feed_spacing}"

# Route globally. Keep going through congestion so that the report and the
# picture show where it lies; the overflow check below stops the stage.
set start [clock seconds]
utl::redirectStringBegin
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
report_line "global route time: [expr {[clock seconds] - $start}] s"
set overflow ""
foreach line [split $log "\n"] {
  if {[regexp {^(M[0-9]+|Total)\s+[0-9]+\s+[0-9]+\s+[0-9.]+%} $line]} {
    report_line "global route usage: $line"
  }
  regexp {^Total\s.*/\s*([0-9]+)\s*$} $line -> overflow
}
if {$overflow eq ""} {
  utl::error FLW 501 "global route: no overflow figure in the router's congestion report"
}
report_line "global route overflow: $overflow"

# Write the die, the SRAMs with the layers that they block, and the usage of
# each gcell for the congestion picture
set congestion [open $out_dir/congestion.csv w]
puts $congestion "kind,direction,x0,y0,x1,y1,capacity,usage"
set die [$block getDieArea]
puts $congestion "die,,[$die xMin],[$die yMin],[$die xMax],[$die yMax],0,0"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    set box [$inst getBBox]
    puts $congestion "macro,$blocked,[$box xMin],[$box yMin],[$box xMax],[$box yMax],0,0"
  }
}
set grid [$block getGCellGrid]
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set direction [$layer getDirection]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x0 [lindex $grid_x $i]
    set x1 [lindex $grid_x [expr {$i + 1}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity > 0} {
        puts $congestion "$name,$direction,$x0,[lindex $grid_y $j],$x1,[lindex $grid_y [expr {$j + 1}]],$capacity,[$grid getUsage $layer $i $j]"
      }
    }
  }
}
close $congestion
exec $::env(PYTHON_EXE) [file dirname $::env(FLOW_DIR)]/scripts/congestion_picture.py \
  $out_dir/congestion.csv $out_dir/congestion.png >@ stdout 2>@ stderr

# Repair antennas. The kit's LEF has neither antenna rules nor a diode, so
# this only warns (GRT-0246); the check follows the detailed route.
repair_antennas

# Stop on any overflow, keeping the database for a look at the congestion
if {$overflow > 0} {
  write_db $out_dir/global_route.failed.odb
  utl::error FLW 502 "global route: overflow $overflow, see $out_dir/congestion.rpt"
}

# Time the design on global-route parasitics. The SDC is read once they are
# known, so that the port budgets count from the register that sign-off picks
# (see eco.tcl), and they are estimated again for its port loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -global_routing
report_timing_lines "global route"

# Repair hold on global-route parasitics, in the functional mode with both
# corners loaded, and route the new nets globally. After the tree, 8 ps of
# margin on the placement estimate came to -7.9 ps at FF on these parasitics
# (run release-3, stopped in detailed routing). New cells are legalized before
# any wire is drawn, and a hold ECO on the routed database then has little left.
if {$route_hold_margin ne ""} {
  source $::env(FLOW_DIR)/lib/hold_keep.tcl
  set cells_before [llength [$block getInsts]]
  global_route -start_incremental
  unset_dont_use $hold_cells
  keep_port_paths 1
  repair_timing -hold -hold_margin $route_hold_margin -skip_last_gasp
  keep_port_paths 0
  set_dont_use $hold_cells
  global_connect
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_line "global route hold repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
  report_timing_lines "global route after hold repair"
}
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {fanout capacitance slew} -format full_clock_expanded > $out_dir/global_route.paths.txt
write_db $out_dir/global_route.odb

# Route in detail on more threads, writing the markers every fifth iteration
# so that a route that does not converge can be judged before it ends, and
# stopping it after the settings' last iteration
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
detailed_route -output_drc $out_dir/route.drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $route_end_iteration
set violations [drt::detailed_route_num_drvs]
set_thread_count $::env(THREADS)
report_line "detailed route time: [expr {[clock seconds] - $start}] s"
report_line "detailed route violations: $violations"
check_antennas -report_file $out_dir/antenna.route.txt
report_line "detailed route antenna violations: [ant::antenna_violation_count]"

# Go on with any violations left after the last iteration, so that the later
# stages and sign-off still run. Sign-off's drc and routing checks fail on them.
if {$violations > 0} {
  utl::warn FLW 503 "detailed route: $violations violations left after iteration $route_end_iteration, see $out_dir/route.drc.rpt"
}
write_db $out_dir/route.odb
close $report
