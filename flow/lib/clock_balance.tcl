# Clock balance ECO on the routed database: the clk_mem feeds' delay chains
# set again from routed arrivals, ahead of the threshold ECO, so that setup and
# hold repair time the clock as it stands.
#
# The clock tree stage sets each feed's delay chain from arrivals on wires
# estimated from placement. Routed, the feeds come out differently: in run
# release-r5 the farthest feed (region22, a hub 325 um from the mux after two
# repeaters, with no delay to take off) reached 362.2 ps at SS against the
# specification's 350 ps of insertion delay, region3's latest sink 351.9 ps
# with four delay buffers still on its feed, and the channel-command group's
# offset came out at -84.6 ps at FF against -60 ps within 20.
#
# Sessions:
#  ECO_EXTRACT  extract the routed wires of ECO_INPUT to that SPEF file and stop
#               (extraction drops the router's patches from the database in
#               memory; see hold_eco.tcl)
#  ECO_SPEF     read ECO_INPUT with that SPEF at both corners, plan the changes
#               below, apply and route them, and write ECO_OUTPUT
#  ECO_CHECK    extract ECO_INPUT to that SPEF file and report the arrivals
#               again, without a change
#
# The plan, from the routed arrivals of each register clock pin, taken as the
# midpoint of the early and late arrival of the rising edge (as
# scripts/check_skew.py takes them):
#  1. A feed of unscheduled registers whose latest sink at SS is after
#     clock_balance_target_ps loses as many delay buffers as bring it under,
#     at the measured delay of one. A feed with none left to lose that hangs on
#     the clk_mem root buffer moves onto the mux, ahead of that buffer, and
#     gets back as many delay buffers as keep it under.
#  2. The groups that hang on the mux keep their arrivals, since the
#     channel-command registers' output budgets count from the clock pin and
#     the SRAMs' inputs need their hold. The unscheduled feeds instead lose up
#     to n delay buffers each, with n the count that brings those groups'
#     offsets from the unscheduled mean nearest the skew schedule at both
#     corners together, within clock_balance_skew_ps of skew.
#  3. A scheduled group on the root buffer (the intake) gains or loses the
#     delay buffers that bring its offset nearest its plan.
# Step 1 alone, on run release-r5, left the channel-command group at -80.3 ps
# at FF, and a delay on its feed instead took 238 of its outputs to -12.6 ps
# of setup at SS (both estimated from the routed arrivals and paths).
# The new delay buffers stand beside the feed buffer, as the clock tree stage
# puts them. Every other cell is locked while they are legalized, and only
# the changed nets and the nets of the cells in a new buffer's row beside it
# are routed again.

source $::env(FLOW_DIR)/lib/open.tcl

# Latest unscheduled sink at SS that the plan aims under: the specification's
# 350 ps of insertion delay less 5 ps for the later ECOs and the routing of
# the changed nets. These settings live here and not in setup.tcl, whose
# content the route stage's stamp reads.
set clock_balance_target_ps 345.0
# Most delay buffers that a scheduled group may gain, or that the unscheduled
# feeds may lose together
set clock_balance_group_limit 4
# Largest planned skew of the unscheduled sinks: the specification's 80 ps less
# 10 ps for the later ECOs
set clock_balance_skew_ps 70.0

set report [open $out_dir/clock_balance.report.txt a]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

# Detailed route of the changed nets. The router can stop on a pin that the
# ECO did not touch, left without an access point (DRT-1231): the first session
# of run release-r6 stopped so at the D pins of two tracker flops. The session
# then names every such pin in clock_balance.blocked and stops with code 3, and
# the next session (ECO_RETRY) reads the database saved ahead of the detailed
# route, takes the wires off every signal net of each named cell too, and
# routes again, as the hold ECO does.
proc route_balance {} {
  global out_dir route_end_iteration
  set_thread_count $::env(ROUTE_THREADS)
  set start [clock seconds]
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/clock_balance.drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iteration} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins]} {
      set blocked [open $out_dir/clock_balance.blocked a]
      foreach {match pin} $pins {
        puts $blocked $pin
        report_line "clock balance: the detailed route stopped after [expr {[clock seconds] - $start}] s;\
 $pin has no access point (DRT-1231)"
      }
      close $blocked
      close $::report
      exit 3
    }
    utl::error FLW 958 "clock balance: the detailed route stopped: $message"
  }
  set violations [drt::detailed_route_num_drvs]
  report_line "clock balance: detailed route $violations violations, [expr {[clock seconds] - $start}] s"
  if {$violations > 0} {
    utl::error FLW 956 "clock balance: $violations routing violations left, see $out_dir/clock_balance.drc.rpt"
  }
  write_db $::env(ECO_OUTPUT)
  close $::report
  exit
}

