# ECO 1: read retry, patched into release 1.2's final database

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/schedule.tcl
read_schedule $::env(SCHEDULE)
read_db $::env(ECO1_START)
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

set report [open $out_dir/eco1.report.txt w]
proc report_line {text} {
  upvar #0 report report
  puts $text
  puts $report $text
  flush $report
}

# Names in the database escape the brackets of bus bits
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "eco1: no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "eco1: $name/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 903 "eco1: no port $name"
  }
  return [$bterm getNet]
}

# An input port's signal after the port's own buffer (a hold buffer on the
# resets), so that no new load stands on the port's net. Run release-13 read rst_ring_n from the port's net,
# and sign-off found the port meeting logic with no buffer.
proc port_signal {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          return [$out getNet]
        }
      }
    }
  }
  utl::error FLW 922 "eco1: port $name has no buffer of its own"
}

# Read the mapped ECO logic: its ports, and its cells with their connections
proc read_delta {path} {
  set ports {}
  set cells {}
  set stream [open $path]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction msb lsb name]} {
      dict set ports $name [list $direction [expr {$msb eq "" ? -1 : $msb}]]
    } elseif {[regexp {^\s*assign\s} $line]} {
      utl::error FLW 905 "eco1: $path has an assign, which this script does not map: $line"
    } elseif {[regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master name]} {
      set cell [list $master $name]
      set pins {}
    } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin expression]} {
      set expression [string trim [string trimleft [string trim $expression] "\\"]]
      if {[string match "*'*" $expression]} {
        utl::error FLW 918 "eco1: $path ties $name/$pin to a constant, which this script does not map"
      }
      dict set pins $pin $expression
    } elseif {$cell ne "" && [regexp {^\s+\);$} $line]} {
      lappend cells [list {*}$cell $pins]
      set cell ""
    }
  }
  close $stream
  return [list $ports $cells]
}
lassign [read_delta $::env(ECO1_DELTA_NETLIST)] delta_ports delta_cells

# Nets of release 1.2 that the ECO logic reads. A register's D pin carries its
# next state, and its QN pin the inverse of its state.
set taps {}
dict set taps rst_mem_pin_n [port_signal rst_mem_n]
dict set taps rst_ring_pin_n [port_signal rst_ring_n]
dict set taps scan_mode [port_signal scan_mode]
dict set taps mem_sync_qn [pin_net {u_mem_reset_sync.stage_last$_DFFSR_PNN_} QN]
dict set taps ring_sync_qn [pin_net {u_ring_reset_sync.stage_last$_DFFSR_PNN_} QN]
dict set taps uncorrectable [pin_net {c1_uncorrectable$_DFF_P_} D]
dict set taps c1_valid_d [pin_net {c1_valid$_DFF_P_} D]
dict set taps c0_valid_qn [pin_net {c0_valid$_DFF_P_} QN]
for {set index 0} {$index < 6} {incr index} {
  dict set taps "c0_entry_qn\[$index\]" [pin_net "[bit c0_entry $index]\$_DFF_P_" QN]
}
for {set entry 0} {$entry < 30} {incr entry} {
  dict set taps "c1_select_d\[$entry\]" [pin_net "u_tracker.[bit g_entry $entry].u_decision_gate.enable\$_DFF_P_" D]
  dict set taps "issued_d\[$entry\]" [pin_net "u_tracker.[bit issued $entry]\$_DFF_P_" D]
  dict set taps "valid_qn\[$entry\]" [pin_net "u_tracker.[bit valid $entry]\$_DFF_P_" QN]
}
dict set taps command_toggle_sync_qn [pin_net {u_ring.command_toggle_sync$_DFFSR_PNN_} QN]
dict set taps command_seen_qn [pin_net {u_ring.u_status.command_seen$_DFF_P_} QN]
dict set taps command_clear_qn [pin_net "u_ring.[bit command_data 30]\$_DFF_P_" QN]
dict set taps status_toggle_qn [pin_net {u_ring.status_toggle$_DFF_P_} QN]
dict set taps status_ack_sync_qn [pin_net {u_ring.status_ack_sync$_DFFSR_PNN_} QN]
dict set taps ring_at_mem_qn [pin_net {u_ring.u_ring_reset_sync.stage_last$_DFFSR_PNN_} QN]
dict set taps status_toggle_sync_qn [pin_net {u_ring.status_toggle_sync$_DFFSR_PNN_} QN]
dict set taps status_ack_qn [pin_net {u_ring.status_ack$_DFF_P_} QN]
dict set taps mem_at_ring_qn [pin_net {u_ring.u_mem_reset_sync.stage_last$_DFFSR_PNN_} QN]
dict set taps access_valid_qn [pin_net {u_ring.u_node.access_valid$_DFF_P_} QN]
dict set taps access_write_qn [pin_net {u_ring.u_node.access_write$_DFF_P_} QN]
for {set index 0} {$index < 7} {incr index} {
  dict set taps "access_address_qn\[$index\]" [pin_net "u_ring.u_node.[bit access_address $index]\$_DFF_P_" QN]
}
for {set index 0} {$index < 8} {incr index} {
  dict set taps "ring_out_data_d\[$index\]" [pin_net "[bit ring_out_data $index]\$_DFF_P_" D]
}

