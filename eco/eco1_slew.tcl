# ECO 1: swap to SLVT the drivers of nets whose load pins come near their slew
# limit on the routed database, after the hold ECO and its threshold swaps.
#
# Sign-off extracts the wires with its own engine, which read a release net
# 0.1 ps over the 320 ps limit at SS in run release-18 (place11293, a BUFx3
# driving four AO21 inputs 130 um away), where the flow's extraction had it
# under. Its SLVT twin brings those pins to 307.4 ps on sign-off's parasitics.
# An LVT cell and its SLVT twin share one layout, so the routed wires stay
# valid, and no cell moves. A swap that would leave any of the cell's pins with
# a hold miss is not made.
#
# Inputs: ECO_INPUT (database), ECO_SDC, ECO_SWAPS. The swaps are written to
# ECO_SWAPS, one "cell old_master new_master" a line, and the Makefile applies
# them to the database in a session of its own (flow/lib/eco.tcl, ECO_APPLY).
# This session extracts, and extraction puts every wire of the database in a
# new order and drops the router's patches: with the database written here,
# 13 M2 patches were missing from the GDS of run release-20 (sign-off's lvs,
# gds/wires).

source $::env(FLOW_DIR)/lib/open.tcl
read_db $::env(ECO_INPUT)
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Load pins within this share of their limit count as near it
set slew_guard 0.05

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [file join $out_dir eco1_slew.spef]
foreach corner $kit_corners {
  read_spef -corner $corner [file join $out_dir eco1_slew.spef]
}
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# The drivers of the signal nets with a load pin within the guard of the
# libraries' 320 ps limit at either corner: the check runs against a design
# limit lowered by the guard
set slew_limit 320.0
set_max_transition [expr {$slew_limit * (1 - $slew_guard)}] [current_design]
set drivers {}
set near {}
foreach corner $kit_corners {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scene $corner
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::pin_direction $pin] ne "input"} continue
    dict set near $name 1
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![dict exists $drivers [$driver getInst]]} {
        dict set drivers [$driver getInst] [list $name $corner $slew]
      }
    }
  }
}
set_max_transition $slew_limit [current_design]
puts [format "eco1 slew: %d load pins within %.0f%% of the %.0f ps slew limit, on nets of %d drivers" \
  [dict size $near] [expr {100 * $slew_guard}] $slew_limit [dict size $drivers]]

# Swap each LVT driver to its SLVT twin, and undo the swap if the cell then
# has a hold miss at either corner
set hold_before [worst_hold]
set swaps {}
set swapped 0
set kept_lvt 0
dict for {inst why} $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    incr kept_lvt
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getName] in $hold_cells} {
    incr kept_lvt
    continue
  }
  $inst swapMaster $twin
  set miss 0
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || [$iterm getNet] eq "NULL"} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} {
      set miss 1
    }
  }
  if {$miss} {
    $inst swapMaster [$db findMaster $master]
    puts "eco1 slew: [$inst getName] kept at LVT, its SLVT twin misses hold"
    incr kept_lvt
    continue
  }
  lassign $why pin corner slew
  puts [format "eco1 slew: %s %s to SLVT for %s (%s ps at %s)" [$inst getName] $master $pin $slew $corner]
  lappend swaps [list [$inst getName] $master ${base}_ASAP7_75t_SL]
  incr swapped
}
puts [format "eco1 slew: %d drivers swapped to SLVT, %d left as they were; hold WNS %.1f ps before, %.1f ps after" \
  $swapped $kept_lvt $hold_before [worst_hold]]

# Count the load pins still over the limit, which sign-off will judge
set over 0
foreach corner $kit_corners {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -scene $corner
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit slew]} {
      puts "eco1 slew: still over at $corner: $name $slew ps"
      incr over
    }
  }
}
puts "eco1 slew: $over pins over the limit after the swaps"

set stream [open $::env(ECO_SWAPS) w]
foreach swap $swaps {
  puts $stream $swap
}
close $stream