if {[info exists ::env(ECO_RETRY)]} {
  read_db $out_dir/clock_balance.pre_route.odb
  set block [ord::get_db_block]
  set f [open $out_dir/clock_balance.blocked]
  set pins [lsort -unique [split [string trim [read $f]] "\n"]]
  close $f
  set nets {}
  foreach pin $pins {
    # The log escapes the brackets of a name, and the database does not
    set name [string map {\\ ""} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 959 "clock balance retry: no cell for $pin"
    }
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
  report_line "clock balance: retry $::env(ECO_RETRY), wires taken off [dict size $nets] more nets of the cells of\
 {[join $pins {, }]}"
  route_balance
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $kit_dir/setRC.tcl

# An extraction session, or the check's: the check first stops on a net of two
# pins or more without a wire, which the SPEF file would leave out
if {[info exists ::env(ECO_CHECK)]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    report_line "clock balance after: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
    utl::error FLW 955 "clock balance: [llength $unrouted] nets without a wire"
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
read_constraints $::env(SDC)
sta::worst_slack_cmd max

# The skew schedule: offset of each group at each corner
set schedule {}
set csv [open $clock_schedule]
gets $csv
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] < 4} continue
  dict set schedule [lindex $fields 0] [list [lindex $fields 2] [lindex $fields 3]]
}
close $csv

# Midpoint of the early and late arrival of clk_mem's rising edge at a pin,
# at one corner, in ps
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\S+ clk_mem \\^ \\(clock prop\\)" [$path tag]]} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    utl::error FLW 950 "clock balance: no clk_mem arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e12}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc find_pin {name} {
  set pin [sta::find_pin $name]
  return [expr {$pin eq "NULL" ? "" : $pin}]
}

# The feed of each register clock pin: the first clk_mem_<feed>_buffer on the
# way back to the root
set feed_of_driver {}
set sinks {}
foreach pin [all_registers -clock_pins -clock clk_mem] {
  set current $pin
  set feed ""
  set walked {}
  for {set hops 0} {$hops < 40 && $feed eq ""} {incr hops} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $feed_of_driver $name]} {
      set feed [dict get $feed_of_driver $name]
      break
    }
    lappend walked $name
    if {[regexp {^clk_mem_(.+)_buffer$} $name -> feed]} break
    set current ""
    foreach input {A CLK} {
      set next [find_pin $name/$input]
      if {$next ne ""} {
        set current $next
        break
      }
    }
    if {$current eq ""} break
  }
  if {$feed eq ""} {
    utl::error FLW 952 "clock balance: [get_full_name $pin] is on no clk_mem feed"
  }
  foreach name $walked {
    dict set feed_of_driver $name $feed
  }
  dict lappend sinks $feed [list [get_full_name $pin] [arrival $pin slow] [arrival $pin fast]]
}

