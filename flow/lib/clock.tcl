# Clock tree and timing repair

source $::env(FLOW_DIR)/lib/hold_keep.tcl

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
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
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
  set mode [file rootname [file tail $::env(HOLD_SDC)]]
  read_db $out_dir/cts.odb
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $kit_dont_use

  # Estimate the wires before reading the SDC, so that the port budgets count
  # from the register nearest the mean of the built tree (see eco.tcl)
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::env(HOLD_SDC)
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
# repeat on the buffers until the driver has at most its fanout, and at most
# three loads where they spread beyond the reach. A cluster is also split while
# it spans more than the cluster diameter, which doubles at each level above
# the first and on a level where no two loads are close enough to share one.
# The reach keeps long wires with many loads off a branch: on M5, a buffer's
# 160 um net to eleven leaf drivers took 66 ps to its farthest load.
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

proc spread_loads {net prefix limit master diameter {reach 0}} {
  global clock_branch_buffer clock_branch_fanout dbu
  set level 0
  while {1} {
    set items [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      list $iterm {*}[iterm_xy $iterm]
    }]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $clock_branch_fanout && (!$reach || [llength $items] <= 3 || $span <= $reach * $dbu)} {
      return $level
    }
    if {$level} {
      set diameter [expr {2 * $diameter}]
    }
    incr level
    set index 0
    set clusters [split_items $items $limit $diameter]
    while {[llength $clusters] == [llength $items]} {
      set diameter [expr {2 * $diameter}]
      set clusters [split_items $items $limit $diameter]
    }
    foreach cluster $clusters {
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

# Take every clock gate, SRAM and register off the clk_mem root. Each gate,
# SRAM and scheduled group becomes a branch with leaf buffers of its own. A
# gate moves to the middle of its registers, so that its longest wire stays
# short.
set branches {}
set gates 0
set copies 0
set direct {}
set plain {}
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

    # Copy a gate whose registers spread wide or number many, one copy for each
    # cluster of them, each with the gate's enables. Each copy then needs one
    # level of leaf buffers. A tracker entry's 69 registers spread over more
    # than the branch reach and took a second level, and the gates of over 500
    # registers a third; those were the latest branches, up to 381 ps at SS
    # routed (run release-4).
    set items [lmap load $loads {list $load {*}[iterm_xy $load]}]
    set copy 0
    set copied {}
    foreach cluster [split_items $items $clock_gate_registers $clock_gate_diameter] {
      set members [lmap item $cluster {lindex $item 0}]
      if {$copy == 0} {
        set gate $inst
        set root $iterm
        set net $gate_net
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$copy]
        foreach pin {ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [add_net [$gate getName]]
        [$gate findITerm GCLK] connect $net
        foreach member $members {
          move_iterm $member $net
        }
        set root [$gate findITerm CLK]
      }
      incr copy
      $gate setLocation {*}[middle $members]
      $gate setPlacementStatus PLACED
      lappend copied [list $gate $root $net [llength $members]]
    }
    incr copies [expr {$copy - 1}]

    # Give each copy its leaves once every copy has its registers
    foreach item $copied {
      lassign $item gate root net size
      spread_loads $net clock_gate[incr gates] $clock_sink_cluster $clock_leaf_buffer \
        $clock_branch_diameter $clock_gate_reach
      lappend branches [dict create name [$gate getName] group [lindex $groups 0] root $root size $size]
    }
  } elseif {[$master isBlock]} {
    set name clock_[string map {. _} [$inst getName]]
    set buffer [add_buffer $name $clock_branch_buffer [iterm_xy $iterm]]
    move_iterm $iterm [add_net $name]
    [$buffer findITerm Y] connect [$iterm getNet]
    lappend branches [dict create name [$inst getName] group [group_of [$inst getName]] root [$buffer findITerm A] size 1]
  } elseif {[group_of [$inst getName]] ne ""} {
    dict lappend direct [group_of [$inst getName]] $iterm
  } else {
    lappend plain [list $iterm {*}[iterm_xy $iterm]]
  }
}
dict for {group iterms} $direct {
  set buffer [add_buffer clock_$group $clock_branch_buffer [middle $iterms]]
  set group_net [add_net clock_$group]
  foreach iterm $iterms {
    move_iterm $iterm $group_net
  }
  [$buffer findITerm Y] connect $group_net
  spread_loads $group_net clock_${group} $clock_sink_cluster $clock_leaf_buffer \
    $clock_branch_diameter $clock_branch_reach
  lappend branches [dict create name clock_$group group $group root [$buffer findITerm A] size [llength $iterms]]
}

