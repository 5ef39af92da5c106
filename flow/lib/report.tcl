# Stage reports and checks

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $out_dir/$stage.report.txt w]
proc report_line {text} {
  upvar report report
  puts $text
  puts $report $text
}

# Count cells without taps, fill and decap
set cells 0
set cell_area 0.0
set slvt_cells 0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set physical 0
  foreach pattern $kit_fill_masters {
    if {[string match $pattern [$master getName]]} {
      set physical 1
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$physical} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_line "$stage cells: $cells"
report_line [format "$stage cell area: %.1f um2" $cell_area]
report_line [format "$stage SLVT share: %.2f %%" [expr {100.0 * $slvt_cells / $cells}]]
report_line [format "$stage macro area: %.1f um2" $macro_area]
report_line [format "$stage core: %.3f x %.3f um" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
report_line [format "$stage utilization, cells and macros: %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_line [format "$stage utilization, with taps: %.2f %%" \
  [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]

# Check that every endpoint is constrained
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [split [string trim [utl::redirectStringEnd]] "\n"]
set listing [open $out_dir/$stage.check_setup.txt w]
puts $listing [join $findings "\n"]
close $listing

# Allow open scan inputs only until the chains are stitched
set waiting [llength [lsearch -all -glob $findings {  */SI}]]
if {!$chains_stitched} {
  set findings [lsearch -all -inline -not -glob $findings {  */SI}]
  set findings [lsearch -all -inline -not -regexp $findings {unconstrained endpoints\.$}]
  report_line "$stage scan inputs waiting for their chains: $waiting"
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  utl::error FLW 301 "$stage: the constraints leave paths unchecked"
}

# Check the macros
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 302 "$stage: $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 303 "$stage: $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 304 "$stage: $name overlaps [$other getName]"
    }
  }
}
report_line "$stage macros: fixed, inside the core, apart"

# Check that every supply pin is on its net, and each net's grid is whole
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 305 "$stage: $unconnected supply pins are not on a supply net"
}
# Leave cells out of the grid check until they stand on rows
set grid_args {}
if {$stage ne "place"} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_args
}
report_line "$stage supplies: every pin connected, grids whole"

# Report timing once cells are placed
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
  report_line [format "$stage setup WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_line [format "$stage setup TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_line [format "$stage hold WNS: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack \
    -fields {fanout capacitance slew} -format full_clock_expanded > $out_dir/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$stage.electrical.txt

  # Tally the worst setup paths by the unit or top-level register where they
  # start and end
  proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
      return $unit
    }
    if {[string first / $name] < 0} {
      return port
    }
    regsub {(\[[0-9]+\])*\$.*$} [file dirname $name] "" register
    return top.$register
  }
  set tally {}
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -sort_by_slack] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $tally $key]} {
      dict set tally $key [list 0 $slack]
    }
    lassign [dict get $tally $key] count worst
    dict set tally $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  set units [open $out_dir/$stage.units.txt w]
  puts $units [format "%-56s %6s %9s" "start -> end" paths "worst ps"]
  foreach {key value} [lsort -stride 2 -real -index {1 1} $tally] {
    puts $units [format "%-56s %6d %9.1f" $key {*}$value]
  }
  close $units
}
close $report
