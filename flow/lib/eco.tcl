# Timing ECO on the routed database

source $::env(FLOW_DIR)/lib/open.tcl
set mode [file rootname [file tail $::env(ECO_SDC)]]
read_db $::env(ECO_INPUT)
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

# Extract the routed wires and read them at both corners, then read the SDC.
# The port budgets count from the register nearest the mean clock arrival, which
# the SDC picks from the arrivals known when it is read. Read before the wires,
# it picked a register 20 ps from sign-off's at FF, and the repairs saw the
# mesh inputs' hold 21 ps better than sign-off (run release-4).
define_process_corner -ext_model_index 0 rcx
proc read_routed_parasitics {name} {
  global kit_dir kit_corners out_dir
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $kit_corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
  set ::clock_tree_built 1
  read_constraints $::env(ECO_SDC)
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

# Apply a list of threshold swaps in a session of its own, by odb alone. Done by
# the resizer with the global router following, the swaps took the wires off
# every net of each swapped cell (730 open nets in run release-2).
if {[info exists ::env(ECO_APPLY)]} {
  set swaps [open $::env(ECO_SWAPS)]
  set swapped 0
  while {[gets $swaps line] >= 0} {
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      utl::error FLW 803 "eco: $name is not a $old"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr swapped
  }
  close $swaps
  report_line "eco $mode: $swapped cells swapped to another threshold, no cell moved"

  # Write the database before extraction, which drops the router's patches
  write_db $::env(ECO_OUTPUT)
  read_routed_parasitics eco_$mode.after
  report_slack after
  close $report
  exit
}

read_routed_parasitics eco_$mode.before
report_slack before
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Nothing to mend: an empty list
if {$setup_wns >= $eco_setup_margin} {
  report_line "eco $mode: no setup violation, no change"
  close [open $::env(ECO_SWAPS) w]
  close $report
  exit
}

# Remember each cell's master and place, to check that the repair only swaps thresholds
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup by threshold swaps only. An LVT cell and its SLVT twin share one
# layout, so the routed wires stay valid. Sizing and hold buffers moved 6,219
# cells in run release-2, and the router then restarted from 1.3 million
# violations, so those repairs belong before routing.
# The resizer is only asked which cells to swap here. The global router must
# follow its swaps, or swapMaster stops in the router's callback.
# Keep the hold buffers as they are. The resizer took an HB4xp67 on the
# clock-gate enable path for a BUFx4 SLVT as its threshold twin (run release-6).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_cells} {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -repair_tns 100 -skip_last_gasp -setup_margin $eco_setup_margin
global_route -end_incremental

# Stop on any change other than a threshold swap in place, and list the swaps
set swaps [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    utl::error FLW 801 "eco: new cell $name"
  }
  set old [dict get $before $name]
  if {$old eq $now} continue
  if {[lrange $old 1 end] ne [lrange $now 1 end] ||
      [regsub {_ASAP7_75t_(L|SL)$} [lindex $old 0] ""] ne [regsub {_ASAP7_75t_(L|SL)$} [lindex $now 0] ""]} {
    utl::error FLW 802 "eco: $name changed from $old to $now, not by a threshold swap"
  }
  puts $swaps [list $name [lindex $old 0] [lindex $now 0]]
}
close $swaps
close $report