# Each feed's buffer, delay chain (delay_1 nearest the buffer) and parent net
set root_net [[[$block findInst clk_mem_root_buffer] findITerm A] getNet]
set root_out [[[$block findInst clk_mem_root_buffer] findITerm Y] getNet]
set feeds {}
dict for {feed list} $sinks {
  set buffer [$block findInst clk_mem_${feed}_buffer]
  set chain {}
  for {set step 1} {[set delay [$block findInst clock_${feed}_delay_$step]] ne "NULL"} {incr step} {
    lappend chain $delay
  }
  set parent [[$buffer findITerm A] getNet]
  set on [expr {$parent eq $root_net ? "mux" : ($parent eq $root_out ? "root" : "other")}]
  set slow [lmap sink $list {lindex $sink 1}]
  set fast [lmap sink $list {lindex $sink 2}]
  dict set feeds $feed [dict create buffer $buffer chain $chain on $on scheduled [dict exists $schedule $feed] \
    sinks [llength $list] slow_max [tcl::mathfunc::max {*}$slow] slow_min [tcl::mathfunc::min {*}$slow] \
    slow_mean [mean $slow] fast_max [tcl::mathfunc::max {*}$fast] fast_min [tcl::mathfunc::min {*}$fast] \
    fast_mean [mean $fast] change 0 move 0]
}

# The delay of one delay buffer and of the root buffer's stage, at each corner
proc stage_delay {inst corner} {
  set name [$inst getName]
  return [expr {[arrival [find_pin $name/Y] $corner] - [arrival [find_pin $name/A] $corner]}]
}
foreach corner {slow fast} {
  set delays {}
  dict for {feed data} $feeds {
    foreach delay [dict get $data chain] {
      lappend delays [stage_delay $delay $corner]
    }
  }
  if {![llength $delays]} {
    utl::error FLW 953 "clock balance: no delay buffer on any feed"
  }
  set delay_step($corner) [mean $delays]
  set root_stage($corner) [stage_delay [$block findInst clk_mem_root_buffer] $corner]
}

# Figures of the unscheduled sinks and the groups, before or as planned
proc figures {feeds label {print 1}} {
  set sums {slow 0.0 fast 0.0}
  set count 0
  set extremes {}
  dict for {feed data} $feeds {
    if {[dict get $data scheduled]} continue
    incr count [dict get $data sinks]
    foreach corner {slow fast} {
      set shift [dict get $data shift_$corner]
      dict set sums $corner [expr {[dict get $sums $corner] + ([dict get $data ${corner}_mean] + $shift) * [dict get $data sinks]}]
      foreach side {max min} {
        set value [expr {[dict get $data ${corner}_$side] + $shift}]
        if {![dict exists $extremes $corner$side]} {
          dict set extremes $corner$side $value
        } else {
          dict set extremes $corner$side [tcl::mathfunc::$side [dict get $extremes $corner$side] $value]
        }
      }
    }
  }
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [expr {[dict get $sums $corner] / $count}]
    dict set means ${corner}max [dict get $extremes ${corner}max]
    dict set means ${corner}skew [expr {[dict get $extremes ${corner}max] - [dict get $extremes ${corner}min]}]
    if {!$print} continue
    report_line [format "clock balance %s: %s unscheduled mean %.1f ps, skew %.1f ps, insertion %.1f ps" \
      $label $corner [dict get $means $corner] \
      [expr {[dict get $extremes ${corner}max] - [dict get $extremes ${corner}min]}] [dict get $extremes ${corner}max]]
  }
  dict for {feed data} $feeds {
    if {![dict get $data scheduled] || !$print} continue
    set line [format "clock balance %s: %s offset" $label $feed]
    foreach corner {slow fast} index {0 1} {
      append line [format " %.1f ps at %s (plan %s)" \
        [expr {[dict get $data ${corner}_mean] + [dict get $data shift_$corner] - [dict get $means $corner]}] \
        $corner [lindex [dict get $::schedule $feed] $index]]
    }
    report_line $line
  }
  return $means
}

report_line [format "clock balance: one delay buffer %.1f ps at slow, %.1f ps at fast; root buffer stage %.1f and %.1f ps" \
  $delay_step(slow) $delay_step(fast) $root_stage(slow) $root_stage(fast)]
dict for {feed data} $feeds {
  dict set feeds $feed shift_slow 0.0
  dict set feeds $feed shift_fast 0.0
  report_line [format "clock balance%s: feed %s on the %s, %d delay buffers, %d sinks, slow %.1f to %.1f ps, fast %.1f to %.1f ps" \
    [expr {[info exists ::env(ECO_CHECK)] ? " after" : ""}] $feed [dict get $data on] [llength [dict get $data chain]] [dict get $data sinks] \
    [dict get $data slow_min] [dict get $data slow_max] [dict get $data fast_min] [dict get $data fast_max]]
}
set means [figures $feeds [expr {[info exists ::env(ECO_CHECK)] ? "after" : "before"}]]

