# Clock tree and timing repair

# Keep hold repair off the nets from early-clocked port registers to their
# output ports. A hold buffer there, shared with the scan path, would cost the
# output budget that the early clock buys. The other port registers are left to
# the repair, because their scan successors need hold buffers on those nets.
proc keep_port_paths {keep} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set nets {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      lappend nets $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] || $input eq "NULL"} break
      set net [$input getNet]
    }
    if {$driver ne "NULL" && [offset_of_inst [[$driver getInst] getName]] < 0} {
      foreach net $nets {
        $net setDoNotTouch $keep
      }
    }
  }
}

# Check one mode with one corner loaded, as sign-off times it
if {[info exists ::env(CHECK_CORNER)]} {
  source $::env(FLOW_DIR)/lib/kit.tcl
  source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
  set corner $::env(CHECK_CORNER)
  set mode [file rootname [file tail $::env(CHECK_SDC)]]
  set_thread_count $::env(THREADS)
  suppress_message STA 1212
  read_db $::env(OUT_DIR)/cts.odb
  foreach lib $kit_libs($corner) {
    read_liberty $lib
  }
  read_liberty $macro_lib
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts [format "check %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end \
    > $::env(OUT_DIR)/cts.hold.$mode.$corner.txt
  exit
}

# Repair hold of one mode with both corners loaded, so that a hold fix at one
# corner is never a setup miss at the other
if {[info exists ::env(HOLD_SDC)]} {
  source $::env(FLOW_DIR)/lib/open.tcl
  source $::env(FLOW_DIR)/lib/schedule.tcl
  read_schedule $clock_schedule
  set mode [file rootname [file tail $::env(HOLD_SDC)]]
  read_db $out_dir/cts.odb
  set ::clock_tree_built 1
  read_constraints $::env(HOLD_SDC)
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $kit_dont_use
  estimate_parasitics -placement
  puts [format "hold %s: WNS before repair %.1f ps" $mode [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set cells_before [llength [[ord::get_db_block] getInsts]]
  unset_dont_use $hold_cells
  keep_port_paths 1
  repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
  keep_port_paths 0
  set_dont_use $hold_cells
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
  global_connect
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  puts [format "hold %s: WNS after repair %.1f ps, %d cells added, setup WNS %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $added [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  write_db $out_dir/cts.odb
  exit
}

source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/place.odb
read_constraints $::env(SDC)
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $kit_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start_time [clock seconds]

# Read the skew schedule
source $::env(FLOW_DIR)/lib/schedule.tcl
read_schedule $clock_schedule

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 403 "[$inst getName] has no output"
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {name master_name xy} {
  upvar #0 block block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
  return $inst
}

# Name each net apart from the buffer that drives it, because a netlist
# cannot hold a wire and a cell of one name
proc add_net {name} {
  upvar #0 block block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Keep each clock mux where placement put it, beside its west-edge pin. Size it
# up and give it a strong root buffer, so that it drives short wires only.
set fixed {}
foreach port {clk_mem clk_ring} {
  set loads [[$block findNet $port] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 404 "$port drives [llength $loads] pins, not one clock mux"
  }
  set mux [[lindex $loads 0] getInst]
  $mux swapMaster [[ord::get_db] findMaster $clock_mux_master]
  set mux_net [[output_iterm $mux] getNet]
  set root_net [add_net ${port}_root]
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      move_iterm $iterm $root_net
    }
  }
  set root [add_buffer ${port}_root_buffer $clock_root_buffer [iterm_xy [output_iterm $mux]]]
  [$root findITerm A] connect $mux_net
  [$root findITerm Y] connect $root_net
  lappend fixed $mux $root
  set root_nets($port) $root_net
  set root_buffers($port) $root
  puts "clock: $port enters at [$mux getName], root buffer [$root getName]"
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# Split a net's loads into clusters by location, each on its own buffer, and
# repeat on the buffers until the driver has at most its fanout. A cluster is
# also split while it spans more than the cluster diameter.
proc split_items {items limit diameter} {
  upvar #0 dbu dbu
  set count [llength $items]
  set clusters [expr {($count + $limit - 1) / $limit}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$clusters <= 1 && ($count == 1 || !$diameter || $width + $height <= $diameter * $dbu)} {
    return [list $items]
  }
  set clusters [expr {max(2, $clusters)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr {round(double($count) * ($clusters / 2) / $clusters)}]
  return [concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $limit $diameter] \
    [split_items [lrange $sorted $cut end] $limit $diameter]]
}

proc spread_loads {net prefix limit master diameter} {
  global clock_branch_buffer clock_branch_fanout
  set level 0
  while {1} {
    set items [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      list $iterm {*}[iterm_xy $iterm]
    }]
    if {[llength $items] <= $clock_branch_fanout} {
      return $level
    }
    incr level
    set index 0
    foreach cluster [split_items $items $limit $diameter] {
      set name ${prefix}_${level}_[incr index]
      set buffer [add_buffer $name $master [middle [lmap item $cluster {lindex $item 0}]]]
      set leaf_net [add_net $name]
      foreach item $cluster {
        move_iterm [lindex $item 0] $leaf_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
    }
    set limit $clock_branch_fanout
    set master $clock_branch_buffer
    set diameter 0
  }
}

# Middle of the bounding box of some pins, which keeps the longest wire short
proc middle {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_xy $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_xy $iterm] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Take every clock gate, SRAM and scheduled register off the clk_mem root. Each
# becomes a branch with leaf buffers of its own. A gate moves to the middle of
# its registers, so that its longest wire stays short.
set branches {}
set gates 0
set direct {}
foreach iterm [input_loads $root_nets(clk_mem)] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
    set gate_net [[output_iterm $inst] getNet]
    set loads [input_loads $gate_net]
    set groups [lsort -unique [lmap load $loads {group_of [[$load getInst] getName]}]]
    if {[llength $groups] != 1} {
      utl::error FLW 405 "[$inst getName] clocks registers of the groups {$groups}; a gate must serve one"
    }
    $iterm disconnect
    $inst setLocation {*}[middle $loads]
    set levels [spread_loads $gate_net clock_gate[incr gates] $clock_sink_cluster $clock_leaf_buffer $clock_branch_diameter]
    lappend branches [dict create name [$inst getName] group [lindex $groups 0] root $iterm levels $levels]
  } elseif {[$master isBlock]} {
    set name clock_[string map {. _} [$inst getName]]
    set buffer [add_buffer $name $clock_branch_buffer [iterm_xy $iterm]]
    move_iterm $iterm [add_net $name]
    [$buffer findITerm Y] connect [$iterm getNet]
    lappend branches [dict create name [$inst getName] group [group_of [$inst getName]] root [$buffer findITerm A] levels 0]
  } elseif {[group_of [$inst getName]] ne ""} {
    dict lappend direct [group_of [$inst getName]] $iterm
  }
}
dict for {group iterms} $direct {
  set buffer [add_buffer clock_$group $clock_branch_buffer [middle $iterms]]
  set group_net [add_net clock_$group]
  foreach iterm $iterms {
    move_iterm $iterm $group_net
  }
  [$buffer findITerm Y] connect $group_net
  set levels [spread_loads $group_net clock_${group} $clock_sink_cluster $clock_leaf_buffer $clock_branch_diameter]
  lappend branches [dict create name clock_$group group $group root [$buffer findITerm A] levels $levels]
}
puts "clock: [llength $branches] branches taken off the clk_mem root, $gates of them behind clock gates"

proc offset_of {branch} {
  set group [dict get $branch group]
  return [expr {$group eq "" ? 0.0 : double([dict get $::schedule $group offset])}]
}

# Feed the branches from more root buffers beside the mux: one for the branches
# on time, one for those with two levels of leaf buffers, and one for each early
# group. Each feeds a hub in the middle of its branches, and the hub feeds taps
# that each serve a few nearby ones.
set mux_net [[$root_buffers(clk_mem) findITerm A] getNet]
set mux_xy [iterm_xy [$root_buffers(clk_mem) findITerm A]]
set feeds {}
foreach branch $branches {
  if {[offset_of $branch] != 0} {
    set feed [dict get $branch group]
  } elseif {[dict get $branch levels] >= 2} {
    set feed wide
  } else {
    set feed trunk
  }
  dict lappend feeds $feed $branch
}
set feed_buffers {}
dict for {feed members} $feeds {
  set feed_net [add_net clk_mem_$feed]
  set feed_buffer [add_buffer clk_mem_${feed}_buffer $clock_root_buffer $mux_xy]
  [$feed_buffer findITerm A] connect $mux_net
  [$feed_buffer findITerm Y] connect $feed_net
  $feed_buffer setPlacementStatus FIRM
  lappend fixed $feed_buffer
  dict set feed_buffers $feed $feed_buffer
  set hub_net [add_net clk_mem_${feed}_hub]
  set hub [add_buffer clk_mem_${feed}_hub $clock_root_buffer [middle [lmap branch $members {dict get $branch root}]]]
  [$hub findITerm A] connect $feed_net
  [$hub findITerm Y] connect $hub_net

  foreach branch $members {
    [dict get $branch root] connect $hub_net
  }
  spread_loads $hub_net clock_${feed}_tap $clock_branch_fanout $clock_branch_buffer 0
}

# Build the trees of the remaining clk_mem registers and of clk_ring from the
# die centre. The branches are built already, so they are left out.
clock_tree_synthesis -clk_nets [lmap net [list $root_nets(clk_mem) $root_nets(clk_ring)] {$net getName}] \
  -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]

# Midpoint of the early and late slow-corner arrival of a clock's rising edge, in ps
proc arrival {pin {clock clk_mem}} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    utl::error FLW 406 "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e12}]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Collect the register clock pins below each branch root
set branch_pins {}
for {set index 0} {$index < [llength $branches]} {incr index} {
  set pending [list [output_iterm [[dict get [lindex $branches $index] root] getInst]]]
  set sinks {}
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach load [input_loads [$driver getNet]] {
      if {[string match clock_* [[$load getInst] getName]]} {
        lappend pending [output_iterm [$load getInst]]
      } else {
        lappend sinks [sta_pin $load]
        dict set branch_pins [get_full_name [lindex $sinks end]] $index
      }
    }
  }
  lset branches $index [dict replace [lindex $branches $index] sinks $sinks pads {}]
}
set plain_sinks [lmap pin [all_registers -clock_pins -clock clk_mem] {
  if {[dict exists $branch_pins [get_full_name $pin]]} continue
  set pin
}]
puts "clock: [llength $plain_sinks] registers on the clk_mem tree, [dict size $branch_pins] on branches"

