# Clock-pin slew ECO on the routed database, in two sessions, ahead of the hold
# ECO so that the hold repair times the clock nets as they will stand.
#
# With ECO_EXTRACT set, a session only extracts the routed wires and writes
# them to that SPEF file, since extraction drops the router's patches from the
# database in memory (see hold_eco.tcl). The repair session reads the database
# and that SPEF file. With ECO_CHECK set, a session extracts the repaired
# database to that SPEF file and reports the slews again, without a change.
#
# A clock net whose sinks see more than the limit below gets a copy of its
# driver, with the same inputs, for the group of its loads that lies far from
# the driver. Both halves then drive shorter wires in parallel, so no sink gets
# a cell more of insertion delay. Every other cell is locked while the copy is
# legalized, and only the nets of the copy and of its row neighbours are
# routed again.
#
# In the detailed route of run trial-r2 one leaf net of the tracker, a BUFx16f
# driving 18 registers over 22 x 22 um, was routed on M2 and M3 and gave 83.3
# ps of clock-pin slew at SS and 80.7 ps at TT, against the specification's
# 60 ps at TT. Its placement estimate had been within the limit.

source $::env(FLOW_DIR)/lib/open.tcl

# Slew limit at the pins, taken at SS, where slews are larger than at TT (83.3
# against 80.7 ps on the net above); the specification's 60 ps is at TT.
# These settings live here and not in setup.tcl, whose content the route
# stage's stamp reads.
set clock_slew_limit_ps 58.0
# Iterations of the k-means split of a net's loads into the driver's group and
# the copy's group
set clock_slew_split_rounds 20

set report [open $out_dir/clock_slew.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# An extraction session, and a check session, which extracts the repaired
# database and reports its worst register clock-pin slew. The check first
# stops on a net of two pins or more without a wire: extraction leaves such a
# net out of the SPEF file, so check_opens.py does not see it.
source $kit_dir/setRC.tcl
if {[info exists ::env(ECO_CHECK)]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    report_line "clock slew after: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
    utl::error FLW 905 "clock slew: [llength $unrouted] nets without a wire"
  }
}
foreach key {ECO_EXTRACT ECO_CHECK} {
  if {[info exists ::env($key)]} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $::env($key)
    set ::env(ECO_SPEF) $::env($key)
    break
  }
}
if {[info exists ::env(ECO_EXTRACT)]} {
  exit
}

set_dont_use $kit_dont_use
foreach corner $kit_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
sta::worst_slack_cmd max

# The worst slew at an input pin of a clock net, over both edges and corners,
# in the Liberty's unit (ps)
proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A clock pin of a register, latch or SRAM, as the limit counts them: the
# inputs of the tree's own buffers are left out (the SRAM hub's net reached
# 108 ps at its buffers' inputs in run trial-r2, and the pins after them
# stayed within the limit)
proc register_clock_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin is_register_clock]
}

# Find the clock nets with a register clock pin over the limit
set over {}
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![register_clock_pin $iterm]} continue
    set slew [pin_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_slew_limit_ps} {
      dict set over [$net getName] $net
    }
  }
}
report_line [format "clock slew%s: worst register clock-pin slew %.1f ps, %d nets over %.1f ps" \
  [expr {[info exists ::env(ECO_CHECK)] ? " after" : ""}] $worst [dict size $over] $clock_slew_limit_ps]
if {[info exists ::env(ECO_CHECK)]} {
  dict for {name net} $over {
    report_line "clock slew after: $name is still over the limit"
  }
  close $report
  exit
}

if {![dict size $over]} {
  report_line "clock slew: no change"
  write_db $::env(ECO_OUTPUT)
  close $report
  exit
}

global_route -start_incremental

