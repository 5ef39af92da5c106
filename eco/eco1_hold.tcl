# Hold ECO of ECO 1

# Run the release's hold ECO session, with the clock feeds held as fixed wires
# while it routes. Its detailed route moved one feed of release 1.2 in run
# release-14.
source [file join [file dirname [info script]] feeds.tcl]
rename detailed_route release_detailed_route

# Take the wires off every net of the cells whose pins the patch's route found
# with no access point (eco1.blocked), since the same pin stopped the route
# again in each session of run release-16 until its nets were routed afresh
proc take_off_blocked {} {
  set path $::out_dir/eco1.blocked
  if {![file exists $path]} {
    return
  }
  set block [ord::get_db_block]
  set stream [open $path]
  set nets 0
  while {[gets $stream pin_name] >= 0} {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
  }
  close $stream
  puts "eco1 hold: wires taken off $nets nets of the cells in eco1.blocked"
}

proc detailed_route {args} {
  take_off_blocked
  set held [hold_feed_wires [feed_nets]]
  puts "eco1 hold: [dict size $held] clock feed nets held as fixed wires for the detailed route"
  set failed [catch {release_detailed_route {*}$args} message options]
  release_feed_wires $held
  return -options $options $message
}

# Keep a setup sizing only where the larger cell fits in its own place. In
# run release-14 one sized cell (_66256_) overlapped its neighbour, and
# legalization moved it one site, which the ECO's frozen placement forbids.
rename repair_timing release_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args sizeup] < 0} {
    return [release_repair_timing {*}$args]
  }
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
  }
  release_repair_timing {*}$args
  set rows {}
  foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set kept 0
  set undone 0
  dict for {inst master} $masters {
    if {[$inst getMaster] eq $master} continue
    set box [$inst getBBox]
    set fits 1
    foreach other [dict get $rows [$box yMin]] {
      if {$other eq $inst} continue
      set near [$other getBBox]
      if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]} {
        set fits 0
        break
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster $master
      incr undone
    }
  }
  puts "eco1 hold: $kept setup sizings fit in place, $undone undone"

  # Where the sizings that fit leave setup short, split the loads of the
  # paths' drivers with added buffers, which are legalized and routed with the
  # hold buffers. In run release-18 the sizing that did not fit was undone, and
  # the patched database ended 0.5 ps short at SS on the path from
  # u_tracker.scrub_turn, through an OAI21x1 with 11 loads, to the read gate's
  # enable; load splitting on that database took it to +5.0 ps with two
  # buffers (estimated parasitics for the new nets).
  set margin [lindex $args [expr {[lsearch -exact $args -setup_margin] + 1}]]
  set before_split [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$before_split < $margin} {
    set count [llength [$block getInsts]]
    release_repair_timing -setup -sequence split -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp -repair_tns 100 -setup_margin $margin
    puts [format "eco1 hold: load splitting added %d buffers, setup WNS %.1f ps before, %.1f ps after" \
      [expr {[llength [$block getInsts]] - $count}] $before_split [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  }
}

source $::env(FLOW_DIR)/lib/hold_eco.tcl