# Put a chain of buffers between a driver and its loads
proc add_chain {driver count master prefix} {
  set net [$driver getNet]
  set loads [input_loads $net]
  set xy [iterm_xy $driver]
  set cells {}
  for {set step 1} {$step <= $count} {incr step} {
    set cell [add_buffer ${prefix}_$step $master $xy]
    [$cell findITerm A] connect $net
    set net [add_net ${prefix}_$step]
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  foreach load $loads {
    move_iterm $load $net
  }
  return $cells
}

# Remove a chain, giving its loads back to the net that fed it
proc remove_chain {cells} {
  if {![llength $cells]} {
    return
  }
  set net [[[lindex $cells 0] findITerm A] getNet]
  set last [[output_iterm [lindex $cells end]] getNet]
  foreach load [input_loads $last] {
    move_iterm $load $net
  }
  foreach cell $cells {
    set cell_net [[output_iterm $cell] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
  }
}

# Align the branches with the tree in passes. The first two bring the tree and
# the branches on time to one insertion delay, with buffers at their roots.
# The next moves each late branch a level up its feed, never above the hub for
# a branch on time. Later passes pad each early branch at its own root.
set plain_delay {}
set trunk_delay {}
set pad_ps 20.0
set root_step_ps 20.0
set branch_pass 0
for {set pass 1} {$pass <= $clock_tap_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set target [mean [lmap pin $plain_sinks {arrival $pin}]]
  if {$pass == 2 && [info exists step_count] && $step_count} {
    set root_step_ps [expr {max(5.0, ($target - $last_target) / $step_count)}]
  }
  set errors {}
  set lateness {}
  foreach branch $branches {
    set error [expr {[mean [lmap pin [dict get $branch sinks] {arrival $pin}]] - $target - [offset_of $branch]}]
    lappend errors $error
    if {[offset_of $branch] == 0} {
      lappend lateness $error
    }
  }
  set off 0
  set worst 0.0
  foreach error $errors {
    if {abs($error) > $clock_tap_tolerance} {
      incr off
    }
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "clock: pass %d, tree mean %.1f ps, branches on time late by %.1f ps (median), %d of %d off by more than %.0f ps, worst %.1f ps" \
    $pass $target [median $lateness] $off [llength $branches] $clock_tap_tolerance $worst]
  if {!$off || $pass == $clock_tap_passes} {
    break
  }

  if {$pass <= 2} {
    set branch_mean [expr {$target + [median $lateness]}]
    set level [expr {max($clock_insertion_target, $target, $branch_mean)}]
    set step_count [expr {round(($level - $target) / $root_step_ps)}]
    set branch_steps [expr {round(($level - $branch_mean) / $root_step_ps)}]
    set last_target $target
    if {$step_count} {
      set count [expr {[llength $plain_delay] + $step_count}]
      remove_chain $plain_delay
      set plain_delay [add_chain [$root_buffers(clk_mem) findITerm Y] $count $clock_root_buffer clock_tree_delay]
    }
    if {$branch_steps} {
      set count [expr {[llength $trunk_delay] + $branch_steps}]
      remove_chain $trunk_delay
      set trunk_delay [add_chain [[dict get $feed_buffers trunk] findITerm Y] $count $clock_root_buffer clock_branch_delay]
    }
    puts "clock: [llength $plain_delay] delay buffers on the tree root, [llength $trunk_delay] on the branch root"
    if {$step_count || $branch_steps} {
      continue
    }
  }
  incr branch_pass

  for {set index 0} {$index < [llength $branches]} {incr index} {
    set branch [lindex $branches $index]
    set error [lindex $errors $index]
    set pads [dict get $branch pads]
    set root [dict get $branch root]

    # Learn this branch's pad delay from its last change
    if {[dict exists $branch last_pads] && [dict get $branch last_pads] != [llength $pads]} {
      set step [expr {([dict get $branch last_error] - $error) / ([dict get $branch last_pads] - [llength $pads])}]
      if {$step > 5} {
        set branch [dict replace $branch pad_ps $step]
      }
    }
    set branch [dict replace $branch last_pads [llength $pads] last_error $error]
    lset branches $index $branch
    if {abs($error) <= $clock_tap_tolerance} continue

    # Move a late branch a level up its feed, once, in the first of these passes
    if {$branch_pass == 1 && $error > 0 && ![llength $pads]} {
      set driver [[$root getNet] getFirstOutput]
      set up [[[$driver getInst] findITerm A] getNet]
      set allowed [expr {[offset_of $branch] != 0 || [string match clock_*_tap_* [$up getName]] ||
                         [string match clk_mem_*_hub [$up getName]]}]
      if {$allowed && [$driver getInst] ni [dict values $feed_buffers]} {
        move_iterm $root $up
        dict unset branch last_pads
        lset branches $index $branch
      }
      continue
    }

    # Pad an early branch, or take pads off a late one
    set branch_pad [expr {[dict exists $branch pad_ps] ? [dict get $branch pad_ps] : $pad_ps}]
    set count [expr {min(6, max(0, [llength $pads] + round(-$error / $branch_pad)))}]
    if {$count == [llength $pads]} continue
    remove_chain $pads
    set pads {}
    if {$count} {
      set feed [$root getNet]
      $root disconnect
      set pad_net [add_net clock_pad_$index]
      $root connect $pad_net
      set first [add_buffer clock_pad_${index}_0 $clock_pad_buffer [iterm_xy $root]]
      [$first findITerm A] connect $feed
      [$first findITerm Y] connect $pad_net
      set pads [concat [list $first] [add_chain [$first findITerm Y] [expr {$count - 1}] $clock_pad_buffer clock_pad_$index]]
    }
    lset branches $index [dict replace $branch pads $pads]
  }
}

# Pad the few registers that the tree builder hung on an upper level
set padded 0
foreach pin $plain_sinks {
  if {[arrival $pin] >= $target - 2 * $clock_tap_tolerance} continue
  set iterm [sta::sta_to_db_pin $pin]
  set pad [add_buffer clock_pad_register_[incr padded] $clock_pad_buffer [iterm_xy $iterm]]
  set pad_net [add_net clock_pad_register_$padded]
  [$pad findITerm A] connect [$iterm getNet]
  move_iterm $iterm $pad_net
  [$pad findITerm Y] connect $pad_net
}
puts "clock: $padded early registers padded"

# Delay the clk_ring tree to the clk_mem mean. Scan shift clocks both trees
# from scan_clk, and the chains and the ring crossings then see no skew.
estimate_parasitics -placement
sta::worst_slack_cmd max
set ring_sinks [all_registers -clock_pins -clock clk_ring]
set ring_mean [mean [lmap pin $ring_sinks {arrival $pin clk_ring}]]
set ring_steps [expr {max(0, round(($target - $ring_mean) / $root_step_ps))}]
add_chain [$root_buffers(clk_ring) findITerm Y] $ring_steps $clock_root_buffer clock_ring_delay
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "clock: clk_ring mean %.1f ps, %.1f ps after %d delay buffers, clk_mem mean %.1f ps" \
  $ring_mean [mean [lmap pin $ring_sinks {arrival $pin clk_ring}]] $ring_steps $target]

# Legalize the clock cells, so that timing repair sees their final places
detailed_placement

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
puts "clock: tree built in [expr {[clock seconds] - $start_time}] s"

# Repair slew and setup, legalize, and repair the slew that legalization moved
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect
detailed_placement
estimate_parasitics -placement
repair_design

# Repair hold last, with the delay cells allowed for hold only, so that no
# later step undoes it
set cells_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
unset_dont_use $hold_cells
keep_port_paths 1
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
keep_port_paths 0
set_dont_use $hold_cells
set hold_names [lmap inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  $inst getName
}]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Write the database and its reports
set stage cts
set chains_stitched 1
source $::env(FLOW_DIR)/lib/report.tcl
set report [open $out_dir/$stage.report.txt a]
set hold_count 0
set hold_area 0.0
foreach name $hold_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_line [format "cts hold buffers: %d, %.1f um2, %.2f %% of cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_line "cts run time: [expr {[clock seconds] - $start_time}] s"
close $report
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
