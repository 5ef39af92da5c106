# Timing ECO on the routed database

source $::env(FLOW_DIR)/lib/open.tcl
set mode [file rootname [file tail $::env(ECO_SDC)]]
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
set block [ord::get_db_block]

set report [open $out_dir/eco.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

# Extract the routed wires and read them at both corners
define_process_corner -ext_model_index 0 rcx
proc read_routed_parasitics {name} {
  global kit_dir kit_corners out_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $kit_corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}

proc report_slack {label} {
  foreach corner $::kit_corners {
    set scene [sta::find_scene $corner]
    report_line [format "eco %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

read_routed_parasitics eco_$mode.before
report_slack before
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Nothing to mend: pass the database on unchanged
if {$setup_wns >= 0 && $hold_wns >= $hold_margin} {
  report_line "eco $mode: no violation, no change"
  write_db $::env(ECO_OUTPUT)
  close $report
  exit
}

# Remember each cell's master and place, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup by sizing and threshold swaps first, then hold with the delay
# cells, on the extracted parasitics
global_route -start_incremental
if {$setup_wns < 0} {
  repair_timing -setup -sequence {sizeup swap vt_swap buffer} -repair_tns 100 -skip_last_gasp
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
set_dont_use $hold_cells
global_connect
detailed_placement
check_placement -verbose

# Take the wires off every net with a new, resized or moved cell on it, so that
# the incremental routers lay them again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_line "eco $mode: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental

# Route the touched nets again on more threads
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
detailed_route -output_drc $out_dir/eco_$mode.drc.rpt -verbose 1 -droute_end_iter 20
set violations [drt::detailed_route_num_drvs]
set_thread_count $::env(THREADS)
report_line "eco $mode: detailed route [expr {[clock seconds] - $start}] s, $violations violations"

read_routed_parasitics eco_$mode.after
report_slack after
write_db $::env(ECO_OUTPUT)
close $report