# Register D pins that the ECO logic drives instead
set edits {}
dict set edits c1_valid_d_eco [find_inst {c1_valid$_DFF_P_}]
for {set entry 0} {$entry < 30} {incr entry} {
  dict set edits "c1_select_d_eco\[$entry\]" [find_inst "u_tracker.[bit g_entry $entry].u_decision_gate.enable\$_DFF_P_"]
  dict set edits "issued_d_eco\[$entry\]" [find_inst "u_tracker.[bit issued $entry]\$_DFF_P_"]
}
for {set index 0} {$index < 8} {incr index} {
  dict set edits "ring_out_data_d_eco\[$index\]" [find_inst "[bit ring_out_data $index]\$_DFF_P_"]
}

# Names of the added registers, as the patched RTL's synthesis gives them
proc register_name {name} {
  if {[regexp {^retried\[(\d+)\]\$_DFF_P_$} $name -> index]} {
    return "u_tracker.[bit retried $index]\$_DFF_P_"
  }
  if {[regexp {^retry_count\[(\d+)\]\$_DFF_P_$} $name -> index]} {
    return "u_ring.u_status.[bit retry_count $index]\$_DFF_P_"
  }
  if {[regexp {^status_count\[(\d+)\]\$_DFF_P_$} $name -> index]} {
    return "u_ring.[bit status_data [expr {45 + $index}]]\$_DFF_P_"
  }
  if {[regexp {^mirror_count\[(\d+)\]\$_DFF_P_$} $name -> index]} {
    return "u_ring.u_node.[bit mirror_retry_count $index]\$_DFF_P_"
  }
  if {$name eq {retry_seen$_DFF_P_}} {
    return {mem_retry_valid$_DFF_P_}
  }
  utl::error FLW 906 "eco1: no register name for $name"
}

# Check that every port of the ECO logic is accounted for
dict for {port entry} $delta_ports {
  lassign $entry direction msb
  set names {}
  if {$msb < 0} {
    set names [list $port]
  } else {
    for {set index 0} {$index <= $msb} {incr index} {
      lappend names "$port\[$index\]"
    }
  }
  foreach name $names {
    if {$port in {mem_clk ring_clk}} continue
    if {$direction eq "input" && ![dict exists $taps $name]} {
      utl::error FLW 907 "eco1: input $name of the ECO logic has no net"
    }
    if {$direction eq "output" && ![dict exists $edits $name]} {
      utl::error FLW 908 "eco1: output $name of the ECO logic drives no register"
    }
  }
}

# Take the fill off, and keep a list of it to put back later where it still fits
set fill_list [open $out_dir/eco1.fill.txt w]
set removed_fill 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} continue
  puts $fill_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
  incr removed_fill
}
close $fill_list
report_line "eco1: $removed_fill fill cells taken off, listed in eco1.fill.txt"