# The check session ends with the figures
if {[info exists ::env(ECO_CHECK)]} {
  close $report
  exit
}

proc set_change {feed change move} {
  upvar feeds feeds delay_step delay_step root_stage root_stage
  dict set feeds $feed change $change
  dict set feeds $feed move $move
  foreach corner {slow fast} {
    dict set feeds $feed shift_$corner [expr {$change * $delay_step($corner) - ($move ? $root_stage($corner) : 0.0)}]
  }
}

# Each scheduled group's offset error at both corners together, the larger of
# the two, against the planned unscheduled mean
proc offset_error {data feed means} {
  set error 0.0
  foreach corner {slow fast} index {0 1} {
    set offset [expr {[dict get $data ${corner}_mean] + [dict get $data shift_$corner] - [dict get $means $corner]}]
    set error [expr {max($error, abs($offset - [lindex [dict get $::schedule $feed] $index]))}]
  }
  return $error
}

# 1. The delay buffers that each late unscheduled feed must lose, or its move
set late {}
dict for {feed data} $feeds {
  if {[dict get $data scheduled]} continue
  set over [expr {[dict get $data slow_max] - $clock_balance_target_ps}]
  if {$over <= 0} continue
  set delays [llength [dict get $data chain]]
  set remove [expr {int(ceil($over / $delay_step(slow)))}]
  if {$remove <= $delays} {
    dict set late $feed [list [expr {-$remove}] 0]
  } elseif {[dict get $data on] eq "root"} {
    set left [expr {[dict get $data slow_max] - $delays * $delay_step(slow) - $root_stage(slow)}]
    set add [expr {max(0, int(floor(($clock_balance_target_ps - $left) / $delay_step(slow))))}]
    dict set late $feed [list [expr {$add - $delays}] 1]
  } else {
    dict set late $feed [list [expr {-$delays}] 0]
    report_line [format "clock balance: feed %s stays %.1f ps late with no delay buffer left" $feed \
      [expr {$over - $delays * $delay_step(slow)}]]
  }
}

# 2. The groups on the mux keep their arrivals: the channel-command registers'
# output budgets count from the clock pin, and the SRAMs' inputs need their
# hold. The unscheduled tree comes to them instead: every unscheduled feed
# loses up to n delay buffers (a feed of step 1 the larger count of the two),
# with n the count that brings those groups nearest their plan.
set best ""
for {set lower 0} {$lower <= $clock_balance_group_limit} {incr lower} {
  dict for {feed data} $feeds {
    if {[dict get $data scheduled]} continue
    set delays [llength [dict get $data chain]]
    lassign {0 0} change move
    if {[dict exists $late $feed]} {
      lassign [dict get $late $feed] change move
    }
    if {!$move} {
      set change [expr {-min($delays, max(-$change, $lower))}]
    }
    set_change $feed $change $move
  }
  set means [figures $feeds "planned, unscheduled feeds $lower lower" 0]
  set error 0.0
  dict for {feed data} $feeds {
    if {[dict get $data scheduled] && [dict get $data on] eq "mux"} {
      set error [expr {max($error, [offset_error $data $feed $means])}]
    }
  }
  set skew [expr {max([dict get $means slowskew], [dict get $means fastskew])}]
  report_line [format "clock balance: unscheduled feeds up to %d delay buffers lower: insertion %.1f ps at slow, skew %.1f ps, groups on the mux at most %.1f ps off their plan" \
    $lower [dict get $means slowmax] $skew $error]
  if {$skew > $clock_balance_skew_ps} continue
  if {$best eq "" || $error < [lindex $best 1] - 1e-6} {
    set best [list $lower $error $feeds]
  }
}
if {$best eq ""} {
  utl::error FLW 957 "clock balance: every plan exceeds $clock_balance_skew_ps ps of skew"
}
set feeds [lindex $best 2]
set means [figures $feeds "planned, unscheduled feeds [lindex $best 0] lower"]

