# Scan chain order by clock leaf

# The chains were stitched by location before the tree. A hop between two
# registers on different leaves sees their skew and loses the derate of the
# clock path that they do not share, and 5,749 of 7,808 hold buffers served
# scan shift in run release-4, none of them within one leaf. Each chain keeps
# its registers, its lockup latches and its order of domains and groups, and
# is ordered again within each run of one domain and group: leaf by leaf, the
# nearest leaf next, and within a leaf the nearest register next.

set block [ord::get_db_block]

# The scan successor on a net: an SI pin, a lockup latch's D pin or the
# scan_out port, found through any buffers that repair put on the net
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} continue

      # Give the port buffer's input where the port has a buffer of its own
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
            [llength [$net getITerms]] == 1} {
          return [list port [$inst findITerm A] $net]
        }
      }
      return [list port $bterm $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop $iterm $net]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $iterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

proc scan_output_net {inst} {
  set pin [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
  return [[$inst findITerm $pin] getNet]
}

proc leaf_of {flop} {
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc flop_xy {flop} {
  return [$flop getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order one run: the leaf whose nearest register is closest comes next, and
# its registers follow nearest first
proc order_run {flops start} {
  set pieces {}
  foreach flop $flops {
    dict lappend pieces [leaf_of $flop] $flop
  }
  set ordered {}
  set here $start
  while {[dict size $pieces]} {
    set best ""
    set best_distance 1e18
    dict for {leaf members} $pieces {
      foreach flop $members {
        set d [distance $here [flop_xy $flop]]
        if {$d < $best_distance} {
          set best_distance $d
          set best $leaf
        }
      }
    }
    set members [dict get $pieces $best]
    dict unset pieces $best
    while {[llength $members]} {
      set nearest 0
      set nearest_distance 1e18
      for {set i 0} {$i < [llength $members]} {incr i} {
        set d [distance $here [flop_xy [lindex $members $i]]]
        if {$d < $nearest_distance} {
          set nearest_distance $d
          set nearest $i
        }
      }
      set flop [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend ordered $flop
      set here [flop_xy $flop]
    }
  }
  return $ordered
}

proc leaf_hops {flops} {
  set hops 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} {
      incr hops
    }
  }
  return $hops
}

set hops_before 0
set hops_after 0
set reordered 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {

  # Walk the chain from scan_in, cutting it into runs
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set runs {}
  set run {}
  set previous_key ""
  set length 0
  while {1} {
    set next [scan_successor $net]
    if {![llength $next]} {
      utl::error FLW 431 "scan: chain $chain ends on [$net getName] without reaching scan_out"
    }
    lassign $next kind pin pin_net
    if {$kind eq "flop"} {
      set flop [$pin getInst]
      set key [group_of [$flop getName]]
      if {[llength $run] && $key ne $previous_key} {
        lappend runs $run
        set run {}
      }
      lappend run $flop
      set previous_key $key
      set net [scan_output_net $flop]
      incr length
      if {$length > 100000} {
        utl::error FLW 432 "scan: chain $chain does not end"
      }
      continue
    }
    if {[llength $run]} {
      lappend runs $run
      set run {}
    }
    set previous_key ""
    if {$kind eq "port"} {
      set exit_port $pin
      break
    }
    set net [scan_output_net [$pin getInst]]
  }

  # Order each run again and connect it
  # Each run is fed from the net on which its first register's SI pin stands
  # now, since the run before may have been connected again
  foreach flops $runs {
    set entry [[[lindex $flops 0] findITerm SI] getNet]
    set start [flop_xy [lindex $flops 0]]
    foreach iterm [$entry getITerms] {
      if {[$iterm isOutputSignal]} {
        set start [[$iterm getInst] getLocation]
      }
    }
    set last_net [scan_output_net [lindex $flops end]]
    set exit [scan_successor $last_net]
    set ordered [order_run $flops $start]
    incr hops_before [leaf_hops $flops]
    incr hops_after [leaf_hops $ordered]
    if {$ordered eq $flops} continue
    set previous $entry
    foreach flop $ordered {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [scan_output_net $flop]
    }
    lassign $exit kind pin
    $pin disconnect
    $pin connect $previous
    incr reordered
  }
}

# Remove the buffers that drive nothing any more
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out eq "" || $out eq "NULL"} continue
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
}
puts "scan: $reordered runs ordered by clock leaf, hops between leaves $hops_before before and $hops_after after, $removed idle buffers removed"