# Remember each cell's master, place and status
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

# Find the clock feeds, which must not be routed again
source [file join [file dirname [info script]] feeds.tcl]
set feeds [feed_nets]
report_line "eco1: [llength $feeds] clock feed nets recorded"

global_route -start_incremental

# Create the ECO logic's nets and cells. Its registers become scan flops of
# the same drive, like every register of the release (scan_replace.tcl).
set new_nets {}
set new_cells {}
set new_flops {}
set is_new {}
set clock_of {}
proc delta_net {expression} {
  upvar #0 taps taps new_nets new_nets block block
  if {[dict exists $taps $expression]} {
    return [dict get $taps $expression]
  }
  if {![dict exists $new_nets $expression]} {
    set name "eco1_net_[regsub -all {[^A-Za-z0-9_]} $expression _]"
    dict set new_nets $expression [odb::dbNet_create $block $name]
  }
  return [dict get $new_nets $expression]
}
foreach cell $delta_cells {
  lassign $cell master name pins
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [register_name $name]]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_[regsub -all {[^A-Za-z0-9_]} $name _]"]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 909 "eco1: could not create $name ($master)"
  }
  lappend new_cells $inst
  dict set is_new $inst 1
  dict for {pin expression} $pins {
    if {$expression in {mem_clk ring_clk}} {
      dict set clock_of $inst $expression
    } else {
      [$inst findITerm $pin] connect [delta_net $expression]
    }
  }
}

# Move each edited register's D pin to the ECO logic
dict for {output flop} $edits {
  if {![dict exists $new_nets $output]} {
    utl::error FLW 910 "eco1: nothing drives $output"
  }
  set d [$flop findITerm D]
  $d disconnect
  $d connect [dict get $new_nets $output]
}
report_line "eco1: [llength $new_cells] cells added, [llength $new_flops] of them registers,\
 [dict size $edits] register D pins moved"