set copies {}
set touched {}
set count 0
dict for {name net} $over {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] < 2} {
    utl::error FLW 901 "clock slew: $name has [llength $driver] drivers and [llength $loads] loads"
  }
  set driver [lindex $driver 0]
  set inst [$driver getInst]
  set master [$inst getMaster]
  set worst_net 0.0
  foreach iterm $loads {
    if {[register_clock_pin $iterm]} {
      set worst_net [expr {max($worst_net, [pin_slew $iterm])}]
    }
  }

  # Split the loads in two groups by k-means, from the two loads farthest
  # apart. The driver, which stays where it stands, keeps the group whose
  # centre is nearer to it, and the copy goes to the other group's centre.
  set points {}
  foreach iterm $loads {
    lappend points [iterm_xy $iterm]
  }
  set apart -1
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      if {$d > $apart} {
        set apart $d
        set centres [list $a $b]
      }
    }
  }
  for {set round 0} {$round < $clock_slew_split_rounds} {incr round} {
    set groups [list {} {}]
    set sums [list {0.0 0.0} {0.0 0.0}]
    foreach iterm $loads point $points {
      lassign $point x y
      set distances {}
      foreach centre $centres {
        lappend distances [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      }
      set k [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset groups $k [concat [lindex $groups $k] [list $iterm]]
      lset sums $k [list [expr {[lindex $sums $k 0] + $x}] [expr {[lindex $sums $k 1] + $y}]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} break
    set centres {}
    foreach k {0 1} {
      set n [llength [lindex $groups $k]]
      lappend centres [list [expr {round([lindex $sums $k 0] / $n)}] [expr {round([lindex $sums $k 1] / $n)}]]
    }
  }
  if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
    utl::error FLW 902 "clock slew: the loads of $name make no two groups"
  }
  lassign [iterm_xy $driver] dx dy
  set near {}
  foreach centre $centres {
    lappend near [expr {abs($dx - [lindex $centre 0]) + abs($dy - [lindex $centre 1])}]
  }
  set k [expr {[lindex $near 1] > [lindex $near 0] ? 1 : 0}]
  set group [lindex $groups $k]
  lassign [lindex $centres $k] cx cy

  # The copy: the driver's master, its inputs on the driver's input nets
  incr count
  set copy [odb::dbInst_create $block $master clock_slew_copy_$count]
  $copy setOrient R0
  $copy setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input_net [$iterm getNet]
    if {$input_net eq "NULL"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
    dict set touched [$input_net getName] $input_net
  }
  set new_net [odb::dbNet_create $block clock_slew_net_$count]
  $new_net setSigType CLOCK
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set touched $name $net
  dict set touched [$new_net getName] $new_net
  lappend copies $copy
  report_line [format "clock slew: %s (%s, %d loads, %.1f ps) gets %s for %d loads at (%.2f, %.2f) um" \
    $name [$master getName] [llength $loads] $worst_net [$copy getName] [llength $group] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}

# Legalize the copies alone, every other cell locked where it stands, with
# two sites free beside each (see hold_eco.tcl on DRT-1231)
set before {}
foreach inst [$block getInsts] {
  if {$inst in $copies} continue
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -instances [lmap inst $copies {$inst getName}] -left 2 -right 2
global_connect
detailed_placement
set_placement_padding -instances [lmap inst $copies {$inst getName}] -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 903 "clock slew: legalization moved $name"
  }
}
foreach copy $copies {
  lassign [$copy getLocation] x y
  report_line [format "clock slew: %s legalized at (%.2f, %.2f) um" [$copy getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Take the wires off the split nets, the copies' input nets and every signal
# net of the cells in a copy's row within 0.5 um of it, then route them again
set reach [expr {round(0.5 * $dbu)}]
set neighbours 0
foreach copy $copies {
  set box [$copy getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || $inst eq $copy} continue
    set other [$inst getBBox]
    if {[$other yMin] != [$box yMin]} continue
    if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
report_line "clock slew: [llength $copies] copies, [dict size $touched] nets of them and\
 $neighbours cells beside them routed again"

# Take the non-default rules off before the detailed route, as the hold ECO
# does: an ECO route left nets of such a rule open without an error (run
# release-10)
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
detailed_route -output_drc $out_dir/clock_slew.drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
set violations [drt::detailed_route_num_drvs]
report_line "clock slew: detailed route $violations violations, [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
  utl::error FLW 904 "clock slew: $violations routing violations left, see $out_dir/clock_slew.drc.rpt"
}
write_db $::env(ECO_OUTPUT)
close $report