# 3. Each scheduled group on the clk_mem root buffer gains or loses the delay
# buffers that bring it nearest its plan
dict for {feed data} $feeds {
  if {![dict get $data scheduled] || [dict get $data on] ne "root"} continue
  set best ""
  for {set change [expr {-[llength [dict get $data chain]]}]} {$change <= $clock_balance_group_limit} {incr change} {
    set_change $feed $change 0
    set error [offset_error [dict get $feeds $feed] $feed $means]
    if {$best eq "" || $error < [lindex $best 1] - 1e-6 || ($change == 0 && $error <= [lindex $best 1] + 1e-6)} {
      set best [list $change $error]
    }
  }
  set_change $feed [lindex $best 0] 0
}
set means [figures $feeds "planned"]

set changes 0
dict for {feed data} $feeds {
  if {[dict get $data change] == 0 && ![dict get $data move]} continue
  incr changes
  report_line [format "clock balance: feed %s %s%+d delay buffers, %+.1f ps at slow, %+.1f ps at fast" $feed \
    [expr {[dict get $data move] ? "moves onto the mux, " : ""}] [dict get $data change] \
    [dict get $data shift_slow] [dict get $data shift_fast]]
}
if {!$changes} {
  report_line "clock balance: no change"
  write_db $::env(ECO_OUTPUT)
  close $report
  exit
}

# Apply the plan
global_route -start_incremental
set touched {}
set added {}
proc touch {net} {
  upvar touched touched
  dict set touched [$net getName] $net
}
proc chain_end {buffer chain} {
  return [expr {[llength $chain] ? [lindex $chain end] : $buffer}]
}
dict for {feed data} $feeds {
  set buffer [dict get $data buffer]
  set chain [dict get $data chain]
  if {[dict get $data move]} {
    touch [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $root_net
    touch $root_net
  }
  set change [dict get $data change]
  while {$change < 0} {
    # Take the last delay buffer off: its loads go back to the net before it
    set last [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set into [[[chain_end $buffer $chain] findITerm Y] getNet]
    set out [[$last findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $last} continue
      $iterm disconnect
      $iterm connect $into
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out
    touch $into
    incr change
  }
  while {$change > 0} {
    # Put a delay buffer after the last of the chain, beside the feed buffer
    set from [[[chain_end $buffer $chain] findITerm Y] getNet]
    set name clock_${feed}_delay_[expr {[llength $chain] + 1}]
    set master [$buffer getMaster]
    set delay [odb::dbInst_create $block $master $name]
    lassign [$buffer getLocation] x y
    $delay setOrient [$buffer getOrient]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$from getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $net
    }
    [$delay findITerm A] connect $from
    [$delay findITerm Y] connect $net
    touch $from
    touch $net
    lappend chain $delay
    lappend added $delay
    incr change -1
  }
}

# Legalize the new buffers alone, every other cell locked where it stands, with
# two sites free beside each (see hold_eco.tcl on DRT-1231)
if {[llength $added]} {
  set before {}
  foreach inst [$block getInsts] {
    if {$inst in $added} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set names [lmap inst $added {$inst getName}]
  set_placement_padding -instances $names -left 2 -right 2
  global_connect
  detailed_placement
  set_placement_padding -instances $names -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 954 "clock balance: legalization moved $name"
    }
  }

  # The nets of the cells in a new buffer's row within 0.5 um of it
  set reach [expr {round(0.5 * $dbu)}]
  foreach delay $added {
    set box [$delay getBBox]
    report_line [format "clock balance: %s legalized at (%.2f, %.2f) um" [$delay getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || $inst eq $delay} continue
      set other [$inst getBBox]
      if {[$other yMin] != [$box yMin]} continue
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          touch $net
        }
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
report_line "clock balance: [llength $added] delay buffers added, [dict size $touched] nets routed again"

# Take the non-default rules off before the detailed route, as the hold ECO
# does: an ECO route left nets of such a rule open without an error (run
# release-10). Then save the database ahead of the detailed route, for a retry.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
write_db $out_dir/clock_balance.pre_route.odb
route_balance