# Start each new cell at the mean place of the old cells on its nets, then
# average over all its neighbours, new ones too
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set neighbours {}
foreach inst $new_cells {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend list [$other getInst]
      }
    }
  }
  dict set neighbours $inst $list
}
set location {}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_cells {
    set sx 0
    set sy 0
    set count 0
    foreach other [dict get $neighbours $inst] {
      if {[dict exists $is_new $other]} {
        if {![dict exists $location $other]} continue
        lassign [dict get $location $other] x y
      } else {
        lassign [cell_centre $other] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count} {
      dict set location $inst [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
# The centre of a cell's placed box
proc cell_box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A gate that drives an edited register's D pin goes beside that register, and
# a gate whose one load is such a gate goes there too. The tap buffer goes
# beside the driver of the net that it reads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set pinned {}
dict for {output flop} $edits {
  set gate [driver_of [dict get $new_nets $output]]
  dict set location $gate [cell_centre $flop]
  dict set pinned $gate 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [lmap load [[$iterm getNet] getITerms] {$load getInst}] $inst]
    if {[llength $loads] == 1 && [dict exists $pinned [lindex $loads 0]]} {
      dict set location $inst [dict get $location [lindex $loads 0]]
    }
  }
  if {[string match *u_tap_buffer* [$inst getName]]} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    dict set location $inst [cell_centre $driver]
  }
}
# A new register goes beside the gate that drives its D pin, which carries
# its late input
foreach flop $new_flops {
  set gate [driver_of [[$flop findITerm D] getNet]]
  if {[dict exists $is_new $gate] && [dict exists $location $gate]} {
    dict set location $flop [dict get $location $gate]
  }
}
foreach inst $new_cells {
  if {![dict exists $location $inst]} {
    utl::error FLW 911 "eco1: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $location $inst]
  $inst setPlacementStatus PLACED
}

# Clock each new register from the nearest leaf of its own clock: a leaf net
# that reaches its root through buffers alone, not through a clock gate, whose
# registers all sit in no group of the skew schedule, with room for one more
# register within 24
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[$net getName] in {mem_clk ring_clk}} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
# A leaf whose registers lie far from its buffer in sum takes no new register,
# because the new register's pin makes the router lay the whole leaf again.
# clock_tile_42_1_1_net, whose 23 registers lie 372.9 um from its buffer in
# sum (16.2 um on average), had 39.0 ps of clock slew at SS on release 1.2's
# route, and 57.5 ps (run release-18) and 63.9 ps (run release-20) when routed
# again for u_tracker.retried[14]: its farthest registers were then 1.8 and
# 2.1 kohm from the buffer, against 1.2 on the release's route. The 13 other
# leaves that took new registers in run release-20 have at most 148.3 um in
# sum on release 1.2's database, and no clock pin outside that leaf came over
# 41.1 ps at SS.
set leaf_spread_limit [expr {200 * $dbu}]
set leaves {}
set spread_leaves {}
foreach net [$block getNets] {
  set sinks 0
  set driver ""
  set eligible 1
  set sink_points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* $master] || [group_of [$inst getName]] ne ""} {
      set eligible 0
      break
    }
    incr sinks
    lappend sink_points [cell_centre $inst]
  }
  if {!$eligible || !$sinks || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set root [clock_root $net]
  if {$root eq ""} continue
  lassign [cell_centre $driver] driver_x driver_y
  set spread 0
  foreach point $sink_points {
    incr spread [expr {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y)}]
  }
  if {$spread > $leaf_spread_limit} {
    dict set spread_leaves [$net getName] $spread
    continue
  }
  dict set leaves [$net getName] [list $net $root $sinks [cell_centre $driver]]
}
report_line "eco1: [dict size $leaves] ungated leaves in no schedule group, all of scan registers"
dict for {name spread} $spread_leaves {
  report_line [format "eco1: leaf %s left out, its registers lie %.1f um from its buffer in sum, over %.0f" \
    $name [expr {double($spread) / $dbu}] [expr {double($leaf_spread_limit) / $dbu}]]
}

# Walk the chains from scan_in, through buffers, hold buffers and lockup
# latches, to learn each register's chain and each chain's length
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $iterm]
    }
    if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list lockup $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set after [scan_next [$out getNet]]
        if {[llength $after]} {
          set loads [expr {[llength [[$out getNet] getITerms]] - 1 + [llength [[$out getNet] getBTerms]]}]
          return [list buffer $iterm $after [expr {$loads == 1}]]
        }
      }
    }
  }
  return {}
}

# The pin to move onto a new register's output: the first one on the way when
# the buffers after it serve the scan path alone, else the successor's own pin,
# since a buffer shared with functional loads must keep its input
proc scan_exit {next} {
  set first [lindex $next 1]
  set exclusive 1
  while {[lindex $next 0] eq "buffer"} {
    set exclusive [expr {$exclusive && [lindex $next 3]}]
    set next [lindex $next 2]
  }
  return [expr {$exclusive ? $first : [lindex $next 1]}]
}
proc scan_end {next} {
  while {[lindex $next 0] eq "buffer"} {
    set next [lindex $next 2]
  }
  return $next
}

set chain_of {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  while {1} {
    set next [scan_end [scan_next $net]]
    lassign $next kind object
    if {$kind eq "port" || $kind eq ""} break
    set inst [$object getInst]
    if {$kind eq "flop"} {
      dict set chain_of $inst $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > 100000} {
      utl::error FLW 919 "eco1: chain $chain does not end"
    }
  }
  if {$kind ne "port"} {
    utl::error FLW 920 "eco1: chain $chain ends without reaching scan_out"
  }
  lappend lengths $length
}
set total [expr [join $lengths +] + [llength $new_flops]]
set longest [expr {($total + $scan_chains - 1) / $scan_chains}]
report_line "eco1: chains of [join $lengths { }] registers; with the new ones each may hold $longest"

