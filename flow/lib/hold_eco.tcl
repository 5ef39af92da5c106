# Hold ECO on the routed database, one mode a run, in two sessions.
#
# With ECO_EXTRACT set, a session only extracts the routed wires and writes them
# to that SPEF file. Extraction drops the router's patches from the database in
# memory (10,094 corner-spacing markers in run release-2), so the repair runs in
# a second session, which reads the database and that SPEF file.
#
# The repair inserts hold buffers only. Every other cell is locked while the new
# ones are legalized, so that none moves, and only the nets of the new cells and
# of their row neighbours are routed again. A hold repair by sizing and buffering
# before, which legalized freely, moved 6,219 cells, and the router then started
# again from 1.3 million markers (run release-2).

source $::env(FLOW_DIR)/lib/open.tcl

set report [open $out_dir/hold.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}
proc report_slack {label} {
  foreach corner $::kit_corners {
    set scene [sta::find_scene $corner]
    report_line [format "hold eco %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
# Detailed route of an ECO's nets, on DRT-1231 naming the pin in the report and
# in hold_MODE.blocked and stopping with code 3, and on DRT-0206 stopping with
# code 4, so that the Makefile can start a retry session. Any other stop copies
# the input database on unchanged.
proc route_eco {mode added resized} {
  global out_dir route_end_iteration

  # Take the clock feeds' rule off. The detailed route of an ECO left nets of a
  # non-default rule open without an error (run release-10); the feeds' wires
  # are of default width, so the default rule holds them.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  set_thread_count $::env(ROUTE_THREADS)
  set start [clock seconds]
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/hold_$mode.drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins]} {
      # Name every pin that the log names: a retry that took only the first
      # met the second on its own route (run release-r5)
      set blocked [open $out_dir/hold_$mode.blocked a]
      foreach {match pin_name} $pins {
        report_line "hold eco $mode: the detailed route stopped after [expr {[clock seconds] - $start}] s;\
 $pin_name has no access point (DRT-1231)"
        puts $blocked $pin_name
      }
      close $blocked
      close $::report
      exit 3
    }
    if {[string match {*DRT-0206*} "$log $message"]} {
      report_line "hold eco $mode: the detailed route stopped after [expr {[clock seconds] - $start}] s;\
 a net was left open (DRT-0206)"
      close $::report
      exit 4
    }
    report_line "hold eco $mode: the detailed route stopped after [expr {[clock seconds] - $start}] s ($message);\
 the routed database goes on without the $added new and $resized resized cells"
    utl::warn FLW 816 "hold eco: the detailed route stopped; $::env(ECO_INPUT) goes on unchanged"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    close $::report
    exit
  }
  set violations [drt::detailed_route_num_drvs]
  set_thread_count $::env(THREADS)
  report_line "hold eco $mode: detailed route $violations violations, [expr {[clock seconds] - $start}] s"
  if {$violations > 0} {
    utl::warn FLW 815 "hold eco: $violations routing violations left, see $out_dir/hold_$mode.drc.rpt"
  }
  write_db $::env(ECO_OUTPUT)
  close $::report
  exit
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set f [open $path]
  set names [split [string trim [read $f]] "\n"]
  close $f
  return [lsort -unique $names]
}

# A retry: the database saved ahead of the detailed route, with the wires
# taken off every net of each cell whose pin had no access point, as the
# router's own advice on DRT-1231 goes, and off each net that an earlier
# session left open (the nets keep their guides)
if {[info exists ::env(ECO_RETRY)]} {
  set mode [file rootname [file tail $::env(ECO_SDC)]]
  read_db $out_dir/hold_$mode.pre_route.odb
  set block [ord::get_db_block]
  set nets {}
  set pins [read_names $out_dir/hold_$mode.blocked]
  foreach pin_name $pins {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 818 "hold eco retry: no cell for $pin_name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set open_nets [read_names $out_dir/hold_$mode.open]
  foreach net_name $open_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 819 "hold eco retry: no net $net_name"
    }
    dict set nets $net_name $net
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line "hold eco $mode: retry $::env(ECO_RETRY), wires taken off [dict size $nets] more nets\
 of the cells of {[join $pins {, }]} and the open nets {[join $open_nets {, }]}"
  route_eco $mode - -
}

# A repair: the routed database with the wires taken off each net that its
# extraction found open, routed again. The detailed route of an ECO has left
# clock feed nets of the wide rule open without an error (run release-10).
if {[info exists ::env(ECO_REPAIR)]} {
  set mode [file rootname [file tail $::env(ECO_SDC)]]
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set open_nets [read_names $out_dir/hold_$mode.open]
  foreach net_name $open_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 820 "hold eco repair: no net $net_name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line "hold eco $mode: repair $::env(ECO_REPAIR), wires taken off the open nets {[join $open_nets {, }]}"
  route_eco $mode - -
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

if {[info exists ::env(ECO_EXTRACT)]} {
  source $kit_dir/setRC.tcl
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT)
  exit
}

# Read the wires before the SDC, as sign-off does, so that the port budgets
# count from the register that sign-off picks (see eco.tcl)
set mode [file rootname [file tail $::env(ECO_SDC)]]
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
foreach corner $kit_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)

report_slack before