# Split the other registers into tiles by location, each a branch of its own.
# The tree builder's H-tree kept its level buffers near the die centre here and
# hung leaves at the die corners on 150 um wires, 60 ps late.
set tiles 0
foreach cluster [expr {[llength $plain] ? [split_items $plain $clock_tile_size $clock_tile_diameter] : {}}] {
  set iterms [lmap item $cluster {lindex $item 0}]
  set name clock_tile_[incr tiles]
  set buffer [add_buffer $name $clock_branch_buffer [middle $iterms]]
  set tile_net [add_net $name]
  foreach iterm $iterms {
    move_iterm $iterm $tile_net
  }
  [$buffer findITerm Y] connect $tile_net
  spread_loads $tile_net $name $clock_sink_cluster $clock_leaf_buffer \
    $clock_branch_diameter $clock_branch_reach
  lappend branches [dict create name $name group "" root [$buffer findITerm A] size [llength $iterms]]
}
puts "clock: [llength $branches] branches taken off the clk_mem root, $gates behind clock gates ($copies gate copies), $tiles tiles"

proc offset_of {branch} {
  set group [dict get $branch group]
  return [expr {$group eq "" ? 0.0 : double([dict get $::schedule $group offset])}]
}

# Feed the branches from more root buffers beside the mux. One for each
# scheduled group, and one for the gates with more registers than one level of leaf
# buffers serves. The early groups' feeds and that one, which are the slowest,
# hang on the mux itself. One for each region of the other branches, and the
# feed of a group scheduled on time, hang on the clk_mem root buffer, so that
# the mux drives four loads: with all sixteen it took 95 ps at SS. A group on
# time has a feed of its own so that it is aligned apart from the regions: as
# branches of the regional feeds, the intake group's registers came out 27.9 ps
# late at SS routed (run release-6). Each feed
# reaches a hub in the middle of its branches through repeaters, and the hub
# feeds taps that each serve a few nearby ones. The repeaters keep the wire
# delay from the west edge near linear in its length: an unbuffered 230 um feed
# on M5 took 70 ps of wire alone at SS.
set mux_net [[$root_buffers(clk_mem) findITerm A] getNet]
set mux_xy [iterm_xy [$root_buffers(clk_mem) findITerm A]]
set feeds {}
set regional {}
for {set index 0} {$index < [llength $branches]} {incr index} {
  set branch [lindex $branches $index]
  if {[dict get $branch group] ne ""} {
    dict lappend feeds [dict get $branch group] $index
  } elseif {[dict get $branch size] > $clock_branch_fanout * $clock_sink_cluster} {
    dict lappend feeds wide $index
  } else {
    lappend regional [list $index {*}[iterm_xy [dict get $branch root]]]
  }
}
set region 0
foreach cluster [split_items $regional $clock_feed_size $clock_feed_diameter] {
  dict set feeds region[incr region] [lmap item $cluster {lindex $item 0}]
}
set feed_buffers {}
dict for {feed indices} $feeds {
  set members [lmap index $indices {lindex $branches $index}]
  foreach index $indices {
    lset branches $index [dict replace [lindex $branches $index] feed $feed]
  }
  set feed_net [add_net clk_mem_$feed]
  set feed_buffer [add_buffer clk_mem_${feed}_buffer $clock_root_buffer $mux_xy]
  set on_mux [expr {$feed eq "wide" || ([dict exists $::schedule $feed] && [dict get $::schedule $feed offset] != 0)}]
  [$feed_buffer findITerm A] connect [expr {$on_mux ? $mux_net : $root_nets(clk_mem)}]
  [$feed_buffer findITerm Y] connect $feed_net
  $feed_buffer setPlacementStatus FIRM
  lappend fixed $feed_buffer
  dict set feed_buffers $feed $feed_buffer
  set hub_xy [middle [lmap branch $members {dict get $branch root}]]

  # Place the repeaters evenly between the mux and the hub
  set distance [expr {(abs([lindex $hub_xy 0] - [lindex $mux_xy 0]) + abs([lindex $hub_xy 1] - [lindex $mux_xy 1])) / double($dbu)}]
  set repeaters [expr {int($distance / $clock_repeater_spacing)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set xy [lmap from $mux_xy to $hub_xy {expr {round($from + $share * ($to - $from))}}]
    set repeater [add_buffer clk_mem_${feed}_repeater_$step $clock_root_buffer $xy]
    [$repeater findITerm A] connect $feed_net
    set feed_net [add_net clk_mem_${feed}_repeater_$step]
    [$repeater findITerm Y] connect $feed_net
  }

  set hub_net [add_net clk_mem_${feed}_hub]
  set hub [add_buffer clk_mem_${feed}_hub $clock_root_buffer $hub_xy]
  [$hub findITerm A] connect $feed_net
  [$hub findITerm Y] connect $hub_net
  foreach branch $members {
    [dict get $branch root] connect $hub_net
  }
  spread_loads $hub_net clock_${feed}_tap $clock_branch_fanout $clock_branch_buffer $clock_tap_diameter
  puts [format "clock: feed %s, %d branches, hub %.0f um from the mux after %d repeaters" \
    $feed [llength $members] $distance $repeaters]
}

# Build the clk_ring tree from the die centre
clock_tree_synthesis -clk_nets [$root_nets(clk_ring) getName] \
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
set stray [lmap pin [all_registers -clock_pins -clock clk_mem] {
  if {[dict exists $branch_pins [get_full_name $pin]]} continue
  get_full_name $pin
}]
if {[llength $stray]} {
  utl::error FLW 407 "[llength $stray] clk_mem registers are on no branch, such as [lindex $stray 0]"
}
puts "clock: [dict size $branch_pins] clk_mem registers on [llength $branches] branches"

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

# Align each branch with the planned insertion delay plus its group's offset,
# in passes. The first delays each feed at the mux, and the later ones pad each
# early branch at its own root, learning the branch's delay per pad as they go.
# Each pass legalizes first, because the delay buffers and pads stacked at one
# point moved on legalization and arrived about 10 ps later than planned.
set pad_ps 20.0
for {set pass 1} {$pass <= $clock_tap_passes} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set errors {}
  set weighted 0.0
  set count 0
  foreach branch $branches {
    set arrivals [lmap pin [dict get $branch sinks] {arrival $pin}]
    set error [expr {[mean $arrivals] - $clock_insertion_target - [offset_of $branch]}]
    lappend errors $error
    if {[offset_of $branch] == 0} {
      set weighted [expr {$weighted + [tcl::mathop::+ {*}$arrivals]}]
      incr count [llength $arrivals]
    }
  }
  set target [expr {$weighted / $count}]
  set off 0
  set worst 0.0
  foreach error $errors {
    if {abs($error) > $clock_tap_tolerance} {
      incr off
    }
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "clock: pass %d, mean on time %.1f ps, %d of %d branches off by more than %.0f ps, worst %.1f ps" \
    $pass $target $off [llength $branches] $clock_tap_tolerance $worst]
  if {!$off || $pass == $clock_tap_passes} {
    break
  }

  # Delay each feed until its latest branch is on time
  if {$pass == 1} {
    set latest {}
    foreach branch $branches error $errors {
      set feed [dict get $branch feed]
      if {![dict exists $latest $feed] || $error > [dict get $latest $feed]} {
        dict set latest $feed $error
      }
    }
    set delays 0
    dict for {feed error} $latest {
      set count [expr {round(-$error / $clock_root_step)}]
      if {$count > 0} {
        add_chain [[dict get $feed_buffers $feed] findITerm Y] $count $clock_root_buffer clock_${feed}_delay
        incr delays $count
      }
    }
    puts "clock: $delays delay buffers on the feeds"
    if {$delays} {
      continue
    }
  }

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

    # Pad an early branch, or take pads off a late one
    set branch_pad [expr {[dict exists $branch pad_ps] ? [dict get $branch pad_ps] : $pad_ps}]
    set count [expr {min($clock_pad_limit, max(0, [llength $pads] + round(-$error / $branch_pad)))}]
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

# Delay the clk_ring tree to the clk_mem mean. Scan shift clocks both trees
# from scan_clk, and the chains and the ring crossings then see no skew.
estimate_parasitics -placement
sta::worst_slack_cmd max
set ring_sinks [all_registers -clock_pins -clock clk_ring]
set ring_mean [mean [lmap pin $ring_sinks {arrival $pin clk_ring}]]
set ring_steps [expr {max(0, round(($target - $ring_mean) / $clock_root_step))}]
add_chain [$root_buffers(clk_ring) findITerm Y] $ring_steps $clock_root_buffer clock_ring_delay
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "clock: clk_ring mean %.1f ps, %.1f ps after %d delay buffers, clk_mem mean %.1f ps" \
  $ring_mean [mean [lmap pin $ring_sinks {arrival $pin clk_ring}]] $ring_steps $target]

# Legalize the clock cells, so that timing repair sees their final places
detailed_placement

# Order the scan chains leaf by leaf
source $::env(FLOW_DIR)/lib/scan_reorder.tcl

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
puts "clock: tree built in [expr {[clock seconds] - $start_time}] s"

# Repair slew and setup, legalize, and repair the slew that legalization moved,
# with the fanout limit of placement
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $clock_repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $clock_repair_slew_margin -cap_margin $repair_cap_margin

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
# Count the delay cells alone. The scan split buffers of keep_port_paths are
# new cells of the same session, and were counted with them in run release-4.
foreach name $hold_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master getName] ni $hold_cells} continue
  incr hold_count
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
report_line [format "cts hold buffers: %d, %.1f um2, %.2f %% of cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
report_line "cts run time: [expr {[clock seconds] - $start_time}] s"
close $report
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