# Clock each new register from the nearest leaf of its own clock (within
# 60 um), and stitch it after a register of that leaf, so that its chain keeps
# its order by leaf and its domains. Of that leaf's registers, take one in the
# chain with the most room left. Taking the leaf whose chain had the most room
# first put new registers up to 60 um from their leaf's buffer, and the
# routed insertion delay rose to 361.8 ps with 100.5 ps of clock slew (run
# release-13). The clk_ring registers come first, since few leaves can take
# them.
set reach_leaf [expr {60 * $dbu}]
set anchors {}
dict for {name leaf} $leaves {
  lassign $leaf net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![dict exists $chain_of $inst]} continue
    dict lappend anchors $name $inst
  }
}
set order [concat [lmap flop $new_flops {expr {[dict get $clock_of $flop] eq "ring_clk" ? $flop : [continue]}}] \
  [lmap flop $new_flops {expr {[dict get $clock_of $flop] eq "mem_clk" ? $flop : [continue]}}]]
set leaf_of {}
set after {}
set chain_starts {}
foreach flop $order {
  set root [dict get $clock_of $flop]
  lassign [cell_centre $flop] fx fy
  set near {}
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_root sinks xy
    if {$leaf_root ne $root || $sinks >= 24 || ![dict exists $anchors $name]} continue
    lassign $xy x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance <= $reach_leaf} {
      lappend near [list $distance $name]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $near] 0 7] {
    lassign $candidate distance name
    foreach anchor [dict get $anchors $name] {
      set chain [dict get $chain_of $anchor]
      set room [expr {$longest - [lindex $lengths $chain]}]
      set key [list [expr {-$distance}] $room]
      if {$best eq {} || [lindex $key 0] > [lindex $best 0 0] ||
          ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] > [lindex $best 0 1])} {
        set best [list $key $name $anchor $chain]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 912 "eco1: no leaf of $root within 60 um of [$flop getName]"
  }
  lassign $best key name anchor chain
  if {[lindex $key 1] <= 0 && $root eq "ring_clk"} {
    # Start a chain with room instead, ahead of a lockup latch into its
    # clk_mem registers, as scan_stitch.tcl puts one where domains meet
    set chain ""
    foreach index [dict keys $chain_starts] {
      if {$longest - [lindex $lengths $index] > 0} {
        set chain $index
      }
    }
    if {$chain eq ""} {
      set most -1
      for {set index 0} {$index < $scan_chains} {incr index} {
        set room [expr {$longest - [lindex $lengths $index]}]
        if {$room > $most && ![dict exists $chain_starts $index]} {
          set most $room
          set chain $index
        }
      }
    }
    dict lappend chain_starts $chain $flop
    set anchor ""
  } else {
    dict lappend after $anchor $flop
  }
  [$flop findITerm CLK] connect [lindex [dict get $leaves $name] 0]
  lassign [dict get $leaves $name] net leaf_root sinks xy
  dict set leaves $name [list $net $leaf_root [expr {$sinks + 1}] $xy]
  dict set leaf_of $flop $name
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]

  # Pull a register that stands far from its leaf's buffer to within 20 um of
  # it, along the line between them. A register 55 um from its leaf's buffer
  # took 65.7 ps of clock slew and 352.3 ps of insertion delay (run release-15).
  # Pulled to 30 um, u_tracker.retried[14] found no free sites there, and
  # legalization put it 49 um from its buffer, with 66.7 ps at TT, over the
  # 60 ps limit, on a leaf of 24 registers (run release-16). Pulled to 20 um it
  # lands 6.5 um from its buffer; the check after legalization below bounds
  # every new register's distance.
  lassign $xy leaf_x leaf_y
  set distance [expr {abs($leaf_x - $fx) + abs($leaf_y - $fy)}]
  set reach_register [expr {20 * $dbu}]
  if {$distance > $reach_register} {
    set share [expr {double($reach_register) / $distance}]
    $flop setLocation [expr {round($leaf_x + ($fx - $leaf_x) * $share)}] [expr {round($leaf_y + ($fy - $leaf_y) * $share)}]
  }
  report_line [format "eco1 clock: %s on %s (%s), %d registers, %.1f um from its buffer; scan chain %d after %s" \
    [$flop getName] $name $root [expr {$sinks + 1}] [expr {double(min($distance, $reach_register)) / $dbu}] \
    $chain [expr {$anchor eq "" ? "scan_in" : [$anchor getName]}]]
}