# List the load pins over their slew limit at either corner, by net
proc slew_misses {} {
  set misses {}
  foreach corner $::kit_corners {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -scene $corner
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [sta::pin_direction $pin] ne "input"} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $misses $net] || $name ni [dict get $misses $net]} {
        dict lappend misses $net $name
      }
    }
  }
  return $misses
}
set slew_misses [slew_misses]
report_line "hold eco $mode: [dict size $slew_misses] nets with load pins over their slew limit"

# Nothing to mend: the database goes on unchanged
set setup_short [expr {$mode eq "func" && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_setup_margin}]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $eco_hold_margin && ![dict size $slew_misses] && !$setup_short} {
  report_line "hold eco $mode: no hold miss, no change"
  write_db $::env(ECO_OUTPUT)
  close $report
  exit
}

# Remember each cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Insert hold buffers, with the global router following the new nets. The
# nets from port registers to functional outputs stay out of the repair, as
# after the tree (clock.tcl).
source $::env(FLOW_DIR)/lib/hold_keep.tcl
global_route -start_incremental

# Buffer the loads over their slew limit beside their driver, so that a strong
# buffer drives the long wire. A scan hop of 48 um on the QN of an SDFHx1 and a
# BUFx5 with 30 loads 60 um away reached 336 ps against 320 (run release-4).
set slew_buffers 0
dict for {net loads} $slew_misses {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] 0]
  if {$driver eq ""} {
    utl::warn FLW 817 "hold eco: $net has no driving pin, its slew is left to sign-off"
    continue
  }
  # Take a scan hop alone off a functional net, because its long wire is the
  # cause and the other loads keep their timing
  set scan_loads [lsearch -all -inline -glob $loads */SI]
  if {[llength $scan_loads]} {
    set loads $scan_loads
  }
  set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell $slew_buffer -net $net -load_pins [get_pins $loads] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name slew_buffer_[incr slew_buffers]
}
report_line "hold eco $mode: $slew_buffers slew buffers"

# Size up the cells of the paths that the threshold swaps left short of setup
# at SS. Every cell on the worst paths of run release-5 was SLVT already, and
# the swaps stopped at -17.6 ps.
if {$setup_short} {
  repair_timing -setup -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -repair_tns 100 -setup_margin $eco_setup_margin
}

unset_dont_use $hold_cells
keep_port_paths 1
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -skip_pin_swap \
  -skip_gate_cloning -skip_size_down
keep_port_paths 0
set_dont_use $hold_cells

# Stop on any change to a cell that was there other than a larger size in
# place, and list the new and the resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {[[$inst getMaster] getName] ni $hold_cells && ![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 811 "hold eco: new cell $name is a [[$inst getMaster] getName]"
    }
    lappend added $inst
    continue
  }
  set old [dict get $before $name]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$old eq $now} continue
  if {[lrange $old 1 end] eq [lrange $now 1 end] && $setup_short} {
    lappend resized $inst
    continue
  }
  utl::error FLW 812 "hold eco: $name changed from $old to $now"
}
report_line "hold eco $mode: [llength $resized] cells sized up"
if {[dict size $before] + [llength $added] != [llength [$block getInsts]]} {
  utl::error FLW 813 "hold eco: cells were removed"
}

# Legalize the new and resized cells alone, every other cell locked where it stands
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst [concat $added $resized] {
  $inst setPlacementStatus PLACED
}
# Keep two sites free beside each new cell. An abutting hold buffer left the
# scan enable pin of a register with no access point (DRT-1231), and the router
# stopped.
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 2 -right 2
global_connect
detailed_placement
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && $inst ni $resized &&
      [lrange [dict get $before $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 814 "hold eco: legalization moved $name"
  }
}

# Take the wires off every net of a new cell, and of the cells in its row
# within 0.5 um of it, whose pin access the new cell may change, then route
# them again
set nets {}
set reach [expr {round(0.5 * [$block getDefUnits])}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
set neighbours {}
foreach inst [concat $added $resized] {
  set box [$inst getBBox]
  foreach near [dict get $rows [$box yMin]] {
    set other [$near getBBox]
    if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach} {
      dict set neighbours [$near getName] $near
    }
  }
}
foreach inst [dict values $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
report_line [format "hold eco %s: %d cells added, %d resized, %d nets of them and %d cells beside them routed again" \
  $mode [llength $added] [llength $resized] [dict size $nets] [expr {[dict size $neighbours] - [llength $added] - [llength $resized]}]]

# Route them in detail. The router can stop when a pin that the ECO did not
# touch is left without an access point (DRT-1231): on release-2's database
# after 655 buffers, on release-5's after 336 and on release-6's after 93. A
# second detailed route in the same session, with that cell's nets taken off,
# stayed at 636 violations for 38 iterations (run release-6). So the database
# is saved here, ahead of the detailed route, and on DRT-1231 the session names
# the pin and stops with code 3; the next session (ECO_RETRY) reads the saved
# database, takes the wires off every net of each named cell too, and routes
# again (see route_eco below). A session can also stop on DRT-0206, a net left
# open at the end: in run release-10 a clock feed net, whose pin stack the
# router had cut from the rest of its wires. Its retry takes that net's wires
# off too.
write_db $out_dir/hold_$mode.pre_route.odb
route_eco $mode [llength $added] [llength $resized]
