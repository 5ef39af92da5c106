# Scan stitching by location

set block [ord::get_db_block]
set core [$block getCoreArea]

# Sort the scan flops into their clock domains
set domain_of {}
foreach clock $scan_domains {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1} {
    utl::error FLW 401 "scan: $name is not clocked by exactly one of $scan_domains"
  }
  dict lappend flops [dict get $domain_of $name] $inst
}

# Order each domain along a serpentine of horizontal bands, two bands a chain,
# so that a chain runs east in one band and back west in the next. Within a
# domain, the skew schedule's groups follow each other from the latest clock to
# the earliest, so that a chain only ever passes into an earlier-clocked group,
# where the capture comes before the launch and hold gains the offset.
set band_height [expr {double([$core dy]) / (2 * $scan_chains)}]
set order {}
foreach clock $scan_domains {
  if {![dict exists $flops $clock]} {
    continue
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {-[offset_of_inst [$inst getName]]}] $band $along $inst $clock]
  }
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lrange $entry 3 4]
  }
}

# Cut the order into chains whose lengths differ by one flop at most
set total [llength $order]
set base [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Feed the first flop from scan_in
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in getNet]
  set previous_clock [lindex $members 0 1]
  set previous_flop ""
  foreach member $members {
    lassign $member flop clock

    # Put a lockup latch where the chain leaves one domain for the next. It is
    # clocked by the launching domain and opens on its low phase, which gives
    # the hop half a cycle of hold margin against any skew between the roots.
    if {$clock ne $previous_clock} {
      set latch [odb::dbInst_create $block \
        [[ord::get_db] findMaster $kit_lockup_latch] scan_lockup_$chain]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    [$flop findITerm SI] connect $previous_net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_[$flop getName]_qn]
    }
    set previous_net [$output getNet]
    set previous_clock $clock
    set previous_flop $flop
  }

  # Drive scan_out from the last flop, through the port buffer where synthesis left one
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getName] eq [lindex $kit_buffer 0]} {
    [$driver findITerm [lindex $kit_buffer 1]] connect $previous_net
  } else {
    $scan_out disconnect
    $scan_out connect $previous_net
  }
  puts "scan: chain $chain has [llength $members] flops"
}

# Remove tie cells that drive nothing any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "scan: $total flops on $scan_chains chains, $lockups lockup latches"