# Put each run of new registers between its anchor and the anchor's successor.
# Each new register takes its scan enable from the net of its anchor.
proc stitch {previous enable flops exit} {
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $enable
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "scan_[regsub -all {[^A-Za-z0-9_]} [$flop getName] _]_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
  $exit disconnect
  $exit connect $previous
}
# The run goes in just ahead of the successor's scan pin, on the net that fed
# it, so that the buffers after the anchor stay where they are: a port
# register's scan path leaves through a buffer of its own (hold_keep.tcl), and
# a new register on the port's net made the hold ECO split that net again
# under a name that was taken. Only a run that ends a chain goes ahead of the
# scan_out port's own buffer.
proc insertion {next} {
  set final [scan_end $next]
  if {[lindex $final 0] eq "port"} {
    return [list "" [scan_exit $next]]
  }
  return [list [[lindex $final 1] getNet] [lindex $final 1]]
}
dict for {anchor flops} $after {
  lassign [insertion [scan_next [[$anchor findITerm QN] getNet]]] entry exit
  if {$entry eq ""} {
    set entry [[$anchor findITerm QN] getNet]
  }
  stitch $entry [[$anchor findITerm SE] getNet] $flops $exit
}

# A run of clk_ring registers at the start of a chain reaches its clk_mem
# registers through a lockup latch clocked by the last of them. The run starts
# after the scan_in port's own buffer.
set lockups 0
dict for {chain flops} $chain_starts {
  set entry [port_net "scan_in\[$chain\]"]
  set start [scan_next $entry]
  if {[lindex $start 0] eq "buffer"} {
    set buffer [[lindex $start 1] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set entry [$iterm getNet]
      }
    }
    set start [scan_next $entry]
  }
  set first [scan_end $start]
  if {[lindex $first 0] ne "flop"} {
    utl::error FLW 921 "eco1: chain $chain does not start on a register"
  }
  lassign [insertion $start] into exit
  if {$into ne ""} {
    set entry $into
  }
  set latch [odb::dbInst_create $block [$db findMaster $kit_lockup_latch] scan_lockup_eco1_$chain]
  set latch_out [odb::dbNet_create $block scan_lockup_eco1_${chain}_q]
  [$latch findITerm Q] connect $latch_out
  [$latch findITerm CLK] connect [[[lindex $flops end] findITerm CLK] getNet]
  $exit disconnect
  $exit connect $latch_out
  stitch $entry [[[[lindex $first 1] getInst] findITerm SE] getNet] $flops [$latch findITerm D]
  $latch setLocation {*}[cell_centre [lindex $flops end]]
  $latch setPlacementStatus PLACED
  lappend new_cells $latch
  dict set is_new $latch 1
  incr lockups
}
report_line "eco1: [llength $new_flops] new registers stitched into the scan chains, now of\
 [join $lengths { }] registers, with $lockups new lockup latches"

# A net of a new cell that also reaches an old pin (a scan successor's SI, an
# edited register's D pin) or a port stays out of the repair below, since the
# resizer can't put a buffer ahead of an old pin. Its new loads get a buffer of
# their own beside the driver, whose net the repair then sizes and buffers. In
# run release-18, u_tracker.retried[4], pulled to its leaf, drove its scan
# successor and two new gates 84 and 98 um away on one net, and sign-off found
# 343 ps of slew at SS on their inputs against 320 (8 such pins).
set load_buffers {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set old_loads [llength [$net getBTerms]]
    set new_loads {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      if {[dict exists $is_new [$load getInst]]} {
        lappend new_loads $load
      } else {
        incr old_loads
      }
    }
    if {!$old_loads || ![llength $new_loads]} continue
    set index [llength $load_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster $slew_buffer] eco1_load_buffer_$index]
    set output [odb::dbNet_create $block eco1_load_net_$index]
    foreach load $new_loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict set is_new $buffer 1
    lappend load_buffers $buffer
  }
}
set new_cells [concat $new_cells $load_buffers]
report_line "eco1: [llength $load_buffers] buffers give the new loads of nets with old loads their own net"

