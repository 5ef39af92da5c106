# Clock feeds held as fixed wires

# Every net driven by a feed's buffer, delay buffers, repeaters and hub
# (route.tcl), of the feeds that route.tcl routes with their own rule
proc feed_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(?:clk_mem|clock)_(.+)_(?:buffer|delay_[0-9]+|repeater_[0-9]+|hub)$} \
      [$inst getName] -> feed]} continue
    if {$feed in $::route_feed_default_rule || $feed in {root ring}} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# A net's wire as the database encodes it, one opcode and datum a step
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set encoding {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend encoding [$wire getOpcode $index] [$wire getData $index]
  }
  return $encoding
}

# The margin that keeps other wires at the feeds' own spacing (route.tcl) on
# a layer of the feed rule, beyond the layer's minimum spacing. On M3, where
# the feeds only reach their buffers' pins, the margin covers the end-to-end
# spacing of 0.031 um over the minimum of 0.018 um. The router judges
# end-of-line and corner rules against special wires loosely: sign-off found a
# feed of run release-15 closer than they allow to new wires on M3 and M4. A
# margin on M2 as well, among the cells' pins, took the route of run
# release-16 through 40 iterations to 3 violations.
set feed_pin_layer_spacing {M3 0.031}
proc feed_halo {layer} {
  set spacings [concat $::route_feed_spacing $::feed_pin_layer_spacing]
  set index [lsearch -exact $spacings [$layer getName]]
  if {$index < 0} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spacing [expr {round([lindex $spacings [expr {$index + 1}]] * $dbu)}]
  return [expr {max(0, $spacing - [$layer getSpacing])}]
}

# Turn each feed net into a special net whose special wires copy its routed
# shapes, and keep its own wire aside. The detailed router treats special
# wires as fixed, so it routes the other nets around the feeds and never
# rips a feed up. Marking a feed's wire FIXED or the net dont_touch does not
# stop the router from routing it again. A held net keeps no route guides,
# since the router stopped on a special net with guides (DRT-0053). The
# special wires are wider than the feed's own by the margin above, so that new
# wires keep the feed rule's spacing: at the minimum spacing, new wires beside
# the feeds put up to 12 ps on their delay (run release-15).
proc hold_feed_wires {nets} {
  set held {}
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 930 "feeds: [$net getName] has no wire to hold"
    }
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $iterator $wire
    set count 0
    while {[odb::dbWirePathItr_getNextPath $iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $iterator $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        set point [odb::dbWirePathShape_point_get $shape]
        if {[odb::dbShape_isVia $box]} {
          set via [odb::dbShape_getTechVia $box]
          if {$via eq "NULL"} {
            set via [odb::dbShape_getVia $box]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          set layer [odb::dbShape_getTechLayer $box]
          set halo [feed_halo $layer]
          odb::dbSBox_create $special $layer [expr {[odb::dbShape_xMin $box] - $halo}] \
            [expr {[odb::dbShape_yMin $box] - $halo}] [expr {[odb::dbShape_xMax $box] + $halo}] \
            [expr {[odb::dbShape_yMax $box] + $halo}] NONE
        }
        incr count
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held [$net getName] [list $net $wire $special $count]
  }
  odb::delete_dbWirePathItr $iterator
  odb::delete_dbWirePathShape $shape
  odb::delete_dbWirePath $path
  return $held
}

# Give each held feed its own wire back, and stop if the router added or
# changed a wire of its own on a feed
proc release_feed_wires {held} {
  dict for {name entry} $held {
    lassign $entry net wire special
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 931 "feeds: the router gave held feed $name a wire"
    }
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }
}
