# Hold misses that the hold ECO's repair leaves, mended by a delay cell ahead
# of each missing endpoint, on the hold ECO's routed database.
#
# repair_timing -hold drops some endpoints without a change and reports them
# met: in runs trial-r2 and release-r2 the scan shift session listed
# u_ring.u_node.header_address[0]/D, from ring_in_data[0], at -4.6 and -3.7 ps
# at FF, inserted no cell on its path, and ended at +4.1 ps over the others.
#
# Sessions:
# - ECO_EXTRACT=file: extract the routed wires to that SPEF file.
# - ECO_PLAN=file with ECO_SDC: list the endpoints under the hold margin at
#   either corner in that mode, appending "pin slack" lines to the file.
# - ECO_APPLY=file: insert a delay cell ahead of each listed pin, legalize it
#   with every other cell locked, report each endpoint's setup slack in
#   functional mode on the estimate, and route the touched nets again.

source $::env(FLOW_DIR)/lib/open.tcl

# The delay cell, and the hold margin of the hold ECO (setup.tcl)
set hold_fix_cell HB4xp67_ASAP7_75t_L

set report [open $out_dir/hold_fix.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $kit_dir/setRC.tcl

if {[info exists ::env(ECO_EXTRACT)]} {
  define_process_corner -ext_model_index 0 rcx
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT)
  exit
}

set_dont_use $kit_dont_use
foreach corner $kit_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set mode [file rootname [file tail $::env(ECO_SDC)]]

# The endpoints under the margin at either corner, by their database names
# (brackets escaped), with their slack in ps
proc hold_misses {margin} {
  set misses {}
  foreach corner $::kit_corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
      set iterm [sta::sta_to_db_pin [$path_end pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 920 "hold fix: [get_full_name [$path_end pin]] is not a cell pin"
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
        dict set misses $name $slack
      }
    }
  }
  return $misses
}

if {[info exists ::env(ECO_PLAN)]} {
  set misses [hold_misses $eco_hold_margin]
  set out [open $::env(ECO_PLAN) a]
  dict for {name slack} $misses {
    puts $out "$name $slack"
    report_line [format "hold fix %s: %s at %.1f ps" $mode $name $slack]
  }
  close $out
  report_line "hold fix $mode: [dict size $misses] endpoints under $eco_hold_margin ps"
  exit
}

# Apply: one delay cell ahead of each listed pin
set listed {}
set f [open $::env(ECO_APPLY)]
foreach line [split [string trim [read $f]] "\n"] {
  if {$line eq ""} continue
  lassign $line name slack
  dict set listed $name $slack
}
close $f
if {![dict size $listed]} {
  report_line "hold fix: no endpoint listed, no change"
  write_db $::env(ECO_OUTPUT)
  close $report
  exit
}

global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set added {}
set count 0
dict for {name slack} $listed {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 925 "hold fix: no pin $name"
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  set cells [llength [$block getInsts]]
  # With one load pin insert_buffer takes the pin alone (RSZ-0069)
  insert_buffer -buffer_cell $hold_fix_cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_fix_[incr count]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && $inst ni $added} {
      lappend new $inst
    }
  }
  if {[llength $new] != 1 || [llength [$block getInsts]] != $cells + 1} {
    utl::error FLW 921 "hold fix: [llength $new] cells inserted ahead of $name"
  }
  lappend added {*}$new
  report_line "hold fix: [[lindex $new 0] getName] ($hold_fix_cell) ahead of $name"
}

# Legalize the new cells alone, every other cell locked, with two sites free
# beside each (see hold_eco.tcl on DRT-1231)
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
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
  if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 922 "hold fix: legalization moved $name"
  }
}

# Each endpoint's setup slack in this session's mode (the functional one), on
# the routed wires and the new cells' estimate
sta::worst_slack_cmd max
dict for {name slack} $listed {
  set pin [sta::find_pin $name]
  set setup [get_property $pin slack_max]
  report_line [format "hold fix %s: %s was %.1f ps of hold, setup slack now %.1f ps" $mode $name $slack $setup]
  if {$setup < $eco_setup_margin} {
    utl::error FLW 923 "hold fix: the delay cell leaves $name at $setup ps of setup"
  }
}

# Take the wires off every net of a new cell and of the signal nets of the
# cells in its row within 0.5 um of it, then route them again
set nets {}
set reach [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach cell $added {
  set box [$cell getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set other [$inst getBBox]
    if {[$other yMin] != [$box yMin]} continue
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    if {$inst ne $cell} {
      incr neighbours
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
report_line "hold fix: [llength $added] delay cells, [dict size $nets] nets of them and $neighbours cells beside them routed again"

# Take the non-default rules off before the detailed route, as the hold ECO
# does (run release-10)
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
detailed_route -output_drc $out_dir/hold_fix.drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
set violations [drt::detailed_route_num_drvs]
report_line "hold fix: detailed route $violations violations, [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
  utl::error FLW 924 "hold fix: $violations routing violations left, see $out_dir/hold_fix.drc.rpt"
}
# Stop on a net of two pins or more left without a wire (see clock_slew.tcl)
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 926 "hold fix: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
write_db $::env(ECO_OUTPUT)
close $report