# Legalize the new cells alone, every other cell locked where it stands, with
# two sites free beside each, as the hold ECO does (hold_eco.tcl). The padding
# is set on the cells themselves, since the registers' names hold brackets.
proc legalize {cells} {
  foreach inst $cells {
    dpl::set_padding_inst $inst 2 2
  }
  detailed_placement
  foreach inst $cells {
    dpl::set_padding_inst $inst 0 0
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
legalize $new_cells

# Buffer and size the nets that the new cells drive to new cells alone. Every
# old cell and old net is kept as it is, and so is a new net with an old load
# (a D pin, or the scan path after a new register), since the resizer can't
# put a buffer ahead of an old pin; the hold ECO mends their slew.
set repaired {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set old_loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {![dict exists $is_new [$load getInst]]} {
        incr old_loads
      }
    }
    if {!$old_loads && ![llength [[$iterm getNet] getBTerms]]} {
      dict set repaired [[$iterm getNet] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $repaired [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC)
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_new $inst]} {
    lappend buffers $inst
    dict set is_new $inst 1
    $inst setPlacementStatus PLACED
  }
}
report_line "eco1: [llength $buffers] buffers added by repair_design on those nets"
set all_new [concat $new_cells $buffers]
legalize $all_new
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Report where legalization left each new register against its leaf's buffer,
# and stop if one lies farther than 30 um from it, since a register that the
# legalizer put 49 um away took more clock slew than the limit allows
set reach_placed [expr {30 * $dbu}]
set farthest 0
dict for {flop name} $leaf_of {
  set net [lindex [dict get $leaves $name] 0]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    utl::error FLW 924 "eco1: leaf $name has no driver"
  }
  lassign [cell_box_centre $buffer] bx by
  lassign [cell_box_centre $flop] fx fy
  set distance [expr {abs($bx - $fx) + abs($by - $fy)}]
  set farthest [expr {max($farthest, $distance)}]
  report_line [format "eco1 clock placed: %s %.1f um from its leaf's buffer" [$flop getName] [expr {double($distance) / $dbu}]]
  if {$distance > $reach_placed} {
    utl::error FLW 925 "eco1: [$flop getName] legalized [expr {double($distance) / $dbu}] um from its leaf's buffer, over 30 um"
  }
}
report_line [format "eco1: farthest new register %.1f um from its leaf's buffer" [expr {double($farthest) / $dbu}]]

# Stop if an old cell moved, changed or went
dict for {name old} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 914 "eco1: $name was removed"
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne $old} {
    utl::error FLW 915 "eco1: $name changed from $old to $now"
  }
}

# Take the wires off every net of a new cell. The two free sites beside each
# new cell keep its neighbours' pin access, so their nets keep their wires:
# with the signal nets of the cells within 0.5 um taken off too, as the hold
# ECO does, 1,734 nets were routed again and the first pass of the detailed
# route left 8,790 violations on release 1.2's routed database.
set feed_names {}
foreach net $feeds {
  dict set feed_names [$net getName] 1
}
set rerouted {}
foreach inst $all_new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [dict values $rerouted] {
  if {[dict exists $feed_names [$net getName]]} {
    utl::error FLW 917 "eco1: feed [$net getName] is on a new cell"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
report_line "eco1: [dict size $rerouted] nets of [llength $all_new] new cells routed again"
write_db $out_dir/eco1.pre_route.odb
close $report
